# ============================================================================
# tau_l4_eco1.toml
# Sign-off configuration of ECO 1 on the four-lane derivative
# ============================================================================

include = ["signoff/tau_l4_eco1.limits.toml", "signoff/tau_block.toml"]
design  = "eco/design_tau_l4_eco1.json"

[files]
synth = "build/tau_l4_eco1/flow/synth/tau.v"
def   = "build/tau_l4_eco1/flow/results/asap7/tau/l4/6_final.def"
gds   = "build/tau_l4_eco1/flow/results/asap7/tau/l4/6_final.gds"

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
build   = "make CONFIG=tau_l4_eco1 late-clock-report LATE_CLOCK_DIR=build/tau_l4_eco1/flow/reports/asap7/tau/l4"
command = "make CONFIG=tau_l4_eco1 clock-check"
says    = "FAIL  clk port registers at slow"
needs   = ["build/tau_l4_eco1/flow/results/asap7/tau/l4/6_final.odb", "build/tau_l4_eco1/flow/results/asap7/tau/l4/6_final.spef"]

# Layout, a result pin moved to the west edge of the final layout
[[fault]]
name    = "result_pin_west"
build   = "python3 tests/faults/damage_def.py pin-west build/tau_l4_eco1/flow/results/asap7/tau/l4/6_final.def res_tvalid"
command = "make CONFIG=tau_l4_eco1 layout-check"
says    = "res_tvalid on W, wanted E"
needs   = ["build/tau_l4_eco1/flow/results/asap7/tau/l4/6_final.def", "build/tau_l4_eco1/flow/results/asap7/tau/l4/scan_chains.txt"]

# Vt mix, every second logic cell of the final layout in SLVT
[[fault]]
name    = "half_slvt"
build   = "python3 tests/faults/damage_def.py slvt build/tau_l4_eco1/flow/results/asap7/tau/l4/6_final.def"
command = "make CONFIG=tau_l4_eco1 vt-mix"
says    = "vt_mix: FAIL slvt"
needs   = ["build/tau_l4_eco1/flow/results/asap7/tau/l4/6_final.def"]

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO starts from the base's routed layout of release 1.3. Its new cells
# are placed around the locked start cells, and only nets whose pins changed
# are routed again.
[frozen]
start  = "build/tau_l4/flow/results/asap7/tau/l4/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# No start cell moves, and the patch stays under 1,000 added cells.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 999
