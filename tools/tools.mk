# ============================================================================
# tools.mk
# Tool settings and synthesis and layout rules
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_EXE           ?= $(shell command -v gatesyn)
export OPENROAD_EXE ?= $(shell command -v laypnr)
SYNTH_THREADS       ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

BUILD_ROOT        ?= build
FLOW_VARIANT      ?= base
SYNTH_DIR         ?= $(PROJECT_ROOT)/$(BUILD_ROOT)/flow/synth
SYNTHESIS_NETLIST ?= $(SYNTH_DIR)/tau.v
SYNTH_SDC         ?= $(PROJECT_ROOT)/constraints/func.sdc
RTL_FILES         ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))

# The package goes first, since every module imports it.
SYNTH_SOURCES = $(filter %/tau_pkg.sv,$(RTL_FILES)) $(filter-out %/tau_pkg.sv,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# RVT buffers from BUFx8 to BUFx16f. laypnr's tree builder spends skew on
# timing unless -max_skew bounds it, and the bound includes its reserve for
# routing.
export CTS_ARGS = -root_buf BUFx16f_ASAP7_75t_R \
                  -buf_list {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
                  -max_skew 40

# Rules only where this file is not read by the flow's own make
ifndef TOOLS_SETTINGS_ONLY

FLOW_CONFIG ?= $(PROJECT_ROOT)/flow/config.mk
FLOW_WORK   ?= $(PROJECT_ROOT)/$(BUILD_ROOT)/flow
FLOW_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
               SYNTHESIS_NETLIST=$(SYNTHESIS_NETLIST) WORK_HOME=$(FLOW_WORK) \
               FLOW_VARIANT=$(FLOW_VARIANT)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/tau/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/tau/$(FLOW_VARIANT)

$(SYNTHESIS_NETLIST): $(SYNTH_SOURCES) $(SYNTH_SDC) $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	cd $(SYNTH_DIR) && $(SYNTH_EXE) --run-record $(SYNTH_DIR)/run_record.json \
	    $(PROJECT_ROOT)/tools/synth.tcl $@ $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_SOURCES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

.PHONY: synth floorplan place place-report place-image cts grt route recover final final-image
synth: $(SYNTHESIS_NETLIST)

# Each stage writes its database, so a later stage can be rerun alone with
# the flow's own do-STAGE targets.
floorplan: $(SYNTHESIS_NETLIST)
	$(FLOW_MAKE) do-yosys do-1_synth do-floorplan

place: floorplan
	$(FLOW_MAKE) do-place

# Timing at both corners, worst slack by register group and a trial global
# route of the placed design
place-report:
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report

place-image:
	LAYOUT_DEF=$(FLOW_RESULTS)/3_place.def LAYOUT_IMAGE=$(FLOW_REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init $(PROJECT_ROOT)/flow/scripts/layout_image.tcl

# Clock tree, SRAM clocks and timing repair, from 3_place.odb
cts:
	$(FLOW_MAKE) do-cts

# Global route alone, from 4_cts.odb, to judge congestion and timing
grt:
	$(FLOW_MAKE) do-5_1_grt

# Global and detailed route and filler cells, from 4_cts.odb
route:
	$(FLOW_MAKE) do-route

# Vt recovery on the routed design, from 5_3_fillcell.odb. Its database
# replaces the copy in 5_route.odb that the final stage reads, and the Vt mix
# and TT leakage of the layouts before and after go beside its report. The
# mix before recovery may miss its limits, so that run only has to count.
RECOVERED_DB = $(FLOW_RESULTS)/5_4_vt_recovery.odb
VT_MIX       = openroad -exit -no_init -threads 1 $(PROJECT_ROOT)/scripts/vt_mix.tcl

recover: $(RECOVERED_DB)

$(RECOVERED_DB): $(FLOW_RESULTS)/5_3_fillcell.odb $(PROJECT_ROOT)/flow/scripts/vt_recovery.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/vt_recovery.tcl RUN_LOG_NAME_STEM=5_4_vt_recovery
	VT_DEF=$(FLOW_RESULTS)/5_3_fillcell.def $(VT_MIX) > $(FLOW_REPORTS)/5_4_vt_mix_before.rpt 2>&1 \
	    || grep -q "vt_mix: figure" $(FLOW_REPORTS)/5_4_vt_mix_before.rpt
	VT_DEF=$(FLOW_RESULTS)/5_4_vt_recovery.def $(VT_MIX) > $(FLOW_REPORTS)/5_4_vt_mix_after.rpt 2>&1 \
	    || (cat $(FLOW_REPORTS)/5_4_vt_mix_after.rpt; exit 1)
	grep -h "vt_mix: figure" $(FLOW_REPORTS)/5_4_vt_mix_before.rpt $(FLOW_REPORTS)/5_4_vt_mix_after.rpt
	cp $(RECOVERED_DB) $(FLOW_RESULTS)/5_route.odb

# Final report at each corner, DEF and GDS, from the recovered 5_route.odb.
# The platform has no metal fill rules, so the flow's fill step only copies
# the database.
final: $(RECOVERED_DB)
	$(FLOW_MAKE) do-finish do-gds

final-image:
	LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def LAYOUT_IMAGE=$(FLOW_REPORTS)/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init $(PROJECT_ROOT)/flow/scripts/layout_image.tcl

endif
