# ============================================================================
# lane_spread.tcl
# Cells, area and side of each placed lane
# ============================================================================

# LANE_SPREAD_DB names the database (results folder unless a path is given),
# LANE_SPREAD_REPORT the report, and LANE_SPREAD_MIN_SHARE, where set, the
# least percentage of each lane's cells on its own side of the weight macro.
set out [open $::env(LANE_SPREAD_REPORT) w]

proc say {text} {
    puts $::out "lane_spread: $text"
    puts "lane_spread: $text"
}

proc stop {message} {
    say "FAIL $message"
    close $::out
    exit 1
}

set database [file join $::env(RESULTS_DIR) $::env(LANE_SPREAD_DB)]
say "database $database"
if {![file readable $database]} { stop "cannot read $database" }
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Weight macro and lanes
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/lane_units.tcl
set weight_macro [weight_macro $block]
if {$weight_macro eq "NULL"} { stop "no weight macro (u_weight_mem) in the database" }
set weight_box [$weight_macro getBBox]
set centre [expr {([$weight_box xMin] + [$weight_box xMax]) / 2.0}]
say [format "weight macro centre line at x = %.3f um" [expr {$centre / $dbu}]]

set members {}
dict for {inst owner} [lane_units $block] {
    if {[string is integer -strict $owner]} { dict lappend members $owner $inst }
}
if {[dict size $members] == 0} { stop "no lane (u_lane\[N\]) in the database" }
set lane_count [expr {[tcl::mathfunc::max {*}[dict keys $members]] + 1}]

# ----------------------------------------------------------------------------
# Spread of each lane
# ----------------------------------------------------------------------------

set failures {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![dict exists $members $lane]} {
        lappend failures "lane $lane has no cells"
        continue
    }
    set side [lane_side $lane $lane_count]
    set area 0
    set own_side 0
    set lx Inf; set ly Inf; set ux -Inf; set uy -Inf
    foreach inst [dict get $members $lane] {
        set box [$inst getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy]}]
        set west [expr {[$box xMin] + [$box xMax] < 2 * $centre}]
        if {$west == ($side eq "west")} { incr own_side }
        set lx [expr {min($lx, [$box xMin])}]
        set ly [expr {min($ly, [$box yMin])}]
        set ux [expr {max($ux, [$box xMax])}]
        set uy [expr {max($uy, [$box yMax])}]
    }
    set count [llength [dict get $members $lane]]
    set share [expr {100.0 * $own_side / $count}]
    set line [format "lane %d  %6d cells  %8.1f um2  box %7.2f %7.2f %7.2f %7.2f um  %5.1f%% %s" \
        $lane $count [expr {$area / $dbu / $dbu}] [expr {$lx / $dbu}] [expr {$ly / $dbu}] \
        [expr {$ux / $dbu}] [expr {$uy / $dbu}] $share $side]
    say $line
    if {[info exists ::env(LANE_SPREAD_MIN_SHARE)] && $::env(LANE_SPREAD_MIN_SHARE) ne ""
            && $share < $::env(LANE_SPREAD_MIN_SHARE)} {
        lappend failures [format "lane %d has %.1f%% of its cells %s of the weight macro, below %s%%" \
            $lane $share $side $::env(LANE_SPREAD_MIN_SHARE)]
    }
}

if {[llength $failures] > 0} { stop [join $failures "; "] }
say "PASS $lane_count lanes"
close $out
