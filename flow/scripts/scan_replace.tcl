# ============================================================================
# scan_replace.tcl
# Swap plain flops for their SDFH scan twins
# ============================================================================

# The flow sources this file inside a procedure, so the procedures below
# take what they need as arguments.

set scan_block [ord::get_db_block]
set scan_db    [ord::get_db]

if { [llength [$scan_block getModInsts]] > 0 } {
  error "scan_replace: hierarchical netlist, only a flat block is handled"
}

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set scan_en_port [$scan_block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  error "scan_replace: no port scan_en"
}
set scan_en_net [$scan_en_port getNet]

# ----------------------------------------------------------------------------
# Flops by master
# ----------------------------------------------------------------------------

# DFFHQNx1 to x3 have SDFH twins of the same drive and Vt. Any other
# register cell has none, so it stops the run rather than leave a hole in
# the chains.
set plain_flops {}
set foreign_flops {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name]} {
    lappend plain_flops $inst
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name] } {
    lappend foreign_flops "[$inst getName] ($master_name)"
  }
}
if { [llength $foreign_flops] > 0 } {
  error "scan_replace: registers without a scan twin: [lrange $foreign_flops 0 19]"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# swapMaster needs equal pin lists, so each flop is rebuilt under its own
# name with the D, CLK and QN nets it had.
proc scan_swap_flop { block db inst scan_en_net } {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if { $twin == "NULL" } {
    error "scan_replace: no master SDFHx${drive}_ASAP7_75t_${vt} for $name"
  }

  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location     [$inst getLocation]
  set orient       [$inst getOrient]
  set status       [$inst getPlacementStatus]
  set dont_touch   [$inst isDoNotTouch]
  set group        [$inst getGroup]
  set region       [$inst getRegion]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net

  $scan_flop setOrient $orient
  $scan_flop setLocation [lindex $location 0] [lindex $location 1]
  $scan_flop setPlacementStatus $status
  if { $dont_touch } {
    $scan_flop setDoNotTouch 1
  }
  if { $group != "NULL" } {
    $group addInst $scan_flop
  }
  if { $region != "NULL" } {
    $region addInst $scan_flop
  }
  return $master_name
}

set swap_count [dict create]
foreach inst $plain_flops {
  dict incr swap_count [scan_swap_flop $scan_block $scan_db $inst $scan_en_net]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set scan_flop_count 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^SDFHx[0-9]+_ASAP7_75t_} $master_name] } {
    incr scan_flop_count
    if { [[$inst findITerm SE] getNet] != $scan_en_net } {
      error "scan_replace: [$inst getName] has SE off scan_en"
    }
  }
}
foreach master_name [lsort [dict keys $swap_count]] {
  puts [format "scan_replace: %-24s %6d swapped" $master_name [dict get $swap_count $master_name]]
}
puts "scan_replace: $scan_flop_count scan flops, SE on [$scan_en_net getName], SI open"

# Supply pins of the new cells
global_connect
