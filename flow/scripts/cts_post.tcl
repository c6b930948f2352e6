# ============================================================================
# cts_post.tcl
# Root delay, SRAM clocks and timing repair after the tree
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/clock_report.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# A macro's clock pin stands at the top of its pin channel, 84 um above the
# registers. Each macro gets a buffer of its own at the foot of the channel,
# which drives the wire up the channel and is first fed from the net above
# the leaf net nearest to it. Macros are never gated, so nets behind clock
# gates are left out.
proc leaf_nets {root} {
    set leaves {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set drives_registers 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[regexp {^(SDF|DFF)} [$master getName]]} {
                    set drives_registers 1
                } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
            if {$drives_registers && $net ne $root} { lappend leaves $net }
        }
        set frontier $next
    }
    return $leaves
}

# ----------------------------------------------------------------------------
# Root delay
# ----------------------------------------------------------------------------

# A buffer between the clock pin and the tree's root buffer
# (CLOCK_ROOT_DELAY_CELL) adds about 25 ps to every arrival, to move a tree
# that starts too early into the 300 to 380 ps window. Empty adds none.
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CLOCK_ROOT_DELAY_CELL)] && $::env(CLOCK_ROOT_DELAY_CELL) ne ""} {
    set root_inst [[lindex [[$block findNet clk] getITerms] 0] getInst]
    lassign [$root_inst getLocation] root_x root_y
    set root_delay [insert_buffer -net clk -buffer_cell $::env(CLOCK_ROOT_DELAY_CELL) \
        -buffer_name clock_root_delay -net_name clock_root \
        -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]]
    set_dont_touch $root_delay
}

set ::macro_clock_leaves {}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
foreach entry $::sram_clock_pins {
    lassign $entry name root_name
    set macro [$block findInst $name]
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y

    # Beside the pin, just outside the 1.08 um halo, and at the macro's foot
    set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
    set x [expr {$pin_x + $side * round(1.6 * $dbu)}]
    if {$side < 0} { set x [expr {$x - [$buffer_master getWidth]}] }
    set y [expr {[[$macro getBBox] yMin] + round(0.5 * $dbu)}]

    set nearest_leaf ""
    foreach net [leaf_nets [$block findNet $root_name]] {
        lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest_leaf eq "" || $distance < $nearest_distance} {
            set nearest_leaf $net
            set nearest_distance $distance
        }
    }
    if {$nearest_leaf eq ""} { utl::error FLW 932 "no leaf net of $root_name for $name" }
    set feed ""
    foreach iterm [[[$nearest_leaf getFirstOutput] getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set feed [$iterm getNet] }
    }

    set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set ::macro_clock_leaves $name $nearest_leaf
    utl::info FLW 933 [format "%s clocked from %s through %s" $name [$feed getName] [$buffer getName]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which only the built
# tree gives, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock arrival
# ----------------------------------------------------------------------------

# Each macro buffer is then fed from its leaf net or one of the four nets
# above it, and sized from BUFx4 to BUFx12, whichever brings the macro
# nearest its aim at the slow corner. The aim lies 0.42 ps for each um of
# wire from the buffer to the pin after the registers' mean (35 ps up a
# channel), because the placement estimate prices that wire so much dearer
# than extraction of the routed design does.
proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    set at [string first "(clk ^) r " $text]
    scan [string range $text [expr {$at + 10}] end] %f:%f early late
    expr {($early + $late) / 2.0}
}
set register_times [dict values [dict get [clock_arrivals clk slow] slow]]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set buffer_masters [lmap size {4 6f 8 12} { [ord::get_db] findMaster BUFx${size}_ASAP7_75t_R }]
foreach entry $::sram_clock_pins {
    set name [lindex $entry 0]
    set buffer [$block findInst "${name}_clock_buffer"]
    set input [$buffer findITerm A]
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y
    lassign [$buffer getLocation] buffer_x buffer_y
    set aim [expr {0.42 * (abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y)) / double($dbu)}]
    set feeds [list [dict get $::macro_clock_leaves $name]]
    while {[llength $feeds] < 5} {
        set driver [[[lindex $feeds end] getFirstOutput] getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} break
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend feeds [$iterm getNet] }
        }
    }
    set best_late ""
    foreach feed $feeds {
        $input disconnect
        $input connect $feed
        foreach master $buffer_masters {
            $buffer swapMaster $master
            estimate_parasitics -placement
            set late [expr {[slow_arrival [get_pins [get_full_name [get_cells $name]]/clk]] - $register_mean}]
            if {$best_late eq "" || abs($late - $aim) < abs($best_late - $aim)} {
                set best_late $late
                set best_feed $feed
                set best_master $master
            }
        }
    }
    $input disconnect
    $input connect $best_feed
    $buffer swapMaster $best_master
    utl::info FLW 934 [format "%s aimed %.1f ps and clocked %.1f ps after the registers' mean, %s fed from %s" \
        $name $aim $best_late [$best_master getName] [$best_feed getName]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/hold_classes.tcl
set hold_report $::env(REPORTS_DIR)/4_hold_classes.rpt
file delete $hold_report
report_hold_classes $hold_report "after the tree" $::env(HOLD_SLACK_MARGIN)
source $::env(PROJECT_ROOT)/flow/scripts/scan_reorder.tcl
estimate_parasitics -placement
report_hold_classes $hold_report "after the chain reorder" $::env(HOLD_SLACK_MARGIN)

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_hold_classes $hold_report "after repair" $::env(HOLD_SLACK_MARGIN)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_clock_arrivals $::env(REPORTS_DIR)/4_clock_arrivals.rpt
set out [open $::env(REPORTS_DIR)/4_cts_timing.rpt w]
foreach {corner delay} {slow max fast min} {
    puts $out [format "%-5s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $delay \
        [worst_slack -corner $corner -$delay] [total_negative_slack -corner $corner -$delay]]
}
close $out
report_clock_latency
report_clock_skew
