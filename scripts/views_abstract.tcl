# ============================================================================
# views_abstract.tcl
# LEF and Liberty views read back against the database
# ============================================================================

set views     $::env(VIEWS_DIR)
set grade     $::env(VIEWS_CONFIG)
set cell      $::env(VIEWS_CELL)
set lef_file  [expr {[info exists ::env(VIEWS_CHECK_LEF)] ? $::env(VIEWS_CHECK_LEF) : "$views/$cell.lef"}]
set lib_files [expr {[info exists ::env(VIEWS_CHECK_LIBERTY)] ? $::env(VIEWS_CHECK_LIBERTY) :
                     [lmap corner {slow typical fast} {string cat $views/${grade}_$corner.lib}]}]
set failures 0

proc stop {message} {
    puts "views_abstract: FAIL $message"
    exit 1
}

proc fail {message} {
    upvar #0 failures failures
    incr failures
    if {$failures <= 20} {
        puts "views_abstract: FAIL $message"
    }
}

# ----------------------------------------------------------------------------
# Database facts
# ----------------------------------------------------------------------------

if {[catch {open $::env(VIEWS_FACTS)} stream]} {
    stop "no database facts: $stream"
}
set pins {}
set pin_shapes {}
set grid {}
set clocks {}
while {[gets $stream line] >= 0} {
    set words [split $line " "]
    switch [lindex $words 0] {
        die {
            lassign [lrange $words 1 end] x0 y0 x1 y1 dbu
        }
        pin {
            lassign [lrange $words 1 end] name direction use layer
            dict set pins $name direction $direction
            dict set pins $name use $use
            dict lappend pin_shapes $name [join [concat $layer [lrange $words 5 8]]]
        }
        grid {
            lappend grid [list [lindex $words 1] {*}[lrange $words 3 6]]
        }
        clock {
            lappend clocks [lindex $words 2]
        }
    }
}
close $stream
if {![info exists dbu] || ![dict size $pins] || ![llength $grid] || ![llength $clocks]} {
    stop "the database facts lack the outline, pins, grid shapes or clocks"
}
set die_width  [expr {($x1 - $x0) / double($dbu)}]
set die_height [expr {($y1 - $y0) / double($dbu)}]

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

read_lef $::env(VIEWS_TECH_LEF)
read_lef $lef_file
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL" || $master eq ""} {
    stop "no macro $cell in $lef_file"
}
set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scale [expr {double($dbu) / $lef_dbu}]
puts "views_abstract: $lef_file against the database"

# Size
set width  [expr {[$master getWidth] / double($lef_dbu)}]
set height [expr {[$master getHeight] / double($lef_dbu)}]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    fail "LEF size $width x $height um, database $die_width x $die_height um"
}
puts [format "  size          %.3f x %.3f um" $width $height]

# Pins, directions, uses and shapes
set lef_shapes {}
set lef_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set lef_pins $name 1
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set box_dbu [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                expr {round($value * $scale)}
            }]
            lappend shapes [join [concat $layer $box_dbu]]
            dict lappend lef_shapes $layer $box_dbu
        }
    }
    if {![dict exists $pins $name]} {
        fail "LEF pin $name is no port of the database"
        continue
    }
    if {[$mterm getIoType] ne [dict get $pins $name direction]} {
        fail "LEF pin $name is [$mterm getIoType], the database's [dict get $pins $name direction]"
    }
    if {[$mterm getSigType] ne [dict get $pins $name use]} {
        fail "LEF pin $name is used as [$mterm getSigType], the database's [dict get $pins $name use]"
    }
    if {[lsort $shapes] ne [lsort [dict get $pin_shapes $name]]} {
        fail "LEF pin $name has shapes {[lsort $shapes]}, the database {[lsort [dict get $pin_shapes $name]]}"
    }
}
dict for {name -} $pins {
    if {![dict exists $lef_pins $name]} {
        fail "database port $name is missing from the LEF"
    }
}
set layers [lsort -unique [lmap shape [concat {*}[dict values $pin_shapes]] {lindex $shape 0}]]
puts [format "  pins          %d, on %s" [dict size $lef_pins] [join $layers {, }]]

# Supply shapes above the signal layers, each inside a pin shape or an
# obstruction of its layer
foreach box [$master getObstructions] {
    dict lappend lef_shapes [[$box getTechLayer] getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {round($value * $scale)}
    }]
}
set uncovered 0
foreach shape $grid {
    lassign $shape layer gx0 gy0 gx1 gy1
    set inside 0
    foreach rectangle [expr {[dict exists $lef_shapes $layer] ? [dict get $lef_shapes $layer] : {}}] {
        lassign $rectangle rx0 ry0 rx1 ry1
        if {$rx0 <= $gx0 && $ry0 <= $gy0 && $rx1 >= $gx1 && $ry1 >= $gy1} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        incr uncovered
        fail "database shape $layer ($gx0 $gy0 $gx1 $gy1) is neither a pin nor an obstruction in the LEF"
    }
}
set grid_layers [lsort -unique [lmap shape $grid {lindex $shape 0}]]
puts [format "  grid shapes   %d on %s, %d outside the LEF's pins and obstructions" \
    [llength $grid] [join $grid_layers {, }] $uncovered]

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------

# Area is the outline's, every signal port is a pin of the same direction,
# and exactly the clocked ports are clock pins.
set signal_ports [dict filter $pins script {name pin} {expr {[dict get $pin use] eq "SIGNAL"}}]
foreach lib_file $lib_files {
    if {[catch {read_liberty $lib_file} message]} {
        fail "cannot read $lib_file: $message"
        continue
    }
    set library [file rootname [file tail $lib_file]]
    set lib_cell [get_lib_cells -quiet $library/$cell]
    if {$lib_cell eq ""} {
        fail "no cell $cell in library $library of $lib_file"
        continue
    }
    set area [get_property $lib_cell area]
    if {abs($area - $die_width * $die_height) > 0.01} {
        fail "$library area $area um2, the outline's [expr {$die_width * $die_height}] um2"
    }
    set lib_pins {}
    foreach pin [get_lib_pins $library/$cell/*] {
        if {[$pin is_bus]} {
            set members [$pin member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set lib_pins [get_name $member] [list [get_property $member direction] [get_property $member is_clock]]
            }
            $members finish
        } else {
            dict set lib_pins [get_name $pin] [list [get_property $pin direction] [get_property $pin is_clock]]
        }
    }
    dict for {name pin} $signal_ports {
        if {![dict exists $lib_pins $name]} {
            fail "$library lacks the port $name"
            continue
        }
        lassign [dict get $lib_pins $name] direction is_clock
        if {[string toupper $direction] ne [dict get $pin direction]} {
            fail "$library pin $name is $direction, the database's [dict get $pin direction]"
        }
        if {$is_clock != ($name in $clocks)} {
            fail "$library pin $name is [expr {$is_clock ? {} : {not }}]a clock pin"
        }
    }
    dict for {name -} $lib_pins {
        if {![dict exists $signal_ports $name]} {
            fail "$library pin $name is no signal port of the database"
        }
    }
    puts [format "  %-13s %d pins, area %.2f um2, clock pins %s" $library [dict size $lib_pins] $area \
        [join [lsort [dict keys [dict filter $lib_pins script {name pin} {lindex $pin 1}]]] {, }]]
}

if {$failures} {
    puts "views_abstract: FAIL $failures mismatches"
    exit 1
}
puts "views_abstract: PASS LEF and Liberty agree with the database"
