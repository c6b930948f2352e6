# ============================================================================
# report_placed.tcl
# Timing and congestion of the placed design
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set out [open $report w]

# ----------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast corner
# ----------------------------------------------------------------------------

foreach {corner delay} {slow max fast min} {
    puts $out "== $delay at $corner"
    puts $out [format "worst slack %.1f ps, total negative slack %.1f ps" \
        [worst_slack -corner $corner -$delay] [total_negative_slack -corner $corner -$delay]]
    with_output_to_variable paths {
        report_checks -path_delay $delay -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1
    }
    puts $out $paths
}

# ----------------------------------------------------------------------------
# Worst setup slack by register group
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/register_groups.tcl
report_register_groups $out
close $out
puts "wrote $report"

# ----------------------------------------------------------------------------
# Congestion by a trial global route
# ----------------------------------------------------------------------------

# The router writes no report when nothing is congested, so an old one goes.
# The log keeps the wire length and the final congestion table.
file delete $::env(REPORTS_DIR)/3_placed_congestion.rpt
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_placed_congestion.rpt
