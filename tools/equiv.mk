# ============================================================================
# equiv.mk
# Equivalence of the synthesized and laid-out netlists to the RTL
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow

# The checker refuses any path through a symbolic link, and build/ may be one.
BUILD_ROOT      ?= build
EQUIV_DIR       ?= $(shell mkdir -p $(PROJECT_ROOT)/$(BUILD_ROOT) && cd $(PROJECT_ROOT)/$(BUILD_ROOT) && pwd -P)/eq
EQUIV_REFERENCE  = $(EQUIV_DIR)/ref/ref.v
EQUIV_STAGES    ?= $(SYNTH_DIR)/stages
EQUIV_THREADS   ?= 4
EQUIV_SCRIPTS    = $(PROJECT_ROOT)/tools/eqcheck

# A passing check takes 35 to 40 s at 4 threads, on the synthesized netlist
# (67,000 cells) and on the routed one (80,000). A netlist with a fault can
# end either way, as a found difference or as no answer when the budget runs
# out, and both fail the rule, so the budget bounds the time CI loses.
EQUIV_BUDGET_S  ?= 300

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The slow corner, as in synthesis; every Vt flavour that the layout may
# swap in, and the SRAM macros, which are compared at their pins
EQUIV_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY ?= $(foreach vt,RVT LVT SLVT, \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
                 $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Netlist of the layout
# ----------------------------------------------------------------------------

# The newest database of the flow, so a flow that stops early is checked as
# far as it went
EQUIV_CANDIDATES = $(wildcard $(addprefix $(FLOW_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb))
EQUIV_DATABASE  ?= $(if $(EQUIV_CANDIDATES),$(firstword $(shell ls -t $(EQUIV_CANDIDATES))))

equiv_run = $(EQUIV_SCRIPTS)/run.sh $(1) $(2) $(EQUIV_REFERENCE) $(EQUIV_STAGES) \
            $(EQUIV_THREADS) $(EQUIV_BUDGET_S) $(EQUIV_LIBERTY)

.PHONY: equiv equiv-synth equiv-negative

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# scan_out is tied low in the RTL and carries the chains in the netlist, so it
# leaves the comparison, and scan_en is held low by the job.
$(EQUIV_REFERENCE): $(SYNTH_SOURCES) $(PROJECT_ROOT)/tools/equiv.mk
	mkdir -p $(@D)
	$(SYNTH_EXE) ref --top tau $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	    --findings $(@D)/findings.txt -o $@ $(SYNTH_SOURCES) > $(@D)/ref.log 2>&1 \
	    || (cat $(@D)/ref.log; rm -f $@; exit 1)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

equiv-synth: $(EQUIV_REFERENCE)
	$(call equiv_run,$(EQUIV_DIR)/synth,$(SYNTHESIS_NETLIST))

# Taps, fill and decaps leave the netlist, and the scan chains stay in it.
equiv: $(EQUIV_REFERENCE)
	@test -n "$(EQUIV_DATABASE)" \
	    || (echo "equivalence: no placed, clock tree or routed database in $(FLOW_RESULTS)"; exit 1)
	mkdir -p $(EQUIV_DIR)
	EQUIV_DATABASE=$(EQUIV_DATABASE) EQUIV_NETLIST=$(EQUIV_DIR)/layout.v \
	    $(OPENROAD_EXE) -exit -no_init -threads $(EQUIV_THREADS) $(EQUIV_SCRIPTS)/write_netlist.tcl \
	    > $(EQUIV_DIR)/layout_netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/layout_netlist.log; exit 1)
	$(call equiv_run,$(EQUIV_DIR)/layout,$(EQUIV_DIR)/layout.v)

# One AND gate of a lane's pooling datapath made an OR must fail the check.
EQUIV_NEGATIVE_NETLIST ?= $(SYNTHESIS_NETLIST)

equiv-negative: $(EQUIV_REFERENCE)
	$(EQUIV_SCRIPTS)/negative.sh $(EQUIV_DIR)/negative $(EQUIV_NEGATIVE_NETLIST) $(EQUIV_REFERENCE) \
	    $(EQUIV_STAGES) $(EQUIV_THREADS) $(EQUIV_BUDGET_S) $(EQUIV_LIBERTY)
