# ============================================================================
# views.mk
# Hand-off views of the routed block
# ============================================================================

# Included by the Makefile after tools/tools.mk, which sets FLOW_MAKE and
# FLOW_RESULTS, and tools/equiv.mk, which lists the slow-corner Liberty
# files, and after mk/configs.mk, which sets CONFIG, BUILD_ROOT and
# VIEWS_CELL. VIEWS_SOURCE can point at a copy of the final results.
VIEWS_DIR      ?= $(PROJECT_ROOT)/$(BUILD_ROOT)/views
VIEWS_SOURCE   ?= $(FLOW_RESULTS)
VIEWS_FUNC_SDC ?= $(PROJECT_ROOT)/constraints/func.sdc
VIEWS_CORNERS   = slow typical fast
VIEWS_MODES     = func shift

# The GDS, LEF, netlist, parasitics and Vt reports carry the name of the
# views' cell, tau in both grades and tau_l4 in the derivative. The timing
# views and the stand-alone constraints carry the configuration's name
# (tau_slow.lib, tau_1600_slow.lib, tau_l4_slow.lib), so that the top can
# hold both grades' timing side by side.
VIEWS_CONFIG     = $(CONFIG)

VIEWS_ODB     = $(VIEWS_SOURCE)/6_final.odb
VIEWS_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
VIEWS_RUN     = $(FLOW_MAKE) run LOG_DIR=$(VIEWS_DIR)/logs VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) \
                VIEWS_CONFIG=$(VIEWS_CONFIG) VIEWS_CELL=$(VIEWS_CELL)

VIEWS = $(addprefix $(VIEWS_DIR)/,$(VIEWS_CELL).gds $(VIEWS_CELL).lef $(VIEWS_CELL).v \
          $(foreach mode,$(VIEWS_MODES),$(VIEWS_CONFIG)_$(mode).sdc) \
          $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CONFIG)_$(corner).lib $(VIEWS_CELL)_$(corner).spef) \
          $(VIEWS_CELL)_vt_before_recovery.rpt $(VIEWS_CELL)_vt_after_recovery.rpt)

.PHONY: views
views: $(VIEWS)

# One layout session at a time, each with its own threads
.NOTPARALLEL: views

# The flow's GDS holds the design tau as its top cell, which takes the name
# of the views' cell.
$(VIEWS_DIR)/$(VIEWS_CELL).gds: $(VIEWS_SOURCE)/6_final.gds $(PROJECT_ROOT)/scripts/views_rename_gds.py
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_PYTHON) $(PROJECT_ROOT)/scripts/views_rename_gds.py --cell $(VIEWS_CELL) $< $@

# ----------------------------------------------------------------------------
# Timing views and parasitics, one session a corner
# ----------------------------------------------------------------------------

# The timing model counts an input's driving cell into every arc, so the
# views are written from a copy of the constraints without it.
$(VIEWS_DIR)/func_views.sdc: $(VIEWS_FUNC_SDC)
	mkdir -p $(VIEWS_DIR)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS_DIR)/$(VIEWS_CONFIG)_%.lib $(VIEWS_DIR)/$(VIEWS_CELL)_%.spef: $(VIEWS_ODB) $(VIEWS_DIR)/func_views.sdc \
                                                                  $(VIEWS_SCRIPTS)/write_views.tcl
	$(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
	    VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_DIR)/func_views.sdc > /dev/null \
	    || (tail -20 $(VIEWS_DIR)/logs/views_$*.log; exit 1)

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(VIEWS_CELL).lef $(VIEWS_DIR)/$(VIEWS_CELL).v &: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/write_layout_views.tcl
	$(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_layout_views.tcl RUN_LOG_NAME_STEM=views_layout > /dev/null \
	    || (tail -20 $(VIEWS_DIR)/logs/views_layout.log; exit 1)

# ----------------------------------------------------------------------------
# Stand-alone constraints, one session a mode
# ----------------------------------------------------------------------------

# The port delays are measured against the routed tree at SS, with the slow
# corner's parasitics.
$(VIEWS_DIR)/$(VIEWS_CONFIG)_%.sdc: $(PROJECT_ROOT)/constraints/%.sdc $(VIEWS_ODB) \
                                   $(VIEWS_DIR)/$(VIEWS_CELL)_slow.spef $(PROJECT_ROOT)/scripts/views_sdc.tcl
	$(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* \
	    VIEWS_MODE=$* VIEWS_MODE_SDC=$< VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_CELL)_slow.spef > /dev/null \
	    || (tail -20 $(VIEWS_DIR)/logs/views_sdc_$*.log; exit 1)

# ----------------------------------------------------------------------------
# Vt mix and leakage at TT, before and after the Vt recovery
# ----------------------------------------------------------------------------

# The mix before recovery may miss its limits, so that report only has to
# hold its figures.
VIEWS_VT_MIX = openroad -exit -no_init -threads 4 $(PROJECT_ROOT)/scripts/vt_mix.tcl

$(VIEWS_DIR)/$(VIEWS_CELL)_vt_before_recovery.rpt: $(VIEWS_SOURCE)/5_3_fillcell.def $(PROJECT_ROOT)/scripts/vt_mix.tcl
	mkdir -p $(VIEWS_DIR)
	VT_DEF=$< $(VIEWS_VT_MIX) > $@.log 2>&1 || grep -q "vt_mix: figure" $@.log
	sed -n '/^vt_mix: design/,$$p' $@.log | grep -v '^\[' > $@
	rm $@.log

$(VIEWS_DIR)/$(VIEWS_CELL)_vt_after_recovery.rpt: $(VIEWS_SOURCE)/6_final.def $(PROJECT_ROOT)/scripts/vt_mix.tcl
	mkdir -p $(VIEWS_DIR)
	VT_DEF=$< $(VIEWS_VT_MIX) > $@.log 2>&1 || (cat $@.log; exit 1)
	sed -n '/^vt_mix: design/,$$p' $@.log | grep -v '^\[' > $@
	rm $@.log

# ----------------------------------------------------------------------------
# Read-back of the views
# ----------------------------------------------------------------------------

VIEWS_CHECK     = $(VIEWS_DIR)/check
VIEWS_FACTS     = $(VIEWS_CHECK)/database.txt
VIEWS_TECH_LEF  = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_LAYER_MAP = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
VIEWS_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# The slow corner of every Vt and the SRAM macros, as equivalence reads them
VIEWS_SLOW_LIBERTY = $(EQUIV_LIBERTY)
VIEWS_BUFFER_LIB   = $(foreach file,$(EQUIV_LIBERTY),$(if $(findstring _INVBUF_RVT_SS_,$(file)),$(file)))

VIEWS_CHECK_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_FACTS=$(VIEWS_FACTS) VIEWS_CONFIG=$(VIEWS_CONFIG) \
                  VIEWS_CELL=$(VIEWS_CELL)
VIEWS_LIMITS    = $(PROJECT_ROOT)/signoff/$(CONFIG).limits.toml

.PHONY: views-check views-check-abstract views-check-timing views-check-gds views-check-arcs \
        views-check-corners views-check-negative

views-check: views-check-abstract views-check-timing views-check-gds views-check-arcs views-check-corners

.NOTPARALLEL: views-check views-check-negative

# Outline, pins, grid shapes, clocks and timing of the database itself
$(VIEWS_FACTS): $(VIEWS_ODB) $(VIEWS_DIR)/$(VIEWS_CELL)_slow.spef $(VIEWS_FUNC_SDC) \
                $(PROJECT_ROOT)/scripts/views_database.tcl $(PROJECT_ROOT)/scripts/views_worst.tcl
	mkdir -p $(VIEWS_CHECK)
	$(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/views_database.tcl RUN_LOG_NAME_STEM=views_database \
	    VIEWS_FACTS=$@ VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_CELL)_slow.spef VIEWS_FUNC_SDC=$(VIEWS_FUNC_SDC) > /dev/null \
	    || (tail -20 $(VIEWS_DIR)/logs/views_database.log; exit 1)

# LEF and Liberty in a session of their own
views-check-abstract: $(VIEWS_FACTS) $(VIEWS)
	$(VIEWS_CHECK_ENV) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	    openroad -exit -no_init $(PROJECT_ROOT)/scripts/views_abstract.tcl > $(VIEWS_CHECK)/abstract.log 2>&1; \
	    status=$$?; sed -n '/^views_abstract:/,$$p' $(VIEWS_CHECK)/abstract.log; exit $$status

# Netlist with the SS parasitics under the delivered functional constraints
views-check-timing: $(VIEWS_FACTS) $(VIEWS)
	$(VIEWS_CHECK_ENV) VIEWS_LIBERTY="$(VIEWS_SLOW_LIBERTY)" VIEWS_PORTS=$(VIEWS_CHECK)/ports.txt \
	    sta -exit -threads 4 $(PROJECT_ROOT)/scripts/views_timing.tcl > $(VIEWS_CHECK)/timing.log 2>&1; \
	    status=$$?; sed -n '/^views_timing:/,$$p' $(VIEWS_CHECK)/timing.log; exit $$status

views-check-gds: $(VIEWS)
	$(VIEWS_PYTHON) $(PROJECT_ROOT)/scripts/views_gds.py --gds $(VIEWS_DIR)/$(VIEWS_CELL).gds \
	    --lef $(VIEWS_DIR)/$(VIEWS_CELL).lef --cell $(VIEWS_CELL) --layer-map $(VIEWS_LAYER_MAP)

# Port arcs of the SS model against the budgets, beside the netlist's slacks
views-check-arcs: views-check-timing
	$(VIEWS_PYTHON) $(PROJECT_ROOT)/scripts/views_arcs.py --limits $(VIEWS_LIMITS) \
	    --model $(VIEWS_DIR)/$(VIEWS_CONFIG)_slow.lib --sdc $(VIEWS_DIR)/$(VIEWS_CONFIG)_func.sdc \
	    --ports $(VIEWS_CHECK)/ports.txt --buffer-lib $(VIEWS_BUFFER_LIB) --cell $(VIEWS_CELL) \
	    --work $(VIEWS_CHECK)/arcs

# Clock-to-output and hold arcs of the three timing views, which must each
# hold the delays of their own corner
VIEWS_CORNER_ARGS = $(foreach corner,$(VIEWS_CORNERS),--$(corner) $(VIEWS_DIR)/$(VIEWS_CONFIG)_$(corner).lib)

views-check-corners: $(VIEWS)
	$(VIEWS_PYTHON) $(PROJECT_ROOT)/scripts/views_corners.py $(VIEWS_CORNER_ARGS)

# ----------------------------------------------------------------------------
# Each read-back on a faulty view, which must fail
# ----------------------------------------------------------------------------

VIEWS_BAD = $(VIEWS_CHECK)/bad

# The constraints take 680 ps where CLK_PERIOD_PS is not set.
VIEWS_PERIOD_PS = $(or $(CLK_PERIOD_PS),680)
VIEWS_SHORT_PS  = $(shell echo $$(($(VIEWS_PERIOD_PS) - 2)))

# The faulty views are a LEF without its M8 obstructions (the abstract as it
# was written before), a slow Liberty view with one input made an output, a
# functional SDC with the grade's clk period 2 ps short, a GDS with one pin
# shape moved by 0.1 um, limits with the history input budget raised to
# 650 ps, and a fast view that holds the slow corner's delays.
views-check-negative: $(VIEWS_FACTS) $(VIEWS)
	mkdir -p $(VIEWS_BAD)
	awk '/^  OBS/{obstruction=1} obstruction && /LAYER/{skip=($$2=="M8")} /^ *END/{skip=0} !(obstruction && skip)' \
	    $(VIEWS_DIR)/$(VIEWS_CELL).lef > $(VIEWS_BAD)/$(VIEWS_CELL).lef
	$(VIEWS_CHECK_ENV) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_CHECK_LEF=$(VIEWS_BAD)/$(VIEWS_CELL).lef \
	    VIEWS_CHECK_LIBERTY=$(VIEWS_DIR)/$(VIEWS_CONFIG)_slow.lib \
	    openroad -exit -no_init $(PROJECT_ROOT)/scripts/views_abstract.tcl > $(VIEWS_BAD)/abstract_lef.log 2>&1; \
	    status=$$?; grep -m3 ': FAIL' $(VIEWS_BAD)/abstract_lef.log && test $$status -ne 0
	sed '/pin("hist_tdata\[5\]")/,/direction/s/direction : input/direction : output/' \
	    $(VIEWS_DIR)/$(VIEWS_CONFIG)_slow.lib > $(VIEWS_BAD)/$(VIEWS_CONFIG)_slow.lib
	$(VIEWS_CHECK_ENV) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_CHECK_LIBERTY=$(VIEWS_BAD)/$(VIEWS_CONFIG)_slow.lib \
	    openroad -exit -no_init $(PROJECT_ROOT)/scripts/views_abstract.tcl > $(VIEWS_BAD)/abstract_lib.log 2>&1; \
	    status=$$?; grep -m3 ': FAIL' $(VIEWS_BAD)/abstract_lib.log && test $$status -ne 0
	sed 's/-period $(VIEWS_PERIOD_PS) /-period $(VIEWS_SHORT_PS) /' $(VIEWS_DIR)/$(VIEWS_CONFIG)_func.sdc \
	    > $(VIEWS_BAD)/$(VIEWS_CONFIG)_func.sdc
	$(VIEWS_CHECK_ENV) VIEWS_LIBERTY="$(VIEWS_SLOW_LIBERTY)" VIEWS_CHECK_SDC=$(VIEWS_BAD)/$(VIEWS_CONFIG)_func.sdc \
	    VIEWS_PORTS=$(VIEWS_BAD)/ports.txt \
	    sta -exit -threads 4 $(PROJECT_ROOT)/scripts/views_timing.tcl > $(VIEWS_BAD)/timing.log 2>&1; \
	    status=$$?; grep -m3 ': FAIL' $(VIEWS_BAD)/timing.log && test $$status -ne 0
	$(VIEWS_PYTHON) $(PROJECT_ROOT)/scripts/views_gds.py --gds $(VIEWS_DIR)/$(VIEWS_CELL).gds \
	    --lef $(VIEWS_DIR)/$(VIEWS_CELL).lef --cell $(VIEWS_CELL) --layer-map $(VIEWS_LAYER_MAP) \
	    --write-moved-pin $(VIEWS_BAD)/$(VIEWS_CELL).gds
	$(VIEWS_PYTHON) $(PROJECT_ROOT)/scripts/views_gds.py --gds $(VIEWS_BAD)/$(VIEWS_CELL).gds \
	    --lef $(VIEWS_DIR)/$(VIEWS_CELL).lef --cell $(VIEWS_CELL) --layer-map $(VIEWS_LAYER_MAP) \
	    > $(VIEWS_BAD)/gds.log 2>&1; \
	    status=$$?; grep -m3 ': FAIL' $(VIEWS_BAD)/gds.log && test $$status -ne 0
	sed '/name *= *"hist_\*"/,/output_ns/s/input_ns *= *\[0.0, 0.270\]/input_ns  = [0.0, 0.650]/' \
	    $(VIEWS_LIMITS) > $(VIEWS_BAD)/$(CONFIG).limits.toml
	$(VIEWS_PYTHON) $(PROJECT_ROOT)/scripts/views_arcs.py --limits $(VIEWS_BAD)/$(CONFIG).limits.toml \
	    --model $(VIEWS_DIR)/$(VIEWS_CONFIG)_slow.lib --sdc $(VIEWS_DIR)/$(VIEWS_CONFIG)_func.sdc \
	    --ports $(VIEWS_CHECK)/ports.txt --buffer-lib $(VIEWS_BUFFER_LIB) --cell $(VIEWS_CELL) \
	    --work $(VIEWS_BAD)/arcs \
	    > $(VIEWS_BAD)/arcs.log 2>&1; \
	    status=$$?; grep -m3 ': FAIL' $(VIEWS_BAD)/arcs.log && test $$status -ne 0
	sed 's/$(VIEWS_CONFIG)_slow/$(VIEWS_CONFIG)_fast/' $(VIEWS_DIR)/$(VIEWS_CONFIG)_slow.lib \
	    > $(VIEWS_BAD)/$(VIEWS_CONFIG)_fast.lib
	$(VIEWS_PYTHON) $(PROJECT_ROOT)/scripts/views_corners.py --slow $(VIEWS_DIR)/$(VIEWS_CONFIG)_slow.lib \
	    --typical $(VIEWS_DIR)/$(VIEWS_CONFIG)_typical.lib --fast $(VIEWS_BAD)/$(VIEWS_CONFIG)_fast.lib \
	    > $(VIEWS_BAD)/corners.log 2>&1; \
	    status=$$?; grep -m3 ': FAIL' $(VIEWS_BAD)/corners.log && test $$status -ne 0
	@echo "views-check-negative: every read-back failed on its faulty view"

# ----------------------------------------------------------------------------
# Abstract of the 1.6 GHz grade against the 1.47 GHz grade
# ----------------------------------------------------------------------------

# The grade takes the same place in the chip, so its abstract must match in
# macro, outline, pins, pin order and pin shapes. Only the obstructions may
# differ. Each grade's abstract comes from its own views target, which these
# rules do not run.
LEF_REFERENCE ?= $(PROJECT_ROOT)/build/views/tau.lef
LEF_OTHER     ?= $(PROJECT_ROOT)/build/tau_1600/views/tau.lef
LEF_BAD        = $(dir $(LEF_OTHER))check/bad
LEF_COMPARE    = python3 $(PROJECT_ROOT)/scripts/compare_lef.py

.PHONY: lef-compare lef-compare-negative

lef-compare:
	@for file in $(LEF_REFERENCE) $(LEF_OTHER); do \
	    test -f $$file || { echo "lef-compare: FAIL $$file is missing, make views of its grade first"; exit 1; }; \
	done
	$(LEF_COMPARE) $(LEF_REFERENCE) $(LEF_OTHER)

# The faulty copy has res_tvalid moved up by 0.144 um. The pin lies on the
# east edge, so it stays on the edge, and the copy is compared with the
# grade's own abstract, so the moved pin is its only difference.
lef-compare-negative:
	@test -f $(LEF_OTHER) || \
	    { echo "lef-compare-negative: FAIL $(LEF_OTHER) is missing, make views of its grade first"; exit 1; }
	mkdir -p $(LEF_BAD)
	awk '$$1 == "PIN" {pin = $$2} \
	     pin == "res_tvalid" && $$1 == "RECT" && !moved { \
	         $$3 = sprintf("%.4f", $$3 + 0.144); $$5 = sprintf("%.4f", $$5 + 0.144); moved = 1 \
	     } \
	     {print} \
	     END {exit !moved}' $(LEF_OTHER) > $(LEF_BAD)/tau_moved_pin.lef
	$(LEF_COMPARE) $(LEF_OTHER) $(LEF_BAD)/tau_moved_pin.lef > $(LEF_BAD)/compare_lef.log 2>&1; \
	    status=$$?; grep 'compare_lef: FAIL' $(LEF_BAD)/compare_lef.log; \
	    test $$status -ne 0 && grep -q '^compare_lef: FAIL pin res_tvalid port shapes differ' $(LEF_BAD)/compare_lef.log \
	    && grep -q '^compare_lef: FAIL differences: 1$$' $(LEF_BAD)/compare_lef.log
	@echo "lef-compare-negative: compare_lef failed on the moved pin res_tvalid alone"

# ----------------------------------------------------------------------------
# Abstract of the four-lane derivative against the 1.47 GHz grade
# ----------------------------------------------------------------------------

# The derivative has an outline of its own, so its pins stand elsewhere. Its
# abstract must hold the block's pins in the same order, with the same
# directions, uses and layers, on the same edges and in the same order along
# each edge, under the macro name of its views.
LEF_DERIVATIVE ?= $(PROJECT_ROOT)/build/tau_l4/views/$(VIEWS_CELL_tau_l4).lef
LEF_L4_BAD      = $(dir $(LEF_DERIVATIVE))check/bad
LEF_COMPARE_L4  = $(LEF_COMPARE) --derivative --macro $(VIEWS_CELL_tau_l4) $(LEF_REFERENCE)
LEF_L4_FILES    = for file in $(LEF_REFERENCE) $(LEF_DERIVATIVE); do \
                      test -f $$file || { echo "$@: FAIL $$file is missing, make its views first"; exit 1; }; \
                  done

.PHONY: lef-compare-l4 lef-compare-l4-negative

lef-compare-l4:
	@$(LEF_L4_FILES)
	$(LEF_COMPARE_L4) $(LEF_DERIVATIVE)

# The first faulty copy has the names of cand_tdata[0] and cand_tdata[1]
# exchanged, which changes the pin order and the order along the west edge.
# The second has cand_tvalid moved from the west edge to the east edge at the
# same height, and must fail on that pin's edge alone.
lef-compare-l4-negative:
	@$(LEF_L4_FILES)
	mkdir -p $(LEF_L4_BAD)
	awk -v first='cand_tdata[0]' -v second='cand_tdata[1]' \
	    '($$1 == "PIN" || $$1 == "END") && $$2 == first {$$2 = second; swapped++; print; next} \
	     ($$1 == "PIN" || $$1 == "END") && $$2 == second {$$2 = first; swapped++; print; next} \
	     {print} \
	     END {exit swapped != 4}' $(LEF_DERIVATIVE) > $(LEF_L4_BAD)/swapped_pins.lef
	$(LEF_COMPARE_L4) $(LEF_L4_BAD)/swapped_pins.lef > $(LEF_L4_BAD)/swapped_pins.log 2>&1; \
	    status=$$?; grep 'compare_lef: FAIL' $(LEF_L4_BAD)/swapped_pins.log; \
	    test $$status -ne 0 && grep -q '^compare_lef: FAIL pin cand_tdata\[0\] is at position' \
	        $(LEF_L4_BAD)/swapped_pins.log \
	    && grep -q '^compare_lef: FAIL pins along the west edge differ in order' $(LEF_L4_BAD)/swapped_pins.log \
	    && grep -q '^compare_lef: FAIL differences: 3$$' $(LEF_L4_BAD)/swapped_pins.log
	awk '$$1 == "SIZE" {width = $$2} \
	     $$1 == "PIN" {pin = $$2} \
	     pin == "cand_tvalid" && $$1 == "RECT" && !moved { \
	         if ($$2 != 0) exit 1; \
	         $$2 = sprintf("%.4f", width - $$4); $$4 = sprintf("%.4f", width); moved = 1 \
	     } \
	     {print} \
	     END {exit !moved}' $(LEF_DERIVATIVE) > $(LEF_L4_BAD)/moved_edge.lef
	$(LEF_COMPARE_L4) $(LEF_L4_BAD)/moved_edge.lef > $(LEF_L4_BAD)/moved_edge.log 2>&1; \
	    status=$$?; grep 'compare_lef: FAIL' $(LEF_L4_BAD)/moved_edge.log; \
	    test $$status -ne 0 && grep -q '^compare_lef: FAIL pin cand_tvalid EDGE west in the reference, east' \
	        $(LEF_L4_BAD)/moved_edge.log \
	    && grep -q '^compare_lef: FAIL differences: 1$$' $(LEF_L4_BAD)/moved_edge.log
	@echo "lef-compare-l4-negative: compare_lef failed on the exchanged pins and on the pin moved to the east edge"

# ----------------------------------------------------------------------------
# Picture of the final layout for the README
# ----------------------------------------------------------------------------

# Macros, pins and the cells of each unit; the supply and signal wires are left out.
.PHONY: picture
picture:
	LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def LAYOUT_IMAGE=$(PROJECT_ROOT)/doc/$(CONFIG)_layout.png LAYOUT_RESOLUTION=0.3 \
	    LAYOUT_WIRES=0 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 \
	    $(PROJECT_ROOT)/flow/scripts/layout_image.tcl

# Picture of the final layout with the spare groups and the revision ties
.PHONY: spare-picture
spare-picture:
	LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def LAYOUT_IMAGE=$(PROJECT_ROOT)/doc/$(CONFIG)_spares.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 $(PROJECT_ROOT)/flow/scripts/spare_image.tcl
