# ============================================================================
# cts_pre.tcl
# Clock wires, SRAM clock pins and clock gates before the tree
# ============================================================================

# The platform's clock wire value (51 ohm/um) is twice what the routed tree
# shows. Its wires spread over M2 to M7 at about 24 ohm/um, and the values
# of M5 stand in for them.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives the macros a tree of their own, clocked well apart
# from the registers. Their clock pins are taken off the clock net here and
# joined to the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { utl::error FLW 930 "[$inst getName] has no clock" }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
utl::info FLW 931 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The wrapper's ICGx1 is too weak to drive a branch of the tree, so every
# gate would need two levels of buffers behind it and the tree would miss
# the insertion limit. Each gate takes the ICGx4 of the same function.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
    $inst swapMaster $gate_master
    incr gate_count
}
utl::info FLW 935 "$gate_count clock gates resized to [$gate_master getName]"
