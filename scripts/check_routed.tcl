# ============================================================================
# check_routed.tcl
# Placement, supply and wiring checks of the routed database
# ============================================================================

# Run in openroad with ROUTED_ODB set. Exits 1 on the first class that fails.

read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set failures 0

# ----------------------------------------------------------------------------
# Legal placement, macros included
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    puts "FAIL  placement: $message"
    incr failures
} else {
    puts "pass  placement"
}

set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "FAIL  macro [$inst getName] lies outside the die"
        incr failures
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL  macro [$inst getName] is [$inst getPlacementStatus], not fixed"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        puts "FAIL  supply [$net getName]: $message"
        incr failures
    } else {
        puts "pass  supply [$net getName]"
    }
}

set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr unpowered
            if {$unpowered <= 10} {
                puts "FAIL  supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$unpowered} {
    incr failures
}

# ----------------------------------------------------------------------------
# Signal wiring
# ----------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "FAIL  net [$net getName] has $pins pins and no wire"
        }
    }
}
if {$unrouted} {
    puts "FAIL  $unrouted signal nets unrouted"
    incr failures
} else {
    puts "pass  every signal net with two or more pins is routed"
}

exit [expr {$failures ? 1 : 0}]
