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

# Endpoints are grouped by name, with bit and lane indices taken out, so each
# group is one pipeline register of the RTL.
with_output_to_variable text {
    report_checks -path_delay max -corner slow -group_path_count 200000 -endpoint_path_count 1 -format end -digits 1
}
set worst [dict create]
foreach line [split $text \n] {
    if {![regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} continue
    regsub {/[A-Z0-9]+$} $endpoint {} group
    regsub {\$.*$} $group {} group
    regsub -all {\\?\[[0-9]+\\?\]} $group {[*]} group
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
    }
}
puts $out "== worst setup slack by register group at slow"
foreach {group slack} [lsort -stride 2 -index 1 -real [dict get $worst]] {
    puts $out [format "%10.1f  %s" $slack $group]
}
close $out
puts "wrote $report"

# ----------------------------------------------------------------------------
# Congestion by a trial global route
# ----------------------------------------------------------------------------

# The router writes no report when nothing is congested, so an old one goes.
file delete $::env(REPORTS_DIR)/3_placed_congestion.rpt
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_placed_congestion.rpt
