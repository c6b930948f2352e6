# ============================================================================
# spare_image.tcl
# Picture of a final layout, spare groups highlighted
# ============================================================================

# Environment: LAYOUT_DEF, LAYOUT_IMAGE, SPARE_PREFIX
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Supply straps, their pins and the signal wires would hide the cells
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        }
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ----------------------------------------------------------------------------
# Spares and revision ties
# ----------------------------------------------------------------------------

set prefix [expr {[info exists ::env(SPARE_PREFIX)] && $::env(SPARE_PREFIX) ne "" ? $::env(SPARE_PREFIX) : "spare_"}]
set spares {}
set ties {}
set groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "${prefix}*" $name]} {
        lappend spares $inst
        regexp "^${prefix}(g\[0-9\]+)_" $name -> group
        dict set groups $group 1
    } elseif {[string match {u_control.u_regs.u_revision.*u_tie} $name]} {
        lappend ties $inst
    }
}
puts [format "spare_image: %d groups, %d spare cells, %d revision ties" [dict size $groups] [llength $spares] [llength $ties]]
if {[llength $spares] == 0 || [llength $ties] != 8} {
    error "spare_image: expected spare cells and eight revision ties"
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set resolution 0.3

# Logic cells stay grey; spare groups and the revision ties take highlight
# groups 4 (red) and 7 (blue), whose colours the legend repeats.
proc save_picture {} {
    global block spares ties groups resolution
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Layers/*" color "#a0a0a0"
    foreach inst $spares { gui::highlight_inst [$inst getName] 4 }
    foreach inst $ties { gui::highlight_inst [$inst getName] 7 }

    set die [$block getDieArea]
    set margin [expr {0.03 * [ord::dbu_to_microns [$die dx]]}]
    set left [expr {[ord::dbu_to_microns [$die xMin]] - $margin}]
    set right [expr {[ord::dbu_to_microns [$die xMax]] + $margin}]
    set bottom [expr {[ord::dbu_to_microns [$die yMin]] - $margin}]
    set top [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]
    set text_size [expr {round(5.4 / $resolution)}]
    set line [expr {2.0 * $text_size * $resolution}]
    add_label -position [list [expr {$left + $line}] [expr {$bottom - 0.5 * $line}]] -anchor "left center" \
        -color "#dc0000" -size $text_size "spare groups ([dict size $groups], [llength $spares] cells)"
    add_label -position [list [expr {($left + $right) / 2.0 + $line}] [expr {$bottom - 0.5 * $line}]] \
        -anchor "left center" -color "#0000dc" -size $text_size "ID revision ties ([llength $ties])"
    set bottom [expr {$bottom - 1.5 * $line}]
    save_image -resolution $resolution -area [list $left $bottom $right $top] $::env(LAYOUT_IMAGE)
}
gui::show save_picture false
