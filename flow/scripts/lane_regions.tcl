# ============================================================================
# lane_regions.tcl
# Placement region for each candidate lane
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Lane members
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/lane_units.tcl
set unit [lane_units $block]

set members {}
set lane_area {}
dict for {inst owner} $unit {
    if {![string is integer -strict $owner]} continue
    dict lappend members $owner $inst
    set master [$inst getMaster]
    dict incr lane_area $owner [expr {[$master getWidth] * [$master getHeight]}]
}
set lanes [lsort -integer [dict keys $members]]
set control_area 0
dict for {inst owner} $unit {
    if {$owner ne "u_control"} continue
    set master [$inst getMaster]
    incr control_area [expr {[$master getWidth] * [$master getHeight]}]
}
if {[llength $lanes] < 2} { utl::error FLW 930 "[llength $lanes] lanes found, 2 to 5 expected" }

# ----------------------------------------------------------------------------
# Lane zone below the north row
# ----------------------------------------------------------------------------

# The zone spans the core below the history row, less the west and east
# strips of the port registers. Macros inside it are counted with their
# halo, so that every lane gets the same free area. The placement stage
# does not see MACRO_ROWS_HALO_X, so its value of 1.08 um is repeated here.
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo  [expr {round(1.08 * $dbu)}]
set strip [expr {round(16.0 * $dbu)}]

set blocked {}
set row_bottom [$core yMax]
set weight_macro NULL
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[regexp {u_weight_mem} [$inst getName]]} { set weight_macro $inst }
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set row_bottom [expr {min($row_bottom, [$box yMin])}]
    }
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc snap {value origin step} {
    expr {$origin + (($value - $origin) / $step) * $step}
}
set zone_lx [snap [expr {[$core xMin] + $strip}] [$core xMin] $site_width]
set zone_ux [snap [expr {[$core xMax] - $strip}] [$core xMin] $site_width]
set zone_ly [$core yMin]
set zone_uy [snap [expr {$row_bottom - $halo}] [$core yMin] $row_height]

# ----------------------------------------------------------------------------
# Weight store pocket
# ----------------------------------------------------------------------------

# The weight store and register port stay outside every lane, in a pocket
# beside the pins of the weight macro that reaches from the south core edge
# to the top of the macro's halo. Global placement keeps all other cells out
# of the lane regions, whatever their type, so without the pocket the weight
# broadcast register lands in a strip far from the macro and the lanes.
if {$weight_macro eq "NULL"} { utl::error FLW 932 "weight macro not found" }
set weight_box [$weight_macro getBBox]
set pin_x 0.0
set pin_count 0
foreach iterm [$weight_macro getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x
    if {!$found} continue
    set pin_x [expr {$pin_x + $x}]
    incr pin_count
}
set pocket_uy [snap [expr {[$weight_box yMax] + $halo + $row_height - 1}] [$core yMin] $row_height]
set pocket_width [expr {$control_area / $::env(PLACE_DENSITY) / ($pocket_uy - $zone_ly)}]
set pocket_width [expr {(int($pocket_width) / $site_width + 1) * $site_width}]
if {$pin_x / $pin_count < ([$weight_box xMin] + [$weight_box xMax]) / 2.0} {
    set pocket_ux [snap [expr {[$weight_box xMin] - $halo}] [$core xMin] $site_width]
    set pocket_lx [expr {$pocket_ux - $pocket_width}]
} else {
    set pocket_lx [snap [expr {[$weight_box xMax] + $halo + $site_width - 1}] [$core xMin] $site_width]
    set pocket_ux [expr {$pocket_lx + $pocket_width}]
}
set pocket [list $pocket_lx $zone_ly $pocket_ux $pocket_uy]
lappend blocked $pocket
utl::info FLW 933 [format "weight store pocket %8.3f %8.3f %8.3f %8.3f for %.1f um2 of cells" \
    [expr {$pocket_lx / double($dbu)}] [expr {$zone_ly / double($dbu)}] [expr {$pocket_ux / double($dbu)}] \
    [expr {$pocket_uy / double($dbu)}] [expr {$control_area / double($dbu * $dbu)}]]

# Column less the pocket, as up to four boxes
proc column_boxes {lx ux} {
    upvar zone_ly ly zone_uy uy pocket pocket
    lassign $pocket px0 py0 px1 py1
    if {$px1 <= $lx || $px0 >= $ux} { return [list [list $lx $ly $ux $uy]] }
    set boxes {}
    if {$px0 > $lx} { lappend boxes [list $lx $ly $px0 $uy] }
    if {$px1 < $ux} { lappend boxes [list $px1 $ly $ux $uy] }
    set mx0 [expr {max($lx, $px0)}]
    set mx1 [expr {min($ux, $px1)}]
    if {$py0 > $ly} { lappend boxes [list $mx0 $ly $mx1 $py0] }
    if {$py1 < $uy} { lappend boxes [list $mx0 $py1 $mx1 $uy] }
    return $boxes
}

proc free_area {lx ux} {
    upvar zone_ly zone_ly zone_uy zone_uy blocked blocked
    set area [expr {double($ux - $lx) * ($zone_uy - $zone_ly)}]
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        set dx [expr {min($ux, $bx1) - max($lx, $bx0)}]
        set dy [expr {min($zone_uy, $by1) - max($zone_ly, $by0)}]
        if {$dx > 0 && $dy > 0} { set area [expr {$area - double($dx) * $dy}] }
    }
    return $area
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Columns put the lanes side by side from west to east in columns of equal
# free area, each from the south core edge up to the row, so that every
# column meets the history broadcast under the row and the weight broadcast
# at the south. Halves give the west lanes one region west of the weight
# macro's centre line and the east lanes one east of it.
set region_type INCLUSIVE
if {[info exists ::env(LANE_REGION_TYPE)] && $::env(LANE_REGION_TYPE) ne ""} {
    set region_type $::env(LANE_REGION_TYPE)
}
set shape columns
if {[info exists ::env(LANE_REGION_SHAPE)] && $::env(LANE_REGION_SHAPE) ne ""} {
    set shape $::env(LANE_REGION_SHAPE)
}

set regions {}
if {$shape eq "columns"} {
    set share [expr {[free_area $zone_lx $zone_ux] / [llength $lanes]}]
    set lx $zone_lx
    foreach lane $lanes {
        set ux $lx
        if {$lane == [lindex $lanes end]} {
            set ux $zone_ux
        } else {
            while {$ux < $zone_ux && [free_area $lx $ux] < $share} { incr ux $site_width }
        }
        lappend regions lane_$lane $lx $ux [list $lane]
        set lx $ux
    }
} elseif {$shape eq "halves"} {
    set centre [snap [expr {([$weight_box xMin] + [$weight_box xMax]) / 2}] [$core xMin] $site_width]
    set sides {}
    foreach lane $lanes { dict lappend sides [lane_side $lane [expr {[lindex $lanes end] + 1}]] $lane }
    lappend regions lanes_west $zone_lx $centre [dict get $sides west]
    lappend regions lanes_east $centre $zone_ux [dict get $sides east]
} else {
    utl::error FLW 934 "LANE_REGION_SHAPE $shape unknown, columns or halves expected"
}

foreach {name lx ux group_lanes} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $region_type
    foreach box [column_boxes $lx $ux] { odb::dbBox_create $region {*}$box }
    set group [odb::dbGroup_create $region $name]
    set count 0
    set area 0
    foreach lane $group_lanes {
        foreach inst [dict get $members $lane] { $group addInst $inst }
        incr count [llength [dict get $members $lane]]
        incr area [dict get $lane_area $lane]
    }

    set free [free_area $lx $ux]
    utl::info FLW 931 [format "%-10s %-9s %8.3f %8.3f %8.3f %8.3f  %6d cells %8.1f um2 of %8.1f um2 free (%.1f%%)" \
        $name $region_type [expr {$lx / double($dbu)}] [expr {$zone_ly / double($dbu)}] \
        [expr {$ux / double($dbu)}] [expr {$zone_uy / double($dbu)}] $count \
        [expr {$area / double($dbu * $dbu)}] [expr {$free / double($dbu * $dbu)}] [expr {100.0 * $area / $free}]]
}
