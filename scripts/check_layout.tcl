# ============================================================================
# check_layout.tcl
# Floorplan and scan targets of the placed design
# ============================================================================

# Runs in openroad on a DEF of the placed or routed design:
#   LAYOUT_DEF=build/.../3_place.def openroad -exit -no_init scripts/check_layout.tcl
# LAYOUT_SETTINGS names the flow's config.mk, LAYOUT_CHAINS the stitch's
# chain file. Every failure is printed and the exit status is 1.
# LAYOUT_BREAK=1 rotates the result macro, moves a result pin west, cuts a
# chain and takes a revision tie off its net in memory first, and passes
# only if those four are caught.

set failures 0
set failed_items {}
proc report { status item detail } {
  global failures failed_items
  if { $status ni {PASS INFO} } {
    incr failures
    lappend failed_items $item
  }
  puts [format "check_layout: %-4s %-18s %s" $status $item $detail]
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

proc is_spare { inst } {
  return [string match "[setting SPARE_PREFIX spare_]*" [$inst getName]]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_target    [setting LAYOUT_UTILIZATION 63.0]
set utilization_tolerance [setting LAYOUT_UTILIZATION_TOLERANCE 3.0]
set aspect_target         1.5
set aspect_tolerance      0.01
set keepout_min_um        [setting LAYOUT_KEEPOUT 1.0]
set channel_min_um        14.0
set history_macros        [setting LAYOUT_HISTORY_MACROS 8]
set top_signal_layer      M7

# Pin sides by port name, first match wins
set pin_sides {
  desc_*     W
  hist_*     W
  cand_*     W
  res_*      E
  clk        S
  clk_csr    S
  rst_n      S
  rst_csr_n  S
  csr_*      S
  scan_*     N
}

# Chains by clock port
set chain_clocks {
  0 clk  1 clk  2 clk  3 clk  4 clk  5 clk  6 clk  7 clk
  8 clk  9 clk  10 clk  11 clk  12 clk  13 clk  14 clk  15 clk_csr
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set def_file [setting LAYOUT_DEF ""]
if { $def_file == "" || ![file readable $def_file] } {
  report FAIL input "no readable DEF in LAYOUT_DEF ($def_file)"
  exit 1
}
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set lef_files [setting LAYOUT_LEFS [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram7_64x256.lef]]
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  global units
  return [format %.2f [expr {$value / $units}]]
}

# ----------------------------------------------------------------------------
# Damage for the negative run
# ----------------------------------------------------------------------------

set break_run [expr {[setting LAYOUT_BREAK 0] == 1}]
if { $break_run } {
  foreach inst [$block getInsts] {
    if { [regexp {result_mem} [$inst getName]] && [[$inst getMaster] isBlock] } {
      $inst setPlacementStatus PLACED
      $inst setOrient R90
      puts "check_layout: damage: [$inst getName] turned to R90"
    }
  }
  foreach bterm [$block getBTerms] {
    if { [string match res_tdata* [$bterm getName]] } {
      set old_pin [lindex [$bterm getBPins] 0]
      set layer [[lindex [$old_pin getBoxes] 0] getTechLayer]
      odb::dbBPin_destroy $old_pin
      set new_pin [odb::dbBPin_create $bterm]
      set y [expr {([$die yMin] + [$die yMax]) / 2}]
      odb::dbBox_create $new_pin $layer [$die xMin] $y [expr {[$die xMin] + 100}] [expr {$y + 20}]
      $new_pin setPlacementStatus PLACED
      puts "check_layout: damage: [$bterm getName] moved to the west edge"
      break
    }
  }
  foreach inst [$block getInsts] {
    if { [string match {u_control.u_regs.u_revision.g_bit\\\[1\\\].*u_tie} [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } { $iterm disconnect }
      }
      puts "check_layout: damage: output of [$inst getName] disconnected"
    }
  }
  set seen 0
  foreach inst [$block getInsts] {
    if { [is_spare $inst] } continue
    if { [regexp {^SDFH} [[$inst getMaster] getName]] && [incr seen] == 100 } {
      [$inst findITerm SI] disconnect
      puts "check_layout: damage: SI of [$inst getName] disconnected"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# Plain "export NAME = value" lines of the flow's settings files, the first
# setting of a name holding, then the platform's defaults
set flow_settings [dict create]
foreach file [concat [setting LAYOUT_SETTINGS ""] $platform/config.mk] {
  if { $file == "" } {
    continue
  }
  if { ![file readable $file] } {
    report FAIL settings "cannot read $file"
    continue
  }
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*(?:override\s+)?export\s+(\w+)\s*[?:]?=\s*([^$#]*?)\s*(#.*)?$} $line -> name value] } {
      if { ![dict exists $flow_settings $name] && $value != "" } {
        dict set flow_settings $name $value
      }
    }
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if { [$master isBlock] } {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set status [expr {abs($utilization - $utilization_target) <= $utilization_tolerance ? "PASS" : "FAIL"}]
report $status utilization [format "%.1f%% of the core, target %.1f +- %.1f" \
  $utilization $utilization_target $utilization_tolerance]
if { [dict exists $flow_settings CORE_UTILIZATION] } {
  set value [dict get $flow_settings CORE_UTILIZATION]
  set status [expr {abs($value - $utilization_target) <= $utilization_tolerance ? "PASS" : "FAIL"}]
  report $status utilization "flow setting CORE_UTILIZATION = $value"
}

set aspect [expr {double([$die dx]) / [$die dy]}]
set status [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target ? "PASS" : "FAIL"}]
report $status die [format "%s x %s um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
if { [dict exists $flow_settings DIE_AREA] } {
  lassign [dict get $flow_settings DIE_AREA] x0 y0 x1 y1
  set same [expr {abs(($x1 - $x0) * $units - [$die dx]) < 1 && abs(($y1 - $y0) * $units - [$die dy]) < 1}]
  report [expr {$same ? "PASS" : "FAIL"}] die "flow setting DIE_AREA = [dict get $flow_settings DIE_AREA]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set orient_names {R0 R0 MY MY N R0 FN MY MX MX FS MX}
proc orientation { inst } {
  global orient_names
  set orient [$inst getOrient]
  if { [dict exists $orient_names $orient] } {
    return [dict get $orient_names $orient]
  }
  return $orient
}

# Never rotated
foreach inst $macros {
  set orient [orientation $inst]
  if { $orient ni {R0 MY MX} } {
    report FAIL orientation "[$inst getName] is $orient, macros are never rotated"
  }
}

# North row: C0 C1 H0 .. H7 from the west, facing pairs MY then R0
set row {}
set result_macros {}
foreach inst $macros {
  set name [$inst getName]
  if { [regexp {cand_mem\D*(\d+)} $name -> index] } {
    lappend row [list [[$inst getBBox] xMin] "C$index" $inst]
  } elseif { [regexp {hist_mem\D*(\d+)} $name -> index] } {
    lappend row [list [[$inst getBBox] xMin] "H$index" $inst]
  } elseif { [regexp {result_mem} $name] } {
    lappend result_macros $inst
  }
}
set row [lsort -integer -index 0 $row]
set expected {C0 C1}
for { set i 0 } { $i < $history_macros } { incr i } {
  lappend expected "H$i"
}
set found [lmap item $row { lindex $item 1 }]
report [expr {$found == $expected ? "PASS" : "FAIL"}] macro_row "order [join $found { }] (expected [join $expected { }])"

set row_east 0
for { set i 0 } { $i + 1 < [llength $row] } { incr i 2 } {
  set west [lindex $row $i 2]
  set east [lindex $row [expr {$i + 1}] 2]
  set pair "[lindex $row $i 1] [lindex $row [expr {$i + 1}] 1]"
  set orients "[orientation $west] [orientation $east]"
  set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  set good [expr {$orients == "MY R0" && $channel >= $channel_min_um * $units}]
  report [expr {$good ? "PASS" : "FAIL"}] macro_pair "$pair: $orients, channel [um $channel] um"
}
foreach item $row {
  set box [[lindex $item 2] getBBox]
  set row_east [expr {max($row_east, [$box xMax])}]
  if { [$core yMax] - [$box yMax] > $units } {
    report FAIL macro_row "[lindex $item 1] top at [um [$box yMax]] um, core top at [um [$core yMax]] um"
  }
}
if { [llength $result_macros] != 1 } {
  report FAIL result_macro "[llength $result_macros] result macros found"
}
foreach inst $result_macros {
  report [expr {[orientation $inst] == "MY" ? "PASS" : "FAIL"}] result_macro "[$inst getName] is [orientation $inst]"
}

# Keep-out: a halo, rows cut back around the macro, or a placement blockage
set margin [expr {round($keepout_min_um * $units)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set kind ""
  set halo [$inst getHalo]
  if { $halo != "NULL" && [$halo xMin] >= $margin && [$halo yMin] >= $margin \
       && [$halo xMax] >= $margin && [$halo yMax] >= $margin } {
    set kind halo
  }
  if { $kind == "" } {
    set rows_inside 0
    foreach row_object [$block getRows] {
      set row_box [$row_object getBBox]
      if { [$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0 } {
        incr rows_inside
      }
    }
    if { $rows_inside == 0 } {
      set kind "rows cut"
    }
  }
  if { $kind == "" } {
    foreach blockage [$block getBlockages] {
      set blockage_box [$blockage getBBox]
      if { [$blockage_box xMin] < $x1 && [$blockage_box xMax] > $x0 \
           && [$blockage_box yMin] < $y1 && [$blockage_box yMax] > $y0 } {
        set kind blockage
      }
    }
  }
  if { $kind == "" } {
    report FAIL keepout "[$inst getName] has no keep-out of $keepout_min_um um"
    continue
  }
  set intruders 0
  foreach other [$block getInsts] {
    if { [[$other getMaster] isBlock] || ![$other isPlaced] } {
      continue
    }
    set other_box [$other getBBox]
    if { [$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0 } {
      incr intruders
    }
  }
  report [expr {$intruders == 0 ? "PASS" : "FAIL"}] keepout "[$inst getName]: $kind, $intruders cells within $keepout_min_um um"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set wrong_side {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set bare [regsub {\[\d+\]$} $name ""]
  set side ""
  foreach {pattern wanted} $pin_sides {
    if { [string match $pattern $bare] } {
      set side $wanted
      break
    }
  }
  set box [$bterm getBBox]
  if { [llength [$bterm getBPins]] == 0 } {
    lappend wrong_side "$name unplaced"
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}] \
    S [expr {$y - [$die yMin]}] N [expr {[$die yMax] - $y}]]
  set actual [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  incr pin_count
  if { $side == "" } {
    lappend wrong_side "$name has no side"
  } elseif { $actual != $side } {
    lappend wrong_side "$name on $actual, wanted $side"
  } elseif { $side == "N" && $x < $row_east } {
    lappend wrong_side "$name at [um $x] um, west of the macro row end [um $row_east] um"
  }
}
if { [llength $wrong_side] == 0 } {
  report PASS pins "$pin_count signal pins on their edges"
} else {
  report FAIL pins "[llength $wrong_side] of $pin_count: [join [lrange $wrong_side 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_buffer { inst } {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]
}
proc is_scan_flop { inst } {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan loads of a net through buffers: SI pins and scan_out ports, with the
# inverters on the way
proc scan_loads { net } {
  set found {}
  set frontier [list [list $net 0]]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach item $frontier {
      lassign $item net inversions
      if { $net == "NULL" } {
        continue
      }
      foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          lappend found [list port $bterm $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] == "SI" } {
          lappend found [list flop $inst $inversions]
        } elseif { [is_buffer $inst] } {
          set inversion [regexp {INV} [[$inst getMaster] getName]]
          lappend next [list [output_net $inst] [expr {$inversions + $inversion}]]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Clock port behind a clock pin, through buffers and clock gates
array set clock_cache {}
proc clock_port { net } {
  global clock_cache
  set start [$net getName]
  if { [info exists clock_cache($start)] } {
    return $clock_cache($start)
  }
  set port "?"
  for { set depth 0 } { $depth < 100 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set port [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $port != "?" || $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [regexp {^ICG} [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_buffer $inst] } {
      set net [input_net $inst]
    } else {
      break
    }
  }
  set clock_cache($start) $port
  return $port
}

set traced [dict create]
set on_chain [dict create]
set chain_problems {}
dict for {index wanted_clock} $chain_clocks {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if { $scan_in == "NULL" } {
    lappend chain_problems "chain $index: no scan_in port"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set clocks [dict create]
  set inversions 0
  set end ""
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      set end "[llength $loads] scan loads after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind object through
    incr inversions $through
    if { $kind == "port" } {
      set end [$object getName]
      break
    }
    if { [dict exists $on_chain [$object getName]] } {
      set end "loop at [$object getName]"
      break
    }
    dict set on_chain [$object getName] $index
    lappend flops [$object getName]
    incr inversions
    dict incr clocks [clock_port [[$object findITerm CLK] getNet]]
    set net [[$object findITerm QN] getNet]
  }
  dict set traced $index $flops
  set clock_list [dict keys $clocks]
  set detail "[llength $flops] flops on [join $clock_list {, }], $inversions inversions, ends at $end"
  if { [llength $flops] > 0 && [string match [setting LAYOUT_SYNC_FIRST_STAGE *stage1_q*] [lindex $flops end]] } {
    append detail ", last flop a synchronizer's first stage"
    set end "[lindex $flops end]"
  }
  if { $end != "scan_out\[$index\]" || $clock_list != [list $wanted_clock] } {
    lappend chain_problems "chain $index: $detail"
    report FAIL chain "$index: $detail, wanted $wanted_clock to scan_out\[$index\]"
  } else {
    report PASS chain "$index: $detail"
  }
}

set scan_flops 0
set loose {}
set spares [dict create]
foreach inst [$block getInsts] {
  if { [is_spare $inst] } {
    dict incr spares [[$inst getMaster] getName]
    continue
  }
  if { [is_scan_flop $inst] } {
    incr scan_flops
    if { ![dict exists $on_chain [$inst getName]] } {
      lappend loose [$inst getName]
    }
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]] } {
    lappend loose "[$inst getName] (no scan)"
  }
}
set lengths [lmap {index flops} $traced { llength $flops }]
set clock_lengths [lrange $lengths 0 14]
if { [llength $clock_lengths] == 15 } {
  set spread [expr {[tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths]}]
  set allowed [expr {max(2, [tcl::mathfunc::max {*}$clock_lengths] / 100)}]
  report [expr {$spread <= $allowed ? "PASS" : "FAIL"}] chain_balance "clk chains differ by $spread flops (at most $allowed)"
}
report [expr {[llength $loose] == 0 ? "PASS" : "FAIL"}] chain_cover \
  "[dict size $on_chain] of $scan_flops scan flops on chains[expr {[llength $loose] ? ", off: [join [lrange $loose 0 9] {, }]" : ""}]"
# Spare cells are passed over by the chain checks and only counted here
set spare_flops [tcl::mathop::+ 0 {*}[lmap {name count} $spares { expr {[string match SDFH* $name] ? $count : 0} }]]
report INFO spares "[tcl::mathop::+ 0 {*}[dict values $spares]] spare cells ($spare_flops flops) passed over by the chain checks"

set chain_file [setting LAYOUT_CHAINS ""]
if { $chain_file != "" } {
  set stream [open $chain_file]
  set described [dict create]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if { [lindex $line 0] == "chain" } {
      set index [lindex $line 1]
      dict set described $index {}
    } elseif { $line != "" && $line != "end" && [string index $line 0] != "#" } {
      dict lappend described $index $line
    }
  }
  close $stream
  set mismatches {}
  dict for {index flops} $traced {
    if { ![dict exists $described $index] || [dict get $described $index] != $flops } {
      lappend mismatches $index
    }
  }
  report [expr {[llength $mismatches] == 0 && [dict size $described] == [dict size $traced] ? "PASS" : "FAIL"}] \
    chain_file "[dict size $described] chains in $chain_file[expr {[llength $mismatches] ? ", differ: [join $mismatches { }]" : ", same order"}]"
}

# ----------------------------------------------------------------------------
# ID revision ties
# ----------------------------------------------------------------------------

# Eight tie cells, one a bit, each alone on a net that reaches the read data
set tie_problems {}
set tie_count 0
set revision_value 0
foreach inst [$block getInsts] {
  if { ![regexp {^u_control\.u_regs\.u_revision\.g_bit\\\[([0-9])\\\]\.g_(high|low)\.u_tie$} [$inst getName] -> bit level] } {
    continue
  }
  incr tie_count
  set master [[$inst getMaster] getName]
  if { ($level == "high") != [string match TIEHI* $master] || ![string match TIE* $master] } {
    lappend tie_problems "bit $bit is $master"
  }
  if { $level == "high" } {
    set revision_value [expr {$revision_value | (1 << $bit)}]
  }
  set net [output_net $inst]
  set loads 0
  set drivers 0
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { incr drivers } elseif { [$iterm isInputSignal] } { incr loads }
    }
  }
  if { $loads == 0 || $drivers != 1 } {
    lappend tie_problems "bit $bit drives $loads loads with $drivers drivers"
  }
}
if { $tie_count != 8 } {
  lappend tie_problems "$tie_count tie cells, wanted 8"
}
report [expr {[llength $tie_problems] == 0 ? "PASS" : "FAIL"}] revision_ties \
  "$tie_count tie cells of the ID revision, revision $revision_value[expr {[llength $tie_problems] ? ": [join $tie_problems {, }]" : ""}]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_layer [expr {[dict exists $flow_settings MAX_ROUTING_LAYER] ? [dict get $flow_settings MAX_ROUTING_LAYER] : ""}]
set min_layer [expr {[dict exists $flow_settings MIN_ROUTING_LAYER] ? [dict get $flow_settings MIN_ROUTING_LAYER] : ""}]
if { $max_layer == "" || [$tech findLayer $max_layer] == "NULL" } {
  report FAIL layers "flow setting MAX_ROUTING_LAYER missing or unknown ($max_layer)"
} else {
  set level [[$tech findLayer $max_layer] getRoutingLevel]
  report [expr {$level <= $top_level ? "PASS" : "FAIL"}] layers "flow signal layers $min_layer to $max_layer"
}

set high_pins {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}

# Signal wires, read from the DEF's NETS section
set high_wires 0
set wire_count 0
set stream [open $def_file]
set in_nets 0
while { [gets $stream line] >= 0 } {
  if { [regexp {^NETS\s} $line] } {
    set in_nets 1
  } elseif { [regexp {^END NETS} $line] } {
    break
  } elseif { $in_nets && [regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line -> layer] } {
    incr wire_count
    set tech_layer [$tech findLayer $layer]
    if { $tech_layer != "NULL" && [$tech_layer getRoutingLevel] > $top_level } {
      incr high_wires
    }
  }
}
close $stream
report [expr {[llength $high_pins] == 0 && $high_wires == 0 ? "PASS" : "FAIL"}] layers \
  "$wire_count signal wire segments, $high_wires above $top_signal_layer, [llength $high_pins] pins above it"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if { $break_run } {
  set missed {}
  foreach item {orientation result_macro pins chain chain_cover revision_ties} {
    if { $item ni $failed_items } {
      lappend missed $item
    }
  }
  if { [llength $missed] > 0 } {
    puts "check_layout: FAIL, the damage went unseen in: [join $missed {, }]"
    exit 1
  }
  puts "check_layout: PASS, the damaged design failed as it must ($failures items)"
  exit 0
}
if { $failures > 0 } {
  puts "check_layout: FAIL, $failures items"
  exit 1
}
puts "check_layout: PASS"
exit 0
