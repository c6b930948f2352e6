# ============================================================================
# layout_image.tcl
# Picture of a layout from its DEF
# ============================================================================

# Environment: LAYOUT_DEF, LAYOUT_IMAGE
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(LAYOUT_DEF)

# The display controls need a window, so the supply wires are taken out of
# this session's copy instead, to leave cells, macros and pins in view.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}

# LAYOUT_WIRES = 0 takes the signal wires out as well, so that a small
# picture of a routed layout still shows its floorplan.
if {[info exists ::env(LAYOUT_WIRES)] && !$::env(LAYOUT_WIRES)} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
# LAYOUT_RESOLUTION is in um a pixel.
set resolution 0.15
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
    set resolution $::env(LAYOUT_RESOLUTION)
}
save_image -resolution $resolution $::env(LAYOUT_IMAGE)
