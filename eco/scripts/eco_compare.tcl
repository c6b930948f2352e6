# ============================================================================
# eco_compare.tcl
# Cells and nets of an ECO's DEF against its base
# ============================================================================

# tclsh eco_compare.tcl BASE.def ECO.def REPORT
# Exits 1 if a cell of the base moved.

lassign $argv base_def eco_def report_file

# Per cell {master x y orient}, per net a checksum of its pins and one of its
# sorted wire segments, so that a net whose segments were only written in
# another order counts as unchanged
proc read_def {path} {
    set cells [dict create]
    set pins [dict create]
    set wires [dict create]
    set in [open $path]
    set section ""
    set text ""
    while {[gets $in line] >= 0} {
        if {[regexp {^(COMPONENTS|NETS) } $line -> section]} continue
        if {[regexp {^END (COMPONENTS|NETS)} $line]} {
            set section ""
            continue
        }
        if {$section eq ""} continue
        append text $line \n
        if {![string match "*;" [string trimright $line]]} continue
        if {$section eq "COMPONENTS"} {
            if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $text -> name master x y orient]} {
                dict set cells $name [list $master $x $y $orient]
            }
        } elseif {[regexp {^\s*- (\S+)\s} $text -> name]} {
            set head [lindex [split $text +] 0]
            set segments {}
            foreach part [split $text \n] {
                set part [string trim $part]
                if {[regsub {^(\+ ROUTED|NEW) } $part {} part]} {
                    lappend segments [string trimright $part " ;"]
                }
            }
            dict set pins $name [zlib crc32 [lsort [regexp -all -inline {\( \S+ \S+ \)} $head]]]
            dict set wires $name [zlib crc32 [join [lsort $segments] \n]]
        }
        set text ""
    }
    close $in
    return [list $cells $pins $wires]
}

lassign [read_def $base_def] base_cells base_pins base_wires
lassign [read_def $eco_def] eco_cells eco_pins eco_wires

proc is_filler {master} {
    return [regexp {^(FILLER|DECAP)} $master]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set counts [dict create]
foreach key {added added_fill removed removed_fill resized moved} {
    dict set counts $key {}
}
dict for {name cell} $base_cells {
    lassign $cell master x y orient
    set kind [expr {[is_filler $master] ? "_fill" : ""}]
    if {![dict exists $eco_cells $name]} {
        dict lappend counts removed$kind $name
        continue
    }
    lassign [dict get $eco_cells $name] eco_master eco_x eco_y eco_orient
    if {$eco_master ne $master} { dict lappend counts resized "$name $master $eco_master" }
    if {$eco_x != $x || $eco_y != $y || $eco_orient ne $orient} { dict lappend counts moved "$name ($x $y $orient) ($eco_x $eco_y $eco_orient)" }
}
set added_masters [dict create]
dict for {name cell} $eco_cells {
    if {[dict exists $base_cells $name]} continue
    set master [lindex $cell 0]
    set kind [expr {[is_filler $master] ? "_fill" : ""}]
    dict lappend counts added$kind $name
    if {$kind eq ""} { dict incr added_masters [regsub {_ASAP7_75t_.*$} $master {}] }
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

set nets_added 0
set nets_removed 0
set nets_repinned 0
set nets_rerouted 0
set rerouted_same_pins 0
dict for {name wire} $eco_wires {
    if {![dict exists $base_wires $name]} {
        incr nets_added
        continue
    }
    set repinned [expr {[dict get $eco_pins $name] != [dict get $base_pins $name]}]
    incr nets_repinned $repinned
    if {$wire != [dict get $base_wires $name]} {
        incr nets_rerouted
        if {!$repinned} { incr rerouted_same_pins }
    }
}
dict for {name wire} $base_wires {
    if {![dict exists $eco_wires $name]} { incr nets_removed }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $report_file w]
puts $out "eco_compare: base $base_def"
puts $out "eco_compare: eco  $eco_def"
puts $out ""
foreach {text key} {
    "Cells added (logic)"      added
    "Cells added (fill)"       added_fill
    "Cells removed (logic)"    removed
    "Cells removed (fill)"     removed_fill
    "Cells resized"            resized
    "Cells moved"              moved
} {
    puts $out [format "%-44s %8d" $text [llength [dict get $counts $key]]]
}
foreach {text value} [list \
    "Nets added"                                $nets_added \
    "Nets removed"                              $nets_removed \
    "Nets of the base with other pins"          $nets_repinned \
    "Nets of the base rerouted"                 $nets_rerouted \
    "Nets of the base rerouted, same pins"      $rerouted_same_pins] {
    puts $out [format "%-44s %8d" $text $value]
}
puts $out ""
puts $out "Added logic cells by master"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $added_masters]] {
    puts $out [format "  %-24s %6d" $master $count]
}
foreach key {removed resized moved removed_fill} {
    puts $out ""
    puts $out "Cells $key"
    foreach item [dict get $counts $key] {
        puts $out "  $item"
    }
}
close $out

set moved [llength [dict get $counts moved]]
puts [format "eco_compare: %d added, %d removed, %d resized, %d moved; %d nets of the base rerouted (%d with the same pins)" \
    [expr {[llength [dict get $counts added]] + [llength [dict get $counts added_fill]]}] \
    [expr {[llength [dict get $counts removed]] + [llength [dict get $counts removed_fill]]}] \
    [llength [dict get $counts resized]] $moved $nets_rerouted $rerouted_same_pins]
if {$moved} {
    puts "eco_compare: FAIL $moved cells of the base moved"
    exit 1
}
puts "eco_compare: PASS no cell of the base moved"
