#!/usr/bin/env tclsh
# ============================================================================
# reset_sim.tcl
# Reset simulations from unknown and random states
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

set options [dict create -work build/own/reset -seeds 4 -fault 0 -rtl "" -plusargs "" -defines ""]
set usage "usage: reset_sim.tcl \[-work DIR\] \[-seeds N\] \[-rtl DIR\] \[-plusargs ARGS\] \[-defines NAME=VALUE...\] \[-fault\]"
for { set i 0 } { $i < [llength $argv] } { incr i } {
  set key [lindex $argv $i]
  if { $key == "-fault" } {
    dict set options -fault 1
  } elseif { [dict exists $options $key] && $i + 1 < [llength $argv] } {
    incr i
    dict set options $key [lindex $argv $i]
  } else {
    puts stderr $usage
    exit 2
  }
}

# The simulator takes -f, --top and plusargs. RESET_RANDOM_START gives its
# options for a random start of every register of the design, with SEED
# standing for the seed.
foreach name {RESET_SIMULATOR RESET_RANDOM_START} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "reset_sim: FAIL, $name is not set"
    exit 1
  }
}
set simulator $::env(RESET_SIMULATOR)
set random_start $::env(RESET_RANDOM_START)

set root [file normalize [file join [file dirname [info script]] .. ..]]
set work [file normalize [dict get $options -work]]
file mkdir $work

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# The package goes first, since every module imports it
proc rtl_sources { rtl_dir } {
  set files [lsort [glob -directory $rtl_dir *.sv]]
  set package [lsearch -inline $files */tau_pkg.sv]
  return [concat [list $package] [lsearch -all -inline -not $files */tau_pkg.sv]]
}

proc write_list { path files } {
  set stream [open $path w]
  puts $stream [join $files "\n"]
  close $stream
}

# Returns pass, fail or broken (no verdict line: the build or the run broke)
proc simulate { name list extra } {
  global simulator work
  set log $work/$name.log
  set started [clock milliseconds]
  set code [catch { exec {*}$simulator -f $list --top reset_tb {*}$extra >& $log }]
  set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
  set stream [open $log]
  set text [read $stream]
  close $stream
  if { $code == 0 && [string match "*RESET PASS*" $text] } {
    set status pass
  } elseif { [string match "*RESET FAIL*" $text] } {
    set status fail
  } else {
    set status broken
  }
  puts [format "reset_sim: %-20s %-6s %5s s  %s" $name $status $seconds $log]
  if { $status != "pass" } {
    foreach line [lrange [lsearch -all -inline -regexp [split $text "\n"] {ERROR|error|RESET}] 0 5] {
      puts "    $line"
    }
  }
  return [list $status $text]
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set bench [list $root/tests/reset/icg_model.sv $root/tests/reset/tie_models.sv $root/tests/reset/reset_tb.sv]
set macros [lsort [glob -directory $root/sim/macros *.sv]]
# -rtl names another copy of the RTL, such as an ECO's patched one
set rtl_dir [dict get $options -rtl]
if { $rtl_dir == "" } {
  set rtl_dir $root/rtl
}
set design [rtl_sources $rtl_dir]

# A stream input's ready flop loses its reset in a copy of the RTL, and the
# port is then open during the core reset.
set expect pass
if { [dict get $options -fault] } {
  set expect fail
  set copy $work/fault_rtl
  file delete -force $copy
  file mkdir $copy
  foreach file [glob -directory $rtl_dir *.sv] {
    file copy $file $copy
  }
  set stream [open $copy/tau_stream_in.sv]
  set text [read $stream]
  close $stream
  if { ![regsub {if \(rst_ready\) begin(\s*ready_q <= 1'b0;)} $text {if (1'b0) begin\1} text] } {
    puts "reset_sim: FAIL, the ready flop's reset was not found in tau_stream_in.sv"
    exit 1
  }
  set stream [open $copy/tau_stream_in.sv w]
  puts -nonewline $stream $text
  close $stream
  set design [rtl_sources $copy]
  puts "reset_sim: ready_q of tau_stream_in has no reset in $copy"
}
# -defines reach the RTL as +define+ lines, such as a derivative's lane count
set define_lines {}
foreach define [dict get $options -defines] {
  lappend define_lines "+define+$define"
}
write_list $work/sources.f [concat $define_lines $design $macros $bench]

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Four-state start with scan_en low and high during the reset, then random
# starts, every second one with scan_en high
set runs [list [list four_state {}] [list four_state_scan {+scan_hold}]]
set seeds [dict get $options -seeds]
if { $expect == "fail" } {
  set seeds 1
}
for { set seed 1 } { $seed <= $seeds } { incr seed } {
  set extra [string map [list SEED $seed] $random_start]
  if { $seed % 2 == 0 } {
    lappend extra +scan_hold
  }
  lappend runs [list random_$seed $extra]
}

set failed {}
set started [clock milliseconds]
foreach run $runs {
  lassign $run name extra
  set extra [concat $extra [dict get $options -plusargs]]
  lassign [simulate $name $work/sources.f $extra] status text
  if { $status == "broken" } {
    lappend failed "$name (no verdict)"
  } elseif { $expect == "pass" && $status != "pass" } {
    lappend failed $name
  } elseif { $expect == "fail" && ($status != "fail" ||
      ![regexp {port open in reset|unknown control output:[^\n]*_tready} $text]) } {
    lappend failed "$name (fault not seen at a ready)"
  }
}
set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]

if { [llength $failed] > 0 } {
  puts "reset_sim: FAIL, [join $failed {, }] ($seconds s)"
  exit 1
}
if { $expect == "fail" } {
  puts "reset_sim: PASS, the ready without reset was caught in every run ($seconds s)"
} else {
  puts "reset_sim: PASS, [llength $runs] runs ($seconds s)"
}
exit 0
