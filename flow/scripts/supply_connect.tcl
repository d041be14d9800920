# ==============================================================================
# supply_connect.tcl : supply pins of cells added by the last step
# ==============================================================================

# The flow joins new cells to the supplies only at the end. Repair and tree
# buffers are joined after each stage instead, so that every database
# passes the grid checks.
global_connect
