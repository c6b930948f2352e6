# ============================================================================
# Makefile
# Build, test and sign-off targets of the tau block
# ============================================================================

# Synthesis and layout stages (synth, floorplan, place, cts, route, final),
# equivalence (equiv), the own checks after sign-off (own-checks) and the
# hand-off views (views), for the configuration that CONFIG names
include mk/configs.mk
include mk/eco.mk
include tools/tools.mk
include tools/equiv.mk
include tools/fold.mk
include mk/own_checks.mk
include mk/spares.mk
include mk/views.mk
# The ECO's rules replace the flow's routed and final databases, so they
# apply to an ECO configuration alone.
ifneq ($(ECO_NAME),)
include mk/eco_layout.mk
endif

FLOW_LOGS = $(FLOW_WORK)/logs/asap7/tau/$(FLOW_VARIANT)

.PHONY: test bench flow early layout-check layout-check-negative layout-check-final routed-check flow-gate lane-spread lane-spread-negative lane-trial unit-report \
        clock-check scan-shift scan-shift-negative \
        path-report hold-terms setup-terms vt-budget ci ci-layout signoff clean

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/$(CONFIG)_bench

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/$(CONFIG)_test

# ----------------------------------------------------------------------------
# Layout, one pass through every stage
# ----------------------------------------------------------------------------

# An ECO configuration's layout is the ECO on its base's routed database,
# which must be built first (make CONFIG=BASE flow).
flow:
ifeq ($(ECO_NAME),)
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) route
	$(MAKE) final
else
	$(MAKE) eco-source
	$(MAKE) eco-layout
endif
	$(MAKE) final-image

# ----------------------------------------------------------------------------
# Checks of the layout
# ----------------------------------------------------------------------------

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/$(CONFIG)_early

layout-check:
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_SETTINGS="$(FLOW_VARIANT_SETTINGS) $(FLOW_CONFIG)" \
	LAYOUT_CHAINS=$(PLACED_CHAINS) \
	    openroad -exit -no_init scripts/check_layout.tcl

# The placed layout with the result macro turned, a result pin moved west,
# a chain cut and a revision tie taken off its net in memory, which the check
# must catch, spares passed over
layout-check-negative:
	LAYOUT_BREAK=1 LAYOUT_DEF=$(PLACED_DEF) LAYOUT_SETTINGS="$(FLOW_VARIANT_SETTINGS) $(FLOW_CONFIG)" \
	LAYOUT_CHAINS=$(PLACED_CHAINS) \
	    openroad -exit -no_init scripts/check_layout.tcl

# The same checks on the final layout, with the chains as the tree reordered them
layout-check-final:
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SETTINGS="$(FLOW_VARIANT_SETTINGS) $(FLOW_CONFIG)" \
	LAYOUT_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
	    openroad -exit -no_init scripts/check_layout.tcl

routed-check:
	ROUTED_ODB=$(FLOW_RESULTS)/6_final.odb $(OPENROAD_EXE) -exit -no_init scripts/check_routed.tcl

flow-gate:
	python3 scripts/flow_gate.py $(FLOW_LOGS) --pending signoff/pending $(FLOW_GATE_ARGS)

# Cells, area, box and side of each lane in a placed database. A share
# below LANE_SPREAD_MIN_SHARE (percent), where set, fails.
LANE_SPREAD_DB ?= 3_place.odb
LANE_SPREAD     = $(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/lane_spread.tcl

lane-spread:
	rm -f $(FLOW_REPORTS)/3_lane_spread.rpt
	$(LANE_SPREAD) RUN_LOG_NAME_STEM=3_lane_spread LANE_SPREAD_DB=$(LANE_SPREAD_DB) \
	    LANE_SPREAD_REPORT=$(FLOW_REPORTS)/3_lane_spread.rpt > /dev/null; \
	    status=$$?; grep -h "^lane_spread: \(lane\|PASS\|FAIL\)" $(FLOW_REPORTS)/3_lane_spread.rpt; exit $$status

# Slack of the broadcasts, the result writer and the pooling accumulators,
# the trial global route and the lane spread of a trial placement
lane-trial:
	$(MAKE) --no-print-directory place-report > /dev/null
	-$(MAKE) --no-print-directory lane-spread > /dev/null
	python3 scripts/lane_trial.py $(FLOW_REPORTS)/3_placed_timing.rpt $(FLOW_LOGS)/3_report.log \
	    $(FLOW_REPORTS)/3_lane_spread.rpt

# Cells, registers and cell area by unit, synthesized and placed
UNITS = $(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_units.tcl

unit-report:
	$(UNITS) RUN_LOG_NAME_STEM=1_units UNITS_DB=1_synth.odb UNITS_REPORT=$(FLOW_REPORTS)/1_units.rpt > /dev/null
	$(UNITS) RUN_LOG_NAME_STEM=3_units UNITS_DB=3_place.odb UNITS_REPORT=$(FLOW_REPORTS)/3_units.rpt > /dev/null
	paste $(FLOW_REPORTS)/1_units.rpt $(FLOW_REPORTS)/3_units.rpt

# Lane 0 mirrored east of the weight macro in a copy of the placement. The
# check must fail with none of lane 0 left west of the macro.
LANE_EAST_DIR = $(abspath $(BUILD_ROOT))/faults/lane_east

lane-spread-negative:
	mkdir -p $(LANE_EAST_DIR)
	rm -f $(LANE_EAST_DIR)/3_place.odb $(LANE_EAST_DIR)/lane_spread.rpt
	LANE_EAST_DB=$(LANE_EAST_DIR)/3_place.odb $(FLOW_MAKE) run LOG_DIR=$(LANE_EAST_DIR) \
	    RUN_SCRIPT=$(PROJECT_ROOT)/tests/faults/lane_east.tcl RUN_LOG_NAME_STEM=lane_east > /dev/null
	grep -h "^moved" $(LANE_EAST_DIR)/lane_east.log
	! $(LANE_SPREAD) LOG_DIR=$(LANE_EAST_DIR) RUN_LOG_NAME_STEM=lane_spread LANE_SPREAD_MIN_SHARE=50 \
	    LANE_SPREAD_DB=$(LANE_EAST_DIR)/3_place.odb LANE_SPREAD_REPORT=$(LANE_EAST_DIR)/lane_spread.rpt > /dev/null
	grep -h "^lane_spread: \(lane\|PASS\|FAIL\)" $(LANE_EAST_DIR)/lane_spread.rpt
	grep -q "^lane_spread: FAIL \(.*; \)\?lane 0 has 0\.0% of its cells west of the weight macro, below 50%" \
	    $(LANE_EAST_DIR)/lane_spread.rpt

# Insertion, spread and port-register window from the final report's arrivals
clock-check:
	python3 scripts/clock_check.py $(FLOW_REPORTS)/6_clock_arrivals.rpt

# Shift through every chain of the final netlist, which equiv writes
scan-shift:
	tclsh tests/scan/scan_shift.tcl -netlist $(EQUIV_DIR)/layout.v -chains $(FLOW_RESULTS)/scan_chains.txt \
	    -models "$(wildcard sim/macros/*.sv)" -work $(BUILD_ROOT)/scan/shift

scan-shift-negative:
	tclsh tests/scan/scan_shift.tcl -netlist $(EQUIV_DIR)/layout.v -chains $(FLOW_RESULTS)/scan_chains.txt \
	    -models "$(wildcard sim/macros/*.sv)" -work $(BUILD_ROOT)/scan/cut -cut

# Worst paths and register groups of the routed layout, in both modes, and
# in func on the layout before Vt recovery with the same wires
PATH_REPORT = $(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_groups.tcl GROUPS_SPEF=6_final.spef

path-report:
	$(PATH_REPORT) RUN_LOG_NAME_STEM=6_groups_func GROUPS_DB=6_final.odb GROUPS_MODE=func \
	    GROUPS_REPORT=$(FLOW_REPORTS)/6_groups_func.rpt > /dev/null
	$(PATH_REPORT) RUN_LOG_NAME_STEM=6_groups_shift GROUPS_DB=6_final.odb GROUPS_MODE=shift \
	    GROUPS_REPORT=$(FLOW_REPORTS)/6_groups_shift.rpt > /dev/null
	$(PATH_REPORT) RUN_LOG_NAME_STEM=5_groups_func GROUPS_DB=5_3_fillcell.odb GROUPS_MODE=func \
	    GROUPS_REPORT=$(FLOW_REPORTS)/5_groups_func.rpt > /dev/null
	grep -h "^== .* worst slack" $(FLOW_REPORTS)/6_groups_func.rpt $(FLOW_REPORTS)/6_groups_shift.rpt \
	    $(FLOW_REPORTS)/5_groups_func.rpt

# Terms of the hold slack at the port inputs and the chain hops that take
# hold buffers, on the routed layout
hold-terms:
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_hold_terms.tcl RUN_LOG_NAME_STEM=6_hold_terms \
	    HOLD_TERMS_REPORT=$(FLOW_REPORTS)/6_hold_terms.rpt > /dev/null
	cat $(FLOW_REPORTS)/6_hold_terms.rpt

# Terms of the setup slack of the routed layout at SS, in the functional mode
# as sign-off times it, at both grades' core periods
SETUP_TERMS = $(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_setup_terms.tcl

setup-terms:
	CLK_PERIOD_PS=680 $(SETUP_TERMS) RUN_LOG_NAME_STEM=6_setup_terms_680 \
	    SETUP_TERMS_REPORT=$(FLOW_REPORTS)/6_setup_terms_680.rpt > /dev/null
	CLK_PERIOD_PS=625 $(SETUP_TERMS) RUN_LOG_NAME_STEM=6_setup_terms_625 \
	    SETUP_TERMS_REPORT=$(FLOW_REPORTS)/6_setup_terms_625.rpt > /dev/null
	grep -h -A6 "^== five worst" $(FLOW_REPORTS)/6_setup_terms_680.rpt $(FLOW_REPORTS)/6_setup_terms_625.rpt

# Cells on failing setup paths at 625 ps by Vt, and trial swaps to LVT and
# SLVT in memory, on the placed and on the routed layout
VT_BUDGET = CLK_PERIOD_PS=625 $(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_vt_budget.tcl

vt-budget:
	$(VT_BUDGET) RUN_LOG_NAME_STEM=3_vt_budget_625 VT_BUDGET_DB=3_place.odb \
	    VT_BUDGET_REPORT=$(FLOW_REPORTS)/3_vt_budget_625.rpt > /dev/null
	$(VT_BUDGET) RUN_LOG_NAME_STEM=6_vt_budget_625 VT_BUDGET_DB=6_final.odb \
	    VT_BUDGET_REPORT=$(FLOW_REPORTS)/6_vt_budget_625.rpt > /dev/null
	grep -h "^== \|^worst slack\|^share" $(FLOW_REPORTS)/3_vt_budget_625.rpt $(FLOW_REPORTS)/6_vt_budget_625.rpt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every configuration is built through routing, and the bench of the
# four-lane derivative runs beside the block's tests.
CI_CONFIGS = tau tau_1600 tau_l4

ci:
	@echo "ci: configurations $(CI_CONFIGS) built through routing"
	$(MAKE) test
	$(MAKE) CONFIG=tau_l4 bench
	for config in $(CI_CONFIGS); do $(MAKE) CONFIG=$$config ci-layout || exit 1; done

ci-layout:
	$(MAKE) flow
	$(MAKE) early
	$(MAKE) layout-check
	$(MAKE) layout-check-final
	$(MAKE) layout-check-negative
	$(MAKE) spare-report
	$(MAKE) routed-check
	$(MAKE) flow-gate
	$(MAKE) clock-check
	$(MAKE) equiv

# ----------------------------------------------------------------------------
# Sign-off from a clean build
# ----------------------------------------------------------------------------

# SIGNOFF_ARGS can add --release or --record. After the sign-off run come the
# project's own checks: clock windows, scan shift, reset simulation, Vt mix and
# leakage, utilization, the layout check of the placed and final layouts, the
# spare report, the routed-database check and the flow's results against the
# open list.
SIGNOFF_ARGS ?= -j 6

# An ECO configuration rebuilds its base through the final layout first, then
# patches a copy of the sources and runs the ECO on the base's routed database.
signoff:
ifeq ($(ECO_NAME),)
	rm -rf $(BUILD_ROOT)/flow $(BUILD_ROOT)/eq
else
	rm -rf $(BASE_BUILD_ROOT)/flow $(BASE_BUILD_ROOT)/eq $(BUILD_ROOT)
	$(MAKE) CONFIG=$(BASE_CONFIG) flow
endif
	$(MAKE) flow
	$(MAKE) equiv
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) clock-check
	$(MAKE) scan-shift
	$(MAKE) own-checks
	$(MAKE) layout-check
	$(MAKE) layout-check-final
	$(MAKE) spare-report
	$(MAKE) routed-check
	$(MAKE) flow-gate

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------

clean:
	rm -rf $(addprefix $(BUILD_ROOT)/,flow eq own scan views) build/signoff/$(CONFIG) build/signoff/$(CONFIG)_*
