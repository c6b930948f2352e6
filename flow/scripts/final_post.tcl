# ============================================================================
# final_post.tcl
# Timing of the routed design at each corner
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/clock_report.tcl

# The report above reads the parasitics once for all corners, which leaves
# the fast corner's hold a few ps off. Each corner reads them on its own.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

set out [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
foreach {corner delay} {slow max fast min slow min fast max} {
    puts $out [format "%-5s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $delay \
        [worst_slack -corner $corner -$delay] [total_negative_slack -corner $corner -$delay]]
}
foreach {corner delay} {slow max fast min} {
    with_output_to_variable paths {
        report_checks -path_delay $delay -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1
    }
    puts $out $paths
}
with_output_to_variable clock_text {
    report_clock_latency -digits 1
    report_clock_skew -digits 1
}
puts $out $clock_text
close $out
report_clock_arrivals $::env(REPORTS_DIR)/6_clock_arrivals.rpt

# Hold slack and buffers by endpoint class
source $::env(PROJECT_ROOT)/flow/scripts/hold_classes.tcl
set hold_report $::env(REPORTS_DIR)/6_hold_classes.rpt
file delete $hold_report
report_hold_classes $hold_report "routed, extracted" 0
