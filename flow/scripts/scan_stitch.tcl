# ============================================================================
# scan_stitch.tcl
# Stitch the scan chains by location after global placement
# ============================================================================

# The flow sources this file inside a procedure. Shared state lives in the
# namespace scan_stitch, and the procedures take the rest as arguments.

namespace eval scan_stitch {
  variable clock_root
  array set clock_root {}
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Chains per clock port, numbered in this order from chain 0
set chain_plan       {clk 15 clk_csr 1}
set sync_first_stage {*stage1_q*}
# A BUFx4 driving 16 spread loads left their inputs at 324 ps of slew at SS,
# over the 320 ps limit, so the tree uses BUFx6f and 12 loads a buffer.
set buffer_master    BUFx6f_ASAP7_75t_R
set scan_en_fanout   12

foreach {variable setting} {
  SCAN_CHAIN_PLAN chain_plan SCAN_SYNC_FIRST_STAGE sync_first_stage
  SCAN_BUFFER_CELL buffer_master SCAN_EN_FANOUT scan_en_fanout
} {
  if { [info exists ::env($variable)] && $::env($variable) != "" } {
    set $setting $::env($variable)
  }
}

if { [info exists ::env(SCAN_CHAINS_FILE)] } {
  set chains_file $::env(SCAN_CHAINS_FILE)
} elseif { [info exists ::env(RESULTS_DIR)] } {
  set chains_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
  set chains_file scan_chains.txt
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc scan_stitch::is_scan_flop { inst } {
  return [regexp {^SDFHx[0-9]+_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc scan_stitch::is_buffer { master_name } {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} $master_name]
}

proc scan_stitch::input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_stitch::centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates.
# Returns {port inversions}, with an empty port where the trace stops.
proc scan_stitch::clock_root { net } {
  variable clock_root
  set start [$net getName]
  if { [info exists clock_root($start)] } {
    return $clock_root($start)
  }
  set inversions 0
  set result [list "" 0]
  for { set depth 0 } { $depth < 100 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set result [list [$bterm getName] $inversions]
      }
    }
    if { [lindex $result 0] != "" } {
      break
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^ICG} $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_buffer $master_name] } {
      if { [regexp {INV} $master_name] } {
        incr inversions
      }
      set net [[input_iterm $inst] getNet]
    } else {
      break
    }
    if { $net == "NULL" } {
      break
    }
  }
  set clock_root($start) $result
  return $result
}

# The one flop whose D a synchronizer's first stage reaches through logic
proc scan_stitch::next_stage { inst } {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for { set depth 0 } { $depth < 4 && [llength $nets] > 0 } { incr depth } {
    set next_nets {}
    foreach net $nets {
      if { $net == "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [is_scan_flop $load] } {
          if { [[$iterm getMTerm] getName] == "D" && [lsearch $found $load] < 0 } {
            lappend found $load
          }
        } elseif { ![[$load getMaster] isBlock] } {
          foreach output [$load getITerms] {
            if { [$output isOutputSignal] } {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

# Serpentine order over horizontal stripes. Each unit is {x y payload}.
proc scan_stitch::serpentine { units } {
  set count [llength $units]
  if { $count < 2 } {
    return $units
  }
  set xs [lsort -integer [lmap unit $units { lindex $unit 0 }]]
  set ys [lsort -integer [lmap unit $units { lindex $unit 1 }]]
  set x_min [lindex $xs 0]
  set y_min [lindex $ys 0]
  set width [expr {max([lindex $xs end] - $x_min, 1)}]
  set height [expr {max([lindex $ys end] - $y_min, 1)}]

  # Stripe height sqrt(3 A / N) balances the travel along and across stripes
  set stripe [expr {max(int(sqrt(3.0 * $width * $height / $count)), 1)}]
  set keyed {}
  foreach unit $units {
    set row [expr {([lindex $unit 1] - $y_min) / $stripe}]
    set x [lindex $unit 0]
    if { $row % 2 } {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

proc scan_stitch::distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_stitch::pin_centre { bterm } {
  set box [$bterm getBBox]
  if { [$box xMax] == 0 && [$box yMax] == 0 } {
    return {}
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes the constant behind a scan_out port and returns {load inversions}:
# the buffer input or the port that the last flop must now drive, and the
# inverters kept on the way.
proc scan_stitch::release_output { bterm } {
  set load $bterm
  set net [$bterm getNet]
  set inversions 0
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set load_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if { [regexp {^TIE(HI|LO)} $master_name] } {
      if { $load_count == 1 } {
        odb::dbInst_destroy $inst
      } elseif { $load == $bterm } {
        # The constant keeps its other loads on a net of its own name, so
        # that no inner net is left with the port's name.
        $net rename "[$bterm getName]_tie"
        $bterm connect [odb::dbNet_create [$net getBlock] [$bterm getName]]
      } else {
        $load disconnect
      }
      break
    }
    if { ![is_buffer $master_name] || $load_count != 1 } {
      error "scan_stitch: [$bterm getName] is driven by [$inst getName] ($master_name), not by a constant"
    }
    if { [regexp {INV} $master_name] } {
      incr inversions
    }
    set load [input_iterm $inst]
    set net [$load getNet]
  }
  return [list $load $inversions]
}

proc scan_stitch::place_at { inst point } {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
    [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Buffer tree over the loads of a net, by location, fanout at most `fanout`
proc scan_stitch::buffer_tree { block master root_net fanout prefix } {
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [concat [centre [$iterm getInst]] $iterm]
    }
  }
  set level 0
  set buffer_count 0
  while { [llength $sinks] > $fanout } {
    set ordered [serpentine $sinks]
    set next_sinks {}
    for { set first 0 } { $first < [llength $ordered] } { incr first $fanout } {
      set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set buffer [odb::dbInst_create $block $master "${prefix}_buffer_${level}_[llength $next_sinks]"]
      set net [odb::dbNet_create $block "${prefix}_net_${level}_[llength $next_sinks]"]
      set x 0
      set y 0
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
      }
      set point [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      [$buffer findITerm Y] connect $net
      place_at $buffer $point
      lappend next_sinks [concat $point [$buffer findITerm A]]
      incr buffer_count
    }
    set sinks $next_sinks
    incr level
  }
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $root_net
  }
  return [list $buffer_count $level]
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

set flops_by_clock [dict create]
set unknown_clock {}
set plain_flops {}
# Spare cells (SPARE_PREFIX, spare_ by default) join no chain. The flow
# creates them after the stitch, so none should be found here.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] && $::env(SPARE_PREFIX) != "" ? $::env(SPARE_PREFIX) : "spare_"}]
set spare_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match "${spare_prefix}*" [$inst getName]] } {
    incr spare_count
    continue
  }
  if { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name] } {
    lappend plain_flops [$inst getName]
    continue
  }
  if { ![scan_stitch::is_scan_flop $inst] } {
    continue
  }
  if { [[$inst findITerm SI] getNet] != "NULL" } {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [list "" 0]
  if { $clock_net != "NULL" } {
    set root [scan_stitch::clock_root $clock_net]
  }
  lassign $root port inversions
  if { $port == "" || ![dict exists $chain_plan $port] || $inversions % 2 } {
    lappend unknown_clock "[$inst getName] ($port, $inversions inversions)"
    continue
  }
  dict lappend flops_by_clock $port $inst
}
if { [llength $plain_flops] > 0 } {
  error "scan_stitch: flops without scan: [lrange $plain_flops 0 19]"
}
if { [llength $unknown_clock] > 0 } {
  error "scan_stitch: flops off the planned clocks: [lrange $unknown_clock 0 19]"
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# A first stage stays right in front of its second stage, so it feeds that
# flop alone and never ends a chain.
set units_by_clock [dict create]
set pair_count 0
dict for {port flops} $flops_by_clock {
  set taken [dict create]
  set on_clock [dict create]
  foreach inst $flops {
    dict set on_clock [$inst getName] 1
  }
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    set first_stage 0
    foreach pattern $sync_first_stage {
      if { [string match $pattern $name] } {
        set first_stage 1
      }
    }
    if { !$first_stage } {
      continue
    }
    set next [scan_stitch::next_stage $inst]
    if { [llength $next] != 1 } {
      error "scan_stitch: synchronizer stage $name reaches [llength $next] flops, not one"
    }
    set second [lindex $next 0]
    if { ![dict exists $on_clock [$second getName]] } {
      error "scan_stitch: synchronizer stage $name feeds [$second getName] on another clock"
    }
    if { [dict exists $taken [$second getName]] } {
      error "scan_stitch: [$second getName] follows two synchronizer stages"
    }
    dict set taken $name 1
    dict set taken [$second getName] 1
    lappend units [concat [scan_stitch::centre $inst] [list [list $inst $second]]]
    incr pair_count
  }
  foreach inst $flops {
    if { ![dict exists $taken [$inst getName]] } {
      lappend units [concat [scan_stitch::centre $inst] [list [list $inst]]]
    }
  }
  dict set units_by_clock $port $units
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each clock's flops run in one serpentine, cut into pieces of equal length
set chains {}
dict for {port chain_count} $chain_plan {
  if { ![dict exists $units_by_clock $port] } {
    error "scan_stitch: no flops on $port"
  }
  set ordered [scan_stitch::serpentine [dict get $units_by_clock $port]]
  set total [llength [dict get $flops_by_clock $port]]
  if { $total < $chain_count } {
    error "scan_stitch: $total flops on $port for $chain_count chains"
  }
  set piece {}
  set done 0
  set index 1
  foreach unit $ordered {
    # A synchronizer pair goes to the piece whose end it overshoots least
    set size [llength [lindex $unit 2]]
    set boundary [expr {round(double($total) * $index / $chain_count)}]
    if { $piece != {} && $index < $chain_count && $done + $size > $boundary
         && $done + $size - $boundary > $boundary - $done } {
      lappend chains [list $port $piece]
      set piece {}
      incr index
    }
    set piece [concat $piece [lindex $unit 2]]
    incr done $size
    if { $done >= round(double($total) * $index / $chain_count) } {
      lappend chains [list $port $piece]
      set piece {}
      incr index
    }
  }
  if { [llength $piece] > 0 } {
    lappend chains [list $port $piece]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set qn_net_count 0
set chain_lines {}
set wire_total 0
set chain 0
foreach entry $chains {
  lassign $entry port flops
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "scan_stitch: no ports scan_in\[$chain\] and scan_out\[$chain\]"
  }

  # Run the piece so that it starts at the end nearer its ports
  set in_point [scan_stitch::pin_centre $scan_in]
  set out_point [scan_stitch::pin_centre $scan_out]
  if { $in_point != {} && $out_point != {} } {
    set head [scan_stitch::centre [lindex $flops 0]]
    set tail [scan_stitch::centre [lindex $flops end]]
    set forward [expr {[scan_stitch::distance $in_point $head] + [scan_stitch::distance $tail $out_point]}]
    set backward [expr {[scan_stitch::distance $in_point $tail] + [scan_stitch::distance $head $out_point]}]
    if { $backward < $forward } {
      set flops [lreverse $flops]
      # Reversal must keep every first stage in front of its second
      for { set i 0 } { $i < [llength $flops] - 1 } { incr i } {
        foreach pattern $sync_first_stage {
          if { [string match $pattern [[lindex $flops [expr {$i + 1}]] getName]] } {
            set flops [lreplace $flops $i [expr {$i + 1}] [lindex $flops [expr {$i + 1}]] [lindex $flops $i]]
            incr i
            break
          }
        }
      }
    }
  }

  set net [$scan_in getNet]
  set previous {}
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    if { $previous != {} } {
      incr wire_total [scan_stitch::distance [scan_stitch::centre $previous] [scan_stitch::centre $inst]]
    }
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $qn connect $net
      incr qn_net_count
    }
    set previous $inst
  }

  # The RTL ties scan_out low; that constant makes way for the last flop
  lassign [scan_stitch::release_output $scan_out] load inversions
  if { $load == $scan_out } {
    set driver [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_driver_$chain"]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect [$scan_out getNet]
    if { $out_point != {} } {
      scan_stitch::place_at $driver $out_point
    } else {
      scan_stitch::place_at $driver [scan_stitch::centre $previous]
    }
  } else {
    set old_net [$load getNet]
    $load disconnect
    $load connect $net
    if { $old_net != "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  incr inversions [llength $flops]

  lappend chain_lines [list $chain $port [llength $flops] $inversions \
    [$scan_in getName] [$scan_out getName] [lmap inst $flops { $inst getName }]]
  incr chain
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The placer's port buffer and repair may have left buffers and inverter
# pairs on scan_en. They are taken out and one tree is built from the port.
set scan_en_net [[$block findBTerm scan_en] getNet]
set sinks {}
set inverted {}
set old_cells {}
set frontier [list [list $scan_en_net 0]]
while { [llength $frontier] > 0 } {
  set next {}
  foreach item $frontier {
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [scan_stitch::is_buffer $master_name] } {
        lappend old_cells $inst
        set inversion [regexp {INV} $master_name]
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [list [$output getNet] [expr {$parity ^ $inversion}]]
          }
        }
      } elseif { $parity } {
        lappend inverted [$inst getName]
      } else {
        lappend sinks $iterm
      }
    }
  }
  set frontier $next
}
if { [llength $inverted] > 0 } {
  error "scan_stitch: scan_en arrives inverted at [lrange $inverted 0 9]"
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $scan_en_net
}
foreach inst $old_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
set scan_en_loads [llength $sinks]
lassign [scan_stitch::buffer_tree $block [$db findMaster $buffer_master] $scan_en_net \
  $scan_en_fanout scan_en] buffer_count levels

# ----------------------------------------------------------------------------
# Chain file and report
# ----------------------------------------------------------------------------

file mkdir [file dirname $chains_file]
set stream [open $chains_file w]
puts $stream "# chain clock length inversions scan_in scan_out, then the flops from scan_in"
foreach line $chain_lines {
  lassign $line chain port length inversions in_name out_name names
  puts $stream "chain $chain $port $length $inversions $in_name $out_name"
  foreach name $names {
    puts $stream "  $name"
  }
  puts $stream "end"
}
close $stream
# The stitch's order also stands beside it, for the reorder after the tree
# and the check of the placed design, so that the tree stage reads the same
# chains however often it runs.
file copy -force $chains_file [file rootname $chains_file]_placed.txt

foreach line $chain_lines {
  lassign $line chain port length inversions
  puts [format "scan_stitch: chain %2d  %-8s %6d flops  %6d inversions" $chain $port $length $inversions]
}
puts [format "scan_stitch: %d synchronizer pairs kept together, %d new QN nets" $pair_count $qn_net_count]
puts [format "scan_stitch: chain wire about %.0f um between flops" [expr {$wire_total / double([$block getDbUnitsPerMicron])}]]
puts "scan_stitch: scan_en drives $scan_en_loads loads through $buffer_count buffers in $levels levels, [llength $old_cells] cells replaced"
puts "scan_stitch: chains written to $chains_file"
puts "scan_stitch: $spare_count spare cells passed over"

# Supply pins of the new cells
global_connect
