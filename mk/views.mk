# ============================================================================
# views.mk
# Hand-off views of the routed block
# ============================================================================

# Included by the Makefile after tools/tools.mk, which sets FLOW_MAKE and
# FLOW_RESULTS. VIEWS_SOURCE can point at a copy of the final results.
VIEWS_DIR      ?= $(PROJECT_ROOT)/build/views
VIEWS_SOURCE   ?= $(FLOW_RESULTS)
VIEWS_FUNC_SDC ?= $(PROJECT_ROOT)/constraints/func.sdc
VIEWS_CORNERS   = slow typical fast

VIEWS_ODB     = $(VIEWS_SOURCE)/6_final.odb
VIEWS_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
VIEWS_RUN     = $(FLOW_MAKE) run LOG_DIR=$(VIEWS_DIR)/logs VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB)

VIEWS = $(addprefix $(VIEWS_DIR)/,tau.gds tau.lef tau.v tau.sdc \
          $(foreach corner,$(VIEWS_CORNERS),tau_$(corner).lib tau_$(corner).spef))

.PHONY: views
views: $(VIEWS)

# One layout session at a time, each with its own threads
.NOTPARALLEL: views

$(VIEWS_DIR)/tau.gds: $(VIEWS_SOURCE)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Timing views and parasitics, one session a corner
# ----------------------------------------------------------------------------

# The timing model counts an input's driving cell into every arc, so the
# views are written from a copy of the constraints without it.
$(VIEWS_DIR)/func_views.sdc: $(VIEWS_FUNC_SDC)
	mkdir -p $(VIEWS_DIR)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS_DIR)/tau_%.lib $(VIEWS_DIR)/tau_%.spef: $(VIEWS_ODB) $(VIEWS_DIR)/func_views.sdc \
                                              $(VIEWS_SCRIPTS)/write_views.tcl
	$(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
	    VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_DIR)/func_views.sdc > /dev/null \
	    || (tail -20 $(VIEWS_DIR)/logs/views_$*.log; exit 1)

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/tau.lef $(VIEWS_DIR)/tau.v $(VIEWS_DIR)/tau.sdc &: $(VIEWS_ODB) $(VIEWS_DIR)/tau_slow.spef \
                                                             $(VIEWS_FUNC_SDC) $(VIEWS_SCRIPTS)/write_layout_views.tcl
	$(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_layout_views.tcl RUN_LOG_NAME_STEM=views_layout \
	    VIEWS_FUNC_SDC=$(VIEWS_FUNC_SDC) > /dev/null \
	    || (tail -20 $(VIEWS_DIR)/logs/views_layout.log; exit 1)

# ----------------------------------------------------------------------------
# Picture of the final layout for the README
# ----------------------------------------------------------------------------

# Cells, macros and pins only; the supply and signal wires are left out.
.PHONY: picture
picture:
	LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def LAYOUT_IMAGE=doc/tau_layout.png LAYOUT_RESOLUTION=0.3 LAYOUT_WIRES=0 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/layout_image.tcl
