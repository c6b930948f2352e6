# ============================================================================
# tapcell.tcl
# Taps, end caps and blockages around the macros
# ============================================================================

# Row pieces that would get no tap are dropped, so every placed cell lies
# within reach of a tap.
tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------

# Each channel of the north row carries the pins of two macros. Global
# placement packs clusters of lane logic into these narrow rows, and
# legalization then scatters them by up to 120 um. The channels are
# therefore blocked for global placement only, and freed after it for the
# repair and hold buffers of the macro pins.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# The end caps at the channel's sides stay outside the blockage.
set margin [expr {$::env(MACRO_ROWS_HALO_X) + 0.54}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {[$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    set next_x [expr {[$box xMax] / double($dbu)}]
    set east ""
    foreach other [$block getInsts] {
        if {[[$other getMaster] getName] ne "fakeram_256x128" || [$other getOrient] ne "R0"} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin]} continue
        set other_x [expr {[$other_box xMin] / double($dbu)}]
        if {$other_x > $next_x && ($east eq "" || $other_x < $east)} { set east $other_x }
    }
    if {$east eq ""} continue
    set left  [expr {$next_x + $margin}]
    set right [expr {$east - $margin}]
    create_blockage -region [list $left [expr {[$box yMin] / double($dbu)}] $right [expr {[$box yMax] / double($dbu)}]]
    utl::info FLW 910 [format "channel %.3f to %.3f blocked for global placement" $left $right]
}
