# ==============================================================================
# pins.tcl : pin sides and order per interface
# ==============================================================================

set die    [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set middle [expr {$width / 2}]

proc span {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

proc bus {name msb} {
  set bits {}
  for {set bit $msb} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ------------------------------------------------------------------------------
# West edge: links
# ------------------------------------------------------------------------------
# link_clk at the top, beside the link OCC
set_io_pin_constraint -pin_names link_clk -region [span left [expr {$height - 60}] [expr {$height - 30}]]

# Receive in the upper half, link 0 highest
set link_rx {}
foreach link {0 1 2 3} {
  lappend link_rx link_rx${link}_valid link_rx${link}_start {*}[bus link_rx${link}_data 31]
}
set_io_pin_constraint -group -order -pin_names $link_rx \
  -region [span left [expr {$height / 2 + 20}] [expr {$height - 90}]]

# Transmit in the lower half
set link_tx {}
foreach link {0 1 2 3} {
  lappend link_tx link_tx${link}_valid link_tx${link}_start {*}[bus link_tx${link}_data 31]
}
set_io_pin_constraint -group -order -pin_names $link_tx \
  -region [span left 40 [expr {$height / 2 - 20}]]

# ------------------------------------------------------------------------------
# East edge: vectors
# ------------------------------------------------------------------------------
set vec_out [list vec_out_valid vec_out_start {*}[bus vec_out_data 127]]
set_io_pin_constraint -group -order -pin_names $vec_out \
  -region [span right [expr {0.42 * $height}] [expr {0.62 * $height}]]

set vec_in [list vec_in_valid vec_in_start {*}[bus vec_in_data 127]]
set_io_pin_constraint -group -order -pin_names $vec_in \
  -region [span right [expr {0.10 * $height}] [expr {0.32 * $height}]]

# ------------------------------------------------------------------------------
# North edge: clocks, registers and test
# ------------------------------------------------------------------------------
# core_clk and scan_clk side by side at the middle, axi_clk just west of them
set_io_pin_constraint -group -order -pin_names {core_clk scan_clk} \
  -region [span top [expr {$middle - 10}] [expr {$middle + 10}]]
set_io_pin_constraint -pin_names axi_clk -region [span top [expr {$middle - 40}] [expr {$middle - 20}]]

set axi {}
foreach name {awaddr wdata araddr rdata} msb {11 31 11 31} {
  lappend axi {*}[bus s_axi_$name $msb]
}
lappend axi s_axi_awvalid s_axi_awready s_axi_wstrb[3] s_axi_wstrb[2] s_axi_wstrb[1] s_axi_wstrb[0] \
  s_axi_wvalid s_axi_wready s_axi_bresp[1] s_axi_bresp[0] s_axi_bvalid s_axi_bready \
  s_axi_arvalid s_axi_arready s_axi_rresp[1] s_axi_rresp[0] s_axi_rvalid s_axi_rready
set_io_pin_constraint -group -order -pin_names $axi \
  -region [span top [expr {$middle - 420}] [expr {$middle - 60}]]

set control {core_rst_n link_rst_n axi_rst_n test_mode scan_en}
set_io_pin_constraint -group -order -pin_names $control \
  -region [span top [expr {$middle + 20}] [expr {$middle + 80}]]

set scan [concat [bus scan_in 7] [bus scan_out 7]]
set_io_pin_constraint -group -order -pin_names $scan \
  -region [span top [expr {$middle + 90}] [expr {$middle + 250}]]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Every pin has a region and the buses an order, so the pins are placed now
# and the flow's placement without pins is skipped. The database keeps the
# regions, so the flow's own pin step after global placement honours them.
place_pins -hor_layers $::env(CTX_PIN_LAYER_H) -ver_layers $::env(CTX_PIN_LAYER_V)
