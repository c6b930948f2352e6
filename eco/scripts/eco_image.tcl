# ============================================================================
# eco_image.tcl
# Picture of an ECO's final layout, patch cells highlighted
# ============================================================================

# Environment: LAYOUT_DEF (the ECO's final DEF), LAYOUT_BASE_DEF (the base's
# final DEF), LAYOUT_IMAGE
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Supply straps and signal wires are taken out of this session's copy, so
# that they do not hide the cells.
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
# Patch cells
# ----------------------------------------------------------------------------

# Component names of the base, read from its DEF
set base_names [dict create]
set stream [open $::env(LAYOUT_BASE_DEF)]
set in_components 0
while {[gets $stream line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*- (\S+) } $line -> name]} {
        dict set base_names $name 1
    }
}
close $stream
if {[dict size $base_names] == 0} {
    error "eco_image: no components in $::env(LAYOUT_BASE_DEF)"
}

# Logic cells of the ECO that the base lacks; fill and taps are left out
set patch {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match "FILLER*" [$master getName]]
        || [string match "DECAP*" [$master getName]] || [string match "TAPCELL*" [$master getName]]} continue
    if {![dict exists $base_names [$inst getName]]} {
        lappend patch $inst
    }
}
puts [format "eco_image: %d patch cells of %d" [llength $patch] [llength [$block getInsts]]]
if {[llength $patch] == 0} {
    error "eco_image: no patch cells found"
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set resolution 0.3

# Macros and the outline are drawn as usual, the base's cells in grey and
# the patch's cells in the highlight colour.
proc save_picture {} {
    global block patch resolution
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Layers/*" color "#a0a0a0"
    foreach inst $patch {
        gui::highlight_inst [$inst getName] 4
    }

    set die [$block getDieArea]
    set margin [expr {0.03 * [ord::dbu_to_microns [$die dx]]}]
    set left [expr {[ord::dbu_to_microns [$die xMin]] - $margin}]
    set right [expr {[ord::dbu_to_microns [$die xMax]] + $margin}]
    set bottom [expr {[ord::dbu_to_microns [$die yMin]] - $margin}]
    set top [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]
    set text_size [expr {round(5.4 / $resolution)}]
    set line [expr {2.0 * $text_size * $resolution}]
    add_label -position [list [expr {$left + $line}] [expr {$bottom - 0.5 * $line}]] -anchor "left center" \
        -color "#dc0000" -size $text_size "ECO 1 patch cells ([llength $patch])"
    set bottom [expr {$bottom - 1.5 * $line}]
    save_image -resolution $resolution -area [list $left $bottom $right $top] $::env(LAYOUT_IMAGE)
}
gui::show save_picture false
