# ============================================================================
# vt_recovery.tcl
# Leakage recovery on the routed design by Vt swap
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set start_time [clock seconds]
set db [ord::get_db]
set block [ord::get_db_block]

# The layout before recovery, for the Vt mix and leakage record
write_def $::env(RESULTS_DIR)/5_3_fillcell.def

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extracted as the final report does, and read for each corner on its own.
# A swap keeps every wire, so the extraction holds for the whole stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_vt_recovery.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

proc timing_summary {} {
    set summary {}
    foreach {corner delay} {slow max fast min slow min fast max} {
        lappend summary [worst_slack -corner $corner -$delay]
    }
    foreach check {slew capacitance fanout} {
        lappend summary [sta::max_${check}_violation_count]
    }
    return $summary
}
set before [timing_summary]

# ----------------------------------------------------------------------------
# Protected cells
# ----------------------------------------------------------------------------

# Cells on the history broadcast (into the operand register and from it to
# every lane) and on the pooling accumulators keep their Vt, because the
# architecture fixes both paths at one cycle.
set operand_registers [get_cells {u_hist_buffer.item_data*}]
set pool_registers    [get_cells {u_lane*.u_pool.column*}]

set protected [dict create]
foreach cell [concat \
        [get_fanin -to [get_pins -of_objects $operand_registers -filter "lib_pin_name == D"] -flat -only_cells] \
        [get_fanout -from [get_pins -of_objects $operand_registers -filter "direction == output"] -flat -only_cells] \
        [get_fanin -to [get_pins -of_objects $pool_registers -filter "lib_pin_name == D"] -flat -only_cells]] {
    dict set protected [get_full_name $cell] 1
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Every LVT and SLVT logic cell with an RVT twin, driving no clock net and
# not protected. Fill, decap and tap cells keep their Vt. Each candidate
# carries the timer's pins of the cell and of the drivers of its inputs,
# because a swap changes the load that those drivers see.
proc timed_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        lappend pins [sta::db_to_sta_pin $iterm]
        set net [$iterm getNet]
        if {$net == "NULL" || ![$iterm isInputSignal]} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [$driver getInst] != $inst} {
                lappend pins [sta::db_to_sta_pin $driver]
            }
        }
    }
    return $pins
}

proc worst_pin_slack {pins property} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Setup repair by Vt
# ----------------------------------------------------------------------------

# Where the routed design misses ROUTED_SETUP_TARGET ps of setup slack at the
# slow corner, cells of the worst path go one Vt faster, the slowest stage
# first, and a clock gate at the end of the path sets up faster the same
# way. A swap keeps every wire. It stays if the end gains and hold through
# the cell and its drivers is met or no worse. Unset, nothing is repaired.
set swapped_up 0
set faster_vt {R L L SL}
if {[info exists ::env(ROUTED_SETUP_TARGET)] && $::env(ROUTED_SETUP_TARGET) ne ""} {
    set target $::env(ROUTED_SETUP_TARGET)
    set refused [dict create]
    while {$swapped_up < 1000} {
        set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                       -slack_max $target -sort_by_slack]
        set move ""
        foreach path $paths {
            set end_slack [get_property $path slack]
            set stages {}
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set time [get_property $point arrival]
                if {$previous ne "" && [get_property $pin direction] eq "output"} {
                    lappend stages [list [get_property $pin full_name] [expr {$time - $previous}]]
                }
                set previous $time
            }
            set end_pin [get_property [get_property $path endpoint] full_name]
            if {[regexp {^(.*)/ENA$} $end_pin -> gate_name]} {
                lappend stages [list $gate_name/GCLK 1e6]
            }
            foreach stage [lsort -real -decreasing -index 1 $stages] {
                set inst [$block findInst [file dirname [lindex $stage 0]]]
                if {$inst eq "NULL" || [dict exists $refused [$inst getName]]} continue
                if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base vt]} continue
                set twin [$db findMaster ${base}_ASAP7_75t_[dict get $faster_vt $vt]]
                if {$twin eq "NULL"} continue
                set move [list $inst $twin $end_pin $end_slack]
                break
            }
            if {$move ne ""} break
        }
        if {$move eq ""} break
        lassign $move inst twin end_pin end_slack
        set original [$inst getMaster]
        set pins [timed_pins $inst]
        set hold_before [worst_pin_slack $pins slack_min]
        $inst swapMaster $twin
        set hold_after [worst_pin_slack $pins slack_min]
        set end_after [get_property [get_pins $end_pin] slack_max]
        if {$end_after <= $end_slack || ($hold_after < 0.0 && $hold_after < $hold_before)} {
            $inst swapMaster $original
            dict set refused [$inst getName] 1
            continue
        }
        incr swapped_up
        puts [format "setup repair: %s %s to %s, %s %.1f to %.1f ps" [$inst getName] [$original getName] \
            [$twin getName] $end_pin $end_slack $end_after]
    }
}
set repaired [timing_summary]

set candidates {}
set counts [dict create protected 0 clock 0 dont_touch 0 no_twin 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {$twin == "NULL"} {
        dict incr counts no_twin
        continue
    }
    if {[dict exists $protected [$inst getName]]} {
        dict incr counts protected
        continue
    }
    if {[$inst isDoNotTouch]} {
        dict incr counts dont_touch
        continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK"} {
            set on_clock 1
        }
    }
    if {$on_clock} {
        dict incr counts clock
        continue
    }
    set pins [timed_pins $inst]
    lappend candidates [list $inst $twin $pins [worst_pin_slack $pins slack_max]]
}

# ----------------------------------------------------------------------------
# Swaps by setup slack
# ----------------------------------------------------------------------------

# Largest setup slack first. A swap stays when the worst setup slack through
# the cell and its drivers is at least the margin at the slow corner after
# it, and hold through them is met or no worse than before. Slack only falls as
# cells slow down, so the first cell under the margin ends the pass.
set margin $::env(VT_RECOVERY_SETUP_MARGIN)
set originals [dict create]
set swapped 0
set kept_setup 0
set kept_hold  0
set tried 0
foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    lassign $candidate inst twin pins slack
    if {$slack < $margin} break
    incr tried
    set original [$inst getMaster]
    set hold_before [worst_pin_slack $pins slack_min]
    $inst swapMaster $twin
    if {[worst_pin_slack $pins slack_max] < $margin} {
        $inst swapMaster $original
        incr kept_setup
        continue
    }
    set hold_after [worst_pin_slack $pins slack_min]
    if {$hold_after < 0.0 && $hold_after < $hold_before} {
        $inst swapMaster $original
        incr kept_hold
        continue
    }
    dict set originals [$inst getName] $original
    incr swapped
}

# Slew after the swaps
# A swapped cell can drive a long net too slowly for the slew limit, which
# the slack test above does not see. The drivers of the nets that now
# violate it get their own Vt back.
set reverted 0
if {[sta::max_slew_violation_count] > [lindex $before 4]} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set block [ord::get_db_block]
    foreach line [split $text \n] {
        set name [lindex $line 0]
        if {[string first / $name] < 0} continue
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set driver_name [[$driver getInst] getName]
            if {[dict exists $originals $driver_name]} {
                [$driver getInst] swapMaster [dict get $originals $driver_name]
                dict unset originals $driver_name
                incr reverted
                incr swapped -1
            }
        }
    }
}

set after [timing_summary]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/5_4_vt_recovery.odb
write_def $::env(RESULTS_DIR)/5_4_vt_recovery.def

# Shift mode on the recovered design. Its constraints replace the functional
# ones, so this comes after the database is written.
set ::clock_tree_built 1
read_sdc -mode shift $::env(SHIFT_SDC)
set shift_after [lrange [timing_summary] 0 3]

set report [open $::env(REPORTS_DIR)/5_4_vt_recovery.rpt w]
puts $report [format "%-34s %8.1f ps" "Setup margin at slow" $margin]
puts $report [format "%-34s %8d" "Protected cells" [dict size $protected]]
foreach {key text} {protected "LVT and SLVT cells protected" clock "LVT and SLVT cells driving clocks" \
                    dont_touch "LVT and SLVT cells dont_touch" no_twin "LVT and SLVT cells without RVT"} {
    puts $report [format "%-34s %8d" $text [dict get $counts $key]]
}
puts $report [format "%-34s %8d" "Swapped faster for setup" $swapped_up]
puts $report [format "%-34s %8.1f ps" "Setup at slow after those" [lindex $repaired 0]]
puts $report [format "%-34s %8d" "Candidates" [llength $candidates]]
puts $report [format "%-34s %8d" "Tried above the margin" $tried]
puts $report [format "%-34s %8d" "Kept for setup" $kept_setup]
puts $report [format "%-34s %8d" "Kept for hold" $kept_hold]
puts $report [format "%-34s %8d" "Swapped to RVT" $swapped]
puts $report [format "%-34s %8d" "Taken back for slew" $reverted]
puts $report [format "%-34s %8d s" "Run time" [expr {[clock seconds] - $start_time}]]
puts $report ""
puts $report [format "%-34s %10s %10s" Check Before After]
foreach text {"Setup at slow (ps)" "Hold at fast (ps)" "Hold at slow (ps)" "Setup at fast (ps)" \
              "Max slew violations" "Max capacitance violations" "Max fanout violations"} \
        old $before new $after {
    puts $report [format "%-34s %10.1f %10.1f" $text $old $new]
}
puts $report ""
foreach text {"Shift setup at slow (ps)" "Shift hold at fast (ps)" "Shift hold at slow (ps)" "Shift setup at fast (ps)"} \
        new $shift_after {
    puts $report [format "%-34s %10s %10.1f" $text "" $new]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/5_4_vt_recovery.rpt]

# A pass that loses timing stops the flow
foreach slack [concat [lrange $after 0 3] $shift_after] {
    if {$slack < 0.0} {
        error "timing not met after Vt recovery"
    }
}
lassign $before - - - - slew_before capacitance_before fanout_before
lassign $after  - - - - slew_after capacitance_after fanout_after
if {$slew_after > $slew_before || $capacitance_after > $capacitance_before || $fanout_after > $fanout_before} {
    error "new slew, capacitance or fanout violations after Vt recovery"
}
