# ============================================================================
# global_place_post.tcl
# Channel release and scan stitching after global placement
# ============================================================================

# Channel blockages
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Scan chains
set scan_stitch $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
if {[file exists $scan_stitch]} {
    source $scan_stitch
} elseif {$::env(SCAN_INSERT)} {
    utl::error FLW 922 "$scan_stitch is missing and SCAN_INSERT is 1"
} else {
    utl::warn FLW 923 "scan chains not stitched: $scan_stitch is missing and SCAN_INSERT is 0"
}

# Spare cells, after the stitch so that no chain meets them
source $::env(PROJECT_ROOT)/flow/scripts/spare_cells.tcl
