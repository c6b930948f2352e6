# ============================================================================
# report_setup_terms.tcl
# Terms of the setup slack on the routed layout
# ============================================================================

# SETUP_TERMS_REPORT names the report. The layout is 6_final.odb with its
# extracted wires at the slow corner, in the functional mode as sign-off
# times it (scan_en held low), at the core period that CLK_PERIOD_PS gives.
# SETUP_TERMS_DROP names a term to leave out of the sum, which must then
# fail the check.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# Both corners take the wires, because the port budgets count from the
# register whose clock lies nearest the mean at every corner.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PROJECT_ROOT)/flow/scripts/clock_report.tcl

set dropped [expr {[info exists ::env(SETUP_TERMS_DROP)] ? $::env(SETUP_TERMS_DROP) : ""}]
set period [get_property [get_clocks clk] period]
set out [open $::env(SETUP_TERMS_REPORT) w]
puts $out "database 6_final.odb, parasitics 6_final.spef, corner slow, functional mode with scan_en held 0"
puts $out [format "clk period %.1f ps, clk_csr period %.1f ps, times in ps" $period \
    [get_property [get_clocks clk_csr] period]]
puts $out "slack = period + capture - launch + crpr - uncertainty - setup - input delay - output delay - cells - wires"

# ----------------------------------------------------------------------------
# Terms of one path
# ----------------------------------------------------------------------------

# The path is reported again from its startpoint to its endpoint, with every
# clock buffer and input pin, and its lines are read into terms. A line that
# is not understood stops the run. The drive cell delay at an input port
# counts with the cells. A path under set_max_delay -ignore_clock_latency
# has no clock lines, and what comes before its input delay counts as launch.
proc path_terms {path_end} {
    global dropped
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    with_output_to_variable text {
        report_checks -path_delay max -corner slow -from $start -to $end -format full_clock_expanded \
            -fields {input_pin} -digits 4
    }
    set terms [dict create period 0.0 launch 0.0 capture 0.0 crpr 0.0 uncertainty 0.0 setup 0.0 \
        input_delay 0.0 output_delay 0.0 cells 0.0 wires 0.0]
    set state header
    set launch_edge 0.0
    set capture_edge 0.0
    set clock_time 0.0
    set launch_pin ""
    set capture_pin ""
    set previous_instance ""
    set start_name ""
    set group ""
    foreach line [split $text \n] {
        if {$state eq "header"} {
            regexp {^Startpoint: (\S+)} $line -> start_name
            regexp {^Path Group: (.*)$} $line -> group
            if {[string match ---* $line]} { set state launch }
            continue
        }
        if {[string trim $line] eq "" || [string match ---* $line]} continue
        if {$state eq "summary"} {
            if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} { set state done }
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+data (arrival|required) time$} $line -> time kind]} {
            if {$kind eq "arrival"} {
                set arrival $time
                set state capture
            } else {
                set required $time
                set state summary
            }
            continue
        }
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> delay time description]} {
            error "report_setup_terms: unparsed line '$line'"
        }
        regsub {^[\^v] (input external delay)$} $description {\1} description
        set pin ""
        if {[regexp {^[\^v] (\S+) \((.*)\)$} $description -> pin cell]} {
            set instance [expr {[string first / $pin] < 0 ? "" : [file dirname $pin]}]
        }
        switch $state {
            launch {
                if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
                    set launch_edge $time
                    set clock_time $time
                } elseif {$description in {"clock source latency"} || [string match "clock network delay*" $description]} {
                    set clock_time $time
                } elseif {$description eq "input external delay"} {
                    dict set terms launch [expr {$time - $delay - $launch_edge}]
                    dict set terms input_delay $delay
                    set state data
                } elseif {$pin ne "" && ($instance eq $start_name || $pin eq $start_name)} {
                    # The startpoint's clock pin closes the launch clock.
                    dict set terms launch [expr {$time - $launch_edge}]
                    set launch_pin $pin
                    set previous_instance $instance
                    set state data
                } elseif {$pin ne ""} {
                    set launch_pin $pin
                    set clock_time $time
                } else {
                    error "report_setup_terms: unparsed launch line '$line'"
                }
            }
            data {
                if {$pin eq ""} { error "report_setup_terms: unparsed data line '$line'" }
                if {$cell eq "in"} {
                    dict set terms cells [expr {[dict get $terms cells] + $delay}]
                } elseif {$cell ne "out" && $instance eq $previous_instance} {
                    dict set terms cells [expr {[dict get $terms cells] + $delay}]
                } else {
                    dict set terms wires [expr {[dict get $terms wires] + $delay}]
                }
                set previous_instance $instance
            }
            capture {
                if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description] || $description eq "max_delay"} {
                    set capture_edge $time
                    set clock_time $time
                    dict set terms period [expr {$capture_edge - $launch_edge}]
                } elseif {$description eq "clock source latency" || [string match "clock network delay*" $description]} {
                    set clock_time $time
                } elseif {$pin ne ""} {
                    set capture_pin $pin
                    set clock_time $time
                } elseif {$description eq "clock uncertainty"} {
                    dict set terms uncertainty [expr {-$delay}]
                } elseif {$description eq "clock reconvergence pessimism"} {
                    dict set terms crpr $delay
                } elseif {$description in {"library setup time" "clock gating setup time"}} {
                    dict set terms setup [expr {-$delay}]
                } elseif {$description eq "output external delay"} {
                    dict set terms output_delay [expr {-$delay}]
                } else {
                    error "report_setup_terms: unparsed capture line '$line'"
                }
                dict set terms capture [expr {$clock_time - $capture_edge}]
            }
        }
    }
    if {$state ne "done"} {
        error "report_setup_terms: no complete path to [get_full_name $end]"
    }

    # The terms must add up to the reported slack, and that slack must be the
    # one that the search found.
    set sum 0.0
    dict for {term value} $terms {
        if {$term eq $dropped} continue
        set sign [expr {$term in {period capture crpr} ? 1.0 : -1.0}]
        set sum [expr {$sum + $sign * $value}]
    }
    if {abs($sum - $slack) > 0.01} {
        error [format "report_setup_terms: terms of the path to %s add up to %.4f ps, not to its slack %.4f ps" \
            [get_full_name $end] $sum $slack]
    }
    if {abs($slack - [get_property $path_end slack]) > 0.01} {
        error [format "report_setup_terms: path to %s reported at %.4f ps, found at %.4f ps" \
            [get_full_name $end] $slack [get_property $path_end slack]]
    }
    dict set terms slack $slack
    dict set terms group $group
    dict set terms launch_pin $launch_pin
    dict set terms capture_pin $capture_pin
    dict set terms startpoint $start_name
    dict set terms endpoint [get_full_name $end]
    dict set terms text $text
    return $terms
}

set columns {period capture launch crpr uncertainty setup input_delay output_delay cells wires slack}
set heading [format "%8s %8s %8s %7s %6s %7s %8s %8s %8s %7s %8s" period capture launch crpr unc setup \
    "in dly" "out dly" cells wires slack]
proc term_row {terms} {
    global columns
    format "%8.1f %8.1f %8.1f %7.1f %6.1f %7.1f %8.1f %8.1f %8.1f %7.1f %8.1f" \
        {*}[lmap column $columns { dict get $terms $column }]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set worst {}
foreach path_end [lrange [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 5 \
                              -endpoint_path_count 1] 0 4] {
    lappend worst [path_terms $path_end]
}
puts $out "\n== five worst setup paths at slow"
puts $out "$heading  startpoint -> endpoint (path group)"
foreach terms $worst {
    puts $out "[term_row $terms]  [dict get $terms startpoint] -> [dict get $terms endpoint] ([dict get $terms group])"
}

# ----------------------------------------------------------------------------
# Worst path of each register group
# ----------------------------------------------------------------------------

# Groups are named as in the register group table (register_groups.tcl).
set group_ends [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 1e6] {
    regsub {/[A-Za-z0-9_]+$} [get_full_name [get_property $path_end endpoint]] {} name
    regsub {\$.*$} $name {} name
    regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
    set slack [get_property $path_end slack]
    if {![dict exists $group_ends $name] || $slack < [lindex [dict get $group_ends $name] 0]} {
        dict set group_ends $name [list $slack $path_end]
    }
}
set group_terms {}
foreach {name entry} [lsort -stride 2 -index {1 0} -real [dict get $group_ends]] {
    lappend group_terms $name [path_terms [lindex $entry 1]]
}
puts $out "\n== worst setup path of each register group at slow ([expr {[llength $group_terms] / 2}] groups)"
puts $out "$heading  register group"
foreach {name terms} $group_terms {
    puts $out "[term_row $terms]  $name"
}

# ----------------------------------------------------------------------------
# Worst path of each port path group
# ----------------------------------------------------------------------------

# The share is what the period leaves to the block after the external delay
# and the uncertainty, and the used part is the share less the slack.
set port_groups {
    {"stream inputs"         -from {hist_tvalid hist_tlast hist_tdata[*] cand_tvalid cand_tlast cand_tdata[*]}}
    {"stream outputs"        -to   {hist_tready cand_tready}}
    {"descriptor inputs"     -from {desc_valid desc_data[*]}}
    {"desc_ready"            -to   {desc_ready}}
    {"res_tready"            -from {res_tready}}
    {"result outputs"        -to   {res_tvalid res_tlast res_tdata[*]}}
    {"csr_* inputs"          -from {csr_req csr_we csr_addr[*] csr_wdata[*]}}
    {"csr_* outputs"         -to   {csr_ack csr_rdata[*]}}
    {"scan_in"               -from {scan_in[*]}}
    {"scan_out"              -to   {scan_out[*]}}
    {"rst_n, rst_csr_n"      -from {rst_n rst_csr_n}}
}
set port_terms {}
foreach port_group $port_groups {
    lassign $port_group title direction pattern
    set path_end [lindex [find_timing_paths -path_delay max -corner slow $direction [get_ports $pattern] \
                              -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
        error "report_setup_terms: no setup path for the port group $title"
    }
    lappend port_terms $title [path_terms $path_end]
}
puts $out "\n== worst setup path of each port path group at slow"
puts $out "$heading  [format "%7s %7s" share used]  port group: startpoint -> endpoint"
foreach {title terms} $port_terms {
    set share [expr {[dict get $terms period] - [dict get $terms input_delay] - [dict get $terms output_delay] \
        - [dict get $terms uncertainty]}]
    puts $out [format "%s  %7.1f %7.1f  %s: %s -> %s" [term_row $terms] $share [expr {$share - [dict get $terms slack]}] \
        $title [dict get $terms startpoint] [dict get $terms endpoint]]
}

# ----------------------------------------------------------------------------
# Clock pins of the port paths against the registers' mean
# ----------------------------------------------------------------------------

# Midway between early and late arrival, as the port budgets count it. The
# reference pin stands for the far side of the port.
set means {}
dict for {clock pins} [dict create clk [dict get [clock_arrivals clk slow] slow] \
                           clk_csr [dict get [clock_arrivals clk_csr slow] slow]] {
    set times {}
    dict for {pin time} $pins {
        if {![string match */clk $pin]} { lappend times $time }
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc clock_mid {name} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 [get_pins $name]}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "report_setup_terms: no clock arrival at $name"
    }
    list $clock [expr {($early + $late) / 2.0}] $early $late
}
puts $out "\n== clock pins of the port paths at slow, midway arrival against the registers' mean"
dict for {clock mean} $means {
    puts $out [format "mean of %-8s %8.1f" $clock $mean]
}
puts $out [format "%-20s %-8s %-72s %8s %8s" "port group" side "clock pin" arrival "- mean"]
foreach {title terms} $port_terms {
    foreach side {launch capture} {
        set name [dict get $terms ${side}_pin]
        if {$name eq ""} continue
        lassign [clock_mid $name] clock mid
        puts $out [format "%-20s %-8s %-72s %8.1f %+8.1f" $title $side $name $mid [expr {$mid - [dict get $means $clock]}]]
    }
}

# ----------------------------------------------------------------------------
# Port paths in full
# ----------------------------------------------------------------------------

puts $out "\n== port paths in full, with the place of every pin (um)"
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
foreach {title terms} $port_terms {
    puts $out "\n-- $title"
    foreach line [split [dict get $terms text] \n] {
        set place ""
        if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+ [\^v] (\S+) \(} $line -> pin]} {
            if {[string first / $pin] < 0} {
                set object [$block findBTerm $pin]
            } else {
                set object [$block findInst [file dirname $pin]]
            }
            if {$object eq "NULL"} { error "report_setup_terms: $pin is not in the database" }
            set box [$object getBBox]
            set place [format "  (%.1f, %.1f)" [expr {[$box xCenter] / double($unit)}] [expr {[$box yCenter] / double($unit)}]]
        }
        puts $out "$line$place"
    }
}

# ----------------------------------------------------------------------------
# Leaf difference without derates
# ----------------------------------------------------------------------------

# The paths above were timed with derates. Every derate is then set back to
# 1.0 and the same launch and capture clock pins are timed again. Setup
# takes the late launch and the early capture. Early and late arrivals still
# differ without derates, because they carry their own slews and drives, so
# the late capture is given too (the skew at the leaves).
unset_timing_derate
proc leaf_row {label terms} {
    set launch_pin [dict get $terms launch_pin]
    set capture_pin [dict get $terms capture_pin]
    if {$launch_pin eq "" || $capture_pin eq ""} {
        return [format "%-8s %s (no clock pins, latency not counted)" $label [dict get $terms endpoint]]
    }
    lassign [clock_mid $launch_pin] - - - launch
    lassign [clock_mid $capture_pin] - - capture capture_late
    set derated [expr {[dict get $terms capture] - [dict get $terms launch]}]
    format "%-8s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $label [dict get $terms launch] $launch \
        [dict get $terms capture] $capture $derated [expr {$capture - $launch}] [expr {$capture_late - $launch}] \
        [dict get $terms crpr] [dict get $terms endpoint]
}
puts $out "\n== capture minus launch at the clock pins, with derates as timed and without derates (all 1.0)"
puts $out "launch and capture as timed, then launch late and capture early without derates; diff is capture minus"
puts $out "launch as timed, diff 1 the same without derates, skew 1 the late capture minus the late launch"
puts $out [format "%-8s %9s %9s %9s %9s %9s %9s %9s %9s  %s" path "launch" "launch 1" "capture" "capture 1" \
    "diff" "diff 1" "skew 1" "crpr" endpoint]
set index 0
foreach terms $worst {
    puts $out [leaf_row "worst[incr index]" $terms]
}
foreach {title terms} $port_terms {
    puts $out [leaf_row port $terms]
}
set index 0
foreach {name terms} [lrange $group_terms 0 39] {
    puts $out [leaf_row "group[incr index]" $terms]
}
close $out
puts "report_setup_terms: wrote $::env(SETUP_TERMS_REPORT)"
