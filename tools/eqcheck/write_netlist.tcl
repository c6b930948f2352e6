# ============================================================================
# write_netlist.tcl
# Logical netlist of a placed or routed database
# ============================================================================

# Environment: EQUIV_DATABASE (odb) and EQUIV_NETLIST (Verilog to write)
read_db $::env(EQUIV_DATABASE)

# Physical-only cells
# Taps, fill and decaps have no function, and the checker would read them as
# unknown cells.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    lappend physical $master
  }
}
puts "physical-only masters left out: $physical"

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
