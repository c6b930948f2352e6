# ============================================================================
# write_views.tcl
# Timing view and parasitics of one corner
# ============================================================================

set corner $::env(VIEWS_CORNER)
set views  $::env(VIEWS_DIR)
set model  $::env(VIEWS_CONFIG)_$corner
set cell   $::env(VIEWS_CELL)
set spef   $views/${cell}_$corner.spef

# ----------------------------------------------------------------------------
# Libraries of this corner
# ----------------------------------------------------------------------------

# Only one corner is loaded. With several in one session, every view takes
# the slow corner's clock-to-output, which hides hold misses at the top.
set library_lists [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
foreach library [concat $::env([dict get $library_lists $corner]) $::env(SRAM_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform's extraction rules hold one model, so the wires are the same
# at every corner. The header names the views' cell as the design.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef.written

set written [open $spef.written]
set stream  [open $spef w]
while {[gets $written line] >= 0} {
    if {[regsub {^\*DESIGN\s+"[^"]*"} $line "*DESIGN \"$cell\"" line]} {
        puts $stream $line
        break
    }
    puts $stream $line
}
if {[eof $written]} {
    puts "write_views: no *DESIGN line in the parasitics of $corner"
    exit 1
}
fcopy $written $stream
close $written
close $stream
file delete $spef.written
read_spef $spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The constraints are read with the built tree. Their copy has no
# set_driving_cell, since the model would count the driver into every arc.
# The flow's SCAN_EN_FREE is dropped, so that scan_en is held low as in the
# functional mode of sign-off.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name $model -cell_name $cell $views/$model.lib

# The model's area is the cell area inside the block. The block takes its
# whole outline in the chip, so the die area replaces it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]

set stream [open $views/$model.lib]
set text [read $stream]
close $stream
set area_pattern [string map [list CELL $cell] {(cell\s*\(\s*"?CELL"?\s*\)\s*\{\s*area\s*:\s*)[0-9.eE+-]+}]
if {![regsub $area_pattern $text "\\1[format %.4f $die_area]" text]} {
    puts "write_views: no area of the cell $cell in $model.lib"
    exit 1
}
set stream [open $views/$model.lib w]
puts -nonewline $stream $text
close $stream
