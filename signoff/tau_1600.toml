# ============================================================================
# tau_1600.toml
# Sign-off configuration of the 1.6 GHz grade
# ============================================================================

include = ["signoff/tau_1600.limits.toml", "signoff/tau_block.toml", "signoff/tau_block_faults.toml"]
design  = "design.json"

[files]
synth = "build/tau_1600/flow/synth/tau.v"
def   = "build/tau_1600/flow/results/asap7/tau/1600/6_final.def"
gds   = "build/tau_1600/flow/results/asap7/tau/1600/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "625" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "625" }

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Clock arrivals, one port register behind a delay cell in the final layout
[[fault]]
name    = "late_port_register"
build   = "make CONFIG=tau_1600 late-clock-report LATE_CLOCK_DIR=build/tau_1600/flow/reports/asap7/tau/1600"
command = "make CONFIG=tau_1600 clock-check"
says    = "FAIL  clk port registers at slow"
needs   = ["build/tau_1600/flow/results/asap7/tau/1600/6_final.odb", "build/tau_1600/flow/results/asap7/tau/1600/6_final.spef"]

# Layout, a result pin moved to the west edge of the placed design
[[fault]]
name    = "result_pin_west"
build   = "python3 tests/faults/damage_def.py pin-west build/tau_1600/flow/results/asap7/tau/1600/3_place.def res_tvalid"
command = "make CONFIG=tau_1600 layout-check"
says    = "res_tvalid on W, wanted E"
needs   = ["build/tau_1600/flow/results/asap7/tau/1600/3_place.def", "build/tau_1600/flow/results/asap7/tau/1600/scan_chains.txt",
           "build/tau_1600/flow/results/asap7/tau/1600/scan_chains_placed.txt"]

# Vt mix, every second logic cell of the final layout in SLVT
[[fault]]
name    = "half_slvt"
build   = "python3 tests/faults/damage_def.py slvt build/tau_1600/flow/results/asap7/tau/1600/6_final.def"
command = "make CONFIG=tau_1600 vt-mix"
says    = "vt_mix: FAIL slvt"
needs   = ["build/tau_1600/flow/results/asap7/tau/1600/6_final.def"]


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload runs at the grade's period, so that its activity is the grade's.
[power]
workload = "test=workload +period_ns=0.625"
