# ============================================================================
# lane_east.tcl
# Lane 0 moved east of the weight macro in a placement copy
# ============================================================================

# Reads 3_place.odb and writes the copy to LANE_EAST_DB. Lane 0's cells
# west of the weight macro's centre line are mirrored across it, so the copy
# overlaps cells and serves only the lane check.
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set core  [$block getCoreArea]

source $::env(PROJECT_ROOT)/flow/scripts/lane_units.tcl
set weight_macro [weight_macro $block]
if {$weight_macro eq "NULL"} { error "no weight macro (u_weight_mem)" }
set weight_box [$weight_macro getBBox]
set twice_centre [expr {[$weight_box xMin] + [$weight_box xMax]}]

set moved 0
dict for {inst owner} [lane_units $block] {
    if {$owner ne "0"} continue
    set box [$inst getBBox]
    if {[$box xMin] + [$box xMax] >= $twice_centre} continue
    set x [expr {min($twice_centre - [$box xMax], [$core xMax] - [$box dx])}]
    $inst setLocation $x [$box yMin]
    incr moved
}
if {$moved == 0} { error "no cell of lane 0 west of the weight macro" }

write_db $::env(LANE_EAST_DB)
puts "moved $moved cells of lane 0 east of the weight macro into $::env(LANE_EAST_DB)"
