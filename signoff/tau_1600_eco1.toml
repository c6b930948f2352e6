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
# from the ECO's comparison with the base in run 47.
# begin except
except = [
    "_092786_", "_092799_", "_093983_", "_111878_",
    "_113745_", "_113750_", "_113751_", "_113752_",
    "_113753_", "_113754_", "_113755_", "_113756_",
    "_113757_", "_113758_", "_113759_", "_113760_",
    "_113765_", "_113766_", "_113767_", "_113768_",
    "_113769_", "_113770_", "_113771_", "_113772_",
    "_113773_", "_113774_", "_113775_", "_113776_",
    "_113777_", "_113778_", "_113779_", "_113780_",
    "_113781_", "_113782_", "_113783_", "_113784_",
    "_113785_", "_113786_", "_113787_", "_113788_",
    "_113789_", "_113790_", "_113791_", "_113792_",
    "_113793_", "_113794_", "_122976_", "_122977_",
    "_122979_", "_122980_", "_122984_", "_122992_",
    "_123354_", "_123355_", "_123356_", "_123357_",
    "_123358_", "_123359_", "_123360_", "_123361_",
    "_123362_", "_123363_", "_123364_", "_123365_",
    "_123366_", "_123367_", "_123368_", "_123369_",
    "_123370_", "_123371_", "_123372_", "_123373_",
    "_123374_", "_123375_", "_123376_", "_123377_",
    "_123378_", "_123379_", "_123380_", "_123381_",
    "_123382_", "_123383_", "_123384_", "_123385_",
    "_123386_", "_123387_", "_123388_", "_123389_",
    "_123390_", "_123391_", "_123392_", "_123393_",
    "_123394_", "_123395_", "_123396_", "_123397_",
    "_123398_", "_123399_", "_123400_", "_123401_",
    "_123402_", "_123403_", "_123404_", "_123405_",
    "_123406_", "_123407_", "_123408_", "_123409_",
    "_123410_", "_123411_", "_123476_", "_123490_",
    "_123491_", "_123555_", "_123556_", "_123557_",
    "_123606_", "_123607_", "_123635_", "_126410_",
    "_126786_", "_127787_", "hold8091", "hold8092",
    "hold8093", "hold8094", "hold8483", "hold8484",
    "hold8485", "hold8694", "remap7284", "u_control.u_weight_store.readback_*",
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
