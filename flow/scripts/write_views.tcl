# ============================================================================
# write_views.tcl
# Timing view and parasitics of one corner
# ============================================================================

set corner $::env(VIEWS_CORNER)
set views  $::env(VIEWS_DIR)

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
# at every corner.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/tau_$corner.spef
read_spef $views/tau_$corner.spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The constraints are read with the built tree. Their copy has no
# set_driving_cell, since the model would count the driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name tau_$corner -cell_name tau $views/tau_$corner.lib
