# ==============================================================================
# ashtarak_ctx_flow.sdc : implementation constraints, all modes at once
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
create_clock -name axi_clk -period 22.644 -waveform {0 11.322} [get_ports axi_clk]
set_clock_uncertainty -setup 0.680 [get_clocks axi_clk]
set_clock_uncertainty -hold  0.050 [get_clocks axi_clk]

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# test_mode and scan_en are left free, so that repair sees functional and
# shift paths in one pass. The clock muxes then carry scan_clk and a pin clock
# on the same network, which never happens on silicon, so the two sets are
# exclusive here. The sign-off modes fix both pins by case analysis instead.
set_clock_groups -logically_exclusive -group scan_clk -group {core_clk link_clk axi_clk}

set ctx_mode flow
source constraints/ashtarak_ctx_common.sdc
