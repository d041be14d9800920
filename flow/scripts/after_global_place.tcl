# ==============================================================================
# after_global_place.tcl : OCC cells, scan chains and regions after placement
# ==============================================================================

source $::env(CTX_ROOT)/flow/scripts/occ_place.tcl
source $::env(CTX_ROOT)/flow/scripts/read_stage_place.tcl
source $::env(CTX_ROOT)/flow/scripts/scan_stitch.tcl

# The regions steer global placement only. Legalization inside them
# failed for cells at their edge (DPL-0008, then DPL-0017 with the box on
# the row grid), so they go before repair and legalization, which move few
# cells far.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
