# ============================================================================
# footprint.tcl
# Kept cells and pins, ahead of the flow's tie repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/revision_ties.tcl
source $::env(PROJECT_ROOT)/flow/scripts/pins.tcl
