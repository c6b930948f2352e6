# ============================================================================
# report_units.tcl
# Cells, registers and cell area by unit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(UNITS_DB) 1_synth.sdc
source $::env(PROJECT_ROOT)/flow/scripts/lane_units.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set unit  [lane_units $block]

# Count by unit
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set owner [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "other"}]
    if {[string is integer -strict $owner]} { set owner "lane $owner" }
    set register [regexp {^(SDF|DFF)} [$master getName]]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    foreach key [list $owner total] {
        dict incr counts $key,cells
        dict incr counts $key,registers $register
        dict set counts $key,area [expr {([dict exists $counts $key,area] ? [dict get $counts $key,area] : 0) + $area}]
    }
}

# Report
set out [open $::env(UNITS_REPORT) w]
puts $out "== units of [file tail $::env(UNITS_DB)]"
puts $out [format "%-18s %8s %10s %12s" unit cells registers "area (um2)"]
set owners [lsort -unique [lmap key [dict keys $counts] {lindex [split $key ,] 0}]]
foreach owner [concat [lsearch -all -inline -not $owners total] total] {
    puts $out [format "%-18s %8d %10d %12.1f" $owner [dict get $counts $owner,cells] \
        [dict get $counts $owner,registers] [dict get $counts $owner,area]]
}
close $out
