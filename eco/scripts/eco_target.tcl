# ============================================================================
# eco_target.tcl
# Patched netlist with the base's scan chains
# ============================================================================

# The router's netlist update pairs registers by name and takes each input
# of a register from the netlist that it is given. The patched synthesis has
# plain flops and no chains, so its flops are swapped and stitched here in
# the order of the base's chain file first. A flop that the base lacks keeps
# SI open and is placed in a chain after the update.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(SYNTHESIS_NETLIST)
link_design $::env(DESIGN_NAME)

source $::env(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
source $::env(PROJECT_ROOT)/eco/scripts/eco_chains.tcl
source $::env(PROJECT_ROOT)/eco/scripts/eco_signatures.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains of the base
# ----------------------------------------------------------------------------

lassign [read_chain_file $::env(ECO_BASE_RESULTS)/scan_chains.txt] header chains
foreach chain $chains {
    lassign $chain line names
    lassign $line - index clock length inversions scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_target: $name of chain $index is not in the patched netlist"
        }
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_scan_q"]
            $output connect $net
        }
    }

    # Synthesis drives each scan output from a constant through a buffer,
    # which now takes the last flop.
    set driver [[[$block findBTerm $scan_out] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "eco_target: $scan_out is not driven by a buffer"
    }
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
}

# ----------------------------------------------------------------------------
# New flops and their clock sources
# ----------------------------------------------------------------------------

set new_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend new_flops $inst
    }
}

set out [open $::env(ECO_TARGET_FILE) w]
foreach inst $new_flops {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    puts $out [list flop [$inst getName] $source]
    puts "eco_target: new flop [$inst getName], clocked from $source"
}

# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

set start [clock seconds]
set pins [signature_endpoints $::env(ECO_SIGNATURE_SCOPE)]
foreach pin $pins {
    puts $out [list signature $pin [signature_hash [format %llx [signature_pin $pin]]]]
}
close $out
puts [format "eco_target: signatures of %d pins on %d vectors in %d s" [llength $pins] $::signature_bits \
    [expr {[clock seconds] - $start}]]

write_verilog $::env(ECO_TARGET)
