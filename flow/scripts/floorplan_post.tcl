# ============================================================================
# floorplan_post.tcl
# Scan flop swap after the floorplan
# ============================================================================

set scan_replace $::env(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
if {[file exists $scan_replace]} {
    source $scan_replace
} elseif {$::env(SCAN_INSERT)} {
    utl::error FLW 920 "$scan_replace is missing and SCAN_INSERT is 1"
} else {
    utl::warn FLW 921 "scan flops not swapped: $scan_replace is missing and SCAN_INSERT is 0"
}
