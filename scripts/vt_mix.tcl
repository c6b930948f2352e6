# ============================================================================
# vt_mix.tcl
# Vt mix and leakage at the typical corner
# ============================================================================

# Runs in openroad on a DEF of the layout, or on a netlist:
#   VT_DEF=build/.../6_final.def openroad -exit -no_init scripts/vt_mix.tcl
#   VT_NETLIST=netlist.v openroad -exit -no_init scripts/vt_mix.tcl
# Exits 1 when the mix is outside its limits or the design cannot be read.
# VT_BREAK=1 swaps every counted cell to SLVT in memory first and passes only
# if the SLVT limit then fails.

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

proc stop { message } {
  puts "vt_mix: FAIL input $message"
  exit 1
}

set slvt_max  [setting VT_SLVT_MAX 25.0]
set rvt_min   [setting VT_RVT_MIN 35.0]
set break_mix [setting VT_BREAK 0]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set lef_files [setting VT_LEFS [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram7_64x256.lef]]
set macro_libs [setting VT_MACRO_LIBS [list \
  $platform/lib/NLDM/fakeram_256x128.lib \
  $platform/lib/NLDM/fakeram7_64x256.lib]]

foreach lef $lef_files {
  if { ![file readable $lef] } {
    stop "cannot read $lef"
  }
  read_lef $lef
}

set def_file [setting VT_DEF ""]
set netlist [setting VT_NETLIST ""]
if { $def_file != "" && [file readable $def_file] } {
  set source $def_file
  read_def $def_file
} elseif { $netlist != "" && [file readable $netlist] } {
  set source $netlist
  read_verilog $netlist
  link_design [setting VT_TOP tau]
} else {
  stop "no readable DEF in VT_DEF ($def_file) or netlist in VT_NETLIST ($netlist)"
}
set db [ord::get_db]
set block [ord::get_db_block]
puts "vt_mix: design $source"

# ----------------------------------------------------------------------------
# Cells by Vt
# ----------------------------------------------------------------------------

# Fill, decap, taps and macros are left out, as in sign-off's cell count.
# Tie cells count.
proc counted { master } {
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    return 0
  }
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc vt_of { name } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix] } {
    return [dict get {R RVT L LVT SL SLVT} $suffix]
  }
  return ""
}

if { $break_mix } {
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![counted $master] || [vt_of [$master getName]] == "SLVT" } {
      continue
    }
    set name [regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL}]
    set slvt [$db findMaster $name]
    if { $slvt == "NULL" || $slvt == "" } {
      stop "no SLVT master $name for the swap"
    }
    $inst swapMaster $slvt
    incr swapped
  }
  puts "vt_mix: $swapped cells swapped to SLVT in memory"
}

set counts [dict create RVT 0 LVT 0 SLVT 0]
set unknown {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![counted $master] } {
    continue
  }
  set vt [vt_of [$master getName]]
  if { $vt == "" } {
    dict incr unknown [$master getName]
    continue
  }
  dict incr counts $vt
  incr total
}
if { [dict size $unknown] > 0 } {
  stop "cells of no known Vt: [dict keys $unknown]"
}
if { $total == 0 } {
  stop "no standard cells in $source"
}

puts ""
puts [format "%-6s %8s %8s" Vt Cells Share]
foreach vt {RVT LVT SLVT} {
  set share($vt) [expr {100.0 * [dict get $counts $vt] / $total}]
  puts [format "%-6s %8d %7.1f%%" $vt [dict get $counts $vt] $share($vt)]
}
puts [format "%-6s %8d" Total $total]
puts ""

set failures {}
set status [expr {$share(SLVT) <= $slvt_max ? "PASS" : "FAIL"}]
puts [format "vt_mix: %-4s slvt %5.1f%% of cells, at most %.1f%%" $status $share(SLVT) $slvt_max]
if { $status == "FAIL" } {
  lappend failures slvt
}
set status [expr {$share(RVT) >= $rvt_min ? "PASS" : "FAIL"}]
puts [format "vt_mix: %-4s rvt  %5.1f%% of cells, at least %.1f%%" $status $share(RVT) $rvt_min]
if { $status == "FAIL" } {
  lappend failures rvt
}

# ----------------------------------------------------------------------------
# Leakage at TT
# ----------------------------------------------------------------------------

# A cell's leakage is its leakage_power group without a when condition (the
# kit's average over states), else cell_leakage_power. The power report was
# not used because it weights each when condition as if every pin were
# independent, so cells whose conditions name their outputs come out low (a
# full adder by a factor of four), and it took minutes here.
proc read_leakage { path } {
  if { [string match *.gz $path] } {
    set stream [open $path rb]
    set text [zlib gunzip [read $stream]]
  } else {
    set stream [open $path]
    set text [read $stream]
  }
  close $stream
  if { ![regexp {leakage_power_unit\s*:\s*"?1?\s*([munpf]?)W"?} $text -> prefix] } {
    error "no leakage_power_unit in $path"
  }
  set scale [dict get {"" 1.0 m 1e-3 u 1e-6 n 1e-9 p 1e-12 f 1e-15} $prefix]
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
  set values {}
  for { set i 0 } { $i < [llength $starts] } { incr i 2 } {
    set from [lindex $starts $i 0]
    set name [string range $text {*}[lindex $starts [expr {$i + 1}]]]
    set to [expr {$i + 2 < [llength $starts] ? [lindex $starts [expr {$i + 2}] 0] : [string length $text]}]
    set body [string range $text $from $to]
    set leakage 0.0
    set found 0
    foreach {- group} [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{([^\}]*)\}} $body] {
      if { ![string match *when* $group] && [regexp {value\s*:\s*"?([-0-9.eE+]+)} $group -> value] } {
        set leakage [expr {$leakage + $value}]
        set found 1
      }
    }
    if { !$found && [regexp {\scell_leakage_power\s*:\s*([-0-9.eE+]+)} $body -> value] } {
      set leakage $value
      set found 1
    }
    if { $found } {
      dict set values $name [expr {$leakage * $scale}]
    }
  }
  return $values
}

# The kit's TT libraries are characterized at 0.7 V and 25 C
set lib_dir $platform/lib/NLDM
set leakage_of {}
foreach vt {RVT LVT SLVT} {
  if { [dict get $counts $vt] == 0 } {
    continue
  }
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain -directory $lib_dir asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    if { [llength $found] != 1 } {
      stop "no single TT Liberty file for $group $vt in $lib_dir"
    }
    set leakage_of [dict merge $leakage_of [read_leakage [lindex $found 0]]]
  }
}
foreach lib $macro_libs {
  set leakage_of [dict merge $leakage_of [read_leakage $lib]]
}

set leakage [dict create RVT 0.0 LVT 0.0 SLVT 0.0 macros 0.0]
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set group macros
  } elseif { [counted $master] } {
    set group [vt_of $name]
  } else {
    continue
  }
  if { ![dict exists $leakage_of $name] } {
    dict incr missing $name
    continue
  }
  dict set leakage $group [expr {[dict get $leakage $group] + [dict get $leakage_of $name]}]
}
if { [dict size $missing] > 0 } {
  stop "no TT leakage for [dict keys $missing]"
}

set cell_leakage 0.0
puts "Leakage at TT (0.7 V, 25 C)"
foreach group {RVT LVT SLVT} {
  set value [expr {1e6 * [dict get $leakage $group]}]
  set cell_leakage [expr {$cell_leakage + $value}]
  puts [format "  %-24s %10.2f uW" "$group cells" $value]
}
set macro_leakage [expr {1e6 * [dict get $leakage macros]}]
puts [format "  %-24s %10.2f uW" "standard cells" $cell_leakage]
puts [format "  %-24s %10.2f uW" "macros (abstract models)" $macro_leakage]
puts [format "  %-24s %10.2f uW" "total" [expr {$cell_leakage + $macro_leakage}]]
puts ""
puts [format "vt_mix: figure cells %d rvt_pct %.1f lvt_pct %.1f slvt_pct %.1f leakage_tt_cells_uw %.2f leakage_tt_macros_uw %.1f" \
  $total $share(RVT) $share(LVT) $share(SLVT) $cell_leakage $macro_leakage]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if { $break_mix } {
  if { "slvt" in $failures } {
    puts "vt_mix: PASS, the all-SLVT design was caught"
    exit 0
  }
  puts "vt_mix: FAIL, the all-SLVT design was not caught"
  exit 1
}
if { [llength $failures] > 0 } {
  puts "vt_mix: FAIL [join $failures {, }]"
  exit 1
}
puts "vt_mix: PASS"
exit 0
