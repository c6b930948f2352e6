# ============================================================================
# spare_cells.tcl
# Spare cell groups on a grid over the standard-cell area
# ============================================================================

# The spare flops are only locked in place here, not kept, because the tree
# builder stops at a kept flop; cts_post.tcl keeps them once the tree is
# built. Every spare input is tied to its group's tie-low cell, and the
# outputs are left open.

namespace eval spare_cells {}

set spare_cells::prefix [expr {[info exists ::env(SPARE_PREFIX)] && $::env(SPARE_PREFIX) ne "" ? $::env(SPARE_PREFIX) : "spare_"}]
set spare_cells::pitch  [expr {[info exists ::env(SPARE_PITCH)] && $::env(SPARE_PITCH) ne "" ? $::env(SPARE_PITCH) : 27.0}]
set spare_cells::clear  [expr {[info exists ::env(SPARE_CLEAR)] && $::env(SPARE_CLEAR) ne "" ? $::env(SPARE_CLEAR) : 12.0}]

# Role and master of each cell of a group, RVT at the smallest drive that
# the flow may use. The kit has no two-input multiplexer cell: an AO22x1
# stands in, with a spare inverter for the inverted select.
set spare_cells::recipe {
    inv_0   INVx1_ASAP7_75t_R
    inv_1   INVx1_ASAP7_75t_R
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    aoi22   AOI22x1_ASAP7_75t_R
    oai22   OAI22x1_ASAP7_75t_R
    xor2    XOR2x1_ASAP7_75t_R
    mux2    AO22x1_ASAP7_75t_R
    sdfh_0  SDFHx1_ASAP7_75t_R
    sdfh_1  SDFHx1_ASAP7_75t_R
    tielo   TIELOx1_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc spare_cells::overlaps {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Boxes that no spare may cover: macros with their halo, fixed cells (taps)
# and hard placement blockages, in database units
proc spare_cells::obstacles {block halo} {
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_cells::is_free {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        if {[spare_cells::overlaps $x0 $y0 $x1 $y1 {*}$box]} { return 0 }
    }
    return 1
}

# The nearest spot to (x, y) whose square of side clear is inside the core
# and free of macros, searched on rings of 1 um out to one pitch
proc spare_cells::spot {core macros x y clear pitch dbu} {
    set half [expr {round($clear * $dbu / 2)}]
    set step [expr {round($dbu)}]
    set reach [expr {round($pitch * $dbu)}]
    for {set ring 0} {$ring <= $reach} {incr ring $step} {
        set best {}
        for {set dx -$ring} {$dx <= $ring} {incr dx $step} {
            for {set dy -$ring} {$dy <= $ring} {incr dy $step} {
                if {max(abs($dx), abs($dy)) != $ring} continue
                set cx [expr {$x + $dx}]
                set cy [expr {$y + $dy}]
                if {$cx - $half < [$core xMin] || $cx + $half > [$core xMax] ||
                    $cy - $half < [$core yMin] || $cy + $half > [$core yMax]} continue
                if {![spare_cells::is_free $macros [expr {$cx - $half}] [expr {$cy - $half}] \
                                                  [expr {$cx + $half}] [expr {$cy + $half}]]} continue
                set distance [expr {hypot($dx, $dy)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
            }
        }
        if {$best ne ""} { return [lrange $best 1 2] }
    }
    return {}
}

# Origin x of the free run of width sites nearest to x in a row, or "" if
# none is within reach
proc spare_cells::row_run {row boxes x width reach} {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set sites [$row getSiteCount]
    set best {}
    set near {}
    foreach other $boxes {
        if {[spare_cells::overlaps [expr {$x - $reach - $width}] [$box yMin] [expr {$x + $reach + $width}] [$box yMax] {*}$other]} {
            lappend near $other
        }
    }
    set boxes $near
    set first [expr {max(0, int(($x - $reach - $origin) / $site_width))}]
    set last  [expr {min($sites - 1, int(($x + $reach - $origin) / $site_width))}]
    for {set site $first} {$site <= $last} {incr site} {
        set x0 [expr {$origin + $site * $site_width}]
        set x1 [expr {$x0 + $width}]
        if {$x1 > [$box xMax]} break
        set distance [expr {abs(($x0 + $x1) / 2 - $x)}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        if {[spare_cells::is_free $boxes $x0 [$box yMin] $x1 [$box yMax]]} {
            set best [list $distance $x0]
        }
    }
    return [expr {$best eq "" ? "" : [lindex $best 1]}]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set spare_cells::block [ord::get_db_block]
set spare_cells::db    [ord::get_db]
set spare_cells::dbu   [$spare_cells::block getDbUnitsPerMicron]
set spare_cells::core  [$spare_cells::block getCoreArea]

foreach inst [$spare_cells::block getInsts] {
    if {[string match "${spare_cells::prefix}*" [$inst getName]]} {
        utl::error FLW 960 "spare_cells: [$inst getName] exists already"
    }
}

# Masters and the width of a group
set spare_cells::width 0
foreach {role name} $spare_cells::recipe {
    set master [$spare_cells::db findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 961 "spare_cells: no master $name" }
    dict set spare_cells::masters $role $master
    incr spare_cells::width [$master getWidth]
}

set spare_cells::halo [expr {round(2.0 * $spare_cells::dbu)}]
set spare_cells::macros {}
foreach inst [$spare_cells::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spare_cells::macros [list [expr {[$box xMin] - $spare_cells::halo}] [expr {[$box yMin] - $spare_cells::halo}] \
                                      [expr {[$box xMax] + $spare_cells::halo}] [expr {[$box yMax] + $spare_cells::halo}]]
}
set spare_cells::boxes [spare_cells::obstacles $spare_cells::block $spare_cells::halo]

# Grid points, each moved to the nearest spot clear of macros, so the macro
# row's channels get none and its free east end does. Spots are taken in the
# order of how far they moved, so the grid stands where it is clear, and a
# spot nearer than half a pitch to one taken before it is dropped.
set spare_cells::pitch_dbu [expr {round($spare_cells::pitch * $spare_cells::dbu)}]
set spare_cells::candidates {}
set core $spare_cells::core
for {set y [expr {[$core yMin] + $spare_cells::pitch_dbu / 2}]} {$y < [$core yMax]} {incr y $spare_cells::pitch_dbu} {
    for {set x [expr {[$core xMin] + $spare_cells::pitch_dbu / 2}]} {$x < [$core xMax]} {incr x $spare_cells::pitch_dbu} {
        set spot [spare_cells::spot $core $spare_cells::macros $x $y $spare_cells::clear $spare_cells::pitch $spare_cells::dbu]
        if {$spot eq ""} continue
        lappend spare_cells::candidates [list [expr {hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y)}] {*}$spot]
    }
}
set spare_cells::spots {}
foreach candidate [lsort -real -index 0 $spare_cells::candidates] {
    set spot [lrange $candidate 1 2]
    set near 0
    foreach other $spare_cells::spots {
        if {hypot([lindex $spot 0] - [lindex $other 0], [lindex $spot 1] - [lindex $other 1]) < $spare_cells::pitch_dbu / 2} {
            set near 1
            break
        }
    }
    if {!$near} { lappend spare_cells::spots $spot }
}
set spare_cells::spots [lsort -integer -index 1 [lsort -integer -index 0 $spare_cells::spots]]

# Rows by distance from a spot
proc spare_cells::rows_near {block y} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
    }
    return [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]
}

set spare_cells::groups 0
set spare_cells::counts [dict create]
foreach spot $spare_cells::spots {
    lassign $spot x y
    set placed 0
    foreach row [lrange [spare_cells::rows_near $spare_cells::block $y] 0 11] {
        set x0 [spare_cells::row_run $row $spare_cells::boxes $x $spare_cells::width [expr {$spare_cells::pitch_dbu / 4}]]
        if {$x0 eq ""} continue
        set group [format "%sg%02d" $spare_cells::prefix $spare_cells::groups]
        set tie_net [odb::dbNet_create $spare_cells::block ${group}_tie_lo]
        $tie_net setSigType SIGNAL
        set row_box [$row getBBox]
        set cell_x $x0
        foreach {role name} $spare_cells::recipe {
            set master [dict get $spare_cells::masters $role]
            set inst [odb::dbInst_create $spare_cells::block $master ${group}_$role]
            $inst setOrient [$row getOrient]
            $inst setLocation $cell_x [$row_box yMin]
            $inst setPlacementStatus LOCKED
            incr cell_x [$master getWidth]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                if {$role eq "tielo" && [$iterm isOutputSignal]} {
                    $iterm connect $tie_net
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            if {![string match sdfh* $role]} { $inst setDoNotTouch 1 }
            dict incr spare_cells::counts $name
        }
        $tie_net setDoNotTouch 1
        lappend spare_cells::boxes [list $x0 [$row_box yMin] $cell_x [$row_box yMax]]
        utl::info FLW 962 [format "spare_cells: %s at %.2f %.2f" $group \
            [expr {double($x0) / $spare_cells::dbu}] [expr {double([$row_box yMin]) / $spare_cells::dbu}]]
        incr spare_cells::groups
        set placed 1
        break
    }
    if {!$placed} {
        utl::warn FLW 963 [format "spare_cells: no free run near %.1f %.1f" \
            [expr {double($x) / $spare_cells::dbu}] [expr {double($y) / $spare_cells::dbu}]]
    }
}

# Supply pins of the new cells
global_connect

set spare_cells::total [tcl::mathop::+ 0 {*}[dict values $spare_cells::counts]]
utl::info FLW 964 "spare_cells: $spare_cells::groups groups, $spare_cells::total cells\
    ([join [lmap {name count} $spare_cells::counts {format "%d %s" $count $name}] {, }])"
if {$spare_cells::groups == 0} { utl::error FLW 965 "spare_cells: no group placed" }
