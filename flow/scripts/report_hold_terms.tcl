# ============================================================================
# report_hold_terms.tcl
# Terms of the hold slack at the port inputs, and the chain paths that take
# hold buffers, on the routed layout
# ============================================================================

# HOLD_TERMS_REPORT names the report. The layout is 6_final.odb with its
# extracted wires at each corner, in the flow's functional mode (scan_en
# left free, so that the chain paths are timed).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PROJECT_ROOT)/flow/scripts/clock_report.tcl
source $::env(PROJECT_ROOT)/flow/scripts/hold_classes.tcl

set margin $::env(HOLD_SLACK_MARGIN)
set out [open $::env(HOLD_TERMS_REPORT) w]
puts $out "database 6_final.odb, parasitics 6_final.spef, functional mode with scan_en free, times in ps"

# Early and late arrival of the rising clock edge at a clock pin
proc clock_edge {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((clk|clk_csr) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "report_hold_terms: no clock arrival at [get_full_name $pin]"
    }
    list $clock $early $late
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Delay through hold buffers on a path, and the path's points as {pin time}
proc path_points {path} {
    lmap point [get_property $path points] {
        list [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
}
proc hold_buffer_delay {points} {
    set delay 0.0
    set previous ""
    foreach point $points {
        lassign $point pin time
        if {[regexp {^(hold[0-9]+|hold_end[0-9]*)/Y$} $pin] && $previous ne ""} {
            set delay [expr {$delay + $time - $previous}]
        }
        set previous $time
    }
    return $delay
}

# ----------------------------------------------------------------------------
# Port inputs
# ----------------------------------------------------------------------------

# Each term is the median over the endpoints of a group. The reference is
# the port's arrival, the input delay of 0 counted from the early arrival at
# the reference register (with the driving cell); the capture clock is the
# register's clock from the registers' mean of its clock, midway between
# early and late, and the late derate is what hold pays on top. The
# uncertainty is 8 ps. The data path runs from the port to the register
# without the hold buffers, which count with their wires; the deficit is
# what the path lacks of the flow's margin without them.
set groups {
    {"hist_tdata, hist_t*"  {hist_*}}
    {"cand_tdata, cand_t*"  {cand_*}}
    {"desc_data, desc_valid" {desc_*}}
    {"res_tready"           {res_tready}}
    {"csr_* (clk_csr)"      {csr_*}}
    {"scan_in"              {scan_in*}}
}
set means {}
foreach clock {clk clk_csr} {
    dict for {corner pins} [clock_arrivals $clock {slow fast}] {
        set times {}
        dict for {pin time} $pins {
            if {![string match */clk $pin]} { lappend times $time }
        }
        dict set means $clock $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
}
puts $out "\n== port inputs: hold terms by group (medians over the endpoints, ps)"
puts $out [format "%-24s %-4s %5s %9s %9s %9s %6s %6s %9s %9s %9s %8s" group corner ends \
    "reference" "capture" "late" "unc" "hold" "data path" "deficit" "hold buf" "slack"]
foreach group $groups {
    lassign $group title pattern
    foreach corner {fast slow} {
        set rows {}
        foreach path [find_timing_paths -path_delay min -corner $corner -from [get_ports $pattern] \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
            set endpoint [get_property $path endpoint]
            if {[get_property $endpoint is_port]} continue
            set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
            if {$clock_pin eq ""} continue
            lassign [clock_edge $clock_pin $corner] clock early late
            set mean [dict get $means $clock $corner]
            set points [path_points $path]
            set port_time [lindex $points 0 1]
            set slack [get_property $path slack]
            set required [get_property $path required]
            set buffers [hold_buffer_delay $points]
            set data [expr {[get_property $path arrival] - $port_time - $buffers}]
            set hold_time [expr {$required - $late - 8.0}]
            lappend rows [list [expr {$port_time - $mean}] [expr {($early + $late) / 2.0 - $mean}] \
                [expr {($late - $early) / 2.0}] $hold_time $data [expr {$margin - ($slack - $buffers)}] \
                $buffers $slack]
        }
        if {![llength $rows]} continue
        set medians {}
        for {set column 0} {$column < 8} {incr column} {
            lappend medians [median [lmap row $rows { lindex $row $column }]]
        }
        lassign $medians reference capture derate hold_time data deficit buffers slack
        puts $out [format "%-24s %-4s %5d %+9.1f %+9.1f %+9.1f %6.1f %6.1f %9.1f %9.1f %9.1f %8.1f" \
            $title $corner [llength $rows] $reference $capture $derate 8.0 $hold_time $data $deficit $buffers $slack]
    }
}

# ----------------------------------------------------------------------------
# Chain paths with hold buffers
# ----------------------------------------------------------------------------

# Each chain hop (a scan flop's SI pin) whose hold path at FF holds a hold
# buffer is sorted by the clock nets of its launching and capturing flops:
# one leaf, or a hop to a leaf that the clock reaches later or earlier.
# The hops from the scan_in ports are port inputs above.
puts $out "\n== chain paths with hold buffers at fast, by clock leaf of launch and capture"
set kinds [dict create "one leaf" {0 0 {} {}} "to a later leaf" {0 0 {} {}} "to an earlier leaf" {0 0 {} {}}]
set examples {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 1e6] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port] || [get_property $endpoint lib_pin_name] ne "SI"} continue
    set startpoint [get_property $path startpoint]
    if {[get_property $startpoint is_port]} continue
    set points [path_points $path]
    set count 0
    foreach point $points {
        if {[regexp {^(hold[0-9]+|hold_end[0-9]*)/Y$} [lindex $point 0]]} { incr count }
    }
    if {!$count} continue
    set launch [get_pins [get_full_name [get_cells -of_objects $startpoint]]/CLK]
    set capture [get_pins [get_full_name [get_cells -of_objects $endpoint]]/CLK]
    lassign [clock_edge $launch fast] clock launch_early launch_late
    lassign [clock_edge $capture fast] clock capture_early capture_late
    set skew [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2.0}]
    if {[get_full_name [get_nets -of_objects $launch]] eq [get_full_name [get_nets -of_objects $capture]]} {
        set kind "one leaf"
    } elseif {$skew > 0} {
        set kind "to a later leaf"
    } else {
        set kind "to an earlier leaf"
    }
    set slack [get_property $path slack]
    set unbuffered [expr {$slack - [hold_buffer_delay $points]}]
    lassign [dict get $kinds $kind] hops buffers skews slacks
    dict set kinds $kind [list [incr hops] [incr buffers $count] [concat $skews $skew] [concat $slacks $unbuffered]]
    lappend examples [list $kind [get_full_name $endpoint] $count $skew $unbuffered $slack]
}
puts $out [format "%-20s %6s %8s %18s %26s" kind hops buffers "median skew (ps)" "median slack unbuffered (ps)"]
dict for {kind values} $kinds {
    lassign $values hops buffers skews slacks
    puts $out [format "%-20s %6d %8d %18s %26s" $kind $hops $buffers \
        [expr {$hops ? [format %+.1f [median $skews]] : "-"}] [expr {$hops ? [format %+.1f [median $slacks]] : "-"}]]
}
puts $out "\nfirst 20 hops: kind, capturing pin, buffers, capture minus launch clock, slack without and with the buffers"
foreach example [lrange [lsort -index 2 -integer -decreasing $examples] 0 19] {
    lassign $example kind pin count skew unbuffered slack
    puts $out [format "%-20s %-70s %2d %+7.1f %6.1f %6.1f" $kind $pin $count $skew $unbuffered $slack]
}
close $out
