# ============================================================================
# report_vt_budget.tcl
# Cells on failing setup paths by Vt, and trial swaps
# ============================================================================

# VT_BUDGET_DB names the database (3_place.odb or 6_final.odb) and
# VT_BUDGET_REPORT the report, at the core period that CLK_PERIOD_PS gives.
# The placed design takes placement-estimated wires and ideal clocks, as the
# placed report does, the routed one 6_final.spef and its built tree. Only
# the slow corner is timed, in the functional mode with scan_en held 0.
# VT_BUDGET_LOW and VT_BUDGET_LOWEST name the suffixes of the LVT and SLVT
# twins (_L and _SL).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(VT_BUDGET_DB)
read_db $::env(RESULTS_DIR)/$database
source $::env(PLATFORM_DIR)/setRC.tcl

unset -nocomplain ::env(SCAN_EN_FREE)
if {$database eq "6_final.odb"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
    set ::clock_tree_built 1
    set wires "6_final.spef, propagated clocks"
} else {
    set ::clock_tree_built 0
    set wires "placement estimate, ideal clocks"
}
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
if {$database ne "6_final.odb"} {
    estimate_parasitics -placement
}

set low_suffix [expr {[info exists ::env(VT_BUDGET_LOW)] ? $::env(VT_BUDGET_LOW) : "_L"}]
set lowest_suffix [expr {[info exists ::env(VT_BUDGET_LOWEST)] ? $::env(VT_BUDGET_LOWEST) : "_SL"}]
set margin 25.0
set out [open $::env(VT_BUDGET_REPORT) w]
puts $out [format "database %s, %s, corner slow, clk period %.1f ps, scan_en held 0" $database $wires \
    [get_property [get_clocks clk] period]]

# ----------------------------------------------------------------------------
# Counted cells
# ----------------------------------------------------------------------------

# Fill, decap, taps and macros are left out and tie cells count, as in the
# Vt mix check.
set block [ord::get_db_block]
set master_of [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    dict set master_of [$inst getName] [$master getName]
}
proc vt_of {name} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
        error "report_vt_budget: $name is of no known Vt"
    }
    dict get {R RVT L LVT SL SLVT} $suffix
}

# ----------------------------------------------------------------------------
# Worst setup slack of every counted cell
# ----------------------------------------------------------------------------

# The worst slack over a cell's signal pins is that of the worst path
# through it. Clock pins are left out, and the clock tree's buffers and
# gates are never swapped, since a swap there would move the tree.
proc cell_slacks {} {
    global master_of
    set worst [dict create]
    foreach pin [get_pins */*] {
        set name [get_full_name $pin]
        set instance [file dirname $name]
        if {![dict exists $master_of $instance]} continue
        if {[file tail $name] in {CLK clk GCLK}} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} continue
        if {![dict exists $worst $instance] || $slack < [dict get $worst $instance]} {
            dict set worst $instance $slack
        }
    }
    return $worst
}
proc swappable {instance} {
    global master_of
    set master [dict get $master_of $instance]
    expr {![string match ICG* $master] && ![string match clkbuf* $instance]}
}

proc report_state {out step} {
    global master_of margin
    set slacks [cell_slacks]
    set mix [dict create RVT 0 LVT 0 SLVT 0]
    dict for {instance master} $master_of {
        dict incr mix [vt_of $master]
    }
    set total [dict size $master_of]
    puts $out "\n== $step"
    puts $out [format "worst slack %.1f ps, total negative slack %.1f ps, failing endpoints %d" \
        [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
        [llength [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000000 \
                      -endpoint_path_count 1]]]
    puts $out [format "%-24s %8s %8s %8s %8s" "" RVT LVT SLVT all]
    foreach {label limit} [list "cells, slack under 0" 0.0 "cells, slack under +$margin" $margin] {
        set counts [dict create RVT 0 LVT 0 SLVT 0]
        dict for {instance slack} $slacks {
            if {$slack < $limit} { dict incr counts [vt_of [dict get $master_of $instance]] }
        }
        puts $out [format "%-24s %8d %8d %8d %8d" $label {*}[dict values $counts] \
            [tcl::mathop::+ {*}[dict values $counts]]]
    }
    puts $out [format "%-24s %8d %8d %8d %8d" "counted cells" {*}[dict values $mix] $total]
    puts $out [format "%-24s %7.1f%% %7.1f%% %7.1f%%   limits: SLVT at most 25%%, RVT at least 35%%" "share" \
        {*}[lmap vt {RVT LVT SLVT} { expr {100.0 * [dict get $mix $vt] / $total} }]]
    return $slacks
}

# Swaps the chosen cells to their twin of the given suffix in memory
proc swap_cells {instances suffix} {
    global master_of
    set swapped 0
    foreach instance $instances {
        set master [dict get $master_of $instance]
        regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t$suffix" twin
        set cells [get_lib_cells -quiet */$twin]
        if {![llength $cells]} {
            error "report_vt_budget: no twin $twin of $master for $instance"
        }
        replace_cell [get_cells $instance] [lindex $cells 0]
        dict set master_of $instance $twin
        incr swapped
    }
    return $swapped
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

set slacks [report_state $out "as built"]

set chosen {}
dict for {instance slack} $slacks {
    if {$slack < 0 && [vt_of [dict get $master_of $instance]] eq "RVT" && [swappable $instance]} {
        lappend chosen $instance
    }
}
set swapped [swap_cells $chosen $low_suffix]
set slacks [report_state $out "step 1: $swapped RVT cells with slack under 0 swapped to LVT"]

set chosen {}
dict for {instance slack} $slacks {
    if {$slack < 0 && [vt_of [dict get $master_of $instance]] ne "SLVT" && [swappable $instance]} {
        lappend chosen $instance
    }
}
set swapped [swap_cells $chosen $lowest_suffix]
set slacks [report_state $out "step 2: $swapped RVT and LVT cells still under 0 swapped to SLVT"]

# What stays under 0 after step 2 cannot be reached by Vt alone.
puts $out "\n== worst paths after step 2"
with_output_to_variable text {
    report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
}
puts $out $text
close $out
puts "report_vt_budget: wrote $::env(VT_BUDGET_REPORT)"
