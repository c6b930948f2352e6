# ============================================================================
# scan_reorder.tcl
# Chain order by clock leaf after the tree
# ============================================================================

# Chains stitched by location cross from one leaf of the tree to the next
# every few flops, and a hop from an early leaf to a late one misses hold at
# FF by up to 20 ps. Each chain keeps its flops, its first and its last unit,
# and runs the rest leaf by leaf, latest arrival first, so that a hop either
# stays on one leaf or goes to an earlier one. Leaves whose arrivals lie
# within one step of each other are run west to east and back by turns.

set reorder_step     4.0
set sync_first_stage {*stage1_q*}

proc reorder_leaf_arrival {inst} {
    set pin [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
    with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
    if {![regexp {\((clk|clk_csr) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        utl::error FLW 940 "no clock arrival at [$inst getName]"
    }
    expr {($early + $late) / 2.0}
}

set block [ord::get_db_block]
# The chains come from the stitch's order, which the placement stage leaves
# in scan_chains_placed.txt, and the new order goes to scan_chains.txt.
set chains_file $::env(RESULTS_DIR)/scan_chains.txt
set in [open [file rootname $chains_file]_placed.txt]
set header {}
set chains {}
foreach line [split [read $in] \n] {
    if {[string match "#*" $line]} {
        lappend header $line
    } elseif {[regexp {^chain } $line]} {
        lappend chains [list $line {}]
    } elseif {[string trim $line] ni {"" end}} {
        lset chains end 1 [concat [lindex $chains end 1] [list [string trim $line]]]
    }
}
close $in

set arrivals [dict create]
set buffered_nets {}
set hops_before 0
set hops_after 0
set out_lines $header
foreach entry $chains {
    lassign $entry line names
    lassign $line - chain clock
    set flops [lmap name $names { $block findInst $name }]

    # Units: a synchronizer's first stage stays in front of its second
    set units {}
    for {set i 0} {$i < [llength $flops]} {incr i} {
        set inst [lindex $flops $i]
        set unit [list $inst]
        foreach pattern $sync_first_stage {
            if {[string match $pattern [$inst getName]] && $i + 1 < [llength $flops]} {
                incr i
                lappend unit [lindex $flops $i]
            }
        }
        lappend units $unit
    }

    # Leaf and arrival of each unit's first flop
    set keyed {}
    foreach unit [lrange $units 1 end-1] {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        set leaf_name [$leaf getName]
        if {![dict exists $arrivals $leaf_name]} {
            dict set arrivals $leaf_name [reorder_leaf_arrival [lindex $unit 0]]
        }
        lassign [[lindex $unit 0] getLocation] x y
        lappend keyed [list $leaf_name $x $y $unit]
    }
    set leaf_x [dict create]
    set leaf_count [dict create]
    foreach item $keyed {
        dict incr leaf_x [lindex $item 0] [lindex $item 1]
        dict incr leaf_count [lindex $item 0]
    }

    # Latest step first; within a step, leaves by their mean x, west to east
    # and back by turns; within a leaf, flops by x in the same direction
    set ordered {}
    foreach item $keyed {
        lassign $item leaf_name x y unit
        set time [dict get $arrivals $leaf_name]
        set step [expr {-int(floor($time / $reorder_step))}]
        set direction [expr {$step % 2 ? -1 : 1}]
        set centre [expr {[dict get $leaf_x $leaf_name] / [dict get $leaf_count $leaf_name]}]
        lappend ordered [list $step [expr {$direction * $centre}] $leaf_name [expr {$direction * $x}] $unit]
    }
    set ordered [lsort -integer -index 3 $ordered]
    set ordered [lsort -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set new_units [concat [list [lindex $units 0]] [lmap item $ordered { lindex $item 4 }] [list [lindex $units end]]]
    set new_flops [concat {*}$new_units]
    if {[llength $new_flops] != [llength $flops]} {
        utl::error FLW 941 "chain $chain: [llength $new_flops] flops after reordering, [llength $flops] before"
    }

    # Restitch: each SI joins the QN net of the flop before it
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set previous [lindex $flops [expr {$i - 1}]]
        set current [lindex $flops $i]
        if {[[$previous findITerm CLK] getNet] ne [[$current findITerm CLK] getNet]} { incr hops_before }
        set si_net [[$current findITerm SI] getNet]
        if {$si_net ne [[$previous findITerm QN] getNet]} {
            lappend buffered_nets $si_net
        }
    }
    for {set i 1} {$i < [llength $new_flops]} {incr i} {
        set previous [lindex $new_flops [expr {$i - 1}]]
        set current [lindex $new_flops $i]
        if {[[$previous findITerm CLK] getNet] ne [[$current findITerm CLK] getNet]} { incr hops_after }
        set si [$current findITerm SI]
        $si disconnect
        $si connect [[$previous findITerm QN] getNet]
    }

    lappend out_lines $line
    foreach inst $new_flops { lappend out_lines "  [$inst getName]" }
    lappend out_lines end
}

# Buffers that placement repair put on chain nets and that now drive nothing
set removed 0
while {[llength $buffered_nets]} {
    set next {}
    foreach net $buffered_nets {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        lappend next $input
    }
    set buffered_nets $next
}

set out [open $chains_file w]
puts $out [join $out_lines \n]
close $out
utl::info FLW 943 "scan chains reordered by clock leaf: $hops_before hops between leaves before, $hops_after after, $removed chain buffers removed"
