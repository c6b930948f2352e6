# ============================================================================
# detail_place_post.tcl
# Placed design as DEF for the early checks
# ============================================================================

write_def $::env(RESULTS_DIR)/3_place.def
