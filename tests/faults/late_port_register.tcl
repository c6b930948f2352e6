# ============================================================================
# late_port_register.tcl
# One port register's clock delayed in the final layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_report.tcl

# ----------------------------------------------------------------------------
# Final layout with its extracted parasitics
# ----------------------------------------------------------------------------

load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ----------------------------------------------------------------------------
# Delay cell on the clock pin of one port register
# ----------------------------------------------------------------------------

# The port register that the clock reaches latest at the slow corner takes
# the delay cell, so that it leaves the window wherever the schedule puts
# the port registers (the stream input registers clock about 15 ps before
# the mean).
set port_names [port_registers]
set chosen ""
dict for {pin time} [dict get [clock_arrivals clk slow] slow] {
    set name [file dirname $pin]
    if {$name ni $port_names} continue
    if {$chosen eq "" || $time > $latest} {
        set chosen $name
        set latest $time
    }
}
if {$chosen == ""} {
    error "no port register on clk"
}

set block [ord::get_db_block]
set register [$block findInst $chosen]
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
puts "delaying the clock of $chosen on [$clock_net getName]"

# The delay cell is placed on the register's own site and its pins stay
# unrouted, so only their pin loads count.
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set delay_cell [odb::dbInst_create $block $delay_master late_clock_delay]
set delayed_net [odb::dbNet_create $block late_clock_net]
$delayed_net setSigType CLOCK
lassign [$register getLocation] x y
$delay_cell setLocation $x $y
$delay_cell setPlacementStatus PLACED
$clock_pin disconnect
[$delay_cell findITerm A] connect $clock_net
[$delay_cell findITerm Y] connect $delayed_net
$clock_pin connect $delayed_net

# ----------------------------------------------------------------------------
# Arrival report, as the final stage writes it
# ----------------------------------------------------------------------------

set report $::env(LATE_CLOCK_DIR)/6_clock_arrivals.rpt
report_clock_arrivals $report
puts "wrote $report"
