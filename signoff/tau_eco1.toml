# ============================================================================
# tau_eco1.toml
# Sign-off configuration of ECO 1 on the 1.47 GHz grade
# ============================================================================

include = ["signoff/tau_eco1.limits.toml", "signoff/tau_block.toml"]
design  = "eco/design_tau_eco1.json"

[files]
synth = "build/tau_eco1/flow/synth/tau.v"
def   = "build/tau_eco1/flow/results/asap7/tau/base/6_final.def"
gds   = "build/tau_eco1/flow/results/asap7/tau/base/6_final.gds"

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
build   = "make CONFIG=tau_eco1 late-clock-report LATE_CLOCK_DIR=build/tau_eco1/flow/reports/asap7/tau/base"
command = "make CONFIG=tau_eco1 clock-check"
says    = "FAIL  clk port registers at slow"
needs   = ["build/tau_eco1/flow/results/asap7/tau/base/6_final.odb", "build/tau_eco1/flow/results/asap7/tau/base/6_final.spef"]

# Layout, a result pin moved to the west edge of the final layout
[[fault]]
name    = "result_pin_west"
build   = "python3 tests/faults/damage_def.py pin-west build/tau_eco1/flow/results/asap7/tau/base/6_final.def res_tvalid"
command = "make CONFIG=tau_eco1 layout-check"
says    = "res_tvalid on W, wanted E"
needs   = ["build/tau_eco1/flow/results/asap7/tau/base/6_final.def", "build/tau_eco1/flow/results/asap7/tau/base/scan_chains.txt"]

# Vt mix, every second logic cell of the final layout in SLVT
[[fault]]
name    = "half_slvt"
build   = "python3 tests/faults/damage_def.py slvt build/tau_eco1/flow/results/asap7/tau/base/6_final.def"
command = "make CONFIG=tau_eco1 vt-mix"
says    = "vt_mix: FAIL slvt"
needs   = ["build/tau_eco1/flow/results/asap7/tau/base/6_final.def"]

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO starts from the base's routed layout of release 1.3. Its new cells
# are placed around the locked start cells, and only nets whose pins changed
# are routed again.
[frozen]
start  = "build/flow/results/asap7/tau/base/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The logic cells that the netlist update removed and the ECO's new flops.
# The list between the markers is written by eco/scripts/frozen_except.py
# from the ECO's comparison with the base in run 49.
# begin except
except = [
    "_108490_", "_108530_", "_108545_", "_108546_",
    "_108561_", "_108562_", "_108563_", "_108564_",
    "_108565_", "_108566_", "_108567_", "_108568_",
    "_108569_", "_108570_", "_108571_", "_108572_",
    "_108573_", "_108574_", "_108575_", "_108576_",
    "_108577_", "_108578_", "_108579_", "_108580_",
    "_108581_", "_108582_", "_108583_", "_108584_",
    "_120185_", "_120198_", "_120202_", "_120267_",
    "_120501_", "_120893_", "_120896_", "_120898_",
    "_120910_", "_120911_", "_120941_", "_121267_",
    "_121268_", "_121269_", "_121270_", "_121271_",
    "_121272_", "_121273_", "_121274_", "_121275_",
    "_121276_", "_121277_", "_121278_", "_121279_",
    "_121280_", "_121281_", "_121282_", "_121283_",
    "_121284_", "_121285_", "_121286_", "_121287_",
    "_121288_", "_121289_", "_121290_", "_121291_",
    "_121292_", "_121293_", "_121294_", "_121295_",
    "_121296_", "_121297_", "_121614_", "_121615_",
    "_121668_", "_121669_", "_122861_", "_123629_",
    "hold7811", "hold7812", "hold7813", "hold7866",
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
