# ============================================================================
# tau_l4.toml
# Sign-off configuration of the four-lane derivative, 1.47 GHz
# ============================================================================

include = ["signoff/tau_l4.limits.toml", "signoff/tau_block.toml", "signoff/tau_block_faults.toml"]
design  = "design_tau_l4.json"

[files]
synth = "build/tau_l4/flow/synth/tau.v"
def   = "build/tau_l4/flow/results/asap7/tau/l4/6_final.def"
gds   = "build/tau_l4/flow/results/asap7/tau/l4/6_final.gds"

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
build   = "make CONFIG=tau_l4 late-clock-report LATE_CLOCK_DIR=build/tau_l4/flow/reports/asap7/tau/l4"
command = "make CONFIG=tau_l4 clock-check"
says    = "FAIL  clk port registers at slow"
needs   = ["build/tau_l4/flow/results/asap7/tau/l4/6_final.odb", "build/tau_l4/flow/results/asap7/tau/l4/6_final.spef"]

# Layout, a result pin moved to the west edge of the placed design
[[fault]]
name    = "result_pin_west"
build   = "python3 tests/faults/damage_def.py pin-west build/tau_l4/flow/results/asap7/tau/l4/3_place.def res_tvalid"
command = "make CONFIG=tau_l4 layout-check"
says    = "res_tvalid on W, wanted E"
needs   = ["build/tau_l4/flow/results/asap7/tau/l4/3_place.def", "build/tau_l4/flow/results/asap7/tau/l4/scan_chains.txt",
           "build/tau_l4/flow/results/asap7/tau/l4/scan_chains_placed.txt"]

# Vt mix, every second logic cell of the final layout in SLVT
[[fault]]
name    = "half_slvt"
build   = "python3 tests/faults/damage_def.py slvt build/tau_l4/flow/results/asap7/tau/l4/6_final.def"
command = "make CONFIG=tau_l4 vt-mix"
says    = "vt_mix: FAIL slvt"
needs   = ["build/tau_l4/flow/results/asap7/tau/l4/6_final.def"]
