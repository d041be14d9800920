# ==============================================================================
# ashtarak_ctx_capture.sdc : at-speed capture mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 11.322 [get_ports core_clk]
set_clock_uncertainty -setup 0.340 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

create_clock -name link_clk -period 14.153 [get_ports link_clk]
set_clock_uncertainty -setup 0.425 [get_clocks link_clk]
set_clock_uncertainty -hold  0.050 [get_clocks link_clk]

# scan_clk clocks the axi domain, which the tester holds during capture.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Capture: each OCC passes two pulses of its pin clock after scan_en falls,
# and the axi clock mux stays on scan_clk. scan_en is left free, so that
# its fall is timed to the SE pins below. The OCC muxes are held on the
# gated PLL clock instead, as scan_en low would hold them.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_pins {u_core_occ/u_clock_mux/u_cell/S u_link_occ/u_clock_mux/u_cell/S}]

set ctx_mode capture

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it is derated 10% at every corner.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# Slew
# The SRAM view's 0.04 ns slew limit on address and mask pins is met by no
# cell at ss. The run-time view drops it, and the SRAM inputs are held to
# this design limit instead, which is also tighter than the library's 1.5 ns.
set_max_transition 0.75 [current_design]

# Port delays count from the clock arrival at the register nearest the
# mean arrival of the routed layout, named below as the reference pin.

# ------------------------------------------------------------------------------
# Vector interface (core_clk)
# ------------------------------------------------------------------------------
if {$ctx_mode in {func capture flow}} {
    set core_arrival [list -clock core_clk -reference_pin [get_pins {u_status/link_count[153]$_DFFE_PN0P_/CLK}]]
    set_input_delay  {*}$core_arrival -max 4.0 [get_ports vec_in*]
    set_input_delay  {*}$core_arrival -min 0.0 [get_ports vec_in*]
    set_output_delay {*}$core_arrival -max 4.0 [get_ports vec_out*]
    set_output_delay {*}$core_arrival -min 0.0 [get_ports vec_out*]
}

# ------------------------------------------------------------------------------
# Link interface (link_clk)
# ------------------------------------------------------------------------------
if {$ctx_mode in {func capture flow}} {
    set link_arrival [list -clock link_clk -reference_pin [get_pins {u_link_rx1/u_fifo/g_word[6].word_data[15]$_DFF_P_/CLK}]]
    set_input_delay  {*}$link_arrival -max 7.1 [get_ports link_rx*]
    set_input_delay  {*}$link_arrival -min 0.6 [get_ports link_rx*]
    set_output_delay {*}$link_arrival -max 7.1 [get_ports link_tx*]
    set_output_delay {*}$link_arrival -min 0.0 [get_ports link_tx*]
}

# ------------------------------------------------------------------------------
# AXI4-Lite (axi_clk)
# ------------------------------------------------------------------------------
if {$ctx_mode in {func flow}} {
    set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
    set axi_outputs [get_ports -filter "direction == output" s_axi_*]
    set axi_arrival [list -clock axi_clk]
    set_input_delay  {*}$axi_arrival -max 10.2 $axi_inputs
    set_input_delay  {*}$axi_arrival -min 0.0  $axi_inputs
    set_output_delay {*}$axi_arrival -max 10.2 $axi_outputs
    set_output_delay {*}$axi_arrival -min 0.0  $axi_outputs
}

# ------------------------------------------------------------------------------
# Test ports (scan_clk)
# ------------------------------------------------------------------------------
# In capture scan_clk is held, so scan_en is not timed from its edges but
# bounded from the pin, below. The implementation constraints bound it the
# same way, so that the flow's repair sees the bound that capture holds.
if {$ctx_mode in {shift capture flow}} {
    set scan_arrival [list -clock scan_clk -reference_pin [get_pins {scan_out[7]$_DFF_P_/CLK}]]
    set scan_inputs  [get_ports [expr {$ctx_mode in {capture flow} ? "scan_in*" : "scan_in* scan_en"}]]
    set_input_delay  {*}$scan_arrival -max 16.0 $scan_inputs
    set_input_delay  {*}$scan_arrival -min 0.0  $scan_inputs
    set_output_delay {*}$scan_arrival -max 16.0 [get_ports scan_out*]
    set_output_delay {*}$scan_arrival -min 0.0  [get_ports scan_out*]
}

# ------------------------------------------------------------------------------
# Ports held still
# ------------------------------------------------------------------------------
# A mode holds the interfaces that it does not use: the scan ports in
# functional operation, the functional ports while the chains shift, and the
# AXI ports while the tester holds their clock in capture.
set held_inputs  {}
set held_outputs {}
if {$ctx_mode eq "func"} {
    set held_inputs  [get_ports scan_in*]
    set held_outputs [get_ports scan_out*]
}
if {$ctx_mode eq "shift"} {
    set held_inputs  [get_ports -filter "direction == input" {link_rx* vec_in* s_axi_*}]
    set held_outputs [get_ports -filter "direction == output" {link_tx* vec_out* s_axi_*}]
}
if {$ctx_mode eq "capture"} {
    set held_inputs  [get_ports -filter "direction == input" s_axi_*]
    set held_outputs [get_ports -filter "direction == output" s_axi_*]
}
if {[llength $held_inputs]} {
    # A held input is static, so like a reset it keeps a one-period bound
    # and no hold check.
    set_max_delay 11.322 -ignore_clock_latency -from $held_inputs
    set_false_path -hold -from $held_inputs
    # A held output is ignored by the tester or the chip, and is bounded the same way.
    set_max_delay 11.322 -ignore_clock_latency -to $held_outputs
    set_false_path -hold -to $held_outputs
}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# Link FIFOs: Gray pointers through two-stage synchronizers, and FIFO words
# read only after their pointer has crossed. Each path is bounded to one core
# period so that a pointer never arrives later than the word it covers, and
# hold is not checked between unrelated clocks.
if {$ctx_mode in {func capture flow}} {
    set_max_delay 11.322 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
    set_max_delay 11.322 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
    set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
}

# The head and tail registers of scan chains 4 to 6 are axi registers, and
# they meet the link_clk registers only at shift inputs, which scan_en
# selects in shift mode alone, when every register runs on scan_clk. Outside
# shift these paths are bounded like the other crossings.
if {$ctx_mode in {func flow}} {
    set_max_delay 11.322 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks link_clk]
    set_max_delay 11.322 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks axi_clk]
    set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks link_clk]
    set_false_path -hold -from [get_clocks link_clk] -to [get_clocks axi_clk]
}

# Resets are asserted asynchronously and released through a reset
# synchronizer, so only a one-period bound applies to the pins.
set reset_ports [get_ports {core_rst_n link_rst_n axi_rst_n}]
set_max_delay 11.322 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# In functional mode scan_en is a static test pin. It reaches the OCC
# synchronizers and the scan flops, and is bounded like a reset.
if {$ctx_mode eq "func"} {
    set_max_delay 11.322 -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# In capture scan_en falls while scan_clk is held low, and each OCC gives
# its first pulse on the fourth PLL edge after its synchronizer sees the
# fall. scan_en must therefore settle at every SE pin, and at the OCC
# synchronizers, within three core periods of the pin. It is bounded to
# one, the longest bound of the constraints, which leaves two for the
# synchronizer and the clock insertion. Hold does not apply, since no
# capture edge follows the fall within a period. The implementation
# constraints (flow) take the same bound, as said above.
if {$ctx_mode in {capture flow}} {
    set_max_delay 11.322 -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# In capture the axi domain and the scan ports run on scan_clk, which the
# tester holds while the OCCs give their two pulses. Paths between scan_clk
# and the core and link domains are quasi-static then and keep a one-period
# bound.
if {$ctx_mode eq "capture"} {
    foreach domain {core_clk link_clk} {
        set_max_delay 11.322 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks $domain]
        set_max_delay 11.322 -ignore_clock_latency -from [get_clocks $domain] -to [get_clocks scan_clk]
        set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks $domain]
        set_false_path -hold -from [get_clocks $domain] -to [get_clocks scan_clk]
    }
}
