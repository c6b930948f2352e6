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
# The logic cells that the netlist update removed and the ECO's new flops.
# The list between the markers is written by eco/scripts/frozen_except.py
# from the ECO's comparison with the base in run 50.
# begin except
except = [
    "_106492_", "_126221_", "_126226_", "_126236_",
    "_126237_", "_126238_", "_126239_", "_126240_",
    "_126241_", "_132092_", "_132185_", "_147440_",
    "_147441_", "_147442_", "_147443_", "_147444_",
    "_147445_", "_147446_", "_147447_", "_147448_",
    "_147449_", "_147450_", "_147451_", "_147452_",
    "_147453_", "_147454_", "_147455_", "_147456_",
    "_147457_", "_147458_", "_147459_", "_147460_",
    "_147461_", "_147462_", "_147463_", "_147464_",
    "_147465_", "_147467_", "_147468_", "_147469_",
    "_147470_", "_147471_", "_147472_", "_147473_",
    "_147474_", "_147475_", "_147476_", "_147723_",
    "_147724_", "_147725_", "_147726_", "_147727_",
    "_147938_", "_147939_", "_147940_", "_147941_",
    "_147942_", "_147943_", "_147944_", "_147945_",
    "_147946_", "_147947_", "_147948_", "_147949_",
    "_147950_", "_147951_", "_147952_", "_147953_",
    "_147954_", "_147955_", "_147956_", "_147957_",
    "_147958_", "_147959_", "_147996_", "_148112_",
    "_148113_", "_148468_", "_148838_", "_149730_",
    "_149731_", "_149732_", "_149733_", "_155527_",
    "_155843_", "_155844_", "_155845_", "_155846_",
    "_155847_", "_155932_", "_155933_", "_156334_",
    "_156335_", "_156337_", "_156338_", "_156359_",
    "_156585_", "_156586_", "_156587_", "_158353_",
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
