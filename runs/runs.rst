.. ============================================================================
.. runs.rst : table of runs
.. ============================================================================

====
Runs
====

1. Table
========

Every run that decided something is listed below, failed ones too. Slack
is in ns at the slow corner (setup) and the fast corner (hold), with ideal
clocks before the clock tree. A dash marks a figure that the stage does not
give.

+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| Run | Commit | Stage reached        | Mode          | WNS    | TNS     | Hold   | Overflow | DRC  | Cell area   | Record                        |
+=====+========+======================+===============+========+=========+========+==========+======+=============+===============================+
| B1  | 3f4e8e5| bench                | RTL           | \-     | \-      | \-     | \-       | \-   | \-          | ``b1_first_bench.rst``        |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| P1  | 8171f7d| detailed placement   | func, core    | 0.111  | 0.000   | 0.100  | \-       | \-   | 512,354 um2 | ``p1_first_placement.rst``    |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| P2  | 2221d6e| detailed placement   | func, core    | 0.504  | 0.000   | 0.102  | \-       | \-   | 429,917 um2 | ``p2_depth_16.rst``           |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| C1  | 2221d6e| clock tree trial     | func, core    | \-     | \-      | \-     | \-       | \-   | \-          | ``c1_clock_trial.rst``        |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| M1  | 8e8ca75| mutants              | RTL           | \-     | \-      | \-     | \-       | \-   | \-          | ``m1_mutants.rst``            |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| B2  | 8e8ca75| bench, goals,        | RTL           | \-     | \-      | \-     | \-       | \-   | \-          | ``b1_first_bench.rst``        |
|     |        | coverage             |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| F1  | 260cca0| floorplan and place  | \-            | \-     | \-      | \-     | \-       | \-   | \-          | ``f1_flow_checks.rst``        |
|     |        | checks, bad inputs   |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| P3  | 8e8ca75| detailed placement   | func, core    | -0.694 | -17.509 | 0.100  | \-       | \-   | 427,945 um2 | ``p3_pop_path.rst``           |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| P4  | 5894775| detailed placement   | func, core    | 0.341  | 0.000   | 0.103  | \-       | \-   | 428,715 um2 | ``p3_pop_path.rst``           |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| C2  | 4c8183b| clock tree, placed   | func, core    | \-     | \-      | \-     | \-       | \-   | \-          | ``c2_clock_tree.rst``         |
|     |        | copy of P2           |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| G1  | 260cca0| global route, failed | func, core    | \-     | \-      | \-     | 5,027    | \-   | 429,762 um2 | ``g1_global_route.rst``       |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| G2  | 8963af9| global route         | func, core    | -0.382 | -8.024  | 0.115  | 0        | \-   | 434,050 um2 | ``g1_global_route.rst``       |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| R1  | 063cc56| detailed route, GDS  | func, core    | 0.225  | 0.000   | 0.105  | 0        | 0    | \-          | ``r1_first_route.rst``        |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S1  | 0974d85| sign-off on R1       | capture, ss   | -9.748 | -58.510 | 0.100  | 0        | 0    | 477,269 um2 | ``s1_first_signoff.rst``      |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| F2  | d265321| own checks, bad      | \-            | \-     | \-      | \-     | \-       | \-   | \-          | ``f2_own_checks.rst``         |
|     |        | inputs               |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| E1  | 6fc3987| repair round on R1   | func, ss      | -0.280 | \-      | -0.491 | \-       | 0    | \-          | ``e1_eco_trial.rst``          |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S2  | 6fc3987| make signoff, GDS    | all modes     | 0.181  | 0.000   | 0.107  | 0        | 0    | 485,643 um2 | ``s2_full_run.rst``           |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| D1  | bdc5a2d| bench, directed      | RTL           | \-     | \-      | \-     | \-       | \-   | \-          | ``w3_w6_directed.rst``        |
|     |        | W3 and W6 runs       |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| U1  | bdc5a2d| utilization check    | \-            | \-     | \-      | \-     | \-       | \-   | 485,643 um2 | ``u1_planned_size.rst``       |
|     |        | on S2                |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| H1  | 227e346| hand-off read-back   | \-            | \-     | \-      | \-     | \-       | \-   | \-          | ``h1_handoff_readback.rst``   |
|     |        | on S2                |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| C3  | 747048e| clock structures,    | func, ss      | \-     | \-      | \-     | \-       | \-   | \-          | ``c3_clock_structure.rst``    |
|     |        | placed copy of S2    |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| G3  | 747048e| global route,        | func, ss      | -0.682 | \-      | 0.048  | 0        | \-   | \-          | ``g3_tree_grt.rst``           |
|     |        | new trees            |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S3  | 747048e| make final, hand-off,| all modes     | -0.234 | \-      | -0.170 | 0        | 0    | \-          | ``s3_new_trees.rst``          |
|     |        | sign-off cut short   |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| N1  | 3252494| make test, clean     | \-            | \-     | \-      | \-     | \-       | \-   | 486,691 um2 | ``n1_new_user.rst``           |
|     |        | checkout             |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S4a | fbde88c| global route, after  | \-            | \-     | \-      | \-     | 0        | \-   | \-          | ``s4_grt_trials.rst``         |
|     |        | repair: GRT-0232     |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S4b | 9c034c0| global route         | \-            | \-     | \-      | \-     | 39       | \-   | \-          | ``s4_grt_trials.rst``         |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S4c | 82833c6| global route         | func, placed  | -0.325 | -6.946  | 0.134  | 52       | \-   | 453,530 um2 | ``s4_grt_trials.rst``         |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S4d | 4dafd1f| global route         | \-            | \-     | \-      | \-     | 52       | \-   | \-          | ``s4_grt_trials.rst``         |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S4e | 742c83d| global route, last   | \-            | \-     | \-      | \-     | 0        | \-   | \-          | ``s4_grt_trials.rst``         |
|     |        | repair: GRT-0232     |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S4f | 82833c6| global route (trial, | func setup,   | -3.000 | \-      | -0.441 | 0        | \-   | \-          | ``s4_grt_trials.rst``         |
|     |        | no hold repair)      | shift hold    |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S5  | fe26933| make final, sign-off | all modes     | -0.234 | \-      | -0.170 | 0        | 0    | \-          | ``s5_e2_eco.rst``             |
|     |        | on the final database|               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| E2  | c6f40dd| repair round on S5:  | func, ss      | +0.008 | \-      | +0.055 | \-       | \-   | \-          | ``s5_e2_eco.rst``             |
|     |        | routing did not      | shift, ff     |        |         |        |          |      |             |                               |
|     |        | converge             |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| T1  | a841310| clock tree trials on | func, ss      | \-     | \-      | \-     | \-       | \-   | \-          | ``t1_word_gates.rst``         |
| to  |        | the placed copy of   |               |        |         |        |          |      |             |                               |
| T3  |        | S5 (not committed)   |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| T3b | a841310| tree stage and       | func, ss      | \-     | \-      | \-     | 0        | \-   | \-          | ``t1_word_gates.rst``         |
|     |        | global route of T3   |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| N2  | 24959a4| make test, clean     | \-            | \-     | \-      | \-     | \-       | \-   | \-          | ``n2_ci_side_by_side.rst``    |
|     |        | clone                |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| E3  | 216a934| repair round on S5:  | \-            | \-     | \-      | \-     | 0        | 0    | \-          | ``e3_eco_routing.rst``        |
|     |        | routed, 21 clock     |               |        |         |        |          |      |             |                               |
|     |        | nets without wire    |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| E4  | cc597fb| repair round on S5,  | \-            | \-     | \-      | \-     | 0        | 0    | \-          | ``e4_eco_antennas.rst``       |
|     |        | antenna rounds in    |               |        |         |        |          |      |             |                               |
|     |        | sessions of their own|               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S6  | cc597fb| sign-off of E4:      | func, ss      | -0.308 | \-      | +0.054 | \-       | 3    | 507,230 um2 | ``e4_eco_antennas.rst``       |
|     |        | SIGNOFF FAIL         | every, ff     |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| T4  | f76c609| split word buffers   | func, ss      | \-     | \-      | \-     | 26, then | \-   | \-          | ``t4_tap_stages.rst``         |
| to  |        | and tap stages, to   |               |        |         |        | 0        |      |             |                               |
| T4d |        | global route (not    |               |        |         |        |          |      |             |                               |
|     |        | committed)           |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| Q1  | cc597fb| probes on E3's       | \-            | \-     | \-      | \-     | \-       | \-   | \-          | ``e4_eco_antennas.rst``       |
| to  |        | post-route database  |               |        |         |        |          |      |             |                               |
| Q3  |        |                      |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| E5  | cc597fb| second round on E4,  | \-            | \-     | \-      | \-     | \-       | 5    | \-          | ``e5_e6_eco_rounds.rst``      |
|     |        | stopped at 5 markers |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| E6  | cc597fb| first round on S5,   | \-            | \-     | \-      | \-     | \-       | 0    | \-          | ``e5_e6_eco_rounds.rst``      |
|     |        | met1 blockages       |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S7  | cc597fb| sign-off of E6:      | func, ss      | -0.270 | \-      | met    | \-       | 4    | \-          | ``e5_e6_eco_rounds.rst``      |
|     |        | SIGNOFF FAIL         | every, ff     |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| E7  | cc597fb| second round on E6   | \-            | \-     | \-      | \-     | \-       | \-   | \-          | ``e5_e6_eco_rounds.rst``      |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S8  | cc597fb| sign-off of E7, six  | func, ss      | -0.125 | \-      | met    | \-       | \-   | \-          | ``e5_e6_eco_rounds.rst``      |
|     |        | checks: routing      | every, ff     |        |         |        |          |      |             |                               |
|     |        | fails                |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| Q5  | cc597fb| reroute with wide    | \-            | \-     | \-      | \-     | \-       | 0    | \-          | ``e5_e6_eco_rounds.rst``      |
|     |        | clocks obstructed    |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| E8  | cc597fb| first round, both    | \-            | \-     | \-      | \-     | \-       | \-   | \-          | ``e5_e6_eco_rounds.rst``      |
|     |        | changes; cut off     |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| P5  | cc597fb| read data registers  | func, ss      | 0.06   | \-      | \-     | 94       | \-   | \-          | ``p5_read_stage.rst``         |
| P5b |        | at SRAM pins, to     |               | 0.08   |         |        | 0        |      |             |                               |
|     |        | global route         |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S9  | 0766ede| flow, E9, E10, make  | all modes     | met    | \-      | met    | 0        | 0    | \-          | ``s9_read_stage_eco.rst``     |
|     |        | signoff: SIGNOFF FAIL|               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| T5  | 0766ede| tree trials at global| func, ss      | \-     | \-      | \-     | \-       | \-   | \-          | ``s9_read_stage_eco.rst``     |
| T6  |        | route (not kept)     |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S10 | 8ae3d31| S9 rebuilt, E9, E10, | all modes     | 0.055  | \-      | 0.053  | 0        | 0    | 500,855 um2 | ``s10_route_detours.rst``     |
|     |        | make signoff: FAIL   |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| Q6  | 8ae3d31| S10's trees, global  | func, ss      | \-     | \-      | \-     | \-       | \-   | \-          | ``s10_route_detours.rst``     |
|     |        | route and extracted  |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| T7  | 8ae3d31| tree trials (not     | func, ss      | \-     | \-      | \-     | \-       | \-   | \-          | ``s10_route_detours.rst``     |
| T8  |        | kept)                |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S11 | 8ae3d31| tap wires on default | func, ss      | \-     | \-      | \-     | 0        | 0    | \-          | ``s10_route_detours.rst``     |
|     |        | rule; ECO stopped    |               |        |         |        |          |      |             |                               |
|     |        | (not kept)           |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S12 | 8ae3d31| S10 signed off again,| all modes     | 0.055  | \-      | 0.053  | 0        | 0    | 500,855 um2 | ``s10_route_detours.rst``     |
|     |        | views renewed,       |               |        |         |        |          |      |             |                               |
|     |        | --record: OPEN       |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| H3  | 8ae3d31| S10 views read back  | func, ss      | \-     | \-      | \-     | \-       | \-   | \-          | ``h3_readback_s10.rst``       |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| E11 | 316b27e| S11's first round    | func, ss      | \-     | \-      | \-     | \-       | 0    | \-          | ``e11_e13_eco_limits.rst``    |
|     |        | again, DRT-1231      |               |        |         |        |          |      |             |                               |
|     |        | retried twice        |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| E12 | 316b27e| S10's rounds with    | all modes     | \-     | \-      | \-     | \-       | 0    | \-          | ``e11_e13_eco_limits.rst``    |
|     |        | detours routed again |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| E13 | c666d21| third round with     | all modes     | 0.072  | \-      | 0.054  | \-       | 0    | \-          | ``e11_e13_eco_limits.rst``    |
|     |        | limit buffers        |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| Q7  | c666d21| core tap wire 28     | \-            | \-     | \-      | \-     | \-       | \-   | \-          | ``e11_e13_eco_limits.rst``    |
|     |        | routed alone         |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S13a| 4ab088f| port registers moved,| func, ss      | \-     | \-      | \-     | \-       | \-   | \-          | ``s13_tree_trials.rst``       |
| S13b|        | global route stopped |               |        |         |        |          |      |             |                               |
| S13c|        | (not kept)           |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S13 | 9ef03c0| S10's route with the | all modes     | \-     | \-      | \-     | \-       | 0    | \-          | ``s13_tree_trials.rst``       |
|     |        | new repair rounds    |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S14 | 9ef03c0| S13 views and        | all modes     | 0.124  | \-      | 0.053  | 0        | 0    | 501,011 um2 | ``s13_tree_trials.rst``       |
|     |        | sign-off, --record:  |               |        |         |        |          |      |             |                               |
|     |        | OPEN                 |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S15 | 91666c0| S10's route, rounds  | all modes     | \-     | \-      | \-     | \-       | 0    | \-          | ``s13_tree_trials.rst``       |
|     |        | mended again         |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S16 | 91666c0| S15 views, sign-off, | all modes     | 0.087  | \-      | 0.055  | 0        | 0    | 500,960 um2 | ``s13_tree_trials.rst``       |
|     |        | --record: FAIL on a  |               |        |         |        |          |      |             |                               |
|     |        | stale pending row    |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S17 | 91666c0| electrical, clocks   | all modes     | \-     | \-      | \-     | \-       | \-   | \-          | ``s13_tree_trials.rst``       |
|     |        | with the row removed:|               |        |         |        |          |      |             |                               |
|     |        | PARTIAL, both open   |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S18 | f668cde| S15 sign-off,        | all modes     | 0.087  | \-      | 0.055  | 0        | 0    | 500,960 um2 | ``s18_s23_clock_diodes.rst``  |
|     |        | --record: OPEN       |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| Q8  | f668cde| guides of core tap   | \-            | \-     | \-      | \-     | \-       | \-   | \-          | ``s18_s23_clock_diodes.rst``  |
|     |        | wire 28              |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S19 | \-     | ratio margin,        | \-            | \-     | \-      | \-     | 0        | \-   | \-          | ``s18_s23_clock_diodes.rst``  |
|     |        | detailed route       |               |        |         |        |          |      |             |                               |
|     |        | (stopped)            |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S20 | \-     | ratio margin and tree| \-            | \-     | \-      | \-     | 0        | \-   | \-          | ``s18_s23_clock_diodes.rst``  |
|     |        | changes, detailed    |               |        |         |        |          |      |             |                               |
|     |        | route (stopped)      |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S21 | 1ebd8e2| clock diodes, second | all modes     | \-     | \-      | \-     | 0        | 0    | \-          | ``s18_s23_clock_diodes.rst``  |
|     |        | repair round         |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S22 | bc33142| clock diodes, port   | all modes     | \-     | \-      | \-     | 0        | 0    | \-          | ``s18_s23_clock_diodes.rst``  |
|     |        | registers, word      |               |        |         |        |          |      |             |                               |
|     |        | halves; second round |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S23 | bc33142| S22 views and sign-  | all modes     | 0.249  | \-      | 0.052  | 0        | 0    | 501,681 um2 | ``s18_s23_clock_diodes.rst``  |
|     |        | off, --record: FAIL  |               |        |         |        |          |      |             |                               |
|     |        | on two stale rows    |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S24 | \-     | cap on leaves, global| \-            | \-     | \-      | \-     | 43       | \-   | \-          | ``s18_s23_clock_diodes.rst``  |
|     |        | route overflowed (not|               |        |         |        |          |      |             |                               |
|     |        | kept)                |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S25 | bc33142| electrical, clocks   | all modes     | \-     | \-      | \-     | \-       | \-   | \-          | ``s18_s23_clock_diodes.rst``  |
|     |        | with the rows        |               |        |         |        |          |      |             |                               |
|     |        | removed: PARTIAL     |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| H4  | bc33142| S22 views read back  | func, ss      | \-     | \-      | \-     | \-       | \-   | \-          | ``s18_s23_clock_diodes.rst``  |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S26 | bc33142| S22 sign-off with the| all modes     | 0.249  | \-      | 0.052  | 0        | 0    | 501,681 um2 | ``s18_s23_clock_diodes.rst``  |
|     |        | rows renewed: OPEN   |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| N3  | 986cdef| make test (.ci/run), | \-            | \-     | \-      | \-     | \-       | \-   | \-          | ``s18_s23_clock_diodes.rst``  |
|     |        | clean clone: PASS    |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| Q9  | c543d84| arrivals per tap of  | func, ss      | \-     | \-      | \-     | \-       | \-   | \-          | ``t9_s29_tap_sizes.rst``      |
|     |        | S22: estimate, global|               |        |         |        |          |      |             |                               |
|     |        | route, final         |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| T9a | \-     | tap and region sizes,| all modes, ss | \-     | \-      | \-     | \-       | \-   | \-          | ``t9_s29_tap_sizes.rst``      |
|     |        | clock tree trial     |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| T9b | \-     | T9a and tap buffers, | all modes, ss | \-     | \-      | \-     | \-       | \-   | \-          | ``t9_s29_tap_sizes.rst``      |
|     |        | clock tree trial     |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| T9c | \-     | tap buffers in three | all modes, ss | \-     | \-      | \-     | \-       | \-   | \-          | ``t9_s29_tap_sizes.rst``      |
|     |        | rounds, one scan_clk |               |        |         |        |          |      |             |                               |
|     |        | buffer, trial        |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| T9d | \-     | T9c and taps sized   | all modes, ss | \-     | \-      | \-     | \-       | \-   | \-          | ``t9_s29_tap_sizes.rst``      |
|     |        | again, trial         |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| T9e | \-     | tap buffers in two   | all modes, ss | \-     | \-      | \-     | \-       | \-   | \-          | ``t9_s29_tap_sizes.rst``      |
|     |        | rounds, trial        |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| Q10 | \-     | scan_clk to the link | shift, ss     | \-     | \-      | \-     | \-       | \-   | \-          | ``t9_s29_tap_sizes.rst``      |
|     |        | OCC, one buffer      |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S27 | \-     | T9e tree, global     | \-            | \-     | \-      | \-     | 65       | \-   | \-          | ``t9_s29_tap_sizes.rst``      |
|     |        | route (stopped)      |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S28 | \-     | S27 with 60 rounds a | \-            | \-     | \-      | \-     | 38       | \-   | \-          | ``t9_s29_tap_sizes.rst``      |
|     |        | phase (stopped)      |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| Q11 | \-     | S27 global route in  | \-            | \-     | \-      | \-     | 0 to 65  | \-   | \-          | ``t9_s29_tap_sizes.rst``      |
|     |        | sessions of its own  |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S29 | \-     | T9a tree, global     | \-            | \-     | \-      | \-     | 32       | \-   | \-          | ``t9_s29_tap_sizes.rst``      |
|     |        | route (stopped)      |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S30 | 1744c82| make signoff, clean  | all modes     | 0.249  | \-      | 0.052  | 0        | 0    | 501,681 um2 | ``s30_s33_row_offsets.rst``   |
|     |        | checkout: rebuilt    |               |        |         |        |          |      |             |                               |
|     |        | fails (Liberty order)|               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| Q12 | \-     | S27 global route,    | \-            | \-     | \-      | \-     | 0 to 65  | \-   | \-          | ``s30_s33_row_offsets.rst``   |
|     |        | SRAM rows moved      |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S31 | \-     | row offsets and T9e  | all modes     | -0.305 | \-      | 0.055  | 0        | 0    | 499,821 um2 | ``s30_s33_row_offsets.rst``   |
|     |        | tree, make signoff:  |               |        |         |        |          |      |             |                               |
|     |        | FAIL                 |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| T10a| \-     | four scan_clk        | shift, ss     | \-     | \-      | \-     | \-       | \-   | \-          | ``s30_s33_row_offsets.rst``   |
|     |        | inverters, trial     |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S32 | 11f94fb| make signoff, clean  | all modes     | 0.249  | \-      | 0.052  | 0        | 0    | 501,681 um2 | ``s30_s33_row_offsets.rst``   |
|     |        | checkout: OPEN       |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S33 | \-     | row offsets, link    | all modes     | -0.336 | \-      | 0.054  | 0        | 1    | 499,458 um2 | ``s30_s33_row_offsets.rst``   |
|     |        | tap buffers: FAIL    |               |        |         |        |          | open |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S32r| 11f94fb| signoff run          | all modes     | \-     | \-      | \-     | \-       | \-   | \-          | ``s30_s33_row_offsets.rst``   |
|     |        | --release on S32     |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| Q13 | \-     | S31 global route,    | \-            | \-     | \-      | \-     | 0        | \-   | \-          | ``s34_s35_scan_en_roots.rst`` |
|     |        | root nets on the     |               |        |         |        |          |      |             |                               |
|     |        | trunk rule           |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S34 | \-     | scan_en bound, root  | \-            | \-     | \-      | \-     | 0        | 0    | \-          | ``s34_s35_scan_en_roots.rst`` |
|     |        | rule: stopped in     |               |        |         |        |          |      |             |                               |
|     |        | make eco (DPL-0033)  |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S35 | \-     | S34 with core tap    | \-            | \-     | \-      | \-     | 0        | 288  | \-          | ``s34_s35_scan_en_roots.rst`` |
|     |        | buffers: make eco    |               |        |         |        |          |      |             |                               |
|     |        | stopped (288 markers)|               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S34b| \-     | S34, tie cells freed:| all modes     | 0.186  | \-      | 0.053  | 0        | 1    | 498,442 um2 | ``s34_s35_scan_en_roots.rst`` |
|     |        | FAIL, one open net   |               |        |         |        |          | open |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| N4  | \-     | make test (.ci/run), | \-            | \-     | \-      | \-     | \-       | \-   | \-          | ``s34_s35_scan_en_roots.rst`` |
|     |        | clean clone: pass    |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| S34c| \-     | S34, buffer beside   | all modes     | 0.187  | \-      | 0.053  | 0        | 1    | 498,442 um2 | ``s34_s35_scan_en_roots.rst`` |
|     |        | the SRAM pin: FAIL   |               |        |         |        |          | open |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
| Q14 | \-     | open net routed in a | \-            | \-     | \-      | \-     | \-       | 0    | \-          | ``s34_s35_scan_en_roots.rst`` |
|     |        | plain session        |               |        |         |        |          |      |             |                               |
+-----+--------+----------------------+---------------+--------+---------+--------+----------+------+-------------+-------------------------------+
