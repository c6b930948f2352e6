# ============================================================================
# views_sdc.tcl
# Stand-alone constraints of one mode for the views
# ============================================================================

set mode        $::env(VIEWS_MODE)
set grade       $::env(VIEWS_CONFIG)
set project_sdc $::env(VIEWS_MODE_SDC)
set output      $::env(VIEWS_DIR)/${grade}_$mode.sdc

foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(SRAM_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The project's constraints as sign-off reads them, with the built tree and
# without the flow's SCAN_EN_FREE
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $project_sdc

# ----------------------------------------------------------------------------
# Clock insertion at SS
# ----------------------------------------------------------------------------

# The project's port delays count from the arrival of their clock at the
# register nearest the mean, early for an input's -min and an output's -max
# and late otherwise, with the derates of the constraints. Each is written as
# a number from the clock pin, so that the file stands alone.
set text [read [set stream [open $project_sdc]]]
close $stream

set insertion {}
foreach {- variable clock} [regexp -all -inline {set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text] {
    set reference [lindex [at_mean_arrival $clock] end]
    with_output_to_variable report {report_arrival -digits 3 $reference}
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $report -> early late]} {
        puts "views_sdc: FAIL no arrival of $clock at [get_full_name $reference]"
        exit 1
    }
    dict set insertion $variable [list $clock $early $late [mean_clock_arrival $clock] [get_full_name $reference]]
}

proc port_delay {command insertion} {
    if {![regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $command -> indent kind variable rest]} {
        return $command
    }
    if {![dict exists $insertion $variable]} {
        error "views_sdc: $variable is not an at_mean_arrival result"
    }
    lassign [dict get $insertion $variable] clock early late
    if {![regexp {^(-max|-min)\s+(-?[0-9.]+)\s+(.*)$} $rest -> side budget objects]} {
        error "views_sdc: no -max or -min budget in: $command"
    }
    switch -- $kind$side {
        set_input_delay-max  { set delay [expr {$budget + $late}] }
        set_input_delay-min  { set delay [expr {$budget + $early}] }
        set_output_delay-max { set delay [expr {$budget - $early}] }
        set_output_delay-min { set delay [expr {$budget - $late}] }
    }
    format "%s%s -clock %s %s %.3f %s" $indent $kind $clock $side $delay $objects
}

# ----------------------------------------------------------------------------
# Commands of the project's constraints
# ----------------------------------------------------------------------------

# Complete Tcl commands with the comment lines in front of them, so that a
# conditional block is replaced by the branch that holds in this session.
proc commands {text} {
    set found {}
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {[info complete $command]} {
            lappend found [string range $command 0 end-1]
            set command ""
        }
    }
    return $found
}

proc dedent {body} {
    set lines [split [string trim $body \n] \n]
    set margin 1000
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        regexp {^ *} $line spaces
        set margin [expr {min($margin, [string length $spaces])}]
    }
    join [lmap line $lines {string range $line $margin end}] \n
}

# A variable that the constraints set to a number (the core period, which
# the grade's CLK_PERIOD_PS gives) is written as its value in this session,
# so that the file does not read the environment.
set numbers {}

proc transcribe {text insertion} {
    global numbers
    set out {}
    set notes {}
    foreach command [commands $text] {
        if {[regexp {^\s*#} $command]} {
            lappend notes $command
            continue
        }
        if {[regexp {^\s*if\s} $command]} {
            set words [lrange $command 1 end]
            set body ""
            while {[llength $words]} {
                set words [lassign $words condition branch]
                if {$branch eq "then"} {
                    set words [lassign $words branch]
                }
                if {[uplevel #0 [list expr $condition]]} {
                    set body $branch
                    break
                }
                if {[lindex $words 0] eq "else"} {
                    set body [lindex $words 1]
                    break
                }
                if {[lindex $words 0] eq "elseif"} {
                    set words [lrange $words 1 end]
                }
            }
            set notes {}
            if {$body ne ""} {
                lappend out [transcribe [dedent $body] $insertion]
            }
            continue
        }
        lappend out {*}$notes
        set notes {}
        if {[regexp {^\s*source\s} $command] || [regexp {\[at_mean_arrival\s} $command]} {
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+([^\s\[]+)\s*$} $command -> name value]
            && ![catch {uplevel #0 [list subst -nocommands $value]} value]} {
            if {[string is double -strict $value]} {
                dict set numbers $name $value
                continue
            }
        }
        dict for {name value} $numbers {
            regsub -all "\\\$$name\\M" $command $value command
        }
        lappend out [port_delay $command $insertion]
    }
    lappend out {*}$notes
    join $out \n
}

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------

# The banner of the project's file is replaced by this file's own
regsub {^(#[^\n]*\n)+\n} $text "" body

set notes {}
dict for {variable value} $insertion {
    lassign $value clock early late mean reference
    lappend notes [format "#   %-8s early %7.3f ps, late %7.3f ps, mean of all registers %5.1f ps" $clock $early $late $mean]
    lappend notes "#            (reference register $reference)"
}

set constraints [regsub -all {\n{3,}} [transcribe $body $insertion] "\n\n"]
if {[regexp -line {^[^#]*(at_mean_arrival|\{\*\}\$|::env|^\s*source\s)} $constraints line]} {
    puts "views_sdc: FAIL the written constraints still depend on this machine: $line"
    exit 1
}
set defined {}
foreach line [split $constraints \n] {
    if {[regexp {^\s*#} $line]} continue
    foreach {- name} [regexp -all -inline {\$([\w:]+)} $line] {
        if {$name ni $defined} {
            puts "views_sdc: FAIL the written constraints read \$$name before they set it: $line"
            exit 1
        }
    }
    if {[regexp {^\s*set\s+(\w+)\s} $line -> name]} {
        lappend defined $name
    }
}

set stream [open $output w]
puts $stream "# [string repeat = 76]"
puts $stream "# ${grade}_$mode.sdc"
puts $stream "# Constraints of the $mode mode for the $grade views"
puts $stream "# [string repeat = 76]"
puts $stream ""
puts $stream "# Written by scripts/views_sdc.tcl from [file tail $project_sdc] of the project."
puts $stream "# The port delays count from the clock pins, at SS. Each is the port budget"
puts $stream "# plus, for an input, or less, for an output, the clock insertion delay that"
puts $stream "# it assumes. That is the arrival of the clock at the register nearest the"
puts $stream "# mean, with the derates below, early for an input's -min and an output's"
puts $stream "# -max and late otherwise:"
puts $stream "#"
foreach note $notes {
    puts $stream $note
}
puts $stream ""
puts $stream $constraints
close $stream
puts "views_sdc: wrote $output"
