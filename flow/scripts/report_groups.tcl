# ============================================================================
# report_groups.tcl
# Worst paths and register groups of a routed layout
# ============================================================================

# GROUPS_DB names the database (results folder), GROUPS_MODE the mode
# (func or shift) and GROUPS_REPORT the report. The wires of the final
# extraction serve the database before Vt recovery too, since recovery only
# swaps masters.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GROUPS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(GROUPS_SPEF)
}

# Sign-off's modes hold scan_en by case analysis, which the flow leaves free.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
set sdc [dict get {func constraints/func.sdc shift constraints/shift.sdc} $::env(GROUPS_MODE)]
read_sdc $::env(PROJECT_ROOT)/$sdc

set out [open $::env(GROUPS_REPORT) w]
puts $out "database $::env(GROUPS_DB), mode $::env(GROUPS_MODE), parasitics $::env(GROUPS_SPEF)"

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

foreach {corner delay count} {slow max 5 fast min 1} {
    puts $out [format "== %s at %s: worst slack %.1f ps, total negative slack %.1f ps" $delay $corner \
        [worst_slack -corner $corner -$delay] [total_negative_slack -corner $corner -$delay]]
    with_output_to_variable paths {
        report_checks -path_delay $delay -corner $corner -group_path_count $count -endpoint_path_count 1 \
            -fields {cap slew fanout} -digits 1
    }
    puts $out $paths
}

# ----------------------------------------------------------------------------
# Result stream ready
# ----------------------------------------------------------------------------

# res_tready reaches the output registers only through the enable of their
# clock gate, which is clocked well ahead of them.
puts $out "== max at slow from res_tready"
with_output_to_variable paths {
    report_checks -path_delay max -corner slow -from [get_ports res_tready] -format full_clock_expanded \
        -fields {cap slew fanout} -digits 1
}
puts $out $paths

# ----------------------------------------------------------------------------
# Worst setup slack by register group
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/register_groups.tcl
report_register_groups $out

# ----------------------------------------------------------------------------
# Named groups
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/timing_groups.tcl
puts $out "== named groups"
foreach {name delay corner selection} $::timing_groups slack [group_slacks] {
    puts $out [format "%-32s %s %-4s %s" $name $delay $corner [expr {$slack eq "none" ? $slack : [format %.1f $slack]}]]
}
close $out
