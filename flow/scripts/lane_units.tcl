# ============================================================================
# lane_units.tcl
# Unit of every standard cell, and the weight macro
# ============================================================================

# Registers and clock gates keep their hierarchical names, and logic from
# synthesis is named by number. Such logic joins the unit of the register
# that it feeds, or failing that of the register that drives it, so shared
# units keep their own logic and stay out of the lanes. The result maps each
# cell to its lane number or to the name of its top-level unit (u_control).
proc lane_units {block} {
    set unit {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set name [$inst getName]
        if {[regexp {^u_lane\\\[([0-9]+)\\\]} $name -> lane]} {
            dict set unit $inst $lane
        } elseif {[regexp {^u_[a-z_]+} $name top]} {
            dict set unit $inst $top
        }
    }

    foreach {from to} {isInputSignal isOutputSignal isOutputSignal isInputSignal} {
        set queue [dict keys $unit]
        set visited {}
        for {set index 0} {$index < [llength $queue]} {incr index} {
            set inst [lindex $queue $index]
            set owner [dict get $unit $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [dict exists $visited $net] || ![$iterm $from]} continue
                dict set visited $net 1
                foreach other [$net getITerms] {
                    if {![$other $to]} continue
                    set next [$other getInst]
                    if {[dict exists $unit $next] || [[$next getMaster] getType] ne "CORE"} continue
                    dict set unit $next $owner
                    lappend queue $next
                }
            }
        }
    }
    return $unit
}

proc weight_macro {block} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {u_weight_mem} [$inst getName]]} { return $inst }
    }
    return NULL
}

# The lower half of the lanes is aimed west of the weight macro and the rest
# east, so lanes 0 and 1 go west at three lanes as at four.
proc lane_side {lane lane_count} {
    expr {$lane < ($lane_count + 1) / 2 ? "west" : "east"}
}
