# ============================================================================
# spare_report.tcl
# Spare cell groups, counts and reach
# ============================================================================

# Runs in openroad on the placed and the final DEF:
#   SPARE_PLACED_DEF=.../3_place.def SPARE_FINAL_DEF=.../6_final.def \
#     openroad -exit -no_init scripts/spare_report.tcl
# Groups, places and reach are taken from the final DEF, counts from both.
# SPARE_DISTANCE_MAX bounds the distance in um from a logic cell's centre to
# the nearest group centre, and SPARE_REPORT names a copy of the report.
# Every failure is printed and the exit status is 1.
#
# SPARE_CUT_GROUP=gNN with SPARE_CUT_DEF only writes a copy of the final DEF
# without that group's cells and tie net, for the negative run.

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set prefix       [setting SPARE_PREFIX spare_]
set distance_max [setting SPARE_DISTANCE_MAX 30.0]
set placed_def   [setting SPARE_PLACED_DEF ""]
set final_def    [setting SPARE_FINAL_DEF ""]

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set out ""
set failures 0
proc report { status item detail } {
  global failures out
  if { $status ni {PASS INFO} } {
    incr failures
  }
  set line [format "spare_report: %-4s %-8s %s" $status $item $detail]
  puts $line
  if { $out != "" } {
    puts $out $line
  }
}

proc finish {} {
  global failures out
  if { $failures > 0 } {
    set line "spare_report: FAIL, $failures items"
  } else {
    set line "spare_report: PASS"
  }
  puts $line
  if { $out != "" } {
    puts $out $line
    close $out
  }
  exit [expr {$failures > 0}]
}

proc stop { item detail } {
  report FAIL $item $detail
  finish
}

proc is_spare { name } {
  return [expr {[string first $::prefix $name] == 0}]
}

# ----------------------------------------------------------------------------
# Copy of the final DEF without one group
# ----------------------------------------------------------------------------

# The copy is edited as text, so every other line stays as written. Pin
# references of the group in the kept nets and special nets go as well,
# since the DEF reader rejects a net pin on a missing instance.
set cut_group [setting SPARE_CUT_GROUP ""]
if { $cut_group != "" } {
  set cut_def [setting SPARE_CUT_DEF ""]
  set group_prefix "$prefix${cut_group}_"
  set tie_net "${group_prefix}tie_lo"
  set group_pattern [regsub -all {[][\\.*+?(){}|^$]} $group_prefix {\\&}]
  if { $final_def == "" || ![file readable $final_def] || $cut_def == "" } {
    puts "spare_report: FAIL cut: needs a readable SPARE_FINAL_DEF and SPARE_CUT_DEF"
    exit 1
  }

  # Entries to drop
  set removed_cells 0
  set removed_nets 0
  set section ""
  set stream [open $final_def]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*(COMPONENTS|NETS)\s+\d+\s*;} $line -> section] } {
      continue
    }
    if { [regexp {^\s*END\s+(COMPONENTS|NETS)} $line] } {
      set section ""
    } elseif { $section == "COMPONENTS" && [regexp {^\s*-\s+(\S+)} $line -> name] \
               && [string first $group_prefix $name] == 0 } {
      incr removed_cells
    } elseif { $section == "NETS" && [regexp {^\s*-\s+(\S+)} $line -> name] && $name == $tie_net } {
      incr removed_nets
    }
  }
  close $stream
  if { $removed_cells == 0 || $removed_nets != 1 } {
    puts "spare_report: FAIL cut: $removed_cells cells and $removed_nets tie nets of $prefix$cut_group in $final_def"
    exit 1
  }

  # Copy
  set stream [open $final_def]
  set copy [open $cut_def w]
  set section ""
  set dropping 0
  set pin_references 0
  while { [gets $stream line] >= 0 } {
    if { [regexp {^(\s*)(COMPONENTS|NETS|SPECIALNETS)\s+(\d+)(\s*;.*)$} $line -> indent section count rest] } {
      if { $section == "COMPONENTS" } {
        set line "$indent$section [expr {$count - $removed_cells}]$rest"
      } elseif { $section == "NETS" } {
        set line "$indent$section [expr {$count - $removed_nets}]$rest"
      }
    } elseif { [regexp {^\s*END\s+(COMPONENTS|NETS|SPECIALNETS)} $line] } {
      set section ""
    } elseif { $section != "" } {
      if { [regexp {^\s*-\s+(\S+)} $line -> name] } {
        set dropping [expr {($section == "COMPONENTS" && [string first $group_prefix $name] == 0) \
                            || ($section == "NETS" && $name == $tie_net)}]
      }
      if { $dropping } {
        if { [regexp {;\s*$} $line] } {
          set dropping 0
        }
        continue
      }
      incr pin_references [regsub -all "\\(\\s*${group_pattern}\\S+\\s+\\S+\\s*\\)" $line "" line]
    }
    puts $copy $line
  }
  close $stream
  close $copy
  puts "spare_report: cut $prefix$cut_group: $removed_cells cells, net $tie_net\
    and $pin_references other pin references removed, copy in $cut_def"
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set report_file [setting SPARE_REPORT ""]
if { $report_file != "" } {
  if { [catch { open $report_file w } out] } {
    set out ""
    stop input "cannot write the report $report_file"
  }
}

report INFO input "placed DEF $placed_def"
report INFO input "final DEF $final_def"
foreach def_file [list $placed_def $final_def] {
  if { $def_file == "" || ![file readable $def_file] } {
    report FAIL input "no readable DEF ($def_file); set SPARE_PLACED_DEF and SPARE_FINAL_DEF"
  }
}
if { ![string is double -strict $distance_max] || $distance_max <= 0 } {
  report FAIL input "SPARE_DISTANCE_MAX is not a positive number of um ($distance_max)"
}
if { $failures > 0 } {
  finish
}

# Spare cells of a DEF's COMPONENTS section as name and master pairs. Each
# entry must start with its name and master and end with a semicolon, and
# the entries must match the section's count.
proc def_spares { def_file } {
  set stream [open $def_file]
  set declared ""
  set entries 0
  set spares {}
  set statement ""
  set closed 0
  while { [gets $stream line] >= 0 } {
    if { $declared == "" } {
      regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared
      continue
    }
    if { [regexp {^\s*END\s+COMPONENTS} $line] } {
      set closed 1
      break
    }
    append statement " " $line
    if { ![regexp {;\s*$} $line] } {
      continue
    }
    if { ![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master] } {
      close $stream
      return -code error "unparsed COMPONENTS entry: [string range [string trim $statement] 0 79]"
    }
    incr entries
    if { [is_spare $name] } {
      lappend spares $name $master
    }
    set statement ""
  }
  close $stream
  if { $declared == "" } {
    return -code error "no COMPONENTS section"
  }
  if { !$closed || [string trim $statement] != "" } {
    return -code error "COMPONENTS section not closed"
  }
  if { $entries != $declared } {
    return -code error "COMPONENTS declares $declared entries, $entries found"
  }
  return $spares
}

set spares [dict create]
foreach {stage def_file} [list placed $placed_def final $final_def] {
  if { [catch { def_spares $def_file } result] } {
    report FAIL input "$stage DEF: $result"
    continue
  }
  dict set spares $stage $result
}
if { $failures > 0 } {
  finish
}

set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set lef_files [setting SPARE_LEFS [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram7_64x256.lef]]
foreach lef $lef_files {
  if { ![file readable $lef] } {
    stop input "cannot read $lef"
  }
  read_lef $lef
}
if { [catch { read_def $final_def } message] } {
  stop input "final DEF not read: $message"
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
report INFO input [format "prefix %s, bound %.1f um from a cell's centre to the nearest group centre, in a straight line" \
  $prefix $distance_max]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set groups [dict create]
set final_spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![is_spare $name] } {
    continue
  }
  incr final_spares
  if { ![regexp "^[regsub -all {[][\\.*+?(){}|^$]} $prefix {\\&}](g\\d+)_(.+)\$" $name -> group role] } {
    report FAIL group "unparsed spare name $name"
    continue
  }
  dict lappend groups $group [list $role [[$inst getMaster] getName] $inst]
}
if { $final_spares * 2 != [llength [dict get $spares final]] } {
  report FAIL input "the final DEF's text holds [expr {[llength [dict get $spares final]] / 2}] spare cells,\
    the database read from it $final_spares"
}
if { [dict size $groups] == 0 } {
  report FAIL group "no group of $prefix cells in the final DEF"
}

# Centre of the box around a group's cells
set centres [dict create]
foreach group [lsort -dictionary [dict keys $groups]] {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  set cells {}
  foreach item [dict get $groups $group] {
    lassign $item role master inst
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    lappend cells "$role $master"
  }
  set x [expr {($x0 + $x1) / 2.0 / $units}]
  set y [expr {($y0 + $y1) / 2.0 / $units}]
  dict set centres $group [list $x $y]
  set tie_net [$block findNet "$prefix${group}_tie_lo"]
  if { $tie_net == "NULL" } {
    report FAIL group "$group at ([format %.2f $x], [format %.2f $y]) um has no net $prefix${group}_tie_lo"
  }
  report INFO group [format "%s at (%.2f, %.2f) um, %d cells: %s" $group $x $y [llength $cells] [join $cells {, }]]
}

# ----------------------------------------------------------------------------
# Counts by master
# ----------------------------------------------------------------------------

set counts [dict create]
set names [dict create placed {} final {}]
foreach stage {placed final} {
  foreach {name master} [dict get $spares $stage] {
    set count [expr {[dict exists $counts $master $stage] ? [dict get $counts $master $stage] : 0}]
    dict set counts $master $stage [expr {$count + 1}]
    dict set names $stage $name 1
  }
}
set totals {placed 0 final 0}
foreach master [lsort [dict keys $counts]] {
  set placed [expr {[dict exists $counts $master placed] ? [dict get $counts $master placed] : 0}]
  set final [expr {[dict exists $counts $master final] ? [dict get $counts $master final] : 0}]
  dict incr totals placed $placed
  dict incr totals final $final
  report [expr {$placed == $final ? "PASS" : "FAIL"}] count [format "%-24s placed %4d, final %4d" $master $placed $final]
}

# Groups found at one stage only
set differing [dict create]
foreach {stage other} {placed final final placed} {
  set only {}
  foreach name [dict keys [dict get $names $stage]] {
    if { ![dict exists $names $other $name] && [regexp "(g\\d+)_" [string range $name [string length $prefix] end] -> group] } {
      dict set only $group 1
    }
  }
  dict set differing $stage [lsort -dictionary [dict keys $only]]
}
set detail [format "placed %d, final %d in %d groups" [dict get $totals placed] [dict get $totals final] [dict size $groups]]
foreach {stage words} {placed "only placed" final "only final"} {
  if { [llength [dict get $differing $stage]] > 0 } {
    append detail ", groups $words: [join [dict get $differing $stage] { }]"
  }
}
set good [expr {[dict get $totals placed] == [dict get $totals final] && [dict get $totals final] > 0 \
                && [dict get $totals placed] > 0 && [llength [concat {*}[dict values $differing]]] == 0}]
report [expr {$good ? "PASS" : "FAIL"}] count "total $detail"

# ----------------------------------------------------------------------------
# Channels of the north row
# ----------------------------------------------------------------------------

# The north row is every macro whose top edge lies within 1 um of the
# highest macro top. A channel is the gap between two neighbours of that
# row, above the higher of their lower edges. No group is placed in a
# channel, so cells there are reported apart and not bounded.
set macros {}
set row_top -Inf
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
set row {}
foreach inst $macros {
  set box [$inst getBBox]
  if { $row_top - [$box yMax] <= $units } {
    lappend row [list [$box xMin] [$box xMax] [$box yMin] [$inst getName]]
  }
}
set row [lsort -integer -index 0 $row]
set channels {}
for { set index 0 } { $index + 1 < [llength $row] } { incr index } {
  lassign [lindex $row $index] west_x0 west_x1 west_y0 west_name
  lassign [lindex $row [expr {$index + 1}]] east_x0 east_x1 east_y0 east_name
  if { $east_x0 > $west_x1 } {
    set y0 [expr {max($west_y0, $east_y0)}]
    lappend channels [list $west_x1 $east_x0 $y0]
    report INFO channel [format "x %.2f to %.2f um, above y %.2f um, between %s and %s" \
      [expr {$west_x1 / $units}] [expr {$east_x0 / $units}] [expr {$y0 / $units}] $west_name $east_name]
  }
}
if { [llength $row] == 0 } {
  report FAIL channel "no macro row found"
}

proc in_channel { x y } {
  foreach channel $::channels {
    lassign $channel x0 x1 y0
    if { $x > $x0 && $x < $x1 && $y > $y0 } {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Lanes, shared units and port strips
# ----------------------------------------------------------------------------

# Logic cells are the plain core cells: taps, fill, decap and tie cells have
# other classes, and spares are named by their prefix.
proc is_logic { inst } {
  return [expr {[[$inst getMaster] getType] == "CORE" && ![is_spare [$inst getName]]}]
}

set units_script [setting SPARE_LANE_UNITS [file join [file dirname [file normalize [info script]]] .. flow scripts lane_units.tcl]]
if { [catch { source $units_script } message] } {
  stop input "cannot source $units_script: $message"
}
set members [dict create]
set assigned [dict create]
if { [catch { lane_units $block } owners] } {
  stop input "lane_units: $owners"
}
dict for {inst owner} $owners {
  if { ![is_logic $inst] } {
    continue
  }
  if { [string is integer -strict $owner] } {
    dict lappend members "lane $owner" $inst
  } else {
    dict lappend members $owner $inst
  }
  dict set assigned $inst 1
}
set lanes {}
foreach key [dict keys $members] {
  if { [string match "lane *" $key] } {
    lappend lanes [lindex $key 1]
  }
}
set lanes [lsort -integer $lanes]
if { [llength $lanes] == 0 } {
  report FAIL reach "no lane cells (u_lane\[N\]) in the final DEF"
} else {
  for { set lane 0 } { $lane <= [lindex $lanes end] } { incr lane } {
    if { ![dict exists $members "lane $lane"] } {
      report FAIL reach "lane $lane has no cells"
    }
  }
}

# Port strips by the die edge nearest each signal pin. Clock pins are passed
# over, so that before the clock tree the flops on a clock port's net stay
# with their units.
set die [$block getDieArea]
set scan_ports 0
set strip_ports [dict create]
set strips [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { [string match scan_* $name] } {
    incr scan_ports
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    report FAIL port "$name has no pin"
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges [list W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}] \
                  S [expr {$y - [$die yMin]}] N [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
  dict incr strip_ports $edge
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [is_logic $inst] && [[$iterm getMTerm] getSigType] != "CLOCK" } {
      dict set strips "port $edge" $inst 1
    }
  }
}
report INFO port "$scan_ports scan ports left out, since their nets reach chain ends and scan enable\
  buffers all over the core, which count with their units"
foreach edge {W E S N} {
  if { [dict exists $strip_ports $edge] } {
    if { [dict exists $strips "port $edge"] } {
      dict set members "port $edge" [dict keys [dict get $strips "port $edge"]]
    } else {
      report FAIL port "no logic cell on the [dict get $strip_ports $edge] signal ports of edge $edge"
    }
  }
}

# Nearest group centre of a point, in um
set centre_list [dict values $centres]
set group_list [dict keys $centres]
proc nearest { x y } {
  set best Inf
  set index 0
  set best_index -1
  foreach centre $::centre_list {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if { $distance < $best } {
      set best $distance
      set best_index $index
    }
    incr index
  }
  return [list $best [lindex $::group_list $best_index]]
}

# Largest distance over cells, split into the grid area and the channels
proc reach { cells } {
  global units
  set result [dict create grid {0 -1 {}} channel {0 -1 {}}]
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set area [expr {[in_channel $x $y] ? "channel" : "grid"}]
    set x [expr {$x / $units}]
    set y [expr {$y / $units}]
    lassign [nearest $x $y] distance group
    lassign [dict get $result $area] count worst where
    incr count
    if { $distance > $worst } {
      set worst $distance
      set where [format "%s at (%.2f, %.2f) um, nearest %s" [$inst getName] $x $y $group]
    }
    dict set result $area [list $count $worst $where]
  }
  return $result
}

if { [dict size $groups] > 0 } {
  set order {}
  foreach lane $lanes {
    lappend order "lane $lane"
  }
  foreach key [lsort [dict keys $members]] {
    if { ![string match "lane *" $key] && ![string match "port *" $key] } {
      lappend order $key
    }
  }
  foreach edge {W E S N} {
    if { [dict exists $members "port $edge"] } {
      lappend order "port $edge"
    }
  }
  set channel_total 0
  foreach key $order {
    set result [reach [dict get $members $key]]
    lassign [dict get $result grid] count worst where
    lassign [dict get $result channel] channel_count channel_worst channel_where
    incr channel_total $channel_count
    set cells [format "%6d cells" $count]
    if { [string match "port *" $key] } {
      append cells " of [dict get $strip_ports [lindex $key 1]] ports"
    }
    if { $count > 0 } {
      set detail [format "%-16s %s, largest %6.2f um (%s)" $key $cells $worst $where]
    } else {
      set detail [format "%-16s no cell outside the channels" $key]
    }
    if { $channel_count > 0 } {
      append detail [format "; %d in channels, largest %.2f um, not bounded" $channel_count $channel_worst]
    }
    if { $count == 0 } {
      report INFO reach $detail
    } else {
      report [expr {$worst <= $distance_max ? "PASS" : "FAIL"}] reach $detail
    }
  }
  report INFO reach "$channel_total cells in the channels of the north row, reported above and not bounded"

  # Cells without a unit
  set others {}
  foreach inst [$block getInsts] {
    if { [is_logic $inst] && ![dict exists $assigned $inst] } {
      lappend others $inst
    }
  }
  if { [llength $others] > 0 } {
    set result [reach $others]
    lassign [dict get $result grid] count worst where
    lassign [dict get $result channel] channel_count channel_worst
    report INFO reach [format "%d logic cells of no unit, largest %.2f um (%s), %d in channels; not bounded" \
      [llength $others] $worst $where $channel_count]
  } else {
    report INFO reach "every logic cell belongs to a lane or a unit"
  }
}

finish
