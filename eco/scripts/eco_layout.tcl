# ============================================================================
# eco_layout.tcl
# ECO 1 on the routed database of the base
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/eco/scripts/eco_chains.tcl
source $::env(PROJECT_ROOT)/eco/scripts/eco_signatures.tcl
source $::env(PROJECT_ROOT)/flow/scripts/hold_classes.tcl
source $::env(ECO_UPDATE_TCL)

set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set start_time [clock seconds]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_lines {}

proc note {text} {
    puts "eco: $text"
    lappend ::report_lines $text
}

# Extracted as the final report does, and read for each corner on its own
proc extract_corners {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc timing_summary {} {
    set summary {}
    foreach {corner delay} {slow max fast min slow min fast max} {
        lappend summary [worst_slack -corner $corner -$delay]
    }
    return $summary
}

# Worst slack of the register groups that the patch can reach
source $::env(PROJECT_ROOT)/flow/scripts/timing_groups.tcl

proc timed_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        lappend pins [sta::db_to_sta_pin $iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [$driver getInst] ne $inst} {
                lappend pins [sta::db_to_sta_pin $driver]
            }
        }
    }
    return $pins
}

proc worst_pin_slack {pins property} {
    set worst 1e30
    foreach pin $pins {
        set worst [expr {min($worst, [get_property $pin $property])}]
    }
    return $worst
}

# Ends that still miss ECO_VT_SETUP_TARGET ps take the release's setup
# repair by Vt, which the 1.6 GHz grade runs after routing: the slowest stage
# of the worst path goes one Vt faster, base cells included, and a swap
# stays if its end gains and hold through the cell and its drivers is met or
# no worse. A swap keeps every wire and place, so it is the one change that
# the patch's paths may make to the base's cells. Clock gates keep their Vt
# unless ECO_VT_CLOCK_GATES is 1, unlike in the release's repair, because the
# tree is frozen and a faster gate of the held read data brings its
# registers' clock earlier, against the read-back's own paths. Returns the
# cells.
proc repair_setup_by_vt {} {
    if {![info exists ::env(ECO_VT_SETUP_TARGET)] || $::env(ECO_VT_SETUP_TARGET) eq ""} {
        return {}
    }
    set block [ord::get_db_block]
    set faster_vt {R L L SL}
    set refused [dict create]
    set swapped {}
    while {[llength $swapped] < 1000} {
        set move ""
        foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                          -slack_max $::env(ECO_VT_SETUP_TARGET) -sort_by_slack] {
            set stages {}
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set time [get_property $point arrival]
                if {$previous ne "" && [get_property $pin direction] eq "output"} {
                    lappend stages [list [file dirname [get_property $pin full_name]] [expr {$time - $previous}]]
                }
                set previous $time
            }
            set end_pin [get_property [get_property $path endpoint] full_name]
            if {$::env(ECO_VT_CLOCK_GATES) && [regexp {^(.*)/ENA$} $end_pin -> gate_name]} {
                lappend stages [list $gate_name 1e6]
            }
            foreach stage [lsort -real -decreasing -index 1 $stages] {
                set inst [$block findInst [lindex $stage 0]]
                if {$inst eq "NULL" || [dict exists $refused [$inst getName]]} continue
                if {!$::env(ECO_VT_CLOCK_GATES) && [string match ICG* [[$inst getMaster] getName]]} continue
                if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> stem vt]} continue
                set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_[dict get $faster_vt $vt]]
                if {$twin eq "NULL"} continue
                set move [list $inst $twin $end_pin [get_property $path slack]]
                break
            }
            if {$move ne ""} break
        }
        if {$move eq ""} break
        lassign $move inst twin end_pin end_slack
        set original [$inst getMaster]
        set pins [timed_pins $inst]
        set hold_before [worst_pin_slack $pins slack_min]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $twin
        set hold_after [worst_pin_slack $pins slack_min]
        if {[get_property [get_pins $end_pin] slack_max] <= $end_slack || ($hold_after < 0.0 && $hold_after < $hold_before)} {
            $inst swapMaster $original
            dict set refused [$inst getName] 1
        } else {
            lappend swapped [$inst getName]
        }
        $inst setDoNotTouch $held
    }
    return $swapped
}

# The router's report lists one "violation type" line per violation and is
# empty when there are none.
proc drc_count {path} {
    if {![file exists $path]} {
        return 0
    }
    set in [open $path]
    set text [read $in]
    close $in
    set count [regexp -all -line {^\s*violation type} $text]
    if {!$count && [string trim $text] ne ""} {
        error "eco: $path holds no violation lines but is not empty"
    }
    return $count
}

# An incremental session of the global router is open across each round of
# edits. The detailed router moves the wires of neighbours that cover the
# new cells' pins: holding all other nets as FIXED wires left it no access
# to some of those pins, and the nets that it moved lie within 2 um of a new
# cell. A route that ends with violations is taken up again.
proc open_edits {} {
    global_route -start_incremental -allow_congestion
}

proc route_edits {} {
    global_route -end_incremental -allow_congestion
    set drc_file $::env(REPORTS_DIR)/eco_route_drc.rpt
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        file delete $drc_file
        detailed_route -output_drc $drc_file -verbose 1
        set count [drc_count $drc_file]
        if {!$count} break
        note "detailed route $attempt left $count violations"
    }
    return $count
}

# New cells keep a number of free sites on each side while they are
# legalized. Without it the read-back's mux cells of the 1.6 GHz grade left
# more nets than tracks beside the bridge, while on the 1.47 GHz block one
# free site cost the read-back's select paths 17 ps.
proc place_edits {padding} {
    set names {}
    foreach inst [new_cells] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} { lappend names [$inst getName] }
    }
    set cells [get_cells $names]
    set_placement_padding -instances $cells -left $padding -right $padding
    detailed_placement
    set_placement_padding -instances $cells -left 0 -right 0
    check_placement
}

# Driver of every input of a register, clock gate or macro and of every
# output port, to find the ends that the update gives another signal
proc endpoint_drivers {} {
    set drivers [dict create]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            set driver ""
            if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
                set output [$net getFirstOutput]
                set driver "[[$output getInst] getName]/[[$output getMTerm] getName]"
            }
            dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" $driver
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set output [[$bterm getNet] getFirstOutput]
        dict set drivers [$bterm getName] \
            [expr {$output eq "NULL" ? "" : "[[$output getInst] getName]/[[$output getMTerm] getName]"}]
    }
    return $drivers
}

# Place to cut the scan hop from a chain flop to the next flop's SI (or the
# scan output), as {pin net}: the pin that leads on along the chain moves to
# the new flop's output, and the new flop takes its SI from the net. Walking
# back from the next flop through the repeaters of the hop, a net with another
# load ends the walk, since the repeaters above it feed logic too; the walk
# never passes a scan output's net that has other loads. The scan shift test
# expects every hop to invert an even number of times besides the flop's own
# output, so the cut must leave an even count of inverters on each side: the
# place nearest the previous flop that does is taken. Returns {} where there
# is none.
proc hop_cut {previous next scan_out} {
    set block [ord::get_db_block]
    set previous_net [[$previous findITerm QN] getNet]
    if {$next ne ""} {
        set onward [[$block findInst $next] findITerm SI]
        set net [$onward getNet]
    } else {
        set onward ""
        set net [[$block findBTerm $scan_out] getNet]
    }
    # Places from the next flop back, each {pin net inverters-below}
    set places {}
    set below 0
    set shared 0
    while {$net ne $previous_net} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$loads > 1} {
            if {$onward eq ""} { return {} }
            set shared 1
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
            return {}
        }
        if {$onward ne ""} { lappend places [list $onward $net $below] }
        set below [expr {$below + [string match *INV* [[[$driver getInst] getMaster] getName]]}]
        set onward [[$driver getInst] findITerm A]
        set net [$onward getNet]
    }
    if {$onward eq ""} {
        return {}
    }
    lappend places [list $onward $net $below]

    # Inverters from the shared net up to the previous flop
    set above 0
    if {$shared} {
        set up $net
        while {$up ne $previous_net} {
            set driver [$up getFirstOutput]
            if {$driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
                return {}
            }
            incr above [string match *INV* [[[$driver getInst] getMaster] getName]]
            set up [[[$driver getInst] findITerm A] getNet]
        }
    }
    set total [expr {$above + $below}]
    foreach place [lreverse $places] {
        lassign $place pin cut_net inverters_below
        if {($total - $inverters_below) % 2 == 0 && $inverters_below % 2 == 0} {
            return [list $pin $cut_net]
        }
    }
    return {}
}

proc new_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
    read_spef -corner $corner $base/6_final.spef
}
set timing_before [timing_summary]
set groups_before [group_slacks]

set start_cells [dict create]
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
}

# Pins that must carry the patched logic and differ from the base's: the
# weight macro's enable and address and the enable of the held read data's
# gate. The macro's other inputs but its clock and write data are checked
# against the patched netlist too.
set weight_macro u_control.u_weight_store.u_weight_mem.u_macro
set held_data_register {u_control.u_bridge.rdata_q\[0\]$_DFF_P_}
set held_data_gate [lindex [clock_source [[[$block findInst $held_data_register] findITerm CLK] getNet]] 1]
set patched_pins [list $held_data_gate/ENA]
set checked_pins {}
foreach iterm [[$block findInst $weight_macro] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin eq "clk" || [string match wd_in* $pin]} continue
    if {$pin eq "ce_in" || [string match addr_in* $pin]} {
        lappend patched_pins $weight_macro/$pin
    } else {
        lappend checked_pins $weight_macro/$pin
    }
}

set drivers_before [endpoint_drivers]
set signatures_before [dict create]
foreach pin $patched_pins {
    dict set signatures_before $pin [signature_pin $pin]
}

# ----------------------------------------------------------------------------
# Netlist update
# ----------------------------------------------------------------------------

# Fillers leave the rows for the edit, and those that the new cells do not
# cover come back under their own names and places at the end.
foreach filler $fillers {
    odb::dbInst_destroy [$block findInst [lindex $filler 0]]
}

# Every other start cell is locked, so that legalizing places only new cells.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# The global router sees the layers as the flow's routing stage did.
source $::env(PROJECT_ROOT)/flow/scripts/global_route_pre.tcl
open_edits
if {![info exists ::env(ECO_SKIP_UPDATE)] || $::env(ECO_SKIP_UPDATE) ne "1"} {
    eco_update_netlist $::env(ECO_TARGET)
} else {
    note "netlist update skipped (ECO_SKIP_UPDATE=1)"
}
signature_clear

# ----------------------------------------------------------------------------
# Patched pins
# ----------------------------------------------------------------------------

# Every end whose driver changed, and every pin above, must have the
# signature of the patched netlist. The pins that must change must also
# differ from the base's logic.
set target_signatures [dict create]
set target_flops [dict create]
set in [open $::env(ECO_TARGET_FILE)]
foreach line [split [read $in] \n] {
    switch -- [lindex $line 0] {
        signature { dict set target_signatures [lindex $line 1] [lindex $line 2] }
        flop      { dict set target_flops [lindex $line 1] [lindex $line 2] }
    }
}
close $in

set drivers_after [endpoint_drivers]
set changed {}
dict for {pin driver} $drivers_after {
    if {![dict exists $drivers_before $pin] || [dict get $drivers_before $pin] ne $driver} {
        lappend changed $pin
    }
}
note [format "%d ends of registers, clock gates, macros and ports have another driver" [llength $changed]]

set failures {}
foreach pin [lsort -unique [concat $patched_pins $checked_pins $changed]] {
    if {[string match */SI $pin] || [string match */SE $pin] || [string match */CLK $pin]} continue
    if {![dict exists $target_signatures $pin]} {
        lappend failures "$pin has no signature in the patched netlist"
        continue
    }
    set value [signature_pin $pin]
    set equal [expr {[signature_hash [format %llx $value]] == [dict get $target_signatures $pin]}]
    set text [expr {$equal ? "equal to the patched netlist" : "DIFFERENT from the patched netlist"}]
    if {$pin in $patched_pins} {
        set differences [signature_differences $value [dict get $signatures_before $pin]]
        append text ", differs from the base on $differences of $::signature_bits vectors"
        if {!$differences} {
            lappend failures "$pin still carries the base's logic"
        }
    }
    if {!$equal} {
        lappend failures "$pin differs from the patched netlist"
    }
    note "patched pin $pin: $text"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "eco: FAIL $failure"
    }
    error "eco: [llength $failures] pins do not carry the patched logic"
}
note "every changed end and every patched pin carries the patched logic"

# ----------------------------------------------------------------------------
# New flops: clock leaf and chain
# ----------------------------------------------------------------------------

lassign [read_chain_file $base/scan_chains.txt] chain_header base_chains
set chain_place [dict create]
foreach chain $base_chains {
    lassign $chain line names
    set index [lindex $line 1]
    set scan_out [lindex $line 6]
    for {set position 0} {$position < [llength $names]} {incr position} {
        set next [expr {$position + 1 < [llength $names] ? [lindex $names [expr {$position + 1}]] : ""}]
        dict set chain_place [lindex $names $position] [list $index $position $next $scan_out]
    }
}

set chain_length [dict create]
foreach chain $base_chains {
    lassign $chain line names
    dict set chain_length [lindex $line 1] [llength $names]
}

set new_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $start_cells [$inst getName]]} {
        lappend new_flops $inst
    }
}
if {[llength $new_flops] != [dict size $target_flops]} {
    error "eco: [llength $new_flops] new flops in the database, [dict size $target_flops] in the patched netlist"
}

# A leaf takes new flops up to the largest load count among the leaves of
# its source, so that no leaf is driven beyond what the tree builder made.
set sync_first_stage {*stage1_q*}
set leaf_sinks [dict create]
set leaf_limit [dict create]
foreach flop $new_flops {
    set name [$flop getName]
    lassign [inst_centre $flop] x y

    # The nearest leaf of the flop's own clock source (port or gate), by the
    # centre of the chain flops on it, that has room
    set source [dict get $target_flops $name]
    set leaves [clock_leaves $source $chain_place]
    if {![dict exists $leaf_limit $source]} {
        dict set leaf_limit $source [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 4 }]]
    }
    set leaf ""
    foreach candidate $leaves {
        lassign $candidate net leaf_x leaf_y registers sinks
        if {[$flop findITerm CLK] in [$net getITerms]} { incr sinks -1 }
        if {$sinks >= [dict get $leaf_limit $source]} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf eq "" || $distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }
    if {$leaf eq ""} {
        error "eco: no clock leaf below $source with room for $name"
    }
    set clock_pin [$flop findITerm CLK]
    set given [$clock_pin getNet]
    if {$given ne $leaf} {
        $clock_pin disconnect
        $clock_pin connect $leaf
    }
    note [format "%s clocked from leaf %s of %s, %.1f um from the centre of its chain flops (the update gave %s)" \
        $name [$leaf getName] [join $source " "] [expr {$leaf_distance / double($dbu)}] \
        [expr {$given eq "NULL" ? "none" : [$given getName]}]]

    # The flop follows a chain flop of its leaf, so that its hop in stays on
    # one leaf and its hop out is the one that flop had. Of the leaf's chain
    # flops it takes one of the shortest chain, and of those the nearest,
    # so that the chains stay within their balance. A synchronizer's first
    # stage keeps its second stage behind it, and a chain's first flop,
    # which the reorder after the tree leaves in place, is passed over.
    set candidates {}
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $flop || ![dict exists $chain_place [$inst getName]]} continue
        if {[string match $sync_first_stage [$inst getName]]} continue
        if {[lindex [dict get $chain_place [$inst getName]] 1] == 0} continue
        lassign [inst_centre $inst] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        set length [dict get $chain_length [lindex [dict get $chain_place [$inst getName]] 0]]
        lappend candidates [list $inst $length $distance]
    }
    # Tcl sorts are stable, so ties keep the order of the leaf's pins.
    set candidates [lsort -integer -index 1 [lsort -integer -index 2 $candidates]]

    # Of those, the first whose hop out has a place to cut (see hop_cut)
    set previous ""
    set passed 0
    foreach candidate $candidates {
        set inst [lindex $candidate 0]
        lassign [dict get $chain_place [$inst getName]] chain position next scan_out
        set cut [hop_cut $inst $next $scan_out]
        if {[llength $cut]} {
            set previous $inst
            break
        }
        incr passed
    }
    if {$previous eq ""} {
        error "eco: no chain flop on leaf [$leaf getName] for $name has a hop out with a place to cut"
    }
    if {$passed} {
        note "$name: $passed chain flops of its leaf passed over, their hops out have no place to cut"
    }
    lassign $cut onward net

    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_q"]
        [$flop findITerm QN] connect $output
    }
    $onward disconnect
    $onward connect $output
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
    }
    $scan_input connect $net

    # The new flop now stands between the previous flop and its successor.
    dict incr chain_length $chain
    dict set chain_place $name [list $chain $position $next $scan_out]
    dict set chain_place [$previous getName] [list $chain $position $name $scan_out]
    note "$name follows [$previous getName] in chain $chain"
}

# ----------------------------------------------------------------------------
# Place and route the patch
# ----------------------------------------------------------------------------

# The paddings of ECO_PLACE_PADDING are tried in turn, and the first whose
# route ends without violations is kept.
global_connect
set padding ""
foreach candidate $::env(ECO_PLACE_PADDING) {
    eco_trial_begin
    place_edits $candidate
    set violations [route_edits]
    if {!$violations} {
        eco_trial_end 1
        set padding $candidate
        break
    }
    eco_trial_end 0
    note "placement with $candidate free sites beside new cells: $violations violations after routing, taken back"
}
if {$padding eq ""} {
    error "eco: no padding of ECO_PLACE_PADDING ($::env(ECO_PLACE_PADDING)) routes without violations"
}
note "first route: new cells placed with $padding free sites on each side, no violations"

# ----------------------------------------------------------------------------
# Timing repair of the patch
# ----------------------------------------------------------------------------

# Start cells are dont_touch during repair, so that only the patch's cells
# are sized and only its paths are buffered. The wires are extracted, so the
# margins are small. ECO_HOLD_MARGIN lies just under 0, because the repair
# otherwise pads every end that meets hold narrowly, the base's own too
# (3.1 ps at FF in release 1.3).
extract_corners eco_1_route
set timing_routed [timing_summary]
note [format "after routing: setup %.1f ps at SS, hold %.1f ps at FF" [lindex $timing_routed 0] [lindex $timing_routed 1]]

set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touched $inst
    }
}

# A round that leaves setup worse, or hold failing where it met, is taken
# back with its wires, and the repair ends there.
set swapped_up {}
set repair_rounds $::env(ECO_REPAIR_ROUNDS)
set timing_repaired $timing_routed
for {set round 1} {$round <= $repair_rounds} {incr round} {
    lassign $timing_repaired setup hold slow_hold
    if {$setup >= 0.0 && $hold >= 0.0 && $slow_hold >= 0.0 && [sta::max_slew_violation_count] == 0
        && [sta::max_capacitance_violation_count] == 0} break
    set cells_before [llength [new_cells]]
    set swapped_before $swapped_up
    eco_trial_begin
    open_edits
    eco_repair_begin $::env(ECO_REPAIR_EFFORT)
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_last_gasp
    eco_repair_end
    set swapped_up [concat $swapped_up [repair_setup_by_vt]]
    place_edits $padding
    set violations [route_edits]
    if {$violations} {
        error "eco: repair round $round left $violations routing violations"
    }
    extract_corners eco_1_route
    set timing_round [timing_summary]
    lassign $timing_round round_setup round_hold round_slow_hold
    set text [format "repair round %d: %d new cells, %d violations; setup %.1f ps at SS, hold %.1f ps at FF" $round \
        [expr {[llength [new_cells]] - $cells_before}] $violations $round_setup $round_hold]
    if {$round > 1 && ($round_setup < $setup - 0.05
            || ($round_hold < 0.0 && $round_hold < $hold) || ($round_slow_hold < 0.0 && $round_slow_hold < $slow_hold))} {
        eco_trial_end 0
        set swapped_up $swapped_before
        note "$text, taken back"
        break
    }
    eco_trial_end 1
    set timing_repaired $timing_round
    note $text
}

foreach inst $touched {
    $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# A filler comes back where no new cell covers its sites; the gaps left
# around new cells get fillers of their own.
set covered [dict create]
foreach inst [new_cells] {
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach filler $fillers {
    lassign $filler name master_name location orient status
    set master [$db findMaster $master_name]
    lassign $location x y
    set x_max [expr {$x + [$master getWidth]}]
    set overlap 0
    if {[dict exists $covered $y]} {
        foreach span [dict get $covered $y] {
            if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} { set overlap 1 }
        }
    }
    if {$overlap} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect

# Start cells take their own placement status again
dict for {name record} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] ne [lindex $record 3]} {
        $inst setPlacementStatus [lindex $record 3]
    }
}
check_placement -verbose
note [format "%d fillers kept, %d under new cells removed" $restored [llength $dropped]]

# The router's own check of the final wiring
set drc_file $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete $drc_file
detailed_route -check_only -output_drc $drc_file
set drc_count [drc_count $drc_file]
set wiring_faults [eco_wiring_faults]
note "router check: $drc_count DRC violations, $wiring_faults wiring faults"
if {$drc_count || $wiring_faults} {
    error "eco: the patched routing has $drc_count DRC violations and $wiring_faults wiring faults"
}

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
write_def $::env(RESULTS_DIR)/5_3_fillcell.def
write_sdc $::env(RESULTS_DIR)/5_route.sdc

# ----------------------------------------------------------------------------
# Vt recovery of the patch
# ----------------------------------------------------------------------------

# The base's recovery rule applied to the new cells alone: an LVT or SLVT
# cell goes to RVT where the worst setup slack through it and its drivers
# stays at VT_RECOVERY_SETUP_MARGIN at SS and hold through them is met or
# no worse. A swap keeps every wire.
extract_corners eco_2_fillcell
set timing_before_recovery [timing_summary]

set swapped_up [concat $swapped_up [repair_setup_by_vt]]
if {[llength $swapped_up]} {
    set base_swaps [llength [lmap name [lsort -unique $swapped_up] { expr {[dict exists $start_cells $name] ? $name : [continue]} }]]
    note [format "setup repair by Vt: %d cells one Vt faster, %d of them cells of the base; setup %.1f ps at SS" \
        [llength [lsort -unique $swapped_up]] $base_swaps [worst_slack -corner slow -max]]
}

set margin $::env(VT_RECOVERY_SETUP_MARGIN)
set candidates {}
foreach inst [new_cells] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> stem]} continue
    set twin [$db findMaster ${stem}_ASAP7_75t_R]
    if {$twin eq "NULL"} continue
    if {[$inst getName] in $swapped_up} continue
    set pins [timed_pins $inst]
    lappend candidates [list $inst $twin $pins [worst_pin_slack $pins slack_max]]
}
set swapped 0
foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    lassign $candidate inst twin pins slack
    if {$slack < $margin} break
    set original [$inst getMaster]
    set hold_before [worst_pin_slack $pins slack_min]
    $inst swapMaster $twin
    set hold_after [worst_pin_slack $pins slack_min]
    if {[worst_pin_slack $pins slack_max] < $margin || ($hold_after < 0.0 && $hold_after < $hold_before)} {
        $inst swapMaster $original
        continue
    }
    incr swapped
}
set timing_after [timing_summary]
note [format "Vt recovery: %d of %d LVT and SLVT patch cells to RVT" $swapped [llength $candidates]]

# ----------------------------------------------------------------------------
# Logic of the final layout
# ----------------------------------------------------------------------------

# Every pin that the patched netlist's signatures cover must still match
# them after chains, repair and recovery. A chain edit that moved a repeater
# shared with logic once changed 47 register inputs in the lanes, which the
# check after the update alone could not see.
signature_clear
set final_failures {}
dict for {pin hash} $target_signatures {
    if {[signature_hash [format %llx [signature_pin $pin]]] != $hash} {
        lappend final_failures $pin
    }
}
if {[llength $final_failures]} {
    foreach pin [lrange $final_failures 0 19] {
        puts "eco: FAIL $pin differs from the patched netlist in the final layout"
    }
    error "eco: [llength $final_failures] pins of the final layout differ from the patched netlist"
}
note [format "final layout: all %d pins with a signature match the patched netlist" [dict size $target_signatures]]

write_db $::env(RESULTS_DIR)/5_route.odb

# ----------------------------------------------------------------------------
# Chains, new flops and units
# ----------------------------------------------------------------------------

set groups_after [group_slacks]

set chains [trace_chains]
write_chain_file $::env(RESULTS_DIR)/scan_chains.txt $chains

# Each new flop's hops. A hop is in the chain's order when both flops hang
# on one leaf, or the later flop's arrival at FF is at most one step of the
# chain reorder (4 ps) after the earlier one's. The new flop's insertion
# delay at SS must lie in the window of 300 to 380 ps.
proc slow_arrival {inst} {
    set pin [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    regexp {\((clk|clk_csr) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late
    return [expr {($early + $late) / 2.0}]
}
proc hop_in_order {from to} {
    if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
        return 1
    }
    return [expr {[leaf_arrival $to] <= [leaf_arrival $from] + 4.0}]
}
set flop_lines {}
set order_failures 0
foreach chain $chains {
    lassign $chain index clock length inversions scan_in scan_out names
    for {set position 0} {$position < [llength $names]} {incr position} {
        set name [lindex $names $position]
        if {[dict exists $start_cells $name]} continue
        set flop [$block findInst $name]
        set neighbours [lrange $names [expr {max($position - 1, 0)}] [expr {$position + 1}]]
        set times [lmap neighbour $neighbours { format %.1f [leaf_arrival [$block findInst $neighbour]] }]
        set ordered 1
        foreach from [lrange $neighbours 0 end-1] to [lrange $neighbours 1 end] {
            if {![hop_in_order [$block findInst $from] [$block findInst $to]]} { set ordered 0 }
        }
        set insertion [slow_arrival $flop]
        if {!$ordered || $insertion < 300.0 || $insertion > 380.0} { incr order_failures }
        lappend flop_lines [format "%s: chain %d place %d of %d, leaf %s; FF arrivals of the flop before, it and the one after %s ps, %s; SS insertion %.1f ps" \
            $name $index $position $length [[[$flop findITerm CLK] getNet] getName] [join $times " / "] \
            [expr {$ordered ? "in order" : "OUT OF ORDER"}] $insertion]
    }
}

# A patch cell joins the unit of the registers, gates, macros or ports that it
# feeds, through other logic, or failing that of those that drive it.
proc unit_of_name {name} {
    if {[regexp {^(u_control\.u_[a-z_]+|u_[a-z_]+(\\\[[0-9]+\\\])?)} $name unit]} {
        return [string map {\\ ""} $unit]
    }
    return $name
}
proc patch_unit {inst} {
    foreach direction {output input} {
        set units [dict create]
        set frontier [list $inst]
        set seen [dict create]
        for {set depth 0} {$depth < 12 && [llength $frontier] && ![dict size $units]} {incr depth} {
            set next {}
            foreach cell $frontier {
                foreach iterm [$cell getITerms] {
                    if {$direction eq "output" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
                    set net [$iterm getNet]
                    if {$net eq "NULL"} continue
                    foreach bterm [$net getBTerms] { dict incr units [$bterm getName] }
                    foreach other [$net getITerms] {
                        if {$direction eq "output" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                        set other_inst [$other getInst]
                        if {$other_inst eq $cell || [dict exists $seen [$other_inst getName]]} continue
                        dict set seen [$other_inst getName] 1
                        set master [$other_inst getMaster]
                        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
                            dict incr units [unit_of_name [$other_inst getName]]
                        } else {
                            lappend next $other_inst
                        }
                    }
                }
            }
            set frontier $next
        }
        if {[dict size $units]} {
            return [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict get $units]] 0]
        }
    }
    return other
}

set unit_counts [dict create]
set hold_buffers 0
foreach inst [new_cells] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set unit [expr {[is_scan_flop $inst] ? [unit_of_name [$inst getName]] : [patch_unit $inst]}]
    dict incr unit_counts "$unit cells"
    if {[is_scan_flop $inst]} { dict incr unit_counts "$unit flops" }
    if {[hold_buffer $inst]} {
        dict incr unit_counts "$unit hold buffers"
        incr hold_buffers
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $::env(REPORTS_DIR)/eco_layout.rpt w]
puts $out "eco_layout: base $base"
puts $out "eco_layout: patched netlist $::env(SYNTHESIS_NETLIST)"
puts $out ""
foreach line $report_lines {
    puts $out $line
}
puts $out ""
puts $out [format "%-34s %10s %10s %10s %10s" "Worst slack (ps)" Base Routed Repaired Final]
foreach text {"Setup at SS" "Hold at FF" "Hold at SS" "Setup at FF"} \
        before $timing_before routed $timing_routed repaired $timing_repaired after $timing_after {
    puts $out [format "%-34s %10.1f %10.1f %10.1f %10.1f" $text $before $routed $repaired $after]
}
puts $out ""
puts $out [format "%-34s %-6s %10s %10s" "Group worst slack (ps)" Corner Base Final]
foreach {name delay corner selection} $timing_groups before $groups_before after $groups_after {
    puts $out [format "%-34s %-6s %10s %10s" $name [expr {$corner eq "slow" ? "SS" : "FF"}]/$delay \
        [expr {[string is double -strict $before] ? [format %.1f $before] : $before}] \
        [expr {[string is double -strict $after] ? [format %.1f $after] : $after}]]
}
puts $out ""
puts $out [format "%-34s %10d" "Hold buffers added" $hold_buffers]
set base_lengths [lmap chain $base_chains { lindex [lindex $chain 0] 3 }]
set lengths [lmap chain $chains { lindex $chain 2 }]
puts $out [format "%-34s %10s %10s" "Chain lengths" "[tcl::mathfunc::min {*}$base_lengths] to [tcl::mathfunc::max {*}$base_lengths]" \
    "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"]
puts $out [format "%-34s %10d %10d" "Shift cycles (longest chain)" [tcl::mathfunc::max {*}$base_lengths] [tcl::mathfunc::max {*}$lengths]]
foreach base_length $base_lengths length $lengths chain $chains {
    if {$base_length != $length} {
        puts $out [format "%-34s %10d %10d" "Chain [lindex $chain 0] length" $base_length $length]
    }
}
puts $out ""
foreach line $flop_lines {
    puts $out $line
}
puts $out ""
puts $out "Patch cells by unit"
foreach key [lsort [dict keys $unit_counts]] {
    puts $out [format "  %-40s %6d" $key [dict get $unit_counts $key]]
}
close $out
puts [exec cat $::env(REPORTS_DIR)/eco_layout.rpt]

if {$order_failures} {
    error "eco: $order_failures new flops out of chain order or out of the insertion window"
}
puts "eco: run time [expr {[clock seconds] - $start_time}] s"
