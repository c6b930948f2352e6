# ============================================================================
# tau_block_faults.toml
# Planted faults of the released RTL, shared by the three base configurations
# ============================================================================

# These faults patch rtl/, which the base configurations read directly. An
# ECO configuration reads a patched copy of rtl/ in its build folder, so it
# plants the same patches with a build step that makes that copy again, in
# its own configuration. They stood in tau_block.toml up to release 1.3; the
# base configurations include both files, so their checks are unchanged.

# ----------------------------------------------------------------------------
# Planted faults of the RTL and the bench
# ----------------------------------------------------------------------------

# Four-state reset, res_tlast without reset
[[fault]]
name    = "result_last_without_reset"
patch   = "tests/faults/result_last_without_reset.patch"
command = "make reset-sim"
says    = "unknown control output: res_tlast=x"

# Result queue overflow with the fit check stuck true (review S1)
[[fault]]
patch = "tests/faults/queue_fit_ignored.patch"
fails = "bench"

# Model register sets clocked during a core reset (review S2)
[[fault]]
patch = "tests/faults/model_sets_open_in_reset.patch"
fails = "bench"

# Port flops reset together with the logic behind them (review R6)
[[fault]]
patch = "tests/faults/ready_reset_with_logic.patch"
fails = "bench"
