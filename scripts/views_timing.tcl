# ============================================================================
# views_timing.tcl
# Netlist, SPEF and SDC views timed against the database
# ============================================================================

set views     $::env(VIEWS_DIR)
set cell      $::env(VIEWS_CELL)
set tolerance [expr {[info exists ::env(VIEWS_TOLERANCE)] ? $::env(VIEWS_TOLERANCE) : 1.0}]
set sdc       [expr {[info exists ::env(VIEWS_CHECK_SDC)] ? $::env(VIEWS_CHECK_SDC) : "$views/$::env(VIEWS_CONFIG)_func.sdc"}]

proc stop {message} {
    puts "views_timing: FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Figures of the database
# ----------------------------------------------------------------------------

if {[catch {open $::env(VIEWS_FACTS)} stream]} {
    stop "no database facts: $stream"
}
set database {}
set directions {}
while {[gets $stream line] >= 0} {
    if {[regexp {^slack (setup|hold) (\S+)$} $line -> check value]} {
        dict set database worst $check $value
    } elseif {[regexp {^port (\S+) (\S+) (\S+) (\S+)$} $line -> port direction setup hold]} {
        dict set database port $port [list $setup $hold]
        dict set directions $port $direction
    }
}
close $stream
if {![dict exists $database worst setup] || ![dict exists $database worst hold] || ![dict exists $database port]} {
    stop "the database facts lack the worst slacks or the port slacks"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_verilog $views/$cell.v
link_design $cell
read_spef $views/${cell}_slow.spef
read_sdc $sdc
puts "views_timing: netlist $views/$cell.v, parasitics ${cell}_slow.spef, constraints $sdc"

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

set failures 0
puts ""
puts [format "%-22s %10s %10s %10s" "Worst slack at SS" Database Views Difference]
source [file join [file dirname [info script]] views_worst.tcl]
foreach {check side} {setup max hold min} {
    set views_slack [views_worst_inside $side]
    if {$views_slack eq ""} {
        stop "no timed $check path ends inside the block in the views"
    }
    set database_slack [dict get $database worst $check]
    set difference [expr {$views_slack - $database_slack}]
    puts [format "%-22s %10.3f %10.3f %10.3f" $check $database_slack $views_slack $difference]
    if {abs($difference) > $tolerance} {
        puts [format "views_timing: FAIL %s slack differs by %.3f ps, more than %.1f ps" $check $difference $tolerance]
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Port paths by interface
# ----------------------------------------------------------------------------

# Each port of the database must also be a port of the netlist. Ports that
# no timed path reaches in the database (reserved and constant inputs) are
# left out. The project's constraints count from the arrival at one register,
# and the timer credits the clock path that this register shares with a port
# register, which a delay from the clock pin cannot carry. The delivered
# constraints may therefore read a port path worse than the database, never
# better by more than the tolerance.
set ports_file [open $::env(VIEWS_PORTS) w]
set worst {}
dict for {port slacks} [dict get $database port] {
    set object [get_ports -quiet $port]
    if {$object eq ""} {
        stop "port $port of the database is missing from the netlist"
    }
    set direction [dict get $directions $port]
    set interface [lindex [split $port _] 0]_*
    set values {}
    foreach check {setup hold} property {slack_max slack_min} reference $slacks {
        if {![regexp {^-?[0-9.]+$} $reference]} {
            lappend values -
            continue
        }
        set value [get_property $object $property]
        lappend values $value
        set key [list $interface $direction $check]
        if {[dict exists $worst $key]} {
            lassign [dict get $worst $key] worst_reference worst_value
            set reference [expr {min($reference, $worst_reference)}]
            set value [expr {min($value, $worst_value)}]
        }
        dict set worst $key [list $reference $value]
    }
    puts $ports_file "port $port $direction [join $values]"
}
close $ports_file

puts ""
puts [format "%-8s %-6s %-6s %10s %10s %10s" Ports Side Check Database Views Difference]
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] reference value
    set difference [expr {$value - $reference}]
    puts [format "%-8s %-6s %-6s %10.3f %10.3f %10.3f" {*}$key $reference $value $difference]
    if {$difference > $tolerance} {
        puts [format "views_timing: FAIL worst %s slack of %s ports reads %.3f ps better than the database" \
            [lindex $key 2] [lindex $key 0] $difference]
        incr failures
    }
}

puts ""
if {$failures} {
    puts "views_timing: FAIL"
    exit 1
}
puts "views_timing: PASS worst setup and hold slack, output ports aside, within $tolerance ps of the database's,"
puts "views_timing: PASS no port path better than the database's by more than $tolerance ps"
