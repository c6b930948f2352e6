# ============================================================================
# cts_post.tcl
# Root delay, SRAM clocks and timing repair after the tree
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/clock_report.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# The spare flops were only fixed in place, since the tree builder stops at
# a kept flop. With the tree built they are kept like the spare gates.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] && $::env(SPARE_PREFIX) ne "" ? $::env(SPARE_PREFIX) : "spare_"}]
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]] && [regexp {^SDFH} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
utl::info FLW 968 "$spare_flops spare flops kept after the tree"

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
# above it, and sized from BUFx4 to BUFx12. Every choice is timed once at
# both corners with the placement estimate.
#
# The placement estimate prices the wire from the buffer up the pin channel
# about 0.42 ps a um dearer than extraction of the routed design does (35 ps
# up a channel of 84 um). The macros hold their inputs 50 ps after the clock,
# so the SRAM inputs are hold-critical and their setup windows are wide:
# the macros are clocked MACRO_CLOCK_OFFSET ps from the registers' mean at
# the slow corner after extraction, earlier than the registers that launch
# into them. The built choice is the one nearest that offset plus the
# estimate's excess at the slow corner.
#
# The repair after the tree would see that excess as hold that the macro
# inputs lack (the run of f14d0dd ended with a median hold slack of 71 ps at
# FF on them). For the repair alone each macro therefore takes the choice
# whose fast-corner estimate lies nearest the arrival that extraction is
# expected to give the built choice: its own estimate less the excess, plus
# MACRO_REPAIR_GUARD ps for the macros whose channel wire extracts dearer
# than the rule. The built choices are restored after the repair.
proc corner_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first "(clk ^) r " $text]
    scan [string range $text [expr {$at + 10}] end] %f:%f early late
    expr {($early + $late) / 2.0}
}
# A net and up to count-1 nets above it in the tree
proc feed_nets {net count} {
    set feeds [list $net]
    while {[llength $feeds] < $count} {
        set driver [[[lindex $feeds end] getFirstOutput] getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} break
        set above ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set above [$iterm getNet] }
        }
        if {$above eq ""} break
        lappend feeds $above
    }
    return $feeds
}

# Latest slow-corner arrival at the other clock inputs of a net, so that a
# branch added to a net of the tree can be seen to slow the sinks already
# on it (a long branch off the trunk slows every register behind it)
proc net_loads_arrival {net skip} {
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] in $skip} continue
        set inst [$iterm getInst]
        set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
        set latest [expr {max($latest, [corner_arrival $pin slow])}]
    }
    return $latest
}

# A clock input (iterm) can be fed from a net of the tree directly or
# through a tap buffer placed at that net's driver, which adds one input pin
# and a short wire to the net and drives the long wire itself. Each client
# has one tap, created here and taken out again if no choice uses it.
proc make_tap {iterm} {
    set block [ord::get_db_block]
    # The net's name differs from the instance's, as a netlist needs.
    set name [[$iterm getInst] getName]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "${name}_clock_tap"]
    set net [odb::dbNet_create $block "${name}_tapped_clock"]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    return $tap
}
proc route_clock {iterm tap feed tap_master} {
    $iterm disconnect
    set tap_input [$tap findITerm A]
    if {[$tap_input getNet] ne "NULL"} { $tap_input disconnect }
    if {$feed eq "NULL"} { return }
    if {$tap_master eq ""} {
        $iterm connect $feed
        $tap setPlacementStatus NONE
        return
    }
    $tap swapMaster $tap_master
    $tap_input connect $feed
    $iterm connect [[$tap findITerm Y] getNet]
    $tap setLocation {*}[[[$feed getFirstOutput] getInst] getLocation]
    $tap setPlacementStatus PLACED
}
proc drop_unused_tap {tap} {
    if {[[$tap findITerm A] getNet] ne "NULL"} { return 0 }
    set net [[$tap findITerm Y] getNet]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
    return 1
}

# Every way to feed a client: from each of the feeds, directly or through
# the tap in each of tap_masters, with the client in each of masters. The
# measure script gives the client's arrival offsets; a choice that slows the
# sinks already on its feed by more than CLOCK_FEED_DISTURBANCE ps is left
# out, unless it is the client's own net. Each choice is
# {feed tap_master master measured...}.
proc feed_choices {iterm tap feeds masters tap_masters measure} {
    set inst [$iterm getInst]
    set own [$iterm getNet]
    set choices {}
    foreach feed $feeds {
        route_clock $iterm $tap "NULL" ""
        estimate_parasitics -placement
        set before [net_loads_arrival $feed [list $inst $tap]]
        foreach tap_master [concat [list ""] $tap_masters] {
            route_clock $iterm $tap $feed $tap_master
            foreach master $masters {
                $inst swapMaster $master
                estimate_parasitics -placement
                set slowed [expr {[net_loads_arrival $feed [list $inst $tap]] - $before}]
                if {$slowed > $::env(CLOCK_FEED_DISTURBANCE) && !($feed eq $own && $tap_master eq "")} continue
                lappend choices [concat [list $feed $tap_master $master] [uplevel 1 $measure]]
            }
        }
    }
    return $choices
}
proc apply_choice {iterm tap choice} {
    lassign $choice feed tap_master master
    route_clock $iterm $tap $feed $tap_master
    [$iterm getInst] swapMaster $master
}
proc choice_text {choice} {
    lassign $choice feed tap_master master
    set text "[$master getName] fed from [$feed getName]"
    if {$tap_master ne ""} { append text " through a [$tap_master getName] tap" }
    return $text
}
proc register_mean {corner} {
    set registers {}
    dict for {pin time} [dict get [clock_arrivals clk $corner] $corner] {
        if {![string match */clk $pin]} { lappend registers $time }
    }
    expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}
}
set macro_offset [expr {double($::env(MACRO_CLOCK_OFFSET))}]
set macro_guard  [expr {double($::env(MACRO_REPAIR_GUARD))}]
set mean_slow [register_mean slow]
set mean_fast [register_mean fast]
set buffer_masters [lmap size {4 6f 8 12} { [ord::get_db] findMaster BUFx${size}_ASAP7_75t_R }]
set tap_masters [lmap size {4 8} { [ord::get_db] findMaster BUFx${size}_ASAP7_75t_R }]
set ::macro_built  {}
set ::macro_repair {}
set ::macro_taps   {}
foreach entry $::sram_clock_pins {
    set name [lindex $entry 0]
    set buffer [$block findInst "${name}_clock_buffer"]
    set input [$buffer findITerm A]
    set pin [[$block findInst $name] findITerm clk]
    set sta_pin [get_pins [get_full_name [get_cells $name]]/clk]
    lassign [$pin getAvgXY] ok pin_x pin_y
    lassign [$buffer getLocation] buffer_x buffer_y
    set excess [expr {0.42 * (abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y)) / double($dbu)}]
    set aim [expr {$macro_offset + $excess}]
    set tap [make_tap $input]
    dict set ::macro_taps $name $tap
    set choices [feed_choices $input $tap [feed_nets [dict get $::macro_clock_leaves $name] 5] $buffer_masters $tap_masters {
        list [expr {[corner_arrival $sta_pin slow] - $mean_slow}] [expr {[corner_arrival $sta_pin fast] - $mean_fast}]
    }]
    set built ""
    foreach choice $choices {
        if {$built eq "" || abs([lindex $choice 3] - $aim) < abs([lindex $built 3] - $aim)} { set built $choice }
    }
    # The repair's choice is the earliest that is not earlier than its aim
    set repair_aim [expr {[lindex $built 4] - $excess + $macro_guard}]
    set repair $built
    foreach choice $choices {
        set fast [lindex $choice 4]
        if {$fast >= $repair_aim && $fast < [lindex $repair 4]} { set repair $choice }
    }
    dict set ::macro_built $name $built
    dict set ::macro_repair $name $repair
    utl::info FLW 934 [format "%s aimed %.1f ps and clocked %.1f ps (fast %.1f ps) after the registers' mean, %s; for the repair %.1f ps at fast (aim %.1f ps), %s" \
        $name $aim [lindex $built 3] [lindex $built 4] [choice_text $built] [lindex $repair 4] $repair_aim [choice_text $repair]]
}
proc apply_macro_clocks {choices} {
    set block [ord::get_db_block]
    dict for {name choice} $choices {
        set input [[$block findInst "${name}_clock_buffer"] findITerm A]
        apply_choice $input [dict get $::macro_taps $name] $choice
    }
    estimate_parasitics -placement
}
apply_macro_clocks $::macro_repair

# ----------------------------------------------------------------------------
# Port input registers
# ----------------------------------------------------------------------------

# The input ports' minimum delay of 0 counts from the registers' mean, and
# the registers that capture the streams sit behind their own clock gates,
# which the tree fed up to 14 ps after the mean at the slow corner. Each
# gate whose registers mostly capture input ports is fed from its net or one
# of the four nets above it, directly or through a tap, and sized from ICGx2
# to ICGx5, whichever brings the mean of every fourth of its registers
# nearest PORT_INPUT_CLOCK_OFFSET ps from the registers' mean at the slow
# corner, with none of them earlier than PORT_INPUT_CLOCK_LIMIT ps, inside the
# port-register window of the specification (25 ps).
set port_offset [expr {double($::env(PORT_INPUT_CLOCK_OFFSET))}]
set port_limit  [expr {double($::env(PORT_INPUT_CLOCK_LIMIT))}]
set gate_masters [lmap size {2 3 4 5} { [ord::get_db] findMaster ICGx${size}_ASAP7_75t_R }]
set capture_cells {}
foreach cell [get_fanout -from [get_ports {desc_* hist_* cand_* res_tready}] -endpoints_only -only_cells] {
    dict set capture_cells [get_full_name $cell] 1
}
proc gate_registers {gate} {
    set registers {}
    set frontier [list [[$gate findITerm GCLK] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDF|DFF)} $master]} {
                    lappend registers $inst
                } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set frontier $next
    }
    return $registers
}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set registers [gate_registers $gate]
    set captures 0
    foreach inst $registers {
        if {[dict exists $capture_cells [get_full_name [get_cells [$inst getName]]]]} { incr captures }
    }
    if {[llength $registers] < 8 || $captures < 0.75 * [llength $registers]} continue
    set pins {}
    for {set i 0} {$i < [llength $registers]} {incr i 4} {
        lappend pins [get_pins [get_full_name [get_cells [[lindex $registers $i] getName]]]/CLK]
    }
    set clock_input [$gate findITerm CLK]
    set own [$clock_input getNet]
    set own_master [$gate getMaster]
    set tap [make_tap $clock_input]
    set choices [feed_choices $clock_input $tap [feed_nets $own 5] $gate_masters $tap_masters {
        set times [lmap pin $pins { corner_arrival $pin slow }]
        list [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean_slow}] \
            [expr {[tcl::mathfunc::min {*}$times] - $mean_slow}]
    }]
    set best ""
    foreach choice $choices {
        lassign $choice feed tap_master master offset earliest
        if {$feed eq $own && $tap_master eq "" && $master eq $own_master} { set own_offset $offset }
        if {$earliest < $port_limit} continue
        if {$best eq "" || abs($offset - $port_offset) < abs([lindex $best 3] - $port_offset)} { set best $choice }
    }
    if {$best eq ""} { set best [list $own "" $own_master $own_offset $own_offset] }
    apply_choice $clock_input $tap $best
    drop_unused_tap $tap
    utl::info FLW 936 [format "%s with %d of %d registers capturing input ports: %.1f ps from the registers' mean, now %.1f ps, %s" \
        [$gate getName] $captures [llength $registers] $own_offset [lindex $best 3] [choice_text $best]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gates enabled from input ports
# ----------------------------------------------------------------------------

# A gate's enable sets up against the gate's own clock, which the tree
# brings about 120 ps ahead of the registers behind it, and res_tready
# reaches the result registers' gate only through that enable. At 625 ps
# its share of the period leaves too little for the 66 ps setup time of an
# RVT gate at SS, so gates whose enable an input port reaches take the
# threshold voltage PORT_ENABLE_GATE_VT (SL sets up in about 40 ps). The
# repair leaves clock gates alone. Empty keeps every gate as built.
set enable_gate_vt [expr {[info exists ::env(PORT_ENABLE_GATE_VT)] ? $::env(PORT_ENABLE_GATE_VT) : ""}]
if {$enable_gate_vt ne ""} {
    set data_inputs [dict create]
    foreach port [get_ports {desc_* hist_* cand_* res_tready}] { dict set data_inputs [get_full_name $port] 1 }
    foreach gate [$block getInsts] {
        set master_name [[$gate getMaster] getName]
        if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_[A-Z]+$} $master_name -> size]} continue
        set enable [get_pins [get_full_name [get_cells [$gate getName]]]/ENA]
        set sources [get_fanin -to $enable -startpoints_only]
        set port_sources [lmap pin $sources { expr {[dict exists $data_inputs [get_full_name $pin]] ? [get_full_name $pin] : [continue]} }]
        if {![llength $port_sources]} continue
        set twin [[ord::get_db] findMaster ${size}_ASAP7_75t_$enable_gate_vt]
        set slack_before [get_property $enable slack_max]
        $gate swapMaster $twin
        utl::info FLW 938 [format "%s enabled from %s: %s to %s, enable setup slack %.1f ps, now %.1f ps" \
            [$gate getName] [join [lsort -unique $port_sources] " "] $master_name [$twin getName] \
            $slack_before [get_property $enable slack_max]]
    }
    estimate_parasitics -placement
}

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

# The macros take their built clocks again.
apply_macro_clocks $::macro_built
dict for {name tap} $::macro_taps { drop_unused_tap $tap }
detailed_placement
estimate_parasitics -placement
report_hold_classes $hold_report "after repair, macro clocks as built" $::env(HOLD_SLACK_MARGIN)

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
