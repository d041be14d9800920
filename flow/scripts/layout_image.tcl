# ==============================================================================
# layout_image.tcl : layout picture of one database
# ==============================================================================

read_db $::env(RESULTS_DIR)/$::env(CTX_IMAGE_DB)

# About 1,800 pixels across the die
set ::image_resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 1800.0}]

# The display controls need the GUI, which is opened for the picture alone.
# Cells, macros and pins are shown, without the grid and the wires.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $::image_resolution $::env(CTX_IMAGE)
} false
puts "layout_image: $::env(CTX_IMAGE)"
