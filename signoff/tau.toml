# ============================================================================
# tau.toml
# Sign-off configuration of the 1.47 GHz grade
# ============================================================================

include = ["signoff/tau.limits.toml", "signoff/tau_block.toml", "signoff/tau_block_faults.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/tau.v"
def   = "build/flow/results/asap7/tau/base/6_final.def"
gds   = "build/flow/results/asap7/tau/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Clock arrivals, one port register behind a delay cell in the final layout
[[fault]]
name    = "late_port_register"
build   = "make late-clock-report LATE_CLOCK_DIR=build/flow/reports/asap7/tau/base"
command = "make clock-check"
says    = "FAIL  clk port registers at slow"
needs   = ["build/flow/results/asap7/tau/base/6_final.odb", "build/flow/results/asap7/tau/base/6_final.spef"]

# Layout, a result pin moved to the west edge of the placed design
[[fault]]
name    = "result_pin_west"
build   = "python3 tests/faults/damage_def.py pin-west build/flow/results/asap7/tau/base/3_place.def res_tvalid"
command = "make layout-check"
says    = "res_tvalid on W, wanted E"
needs   = ["build/flow/results/asap7/tau/base/3_place.def", "build/flow/results/asap7/tau/base/scan_chains.txt",
           "build/flow/results/asap7/tau/base/scan_chains_placed.txt"]

# Vt mix, every second logic cell of the final layout in SLVT
[[fault]]
name    = "half_slvt"
build   = "python3 tests/faults/damage_def.py slvt build/flow/results/asap7/tau/base/6_final.def"
command = "make vt-mix"
says    = "vt_mix: FAIL slvt"
needs   = ["build/flow/results/asap7/tau/base/6_final.def"]

