#!/usr/bin/env tclsh
# ============================================================================
# scan_shift.tcl
# Scan shift simulation of the final netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

set options [dict create \
  -netlist "" -chains "" -work build/scan/shift -models "" -top tau \
  -liberty "" -cut 0 -swap 0 -threads 4 -simulator verilator]
if { [info exists ::env(SCAN_SIMULATOR)] && $::env(SCAN_SIMULATOR) != "" } {
  dict set options -simulator $::env(SCAN_SIMULATOR)
}
set usage "usage: scan_shift.tcl -netlist FILE -chains FILE \[-work DIR\] \[-models FILES\]\
  \[-liberty DIR\] \[-cut | -swap\] \[-threads N\] \[-simulator COMMAND\]"
for { set i 0 } { $i < [llength $argv] } { incr i } {
  set key [lindex $argv $i]
  if { $key in {-cut -swap} } {
    dict set options $key 1
  } elseif { [dict exists $options $key] && $i + 1 < [llength $argv] } {
    incr i
    dict set options $key [lindex $argv $i]
  } else {
    puts stderr $usage
    exit 2
  }
}
foreach key {-netlist -chains} {
  if { [dict get $options $key] == "" || ![file readable [dict get $options $key]] } {
    puts stderr "scan_shift: cannot read [dict get $options $key] ($key)"
    puts stderr $usage
    exit 2
  }
}
set cell_dir [dict get $options -liberty]
if { $cell_dir == "" } {
  if { ![info exists ::env(FLOW_HOME)] } {
    puts stderr "scan_shift: set FLOW_HOME or give -liberty"
    exit 2
  }
  set cell_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
}
set work [file normalize [dict get $options -work]]
file mkdir $work

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Chain file: "chain K CLOCK LENGTH INVERSIONS SCAN_IN SCAN_OUT", the flops
# from scan_in on, then "end"
proc read_chains { path } {
  set chains {}
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    if { [lindex $line 0] == "chain" } {
      lassign $line - index clock length inversions
      set names {}
    } elseif { $line == "end" } {
      if { [llength $names] != $length } {
        error "chain $index lists [llength $names] flops for length $length"
      }
      lappend chains [dict create index $index clock $clock length $length \
        inversions $inversions names $names]
    } else {
      lappend names $line
    }
  }
  close $stream
  return $chains
}

# The database escapes brackets, the netlist spells the name as an escaped
# identifier
proc verilog_name { name } {
  return "\\[string map {\\ {}} $name] "
}

# Cell models come from the kit's Liberty functions, whose registers are
# nonblocking, so a flop behind more clock buffers never takes its
# neighbour's new value. Liberty leaves the clock gates (a state table) and
# the physical cells without a function, so those are written here.
proc write_cell_models { lib_dir path } {
  set libraries {}
  set gates {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain -directory $lib_dir asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
      if { [llength $found] != 1 } {
        error "no single Liberty file for $group $vt in $lib_dir"
      }
      lappend libraries [lindex $found 0]
    }
  }
  set script [open $path.ys w]
  foreach library $libraries {
    puts $script "read_liberty -ignore_miss_func $library"
  }
  puts $script "write_verilog -noattr $path.liberty.v"
  close $script
  exec yosys -q -s $path.ys >& $path.log

  set stream [open $path.liberty.v]
  set text [read $stream]
  close $stream
  set stream [open $path w]
  puts $stream "`timescale 1ns/10ps"
  puts $stream $text
  foreach library $libraries {
    if { [string match *_SEQ_* $library] } {
      set source [open $library]
      foreach name [regexp -all -inline {cell\s*\(\s*ICG\w+} [read $source]] {
        lappend gates [lindex [split $name "("] 1]
      }
      close $source
    }
  }
  foreach gate $gates {
    set gate [string trim $gate]
    puts $stream "module $gate (GCLK, ENA, SE, CLK);"
    puts $stream "  output GCLK;"
    puts $stream "  input ENA, SE, CLK;"
    puts $stream "  reg enable_latch;"
    puts $stream "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;"
    puts $stream "  assign GCLK = CLK & enable_latch;"
    puts $stream "endmodule"
  }
  foreach vt {R L SL} {
    foreach cell {TAPCELL TAPCELL_WITH_FILLER FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      puts $stream "module ${cell}_ASAP7_75t_$vt;\nendmodule"
    }
  }
  close $stream
}

proc write_headers { chains work } {
  set lengths [lmap chain $chains { dict get $chain length }]
  set inverted [lmap chain $chains { expr {[dict get $chain inversions] % 2} }]
  set max_length [tcl::mathfunc::max {*}$lengths]

  set stream [open $work/scan_chains.svh w]
  puts $stream "localparam int CHAINS     = [llength $chains];"
  puts $stream "localparam int MAX_LENGTH = $max_length;"
  puts $stream "localparam int LENGTH   \[CHAINS\] = '{[join $lengths {, }]};"
  puts $stream "localparam bit INVERTED \[CHAINS\] = '{[join $inverted {, }]};"
  close $stream

  set stream [open $work/scan_taps.svh w]
  puts $stream "wire \[MAX_LENGTH-1:0\] chain_state \[CHAINS\];"
  foreach chain $chains {
    set k [dict get $chain index]
    set i 0
    foreach name [dict get $chain names] {
      puts $stream "assign chain_state\[$k\]\[$i\] = dut.[verilog_name $name].QN;"
      incr i
    }
  }
  close $stream
}

# Compiles and runs the testbench; returns {status log}. The simulator is a
# command that takes +incdir+, --top and the sources, or verilator, which
# builds a binary first.
proc simulate { simulator work netlist models threads } {
  set tb_dir [file dirname [file normalize [info script]]]
  set sources [list $tb_dir/scan_shift_tb.sv $work/cells.v $netlist {*}$models]
  if { $simulator == "verilator" } {
    set build $work/obj
    file delete -force $build
    set command [list verilator --binary --timing -j $threads --top-module scan_shift_tb \
      -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
      --x-assign unique --x-initial unique -CFLAGS -O1 --Mdir $build +incdir+$work {*}$sources]
    if { [catch { exec {*}$command >& $work/compile.log } message] } {
      return [list compile "[exec tail -n 20 $work/compile.log]"]
    }
    set command [list $build/Vscan_shift_tb +verilator+rand+reset+2]
  } else {
    set command [concat $simulator [list +incdir+$work --top scan_shift_tb {*}$sources]]
  }
  set status pass
  if { [catch { exec {*}$command >& $work/sim.log } message] } {
    set status fail
  }
  set stream [open $work/sim.log]
  set log [read $stream]
  close $stream
  if { $status == "pass" && ![string match "*SCAN SHIFT PASS*" $log] } {
    set status fail
  }
  if { $status == "fail" && ![string match "*SCAN SHIFT FAIL*" $log] } {
    set status compile
  }
  return [list $status $log]
}

# Names the flop behind each "flop I" in the testbench's messages
proc annotate { log chains } {
  set lines {}
  foreach line [split $log "\n"] {
    if { [regexp {^chain (\d+): flop (\d+) } $line -> k i] } {
      foreach chain $chains {
        if { [dict get $chain index] == $k } {
          append line "  ([lindex [dict get $chain names] $i])"
        }
      }
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set chains [read_chains [dict get $options -chains]]
if { [llength $chains] == 0 } {
  puts "scan_shift: FAIL, no chains in [dict get $options -chains]"
  exit 1
}
set netlist [file normalize [dict get $options -netlist]]
set models [lmap file [dict get $options -models] { file normalize $file }]
set started [clock seconds]
if { ![file exists $work/cells.v] } {
  write_cell_models $cell_dir $work/cells.v
}

# ----------------------------------------------------------------------------
# Negative runs
# ----------------------------------------------------------------------------

# -cut ties the SI of one flop in the middle chain low in a copy of the
# netlist; -swap exchanges two neighbours in a copy of the chain file. Both
# must make the simulation fail.
set expect fail
set middle [lindex $chains [expr {[llength $chains] / 2}]]
set position [expr {[dict get $middle length] / 2}]
set victim [lindex [dict get $middle names] $position]
if { [dict get $options -cut] } {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set start [string first [verilog_name $victim] $text]
  set stop [string first ";" $text $start]
  if { $start < 0 || $stop < 0 } {
    puts "scan_shift: FAIL, $victim not found in the netlist"
    exit 1
  }
  set instance [string range $text $start $stop]
  if { ![regsub {\.SI\s*\([^)]*\)} $instance ".SI(1'b0)" cut_instance] } {
    puts "scan_shift: FAIL, no SI connection on $victim"
    exit 1
  }
  set netlist $work/netlist_cut.v
  set stream [open $netlist w]
  puts -nonewline $stream [string replace $text $start $stop $cut_instance]
  close $stream
  puts "scan_shift: chain [dict get $middle index] cut at flop $position ($victim)"
} elseif { [dict get $options -swap] } {
  set names [dict get $middle names]
  set names [lreplace $names $position [expr {$position + 1}] \
    [lindex $names [expr {$position + 1}]] [lindex $names $position]]
  dict set middle names $names
  set chains [lreplace $chains [expr {[llength $chains] / 2}] [expr {[llength $chains] / 2}] $middle]
  puts "scan_shift: chain [dict get $middle index] flops $position and [expr {$position + 1}] swapped in the description"
} else {
  set expect pass
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

write_headers $chains $work
lassign [simulate [dict get $options -simulator] $work $netlist $models [dict get $options -threads]] status log
puts [annotate $log $chains]
set seconds [expr {[clock seconds] - $started}]
if { $status == "compile" } {
  puts "scan_shift: FAIL, the testbench did not build or run to its end (logs in $work)"
  exit 1
}
if { $status != $expect } {
  puts "scan_shift: FAIL, simulation gave $status where $expect was expected ($seconds s)"
  exit 1
}
if { $expect == "fail" } {
  puts "scan_shift: PASS, the damaged chain was caught ($seconds s)"
} else {
  puts "scan_shift: PASS, [llength $chains] chains ($seconds s)"
}
exit 0
