# ============================================================================
# write_layout_views.tcl
# Abstract, netlist and constraints of the routed block
# ============================================================================

set views $::env(VIEWS_DIR)

foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(SRAM_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The abstract blocks every layer that the block uses. Only the signal
# layers keep their blockage, because M8 and M9 carry the chip grid, with the
# supply pins on M9, and the implant layers are no concern of the router.
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
write_abstract_lef -bloat_occupied_layers $views/tau_all_layers.lef

set full_abstract [open $views/tau_all_layers.lef]
set abstract [open $views/tau.lef w]
set in_obstruction 0
set keep 1
while {[gets $full_abstract line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer [[ord::get_db_tech] findLayer $name]
        set keep [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level}]
    }
    if {$keep} {
        puts $abstract $line
    }
}
close $full_abstract
close $abstract
file delete $views/tau_all_layers.lef

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, fill and decap have supply pins only
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views/tau.v

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the routed tree, so
# the functional constraints are read at the slow corner and written out
# with their reference pins resolved.
read_spef $views/tau_slow.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_FUNC_SDC)
write_sdc $views/tau.sdc
