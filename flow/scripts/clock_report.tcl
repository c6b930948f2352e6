# ============================================================================
# clock_report.tcl
# Clock arrival at the registers and macros
# ============================================================================

# Midway between the early and late arrival of the rising edge at each clock
# pin of the clock's registers and macros, in ps, as {corner {pin time}}
proc clock_arrivals {clock corners} {
    set head "($clock ^) r "
    set found {}
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach cell [get_cells -quiet *u_macro] {
        lappend pins [get_pins [get_full_name $cell]/clk]
    }
    foreach pin $pins {
        foreach corner $corners {
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
            set at [string first $head $text]
            if {$at < 0} continue
            if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
                dict set found $corner [get_full_name $pin] [expr {($early + $late) / 2.0}]
            }
        }
    }
    return $found
}

# Registers that a port reaches or that drive a port, without the scan ports
proc port_registers {} {
    set names {}
    set inputs [get_ports -quiet {desc_* hist_* cand_* res_tready csr_*}]
    set outputs [get_ports -quiet {desc_ready hist_tready cand_tready res_t* csr_ack csr_rdata*}]
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
        dict set names [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
        dict set names [get_full_name $cell] 1
    }
    dict unset names ""
    return [dict keys $names]
}

# Insertion, spread and port register offsets for each clock and corner
proc report_clock_arrivals {file} {
    set out [open $file w]
    set port_cells [port_registers]
    foreach clock {clk clk_csr} {
        dict for {corner pins} [clock_arrivals $clock {slow fast}] {
            set times {}
            set macro_times {}
            dict for {pin time} $pins {
                # Register clock pins are CLK, the macros' clk.
                if {[string match */clk $pin]} { lappend macro_times $time } else { lappend times $time }
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set port_offsets {}
            dict for {pin time} $pins {
                if {[file dirname $pin] in $port_cells} { lappend port_offsets [expr {$time - $mean}] }
            }
            set all [concat $times $macro_times]
            puts $out [format "%-8s %-5s registers %6d  min %6.1f  max %6.1f  mean %6.1f ps" \
                $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] \
                [tcl::mathfunc::max {*}$times] $mean]
            if {[llength $macro_times]} {
                puts $out [format "%-8s %-5s macros    %6d  min %6.1f  max %6.1f ps" $clock $corner \
                    [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
            }
            puts $out [format "%-8s %-5s all sinks %6d  insertion %6.1f to %6.1f, spread %5.1f ps" $clock $corner \
                [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
                [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
            if {[llength $port_offsets]} {
                puts $out [format "%-8s %-5s port registers %6d  offset from mean %6.1f to %6.1f ps" $clock $corner \
                    [llength $port_offsets] [tcl::mathfunc::min {*}$port_offsets] [tcl::mathfunc::max {*}$port_offsets]]
            }
        }
    }
    close $out
}
