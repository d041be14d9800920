.. ============================================================================
.. f1_flow_checks.rst : the flow's own checks on bad inputs
.. ============================================================================

===================================
F1: flow checks seen failing
===================================

The placement stage fails on an unconstrained endpoint, an SDC query that
matches nothing, an illegal macro or an unconnected supply
(``place_checks.tcl``), and ``check_floorplan.py`` holds the placed design
and the flow's settings to the floorplan and scan targets. Each was run
once on a good database and once on a copy made bad on purpose, in a
scratch folder outside the repository. The good copies passed every rule.

+---------------------------------------------+----------------------------------------------------------+
| Bad input                                   | Line printed                                             |
+=============================================+==========================================================+
| gather bank 2 turned from MX to R0          | ``FAIL gather2_orient R0 at y 1185.06 (north half)``     |
+---------------------------------------------+----------------------------------------------------------+
| settings with the top routing layer at met5 | ``FAIL routing_layers signals on met1 to met5, met1 to   |
|                                             | met4 wanted``                                            |
+---------------------------------------------+----------------------------------------------------------+
| a macro moved off the manufacturing grid    | ``FAIL macros 8 macros, 2 faults, first:                 |
|                                             | u_scatter/u_scatter_bank1/u_macro is off the             |
|                                             | manufacturing grid``                                     |
+---------------------------------------------+----------------------------------------------------------+
| an SDC naming the port ``scan_enable``      | ``FAIL sdc_names 1 queries match nothing, first:         |
|                                             | get_ports scan_enable``                                  |
+---------------------------------------------+----------------------------------------------------------+
| one flop's VPWR pin taken off its net       | ``FAIL supply_pins 1 supply pins off their net``         |
+---------------------------------------------+----------------------------------------------------------+
| the vec_out output delays removed           | ``FAIL constrained 130 unconstrained endpoints or        |
|                                             | unclocked registers, first: vec_out_data[0]``            |
+---------------------------------------------+----------------------------------------------------------+

Each bad run ended with a non-zero exit, so the make target that runs the
check fails. The four-state reset check ``checks/reset_x.py`` was likewise
seen failing on ``tests/cases/reset_x_bad.v``, whose vec_out_valid has no
reset (241 of 241 cycles with an unknown control output).

The planted fault of review finding R10 (``tests/faults/latency_alternate.patch``,
which drains every other gather tile one cycle late) was caught by the
workload run through the gather's latency assertion when ``signoff run
--only lock,design,bench,faults`` planted it in a copy of the project
(build/signoff_faults).
