# ============================================================================
# macro_place.tcl
# Placement of the twelve SRAM macros
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Find the macros by master and role
# ----------------------------------------------------------------------------

# Keys H0 to H7 and C0, C1 come from the index of u_hist_mem and u_cand_mem
# in the instance's name, W and R from u_weight_mem and u_result_mem.
set macros [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x128 fakeram7_64x256}} continue
    set name [$inst getName]
    if {[regexp {u_(hist|cand)_mem\W*(\d+)} $name -> role index]} {
        dict set macros [string toupper [string index $role 0]]$index $inst
    } elseif {[regexp {u_weight_mem} $name]} {
        dict set macros W $inst
    } elseif {[regexp {u_result_mem} $name]} {
        dict set macros R $inst
    } else {
        utl::error FLW 901 "SRAM macro $name has no known role"
    }
}
set row_order {C0 C1 H0 H1 H2 H3 H4 H5 H6 H7}
foreach key [concat $row_order W R] {
    if {![dict exists $macros $key]} { utl::error FLW 902 "SRAM macro $key not found" }
}
if {[dict size $macros] != 12} { utl::error FLW 903 "[dict size $macros] SRAM macros found, 12 expected" }

proc macro_size {inst} {
    upvar dbu dbu
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    utl::info FLW 904 [format "%-40s %-8s %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# ----------------------------------------------------------------------------
# North row
# ----------------------------------------------------------------------------

# Five facing pairs from the west core edge, flush with the north core edge.
# The west macro of each pair is mirrored (MY), so both macros' pins face a
# channel between them that holds taps, the read muxes and the hold buffers
# of the macro inputs. Pairs stand back to back, where no pins are.
set channel 14.0
lassign [macro_size [dict get $macros C0]] row_width row_height
set row_y [expr {$core_uy - $row_height}]
set x $core_lx
foreach {west east} $row_order {
    place [dict get $macros $west] $x $row_y MY
    set x [expr {$x + $row_width + $channel}]
    place [dict get $macros $east] $x $row_y R0
    set x [expr {$x + $row_width}]
}
set row_end $x

# ----------------------------------------------------------------------------
# Result and weight macros
# ----------------------------------------------------------------------------

# The result macro stands below the row on the east side, mirrored so that
# its pins face the output strip along the east core edge.
set strip 16.0
set gap 4.32
lassign [macro_size [dict get $macros R]] result_width result_height
place [dict get $macros R] [expr {$core_ux - $strip - $result_width}] \
    [expr {$row_y - $gap - $result_height}] MY

# The weight macro stands at the south centre, flush with the south core edge.
lassign [macro_size [dict get $macros W]] weight_width weight_height
place [dict get $macros W] [expr {($core_lx + $core_ux - $weight_width) / 2}] $core_ly R0
