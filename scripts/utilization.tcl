# ============================================================================
# utilization.tcl
# Utilization of the core against the starting target
# ============================================================================

# Runs in openroad on a placed or final DEF:
#   UTIL_DEF=build/.../3_place.def openroad -exit -no_init scripts/utilization.tcl
# Utilization is cells, taps and macros over the core area (fill and decap
# left out), as sign-off counts it. The 63% target holds for the first
# placement, so the check applies to 3_place.def. UTIL_TARGET=none reports
# a later stage without judging it. UTIL_NETLIST adds the synthesized
# netlist's cells and the macros over the same core, which is how the core
# was sized. UTIL_BREAK=1 halves the core's height in memory first and passes
# only if the check then fails. Exits 1 on a failure.

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

proc stop { message } {
  puts "utilization: FAIL input $message"
  exit 1
}

set target    [setting UTIL_TARGET 63.0]
set tolerance [setting UTIL_TOLERANCE 3.0]
set break_core [setting UTIL_BREAK 0]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set lef_files [setting UTIL_LEFS [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram7_64x256.lef]]
foreach lef $lef_files {
  if { ![file readable $lef] } {
    stop "cannot read $lef"
  }
  read_lef $lef
}

set def_file [setting UTIL_DEF ""]
if { $def_file == "" || ![file readable $def_file] } {
  stop "no readable DEF in UTIL_DEF ($def_file)"
}
read_def $def_file
puts "utilization: design $def_file"

set db [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $units}]
set core_height [expr {[$core dy] / $units}]
if { $break_core } {
  set core_height [expr {$core_height / 2.0}]
  puts "utilization: core height halved in memory"
}
set core_area [expr {$core_width * $core_height}]
if { $core_area <= 0.0 } {
  stop "the DEF has no core area"
}

# ----------------------------------------------------------------------------
# Areas by kind
# ----------------------------------------------------------------------------

proc master_area { master } {
  global units
  return [expr {[$master getWidth] * [$master getHeight] / ($units * $units)}]
}

set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set count [dict create cells 0 taps 0 macros 0 fill 0]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set kind macros
  } elseif { [$master getType] == "CORE_WELLTAP" || [string match TAPCELL* $name] } {
    set kind taps
  } elseif { [$master getType] == "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name] } {
    set kind fill
  } else {
    set kind cells
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  dict set area $kind [expr {[dict get $area $kind] + [master_area $master]}]
  dict incr count $kind
}
if { [dict get $count cells] == 0 } {
  stop "no standard cells in $def_file"
}

puts ""
puts [format "%-22s %8s %12s %8s" Kind Count "Area (um2)" Share]
foreach kind {cells taps macros fill} {
  set label [dict get {cells "standard cells" taps taps macros macros fill "fill and decap"} $kind]
  puts [format "%-22s %8d %12.1f %7.1f%%" $label [dict get $count $kind] [dict get $area $kind] \
    [expr {100.0 * [dict get $area $kind] / $core_area}]]
}
puts [format "%-22s %8s %12.1f  (%.2f x %.2f um)" core "" $core_area $core_width $core_height]
puts ""

set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]

# ----------------------------------------------------------------------------
# Synthesized netlist over the same core
# ----------------------------------------------------------------------------

set netlist [setting UTIL_NETLIST ""]
if { $netlist != "" } {
  if { ![file readable $netlist] } {
    stop "cannot read UTIL_NETLIST ($netlist)"
  }
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set synthesized 0.0
  set cells 0
  set missing {}
  foreach {- name} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_[RLS]+|fakeram\w*)\s+\S+\s*\(} $text] {
    set master [$db findMaster $name]
    if { $master == "NULL" || $master == "" } {
      dict incr missing $name
      continue
    }
    set synthesized [expr {$synthesized + [master_area $master]}]
    incr cells
  }
  if { [dict size $missing] > 0 } {
    stop "masters of the netlist not in the LEFs: [dict keys $missing]"
  }
  set floorplan [expr {100.0 * $synthesized / $core_area}]
  puts [format "utilization: netlist %d cells and macros, %.1f um2, %.1f%% of the core" $cells $synthesized $floorplan]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures 0
if { $unplaced > 0 } {
  puts "utilization: FAIL placed $unplaced instances are not placed"
  incr failures
}
if { $target == "none" } {
  puts [format "utilization: figure utilisation_pct %.1f (not judged at this stage)" $utilization]
} else {
  set status [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
  puts [format "utilization: %-4s utilisation_pct %.1f, target %.1f +- %.1f" $status $utilization $target $tolerance]
  if { $status == "FAIL" } {
    incr failures
  }
}

if { $break_core } {
  if { $failures > 0 } {
    puts "utilization: PASS, the halved core was caught"
    exit 0
  }
  puts "utilization: FAIL, the halved core was not caught"
  exit 1
}
if { $failures > 0 } {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
exit 0
