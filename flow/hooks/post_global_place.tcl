source $::env(PROJECT_FLOW_DIR)/capture_places.tcl

# Spare cells go in first, so that stitching takes the spare flops into the chains.
source $::env(PROJECT_FLOW_DIR)/spares.tcl
source $::env(PROJECT_FLOW_DIR)/scan_stitch.tcl

# The legalizer takes a partial blockage for a full one and would empty the channels.
# The channel blockages have shaped global placement, so they are removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
  }
}
