# ============================================================================
# eco_chains.tcl
# Clock leaves and scan chains of a routed database
# ============================================================================

proc is_repeater {master_name} {
    return [regexp {^(BUF|HB[0-9]|INV|CKINV)} $master_name]
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Header lines and {line names} of each chain of a chain file
proc read_chain_file {path} {
    set in [open $path]
    set header {}
    set chains {}
    foreach line [split [read $in] \n] {
        if {[string match "#*" $line]} {
            lappend header $line
        } elseif {[regexp {^chain } $line]} {
            lappend chains [list $line {}]
        } elseif {[string trim $line] ni {"" end}} {
            lset chains end 1 [concat [lindex $chains end 1] [list [string trim $line]]]
        }
    }
    close $in
    return [list $header $chains]
}

# Port or clock gate that a clock net comes from, through repeaters
proc clock_source {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} { return [list gate [$inst getName]] }
        if {![is_repeater $master_name]} break
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Clock port at the root, through repeaters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set source [clock_source $net]
        if {[lindex $source 0] ne "gate"} { return [lindex $source 1] }
        set net [[[[ord::get_db_block] findInst [lindex $source 1]] findITerm CLK] getNet]
    }
    return ""
}

# Nets below a clock source, through repeaters but not through clock gates,
# that drive register clock pins, each as {net x y registers sinks}: the
# centre and count of those registers that the dict known holds, and the
# count of all its loads
proc clock_leaves {source known} {
    set block [ord::get_db_block]
    lassign $source kind name
    if {$kind eq "port"} {
        set root [[$block findBTerm $name] getNet]
    } else {
        set root [[[$block findInst $name] findITerm GCLK] getNet]
    }
    set leaves {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set registers 0
            set sinks 0
            set x 0
            set y 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                incr sinks
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                if {[regexp {^(SDF|DFF)} $master_name]} {
                    if {![dict exists $known [$inst getName]]} continue
                    set box [$inst getBBox]
                    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr registers
                } elseif {[is_repeater $master_name]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
            if {$registers} {
                lappend leaves [list $net [expr {$x / $registers}] [expr {$y / $registers}] $registers $sinks]
            }
        }
        set frontier $next
    }
    return $leaves
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Midway between the early and late rising arrival at a clock pin at FF,
# as the chain reorder after the tree reads it
proc leaf_arrival {inst} {
    set pin [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
    with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
    if {![regexp {\((clk|clk_csr) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "eco: no clock arrival at [$inst getName]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Pins on the way from a net to the next chain element: every SI pin and
# scan output port reached through repeaters, with the inversions on the way
proc chain_successors {net} {
    set found {}
    set frontier [list [list $net 0]]
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item net inversions
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm $inversions] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $iterm $inversions]
                } elseif {[is_repeater $master_name]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$inversions + [string match *INV* $master_name]}]]
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Chains as the database wires them, from each scan input port to its
# output port: {index clock length inversions scan_in scan_out names}
proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set scan_in "scan_in\[$index\]"
        set scan_out "scan_out\[$index\]"
        set net [[$block findBTerm $scan_in] getNet]
        set names {}
        set inversions 0
        while {1} {
            set flops {}
            set ports {}
            foreach item [chain_successors $net] {
                lassign $item kind object count
                if {$kind eq "flop"} { lappend flops [list $object $count] }
                if {$kind eq "port" && [$object getName] eq $scan_out} { lappend ports $count }
            }
            if {[llength $flops] == 1} {
                lassign [lindex $flops 0] iterm count
                set inst [$iterm getInst]
                if {[$inst getName] in $names} { error "eco: chain $index loops at [$inst getName]" }
                lappend names [$inst getName]
                incr inversions [expr {$count + 1}]
                set net [[$inst findITerm QN] getNet]
            } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
                incr inversions [lindex $ports 0]
                break
            } else {
                error "eco: chain $index branches or ends after [llength $names] flops ([llength $flops] SI pins, [llength $ports] outputs)"
            }
        }
        set clock [clock_root [[[$block findInst [lindex $names 0]] findITerm CLK] getNet]]
        lappend chains [list $index $clock [llength $names] $inversions $scan_in $scan_out $names]
    }
    return $chains
}

proc write_chain_file {path chains} {
    set out [open $path w]
    puts $out "# chain clock length inversions scan_in scan_out, then the flops from scan_in"
    foreach chain $chains {
        lassign $chain index clock length inversions scan_in scan_out names
        puts $out "chain $index $clock $length $inversions $scan_in $scan_out"
        foreach name $names {
            puts $out "  $name"
        }
        puts $out "end"
    }
    close $out
}
