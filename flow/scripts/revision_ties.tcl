# ============================================================================
# revision_ties.tcl
# The ID revision's tie cells kept from the flow's repairs
# ============================================================================

# Sourced before the flow splits tie cells by load. The eight tie cells of
# the ID revision (tau_revision in the RTL) and their nets are kept
# (dont_touch), so that no repair splits, moves into logic or removes them
# and a fix in metal alone can still rewire each bit.
set revision_ties {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_control.u_regs.u_revision.*u_tie" [$inst getName]]} {
        lappend revision_ties $inst
    }
}
if {[llength $revision_ties] != 8} {
    utl::error FLW 966 "revision_ties: [llength $revision_ties] tie cells of the ID revision, expected 8"
}
foreach inst $revision_ties {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}
utl::info FLW 967 "revision_ties: [llength $revision_ties] tie cells of the ID revision kept"
