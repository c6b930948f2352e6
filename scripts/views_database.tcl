# ============================================================================
# views_database.tcl
# Outline, pins, grid shapes and timing of the database
# ============================================================================

set output $::env(VIEWS_FACTS)

foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(SRAM_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set facts {}

# ----------------------------------------------------------------------------
# Outline and pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
lappend facts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend facts [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
                [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
}

# ----------------------------------------------------------------------------
# Supply shapes above the signal layers
# ----------------------------------------------------------------------------

set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            foreach piece [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
                set layer [$piece getTechLayer]
                if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top_level} continue
                lappend facts [join [list grid [$layer getName] [$net getName] \
                    [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Timing at SS with the views' parasitics and the project's constraints
# ----------------------------------------------------------------------------

read_spef $::env(VIEWS_SPEF)
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_FUNC_SDC)

source $::env(PROJECT_ROOT)/scripts/views_worst.tcl
foreach {check delay} {setup max hold min} {
    set slack [views_worst_inside $delay]
    if {$slack eq ""} {
        puts "views_database: FAIL no timed $check path ends inside the block"
        exit 1
    }
    lappend facts "slack $check [format %.3f $slack]"
}
set clock_ports {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
        lappend facts "clock $name [get_full_name $source]"
    }
    lappend facts "insertion $name [mean_clock_arrival $name]"
}
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $supplies || $name in $clock_ports} continue
    lappend facts "port $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}

set stream [open $output w]
puts $stream [join $facts \n]
close $stream
puts "views_database: [llength $facts] facts in $output"
