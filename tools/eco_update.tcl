# ============================================================================
# eco_update.tcl
# Router's own netlist update and incremental routing
# ============================================================================

# The ECO script sources this file. Each procedure stands for one step that
# the open tools lack or do otherwise, so that another router can take its
# place behind the same names.

# Registers, clock gates, macros and output ports take their inputs from the
# patched netlist, and cells that still serve stay. New cells get a nearby
# place, not a legal one, and the changed nets lose their detailed wires.
proc eco_update_netlist {netlist} {
    update_netlist $netlist
}

# The repair of the patch runs at high effort or above, which buffers and
# sizes along the read-back's select paths where normal effort took every
# step back, and prices area low, since the patch is a few hundred cells in
# a full block. Cones are rebuilt from their own leaves only, the router's
# setting below high effort: with logic written anew from nearby nets, the
# equivalence check of the routed netlist found no answer within its budget.
proc eco_repair_begin {effort} {
    set_effort $effort
    set_opt_config -area_per_period 30 -keep_cones 1
}

proc eco_repair_end {} {
    set_effort normal
}

# A round of repair is a trial, which the ECO script keeps or takes back
# with its wiring and parasitics.
proc eco_trial_begin {} {
    begin_trial
}

proc eco_trial_end {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}

# Opens, dead ends and rings of the wiring, by metal alone
proc eco_wiring_faults {} {
    check_wiring
}
