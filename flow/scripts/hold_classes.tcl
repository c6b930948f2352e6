# ============================================================================
# hold_classes.tcl
# Hold slack and hold buffers by endpoint class
# ============================================================================

# Classes, in the order in which a path or buffer is given one
set ::hold_classes {sram_input scan_chain port_input port_output other}

# Hold buffers of repair_timing, and those put ahead of single ends after
# global routing
proc hold_buffer {inst} {
    regexp {^hold([0-9]+|_end[0-9]*)$} [$inst getName]
}

proc endpoint_class {endpoint startpoint} {
    if {[get_property $endpoint is_port]} {
        return port_output
    }
    set cell [get_cells -of_objects $endpoint]
    if {[regexp {^fakeram} [get_property $cell ref_name]]} {
        return sram_input
    }
    if {[get_property $endpoint lib_pin_name] eq "SI"} {
        return scan_chain
    }
    if {[get_property $startpoint is_port]} {
        return port_input
    }
    return other
}

# A hold buffer takes the first class, in the order above, among the
# endpoints after it and, for port inputs, the startpoints before it. Hold
# buffers often sit ahead of logic, so the pins that they drive tell little.
proc buffer_class {inst} {
    set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/A"]
    set endpoints [get_fanout -from $pin -endpoints_only]
    foreach endpoint $endpoints {
        if {[get_property $endpoint is_port]} continue
        if {[regexp {^fakeram} [get_property [get_cells -of_objects $endpoint] ref_name]]} {
            return sram_input
        }
    }
    foreach endpoint $endpoints {
        if {![get_property $endpoint is_port] && [get_property $endpoint lib_pin_name] eq "SI"} {
            return scan_chain
        }
    }
    foreach startpoint [get_fanin -to $pin -startpoints_only] {
        if {[get_property $startpoint is_port] && [get_property $startpoint direction] eq "input"} {
            return port_input
        }
    }
    foreach endpoint $endpoints {
        if {[get_property $endpoint is_port]} {
            return port_output
        }
    }
    return other
}

# Endpoints by class at one corner: count, count under the margin, worst
# slack, and the slack that repair must add in all (ps).
proc hold_slack_by_class {corner margin} {
    set result [dict create]
    foreach class $::hold_classes {
        dict set result $class [list 0 0 1e9 0.0]
        set ::hold_slacks($class) {}
    }
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 1e6]
    foreach path $paths {
        set slack [get_property $path slack]
        set class [endpoint_class [get_property $path endpoint] [get_property $path startpoint]]
        lassign [dict get $result $class] count under worst deficit
        incr count
        if {$slack < $margin} {
            incr under
            set deficit [expr {$deficit + $margin - $slack}]
        }
        set worst [expr {min($worst, $slack)}]
        lappend ::hold_slacks($class) $slack
        dict set result $class [list $count $under $worst $deficit]
    }
    return $result
}

proc report_hold_classes {file title margin} {
    set buffers [dict create]
    foreach class $::hold_classes { dict set buffers $class 0 }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[hold_buffer $inst]} { dict incr buffers [buffer_class $inst] }
    }
    set out [open $file a]
    puts $out "== $title"
    puts $out [format "%-12s %-6s %9s %9s %10s %12s %8s %8s" class corner endpoints "< margin" "worst ps" "deficit ps" "p10 ps" "p50 ps" buffers]
    foreach corner {fast slow} {
        set slacks [hold_slack_by_class $corner $margin]
        foreach class $::hold_classes {
            lassign [dict get $slacks $class] count under worst deficit
            set shown [expr {$count ? [format %.1f $worst] : "-"}]
            set sorted [lsort -real $::hold_slacks($class)]
            set p10 [expr {$count ? [format %.1f [lindex $sorted [expr {$count / 10}]]] : "-"}]
            set p50 [expr {$count ? [format %.1f [lindex $sorted [expr {$count / 2}]]] : "-"}]
            puts $out [format "%-12s %-6s %9d %9d %10s %12.0f %8s %8s %8s" $class $corner $count $under $shown $deficit \
                $p10 $p50 \
                [expr {$corner eq "fast" ? [dict get $buffers $class] : ""}]]
        }
    }
    puts $out "hold buffers: [tcl::mathop::+ {*}[dict values $buffers]]"
    close $out
}
