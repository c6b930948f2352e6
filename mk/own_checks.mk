# ============================================================================
# own_checks.mk
# Own sign-off scripts, run after the sign-off command
# ============================================================================

# Included by the Makefile after tools/tools.mk, which sets FLOW_RESULTS
include tools/own_tools.mk

OWN_WORK          = $(BUILD_ROOT)/own
OWN_OPENROAD      = openroad -exit -no_init -threads 4
FINAL_DEF        ?= $(FLOW_RESULTS)/6_final.def
PRE_RECOVERY_DEF ?= $(FLOW_RESULTS)/5_3_fillcell.def

# The placed design and its chains. An ECO has no placement stage of its
# own, so its final layout stands for both.
PLACED_DEF       ?= $(FLOW_RESULTS)/3_place.def
PLACED_CHAINS    ?= $(FLOW_RESULTS)/scan_chains_placed.txt
SYNTH_NETLIST    ?= $(SYNTHESIS_NETLIST)

.PHONY: own-checks own-negative reset-sim vt-mix leakage-before utilization utilization-final \
        reset-sim-negative vt-mix-negative utilization-negative late-clock-report

own-checks: reset-sim vt-mix leakage-before utilization utilization-final

own-negative: reset-sim-negative vt-mix-negative utilization-negative spare-report-negative

# ----------------------------------------------------------------------------
# Reset from unknown and random states
# ----------------------------------------------------------------------------

reset-sim:
	tclsh tests/reset/reset_sim.tcl -work $(OWN_WORK)/reset $(RESET_SIM_ARGS) -defines "$(RTL_DEFINES)"

# A stream ready flop without reset, in a copy of the RTL
reset-sim-negative:
	tclsh tests/reset/reset_sim.tcl -work $(OWN_WORK)/reset_fault -fault $(RESET_SIM_ARGS) -defines "$(RTL_DEFINES)"

# ----------------------------------------------------------------------------
# Vt mix and leakage at TT
# ----------------------------------------------------------------------------

vt-mix:
	mkdir -p $(OWN_WORK)/vt
	VT_DEF=$(FINAL_DEF) $(OWN_OPENROAD) scripts/vt_mix.tcl > $(OWN_WORK)/vt/final.log 2>&1; \
	    status=$$?; sed -n '/^vt_mix: design/,$$p' $(OWN_WORK)/vt/final.log | grep -v '^\['; exit $$status

# The mix is judged after recovery only, so the limits are opened here
leakage-before:
	mkdir -p $(OWN_WORK)/vt
	VT_DEF=$(PRE_RECOVERY_DEF) VT_SLVT_MAX=100 VT_RVT_MIN=0 $(OWN_OPENROAD) scripts/vt_mix.tcl \
	    > $(OWN_WORK)/vt/before.log 2>&1; \
	    status=$$?; sed -n '/^vt_mix: design/,$$p' $(OWN_WORK)/vt/before.log | grep -v '^\['; exit $$status

# Every counted cell swapped to SLVT in memory
vt-mix-negative:
	mkdir -p $(OWN_WORK)/vt
	VT_BREAK=1 VT_DEF=$(FINAL_DEF) $(OWN_OPENROAD) scripts/vt_mix.tcl > $(OWN_WORK)/vt/break.log 2>&1; \
	    status=$$?; grep '^vt_mix: \(FAIL\|PASS\)' $(OWN_WORK)/vt/break.log; exit $$status

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The 63% target holds for the first placement, so the final layout is only
# reported.
utilization:
	mkdir -p $(OWN_WORK)/util
	UTIL_DEF=$(PLACED_DEF) UTIL_NETLIST=$(SYNTH_NETLIST) $(OWN_OPENROAD) scripts/utilization.tcl \
	    > $(OWN_WORK)/util/place.log 2>&1; \
	    status=$$?; sed -n '/^utilization: design/,$$p' $(OWN_WORK)/util/place.log | grep -v '^\['; exit $$status

utilization-final:
	mkdir -p $(OWN_WORK)/util
	UTIL_DEF=$(FINAL_DEF) UTIL_TARGET=none $(OWN_OPENROAD) scripts/utilization.tcl > $(OWN_WORK)/util/final.log 2>&1; \
	    status=$$?; sed -n '/^utilization: design/,$$p' $(OWN_WORK)/util/final.log | grep -v '^\['; exit $$status

# Core height halved in memory
utilization-negative:
	mkdir -p $(OWN_WORK)/util
	UTIL_BREAK=1 UTIL_DEF=$(FLOW_RESULTS)/3_place.def $(OWN_OPENROAD) scripts/utilization.tcl \
	    > $(OWN_WORK)/util/break.log 2>&1; \
	    status=$$?; grep '^utilization: \(FAIL\|PASS\)' $(OWN_WORK)/util/break.log; exit $$status

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# The final arrival report again, with one port register's clock behind a
# delay cell. It goes to its own folder unless LATE_CLOCK_DIR names another,
# as the fault run does in its copy of the build. The report is removed
# first, so its presence proves that the run finished.
LATE_CLOCK_DIR ?= $(OWN_WORK)/late_clock

late-clock-report:
	mkdir -p $(LATE_CLOCK_DIR)
	rm -f $(LATE_CLOCK_DIR)/6_clock_arrivals.rpt
	LATE_CLOCK_DIR=$(abspath $(LATE_CLOCK_DIR)) $(FLOW_MAKE) run LOG_DIR=$(abspath $(LATE_CLOCK_DIR)) \
	    RUN_SCRIPT=$(PROJECT_ROOT)/tests/faults/late_port_register.tcl RUN_LOG_NAME_STEM=late_clock > /dev/null
	grep -h "^delaying" $(LATE_CLOCK_DIR)/late_clock.log
	test -s $(LATE_CLOCK_DIR)/6_clock_arrivals.rpt
