# ============================================================================
# pins.tcl
# Pin placement of tau by edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set core_uy [expr {[[$block getCoreArea] yMax] / double($dbu)}]

# The north row of SRAM macros stands flush with the north core edge, so the
# side pins start below it.
set row_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set row_bottom [expr {$core_uy - $row_height}]

# Places the pins in order, from a start point along one edge, a pitch apart.
# West and east pins run from north to south, south and north pins from west
# to east.
proc place_edge {edge names start pitch} {
    upvar die_lx die_lx die_ly die_ly die_ux die_ux die_uy die_uy
    set position $start
    foreach name $names {
        switch $edge {
            west  { place_pin -pin_name $name -layer M4 -location [list $die_lx $position] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer M4 -location [list $die_ux $position] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $position $die_ly] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer M5 -location [list $position $die_uy] -force_to_die_boundary }
        }
        set position [expr {$edge in {west east} ? $position - $pitch : $position + $pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# ----------------------------------------------------------------------------
# West edge: gather engine order
# ----------------------------------------------------------------------------

# From north to south, as the gather engine presents them: the candidate
# stream, nearest the candidate macros at the west end of the row, then the
# history stream and the descriptor. Each interface gives valid, ready and
# last first, then its data from bit 0 up.
set west_pins [concat \
    cand_tvalid cand_tready cand_tlast [bus cand_tdata 128] \
    hist_tvalid hist_tready hist_tlast [bus hist_tdata 128] \
    desc_valid desc_ready [bus desc_data 64]]
place_edge west $west_pins [expr {$row_bottom - 2.0}] 0.24

# ----------------------------------------------------------------------------
# East edge: result stream
# ----------------------------------------------------------------------------

# Centred on the height of the result macro, which stands below the row.
set result_pins [concat res_tvalid res_tready res_tlast [lreverse [bus res_tdata 256]]]
set result_span [expr {0.288 * ([llength $result_pins] - 1)}]
set result_centre [expr {$row_bottom - 2.16 - 23.4}]
place_edge east $result_pins [expr {$result_centre + $result_span / 2}] 0.288

# ----------------------------------------------------------------------------
# South edge: clocks, resets and register port
# ----------------------------------------------------------------------------

# clk and rst_n sit just west of the weight macro at the south centre, near
# the root of the clock tree. The register port lies east of that macro.
set centre [expr {($die_lx + $die_ux) / 2}]
place_edge south {rst_n clk} [expr {$centre - 21.0}] 0.96
set csr_pins [concat clk_csr rst_csr_n csr_req csr_we csr_ack \
    [bus csr_addr 16] [bus csr_wdata 32] [bus csr_rdata 32]]
place_edge south $csr_pins [expr {$centre + 21.0}] 0.432

# ----------------------------------------------------------------------------
# North edge: scan
# ----------------------------------------------------------------------------

# East of the macro row, scan_en first.
set scan_pins [concat scan_en [bus scan_in 16] [bus scan_out 16]]
place_edge north $scan_pins [expr {$die_ux - 3.24 - 0.432 * [llength $scan_pins]}] 0.432
