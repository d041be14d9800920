# ==============================================================================
# ashtarak_ctx_func.sdc : functional mode constraints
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

# axi_clk is core_clk divided by two outside the block, in phase at the pins.
# Both clocks rise at 0, so the timer relates them and times every axi to
# core path synchronously.
create_clock -name axi_clk -period 22.644 -waveform {0 11.322} [get_ports axi_clk]
set_clock_uncertainty -setup 0.680 [get_clocks axi_clk]
set_clock_uncertainty -hold  0.050 [get_clocks axi_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional operation: the OCCs and the axi clock mux pass the pin clocks.
set_case_analysis 0 [get_ports test_mode]

set ctx_mode func
source constraints/ashtarak_ctx_common.sdc
