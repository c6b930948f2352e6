# ============================================================================
# register_groups.tcl
# Worst setup slack by register group
# ============================================================================

# Endpoints are grouped by name, with bit and lane indices taken out, so each
# group is one pipeline register of the RTL.
proc report_register_groups {out} {
    with_output_to_variable text {
        report_checks -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
            -format end -digits 1
    }
    set worst [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} continue
        regsub {/[A-Za-z0-9_]+$} $endpoint {} group
        regsub {\$.*$} $group {} group
        regsub -all {\\?\[[0-9]+\\?\]} $group {[*]} group
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
        }
    }
    puts $out "== worst setup slack by register group at slow"
    foreach {group slack} [lsort -stride 2 -index 1 -real [dict get $worst]] {
        puts $out [format "%10.1f  %s" $slack $group]
    }
}
