# ============================================================================
# mutate_gate.tcl
# Netlist copy with one AND gate made an OR
# ============================================================================

# Words: netlist in, netlist out, pattern of register names. The gate is the
# nearest AND2 in the logic before the data pin of the first matching
# register, at most four gates back.
lassign $argv source target pattern

set channel [open $source r]
set text [read $channel]
close $channel

# Drivers and register data pins
array set driver {}
set registers {}
set net_pattern {\\\S+ |[^\s,)]+}
foreach statement [split $text ";"] {
  if { ![regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name pins] } {
    continue
  }
  set inputs {}
  foreach {-> pin net} [regexp -all -inline "\\.(\\w+)\\(\\s*($net_pattern)\\s*\\)" $pins] {
    set net [string trim $net]
    if { $pin in {Y QN CON SN GCLK} } {
      set driver($net) [list $master $name]
    } else {
      lappend inputs $net
    }
  }
  set fanin($name) $inputs
  if { [regexp {^(DFF|SDF)} $master] && [string match $pattern [string trimleft $name \\]]
       && [regexp "\\.D\\(\\s*($net_pattern)\\s*\\)" $pins -> net] } {
    lappend registers [list $name [string trim $net]]
  }
}

# Nearest AND2 before the first register that has one
set choice {}
foreach register [lsort -index 0 $registers] {
  lassign $register register_name net
  set front [list $net]
  for { set level 0 } { $level < 4 && $choice == {} } { incr level } {
    set next {}
    foreach net $front {
      if { ![info exists driver($net)] } {
        continue
      }
      lassign $driver($net) master name
      if { [regexp {^AND2x[0-9]+_ASAP7} $master] } {
        set choice [list $master $name $register_name]
        break
      }
      if { ![regexp {^(DFF|SDF|ICG|fakeram)} $master] } {
        lappend next {*}$fanin($name)
      }
    }
    set front $next
  }
  if { $choice != {} } {
    break
  }
}
if { $choice == {} } {
  puts stderr "mutate_gate: no AND2 lies before a register like $pattern"
  exit 1
}
lassign $choice master name register_name

set swapped [regsub {^AND2} $master OR2]
set escaped [string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} $name]
set gate_pattern "(\n\\s*)${master}(\\s+${escaped}\\s*\\()"
if { [regsub $gate_pattern $text "\\1${swapped}\\2" text] != 1 } {
  puts stderr "mutate_gate: could not rewrite $name"
  exit 1
}
puts "mutate_gate: $name ($master to $swapped) lies before the data pin of $register_name"

set channel [open $target w]
puts -nonewline $channel $text
close $channel
