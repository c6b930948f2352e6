# ============================================================================
# timing_groups.tcl
# Worst slack of named register groups
# ============================================================================

# Groups that the register port, the weight store and the broadcasts share,
# each as {name delay corner selection}. group_slacks returns their worst
# slacks in this order, or none where no path is timed.
set ::timing_groups {
    "weight broadcast, weight store"  max slow {-to u_control.u_weight_store.w1_chunk*/D}
    "weight broadcast, lane end"      max slow {-to u_lane*.u_layer1.chunk*/D}
    "weight macro inputs"             max slow {-to u_control.u_weight_store.u_weight_mem.u_macro/*}
    "weight macro inputs"             min fast {-to u_control.u_weight_store.u_weight_mem.u_macro/*}
    "held read data"                  max slow {-to u_control.u_bridge.rdata_q*/D}
    "register port inputs"            max slow {-from csr_*}
    "register port inputs"            min fast {-from csr_*}
    "register port outputs"           max slow {-to csr_*}
    "register port outputs"           min fast {-to csr_*}
    "history broadcast"               max slow {-to u_lane*.item_value*/D}
    "pooling accumulators"            max slow {-to u_lane*.u_pool.column*/D}
}

proc group_slacks {} {
    set slacks {}
    foreach {name delay corner selection} $::timing_groups {
        lassign $selection option pattern
        if {$option eq "-from"} {
            set objects [get_ports -quiet $pattern]
            set objects [lmap port $objects { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
        } elseif {[string match csr_* $pattern]} {
            set objects [lmap port [get_ports -quiet $pattern] { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]
        } else {
            set objects [get_pins -quiet $pattern -filter "direction == input"]
        }
        if {![llength $objects]} {
            error "timing_groups: no pins for $name ($pattern)"
        }
        set paths [find_timing_paths $option $objects -path_delay $delay -corner $corner]
        lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
    return $slacks
}
