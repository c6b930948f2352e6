# ============================================================================
# global_route_post.tcl
# Timing repair after global routing, in rounds that stop when hold stalls
# ============================================================================

# The flow's own repair after global routing is skipped
# (SKIP_INCREMENTAL_REPAIR = 1) and done here instead. In one call it resized
# thousands of cells on paths that met setup, and its hold repair then added
# 1,383 buffers while the worst hold slack stood still at +7.2 ps for 18 of
# its 25 passes (record of the hold repair). Here setup is repaired only
# where it misses, and hold in rounds of a few passes, which end once a
# round leaves the count of ends under the margin and the worst slack as
# they were. The ends left then get a buffer each.

source $::env(PROJECT_ROOT)/flow/scripts/hold_classes.tcl
set hold_report $::env(REPORTS_DIR)/5_hold_classes.rpt
file delete $hold_report
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)

proc reroute_changed {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

proc hold_buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[hold_buffer $inst]} { incr count }
    }
    return $count
}

# Ends under the hold margin at both corners, and the worst hold slack
proc hold_state {margin} {
    set under 0
    set worst 1e9
    set names {}
    foreach corner {fast slow} {
        set paths [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1]
        incr under [llength $paths]
        foreach path $paths {
            set worst [expr {min($worst, [get_property $path slack])}]
            lappend names [format "%s %.1f %s" $corner [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return [list $under $worst [lrange [lsort -index 1 -real $names] 0 4]]
}

estimate_parasitics -global_routing
report_hold_classes $hold_report "global route, before repair" $hold_margin

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

repair_design_helper
reroute_changed

# ----------------------------------------------------------------------------
# Setup, only where it misses
# ----------------------------------------------------------------------------

set setup_worst [worst_slack -corner slow -max]
utl::info FLW 950 [format "global route: worst setup slack %.1f ps at the slow corner" $setup_worst]
if {$setup_worst < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -verbose
    reroute_changed
    utl::info FLW 951 [format "global route: worst setup slack %.1f ps after repair" [worst_slack -corner slow -max]]
}

# ----------------------------------------------------------------------------
# Hold, in rounds
# ----------------------------------------------------------------------------

set max_rounds $::env(GRT_HOLD_ROUNDS)
set passes $::env(GRT_HOLD_PASSES)
lassign [hold_state $hold_margin] under worst names
utl::info FLW 952 [format "global route: %d ends under the hold margin, worst %.1f ps: %s" $under $worst [join $names ", "]]
for {set round 1} {$round <= $max_rounds && $under > 0} {incr round} {
    set buffers_before [hold_buffer_count]
    repair_timing -hold -hold_margin $hold_margin -max_passes $passes -verbose
    lassign [hold_state $hold_margin] now_under now_worst names
    utl::info FLW 953 [format "global route: hold round %d added %d buffers, %d ends under the margin (%d before), worst %.1f ps (%.1f before): %s" \
        $round [expr {[hold_buffer_count] - $buffers_before}] $now_under $under $now_worst $worst [join $names ", "]]
    set stalled [expr {$now_under >= $under && $now_worst <= $worst + 0.05}]
    set under $now_under
    set worst $now_worst
    if {$stalled} {
        utl::info FLW 954 "global route: hold repair stopped, since round $round changed neither the count nor the worst slack"
        break
    }
}

# Ends that the rounds leave under the margin each get a buffer ahead of
# their pin, where setup keeps 30 ps beyond its margin, for up to three
# passes (insert_buffer, as after an ECO).
for {set pass 1} {$pass <= 3 && $under > 0} {incr pass} {
    set ends {}
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
            dict set ends [get_full_name [get_property $path endpoint]] 1
        }
    }
    set added 0
    foreach name [dict keys $ends] {
        set pin [get_pins $name]
        set setup [get_property [find_timing_paths -path_delay max -corner slow -to $pin] slack]
        if {$setup < $setup_margin + 30} {
            utl::info FLW 956 [format "global route: %s left under the hold margin, setup slack %.1f ps" $name $setup]
            continue
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_end -net_name hold_end
        incr added
    }
    estimate_parasitics -global_routing
    lassign [hold_state $hold_margin] under worst names
    utl::info FLW 957 [format "global route: pass %d put a buffer ahead of %d ends, %d ends under the margin, worst %.1f ps" \
        $pass $added $under $worst]
    if {!$added} break
}
reroute_changed
utl::info FLW 955 [format "global route: worst setup slack %.1f ps, worst hold slack %.1f ps at the fast corner" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

report_hold_classes $hold_report "global route, after repair" $hold_margin
