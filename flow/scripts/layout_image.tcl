# ============================================================================
# layout_image.tcl
# Picture of a layout, cells coloured by unit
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
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# The supply straps and their M9 pins are taken out of this session's copy,
# so that they do not hide the cells.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}

# LAYOUT_WIRES = 0 takes the signal wires out as well, so that a small
# picture of a routed layout still shows its floorplan.
if {[info exists ::env(LAYOUT_WIRES)] && !$::env(LAYOUT_WIRES)} {
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# Legend, highlight group, legend colour and top-level instances. Each lane
# has a colour of its own. The legend colours are those that the layout
# window gives the highlight groups. Names in the database escape their
# brackets.
set units {
    {"lane 0"                         0 #00dc00 {{u_lane\[0\]}}}
    {"lane 1"                         7 #0000dc {{u_lane\[1\]}}}
    {"lane 2"                         5 #006400 {{u_lane\[2\]}}}
    {"stream inputs and buffers"      1 #dcdc00 {u_desc_in u_hist_in u_cand_in u_desc_queue u_loader
                                                 u_hist_buffer u_cand_buffer}}
    {"scheduler"                      2 #00dcdc {u_scheduler}}
    {"result path"                    3 #dc00dc {u_result_writer u_result_queue u_result_out}}
    {"weight store and register port" 4 #dc0000 {u_control}}
}

# The fourth lane of the derivative takes the last highlight group
foreach inst [$block getInsts] {
    if {[string match {u_lane\\\[3\\\]*} [$inst getName]]} {
        lappend units {"lane 3" 6 #780078 {{u_lane\[3\]}}}
        break
    }
}
set group_of {}
foreach unit $units {
    foreach top [lindex $unit 3] { dict set group_of $top [lindex $unit 1] }
}

# Registers and clock gates keep their hierarchical names. Logic from
# synthesis (_N_) and from timing repair (remapN) is named by number.
set coloured {}
set group {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    if {[regexp {^(_[0-9]+_|remap[0-9]+)$} $name]} {
        dict set coloured $inst 1
    } elseif {[regexp {^(u_lane\\\[[0-9]+\\\]|u_[a-z_]+)} $name -> top] && [dict exists $group_of $top]} {
        dict set coloured $inst 1
        dict set group $inst [dict get $group_of $top]
    }
}

# A cell found without a unit takes the unit of the cell that it was reached
# from, breadth first, so that logic goes with the nearest register.
# Buffers of the clock tree, scan enable, hold and repair pass the unit on
# but are not drawn.
proc spread_units {direction} {
    upvar group group
    set queue [dict keys $group]
    set visited {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set inst [lindex $queue $index]
        set unit [dict get $group $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $visited $net]} continue
            if {$direction eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            dict set visited $net 1
            foreach other [$net getITerms] {
                if {$direction eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                set next [$other getInst]
                if {[dict exists $group $next] || [[$next getMaster] getType] ne "CORE"} continue
                dict set group $next $unit
                lappend queue $next
            }
        }
    }
}

# Back from every register through the logic that feeds it, then forward
# into the logic that only drives ports
spread_units back
spread_units forward

# Cell count by unit, in the log. A unit without cells means that the
# instance names no longer match the list above.
set count {none 0}
foreach unit $units { dict set count [lindex $unit 1] 0 }
dict for {inst _} $coloured {
    dict incr count [expr {[dict exists $group $inst] ? [dict get $group $inst] : "none"}]
}
foreach unit $units {
    lassign $unit text unit_group
    puts [format "layout_image: %-32s %6d cells" $text [dict get $count $unit_group]]
    if {[dict get $count $unit_group] == 0} { error "layout_image: no cells found for $text" }
}
puts [format "layout_image: %-32s %6d cells" "logic outside the units" [dict get $count none]]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# LAYOUT_RESOLUTION is in um a pixel.
set resolution 0.15
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
    set resolution $::env(LAYOUT_RESOLUTION)
}

# Display controls and highlights need the layout window, which opens
# offscreen, runs this procedure and closes again. Only the highlighted cells
# are drawn, so buffers of the clock tree, scan enable, hold and repair,
# reset synchronizers, ties, taps and fill are left out of the picture.
proc save_picture {} {
    global block coloured group units resolution
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Layers/*" color "#a0a0a0"

    dict for {inst _} $coloured {
        if {[dict exists $group $inst]} {
            gui::highlight_inst [$inst getName] [dict get $group $inst]
        }
    }

    # Die and pin markers, with the legend in two columns below
    set die [$block getDieArea]
    set margin [expr {0.03 * [ord::dbu_to_microns [$die dx]]}]
    set left [expr {[ord::dbu_to_microns [$die xMin]] - $margin}]
    set right [expr {[ord::dbu_to_microns [$die xMax]] + $margin}]
    set bottom [expr {[ord::dbu_to_microns [$die yMin]] - $margin}]
    set top [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]
    set text_size [expr {round(5.4 / $resolution)}]
    set line [expr {2.0 * $text_size * $resolution}]
    set index 0
    foreach unit $units {
        lassign $unit text unit_group colour
        set x [expr {$left + $line + ($index % 2) * ($right - $left) / 2.0}]
        set y [expr {$bottom - ($index / 2 + 0.5) * $line}]
        add_label -position [list $x $y] -anchor "left center" -color $colour -size $text_size $text
        incr index
    }

    set bottom [expr {$bottom - (($index + 1) / 2 + 0.5) * $line}]
    save_image -resolution $resolution -area [list $left $bottom $right $top] $::env(LAYOUT_IMAGE)
}
gui::show save_picture false
