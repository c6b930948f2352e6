# ============================================================================
# tau_1600_eco1.toml
# Sign-off configuration of ECO 1 on the 1.6 GHz grade
# ============================================================================

include = ["signoff/tau_1600_eco1.limits.toml", "signoff/tau_block.toml"]
design  = "eco/design_tau_1600_eco1.json"

[files]
synth = "build/tau_1600_eco1/flow/synth/tau.v"
def   = "build/tau_1600_eco1/flow/results/asap7/tau/1600/6_final.def"
gds   = "build/tau_1600_eco1/flow/results/asap7/tau/1600/6_final.gds"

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

# The planted faults of the released RTL (as for the base configurations),
# each followed by make's copy and patch of rtl/ into the ECO's sources.

# Four-state reset, res_tlast without reset
[[fault]]
name    = "result_last_without_reset"
patch   = "tests/faults/result_last_without_reset.patch"
build   = "make CONFIG=tau_1600_eco1 eco-source"
command = "make CONFIG=tau_1600_eco1 reset-sim"
says    = "unknown control output: res_tlast=x"

# Result queue overflow with the fit check stuck true (review S1)
[[fault]]
patch = "tests/faults/queue_fit_ignored.patch"
build = "make CONFIG=tau_1600_eco1 eco-source"
fails = "bench"

# Model register sets clocked during a core reset (review S2)
[[fault]]
patch = "tests/faults/model_sets_open_in_reset.patch"
build = "make CONFIG=tau_1600_eco1 eco-source"
fails = "bench"

# Port flops reset together with the logic behind them (review R6)
[[fault]]
patch = "tests/faults/ready_reset_with_logic.patch"
build = "make CONFIG=tau_1600_eco1 eco-source"
fails = "bench"

# Clock arrivals, one port register behind a delay cell in the final layout
[[fault]]
name    = "late_port_register"
build   = "make CONFIG=tau_1600_eco1 late-clock-report LATE_CLOCK_DIR=build/tau_1600_eco1/flow/reports/asap7/tau/1600"
command = "make CONFIG=tau_1600_eco1 clock-check"
says    = "FAIL  clk port registers at slow"
needs   = ["build/tau_1600_eco1/flow/results/asap7/tau/1600/6_final.odb", "build/tau_1600_eco1/flow/results/asap7/tau/1600/6_final.spef"]

# Layout, a result pin moved to the west edge of the final layout
[[fault]]
name    = "result_pin_west"
build   = "python3 tests/faults/damage_def.py pin-west build/tau_1600_eco1/flow/results/asap7/tau/1600/6_final.def res_tvalid"
command = "make CONFIG=tau_1600_eco1 layout-check"
says    = "res_tvalid on W, wanted E"
needs   = ["build/tau_1600_eco1/flow/results/asap7/tau/1600/6_final.def", "build/tau_1600_eco1/flow/results/asap7/tau/1600/scan_chains.txt"]

# Vt mix, every second logic cell of the final layout in SLVT
[[fault]]
name    = "half_slvt"
build   = "python3 tests/faults/damage_def.py slvt build/tau_1600_eco1/flow/results/asap7/tau/1600/6_final.def"
command = "make CONFIG=tau_1600_eco1 vt-mix"
says    = "vt_mix: FAIL slvt"
needs   = ["build/tau_1600_eco1/flow/results/asap7/tau/1600/6_final.def"]


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload runs at the grade's period, so that its activity is the grade's.
[power]
workload = "test=workload +period_ns=0.625"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO starts from the base's routed layout of release 1.3. Its new cells
# are placed around the locked start cells, and only nets whose pins changed
# are routed again.
[frozen]
start  = "build/tau_1600/flow/results/asap7/tau/1600/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The logic cells that the netlist update removed and the ECO's new flops.
# The list between the markers is written by eco/scripts/frozen_except.py
# from the ECO's comparison with the base in run 57.
# begin except
except = [
    "_092786_", "_092799_", "_093983_", "_111878_",
    "_113761_", "_113762_", "_113765_", "_113766_",
    "_113767_", "_113768_", "_122733_", "_122977_",
    "_122981_", "_122982_", "_122983_", "_122985_",
    "_122986_", "_122992_", "_123490_", "_123491_",
    "_126786_", "hold8694", "remap7284", "u_control.u_bridge.request_wmem*",
    "u_control.u_weight_store.readback_*",
]
# end except
reason = "ECO 1 replaces the gates of the changed cones and adds the read-back flops, which join the clock tree's leaves"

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
