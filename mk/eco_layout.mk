# ============================================================================
# eco_layout.mk
# ECO on the routed database of a base configuration
# ============================================================================

# Included by the Makefile after tools/tools.mk, which sets FLOW_MAKE,
# FLOW_RESULTS and VT_MIX. Each ECO configuration sets FLOW_VARIANT,
# BUILD_ROOT, SYNTHESIS_NETLIST (the patched synthesis) and ECO_BASE_RESULTS
# (the base's results folder, which holds 6_final.odb, .sdc, .spef, .def and
# scan_chains.txt). The ECO writes 5_3_fillcell.odb and .def before its Vt
# recovery and 5_route.odb and .sdc after it, from which the flow's own final
# stage makes 6_final.odb, .def, .v, .spef and .gds.

ECO_TARGET      = $(FLOW_RESULTS)/eco_target.v
ECO_TARGET_FILE = $(FLOW_RESULTS)/eco_target.txt
ECO_SCRIPTS     = $(PROJECT_ROOT)/eco/scripts
ECO_RUN         = $(FLOW_MAKE) run ECO_BASE_RESULTS=$(ECO_BASE_RESULTS) ECO_TARGET=$(ECO_TARGET) \
                  ECO_TARGET_FILE=$(ECO_TARGET_FILE)

# Signatures of the patched netlist cover the inputs of every register,
# clock gate and macro and every output port, so that the final layout is
# checked against it everywhere.
export ECO_UPDATE_TCL      = $(PROJECT_ROOT)/tools/eco_update.tcl
export ECO_SIGNATURE_SCOPE = *

# Repair of the patch on extracted wires: setup to 5 ps, and hold only where
# it fails, since the repair pads every narrow hold end, the base's too, at
# a margin of 0 or more. New cells are legalized with no free sites beside
# them, or with one or two where the route does not close otherwise.
export ECO_REPAIR_ROUNDS ?= 3
export ECO_REPAIR_EFFORT ?= high
export ECO_SETUP_MARGIN  ?= 5
export ECO_HOLD_MARGIN   ?= -0.01
export ECO_PLACE_PADDING ?= 0 1 2

# Ends of the patch's paths that repair leaves under 2 ps of setup slack
# take faster Vt on their worst path, base cells included, as the 1.6 GHz
# grade's recovery stage does; empty turns this off. Clock gates at the end
# of such a path keep their Vt unless ECO_VT_CLOCK_GATES is 1, which changes
# the frozen tree.
export ECO_VT_SETUP_TARGET ?= 2
export ECO_VT_CLOCK_GATES  ?= 0

.PHONY: eco-layout eco-target eco-patch eco-vt-mix eco-final eco-compare eco-check-negative

eco-layout: eco-vt-mix eco-compare
	$(MAKE) --no-print-directory routed-check

# ----------------------------------------------------------------------------
# Patched netlist with the base's chains
# ----------------------------------------------------------------------------

eco-target: $(ECO_TARGET)

$(ECO_TARGET): $(SYNTHESIS_NETLIST) $(ECO_BASE_RESULTS)/scan_chains.txt $(ECO_SCRIPTS)/eco_target.tcl \
               $(ECO_SCRIPTS)/eco_chains.tcl $(ECO_SCRIPTS)/eco_signatures.tcl $(PROJECT_ROOT)/mk/eco_layout.mk
	$(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_target.tcl RUN_LOG_NAME_STEM=eco_target > /dev/null \
	    || (tail -20 $(FLOW_LOGS)/eco_target.log; exit 1)
	grep -h "^eco_target:" $(FLOW_LOGS)/eco_target.log

# ----------------------------------------------------------------------------
# Netlist update, chains, placement, routing, repair, fill and Vt recovery
# ----------------------------------------------------------------------------

eco-patch: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(ECO_TARGET) $(ECO_BASE_RESULTS)/6_final.odb $(ECO_SCRIPTS)/eco_layout.tcl \
                             $(ECO_UPDATE_TCL)
	rm -f $@ $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_3_fillcell.odb
	$(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_layout.tcl RUN_LOG_NAME_STEM=eco_layout > /dev/null \
	    || (grep -h "^eco: \|^Error" $(FLOW_LOGS)/eco_layout.log | tail -20; exit 1)
	cat $(FLOW_REPORTS)/eco_layout.rpt

# Mix and TT leakage of the patched layout before and after the patch's Vt
# recovery, the second from the final DEF; the mix before recovery only has
# to be counted.
eco-vt-mix: $(FLOW_RESULTS)/6_final.def
	VT_DEF=$(FLOW_RESULTS)/5_3_fillcell.def $(VT_MIX) > $(FLOW_REPORTS)/5_4_vt_mix_before.rpt 2>&1 \
	    || grep -q "vt_mix: figure" $(FLOW_REPORTS)/5_4_vt_mix_before.rpt
	VT_DEF=$(FLOW_RESULTS)/6_final.def $(VT_MIX) > $(FLOW_REPORTS)/5_4_vt_mix_after.rpt 2>&1 \
	    || (cat $(FLOW_REPORTS)/5_4_vt_mix_after.rpt; exit 1)
	grep -h "vt_mix: figure" $(FLOW_REPORTS)/5_4_vt_mix_before.rpt $(FLOW_REPORTS)/5_4_vt_mix_after.rpt

# ----------------------------------------------------------------------------
# Final report, DEF and GDS by the flow's own final stage
# ----------------------------------------------------------------------------

eco-final: $(FLOW_RESULTS)/6_final.def

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish do-gds
	head -4 $(FLOW_REPORTS)/6_final_timing.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Cells added, removed, resized and moved and nets rerouted against the
# base's final DEF; a moved cell of the base fails.
eco-compare: $(FLOW_RESULTS)/6_final.def
	tclsh $(ECO_SCRIPTS)/eco_compare.tcl $(ECO_BASE_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.def \
	    $(FLOW_REPORTS)/eco_compare.rpt

# The ECO without its netlist update, in a folder of its own. The check of
# the patched pins must stop it.
ECO_NEGATIVE_DIR = $(abspath $(BUILD_ROOT))/faults/eco_no_update

eco-check-negative: $(ECO_TARGET)
	mkdir -p $(ECO_NEGATIVE_DIR)
	! ECO_SKIP_UPDATE=1 $(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_layout.tcl RUN_LOG_NAME_STEM=eco_no_update \
	    LOG_DIR=$(ECO_NEGATIVE_DIR) RESULTS_DIR=$(ECO_NEGATIVE_DIR) REPORTS_DIR=$(ECO_NEGATIVE_DIR) > /dev/null
	grep -h "^eco: FAIL" $(ECO_NEGATIVE_DIR)/eco_no_update.log
	grep -q "pins do not carry the patched logic" $(ECO_NEGATIVE_DIR)/eco_no_update.log
