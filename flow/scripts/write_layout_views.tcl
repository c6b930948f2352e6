# ============================================================================
# write_layout_views.tcl
# Abstract and netlist of the routed block
# ============================================================================

set views $::env(VIEWS_DIR)
set cell  $::env(VIEWS_CELL)

foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(SRAM_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)

set tech   [ord::get_db_tech]
set block  [ord::get_db_block]
set design [$block getName]

# ----------------------------------------------------------------------------
# Chip grid shapes above the signal layers
# ----------------------------------------------------------------------------

# M8 and M9 are not blocked over the whole block, because the chip grid's own
# straps lie there. Every supply shape on those layers that no supply pin
# covers (the M8 straps and the via enclosures on them) goes into the
# abstract as an obstruction of its exact size.
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set dbu [$block getDbUnitsPerMicron]

proc above_signal_layers {layer} {
    upvar top_level top_level
    expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level}
}

proc covered {rectangles layer box} {
    foreach rectangle [dict get $rectangles $layer] {
        lassign $rectangle x0 y0 x1 y1
        if {$x0 <= [lindex $box 0] && $y0 <= [lindex $box 1] && $x1 >= [lindex $box 2] && $y1 >= [lindex $box 3]} {
            return 1
        }
    }
    return 0
}

set pin_rectangles {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_rectangles [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Straps come before via enclosures, so that an enclosure inside a strap is
# left out
set straps {}
set enclosures {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set pieces [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach piece $pieces {
                set layer [$piece getTechLayer]
                if {![above_signal_layers $layer]} continue
                set shape [list [$layer getName] [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
                if {[$box isVia]} {
                    lappend enclosures $shape
                } else {
                    lappend straps $shape
                }
            }
        }
    }
}

set obstructions {}
foreach shape [concat $straps $enclosures] {
    set layer [lindex $shape 0]
    set box [lrange $shape 1 end]
    foreach rectangles {pin_rectangles obstructions} {
        if {![dict exists [set $rectangles] $layer]} {
            dict set $rectangles $layer {}
        }
    }
    if {[covered $pin_rectangles $layer $box] || [covered $obstructions $layer $box]} continue
    dict lappend obstructions $layer $box
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The signal layers are blocked over the whole block. The cut and implant
# layers are no concern of the router, and the layers above the signal layers
# keep only the exact shapes found above. The macro and its foreign cell take
# the name of the views' cell.
write_abstract_lef -bloat_occupied_layers $views/${cell}_all_layers.lef

set full_abstract [open $views/${cell}_all_layers.lef]
set abstract [open $views/$cell.lef w]
set in_obstruction 0
set keep 1
while {[gets $full_abstract line] >= 0} {
    regsub "^(\\s*(MACRO|FOREIGN|END)\\s+)$design\\M" $line "\\1$cell" line
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        dict for {layer boxes} $obstructions {
            if {![llength $boxes]} continue
            puts $abstract "    LAYER $layer ;"
            foreach box $boxes {
                puts $abstract [format "     RECT  %s ;" [join [lmap value $box {expr {$value / double($dbu)}}]]]
            }
        }
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer [$tech findLayer $name]
        set keep [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level}]
    }
    if {$keep} {
        puts $abstract $line
    }
}
close $full_abstract
close $abstract
file delete $views/${cell}_all_layers.lef

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, fill and decap have supply pins only
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views/$cell.v

# Module name
if {$cell ne $design} {
    set stream [open $views/$cell.v]
    set netlist [read $stream]
    close $stream
    if {[regsub -all -line "^module $design\\M" $netlist "module $cell" netlist] != 1} {
        puts "write_layout_views: no single module $design in $cell.v"
        exit 1
    }
    set stream [open $views/$cell.v w]
    puts -nonewline $stream $netlist
    close $stream
}
