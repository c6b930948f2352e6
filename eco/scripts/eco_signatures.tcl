# ============================================================================
# eco_signatures.tcl
# Random-vector signatures of logic cones
# ============================================================================

# A cone is evaluated on signature_bits random vectors at once, each signal
# held as one wide integer. Every startpoint (input port, register or macro
# output) draws its vector from a hash of its name, so that sessions on two
# netlists with the same registers draw the same inputs. The read-back
# decode is true in about one vector of 1,200, so the width is kept large.

set ::signature_bits 16384
set ::signature_mask [expr {(1 << $::signature_bits) - 1}]
array set ::signature_functions {}
array set ::signature_values {}

# FNV-1a, 64 bits
proc signature_hash {text} {
    set hash 0xcbf29ce484222325
    foreach char [split $text ""] {
        set hash [expr {(($hash ^ [scan $char %c]) * 0x100000001b3) & 0xffffffffffffffff}]
    }
    return $hash
}

# splitmix64 from the hash of the name
proc signature_draw {name} {
    set state [signature_hash $name]
    set value 0
    for {set word 0} {$word < $::signature_bits / 64} {incr word} {
        set state [expr {($state + 0x9e3779b97f4a7c15) & 0xffffffffffffffff}]
        set z [expr {(($state ^ ($state >> 30)) * 0xbf58476d1ce4e5b9) & 0xffffffffffffffff}]
        set z [expr {(($z ^ ($z >> 27)) * 0x94d049bb133111eb) & 0xffffffffffffffff}]
        set value [expr {($value << 64) | ($z ^ ($z >> 31))}]
    }
    return $value
}

# Liberty function of an output pin as a Tcl expression over $in(PIN), or
# empty for a register, latch, clock gate or macro output
proc signature_function {master pin} {
    set key $master/$pin
    if {[info exists ::signature_functions($key)]} {
        return $::signature_functions($key)
    }
    set text ""
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin ne ""} {
        set function [string trim [get_property $lib_pin function]]
        set inputs [lmap lib_input [get_lib_pins -quiet */$master/*] {
            expr {[get_property $lib_input direction] eq "input" ? [get_property $lib_input name] : [continue]}
        }]
        set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
        set combinational [expr {$function ne ""}]
        foreach name $names {
            if {$name ni $inputs} { set combinational 0 }
        }
        if {$combinational} {
            set text [string map {! ~ * & + |} $function]
            regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$in(&)} text
            regsub -all {(^|[^A-Za-z0-9_)])1($|[^A-Za-z0-9_(])} $text {\1$::signature_mask\2} text
        }
    }
    set ::signature_functions($key) $text
    return $text
}

proc signature_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set key [$net getName]
    if {[info exists ::signature_values($key)]} {
        return $::signature_values($key)
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            break
        }
    }
    if {$driver eq ""} {
        set value 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set value [signature_draw "port [$bterm getName]"] }
        }
    } else {
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        set function [signature_function [[$inst getMaster] getName] $pin]
        if {$function eq ""} {
            set value [signature_draw "[$inst getName]/$pin"]
        } else {
            array set in {}
            foreach {- name} [regexp -all -inline {\$in\(([A-Za-z0-9_]+)\)} $function] {
                if {![info exists in($name)]} {
                    set in($name) [signature_net [[$inst findITerm $name] getNet]]
                }
            }
            set value [expr {[expr $function] & $::signature_mask}]
        }
    }
    set ::signature_values($key) $value
    return $value
}

# Signature of the signal at an input pin (INST/PIN) or output port
proc signature_pin {name} {
    set block [ord::get_db_block]
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            error "signature: no pin $name"
        }
        return [signature_net [[$inst findITerm $pin] getNet]]
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "signature: no port $name"
    }
    return [signature_net [$bterm getNet]]
}

proc signature_clear {} {
    array unset ::signature_values
    array set ::signature_values {}
}

# Vectors on which two signatures differ
proc signature_differences {first second} {
    set bits [expr {$first ^ $second}]
    set count 0
    while {$bits} {
        set word [expr {$bits & 0xffffffffffffffff}]
        while {$word} {
            set word [expr {$word & ($word - 1)}]
            incr count
        }
        set bits [expr {$bits >> 64}]
    }
    return $count
}

# Pins whose signatures the target records: the inputs of every register,
# clock gate and macro under the patched unit, and every output port
proc signature_endpoints {prefix} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match $prefix [$inst getName]]} continue
        if {![$master isBlock] && ![regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK clk SE SI}} continue
            lappend pins "[$inst getName]/$pin"
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
            lappend pins [$bterm getName]
        }
    }
    return $pins
}
