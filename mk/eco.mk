# ============================================================================
# eco.mk
# Patched sources of an ECO configuration
# ============================================================================

# An ECO leaves rtl/ and tb/ as released. make copies both into the ECO's
# build folder and applies the patches of eco/ there, and synthesis, the
# equivalence reference, the bench and the reset simulation read that copy.
# The layout starts from the base configuration's routed database.
PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ifneq ($(ECO_NAME),)

ECO_SOURCE       = $(PROJECT_ROOT)/$(BUILD_ROOT)/src
ECO_BASE_RESULTS = $(PROJECT_ROOT)/$(BASE_BUILD_ROOT)/flow/results/asap7/tau/$(FLOW_VARIANT)
RELEASED_RTL     = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
RELEASED_TB      = $(sort $(wildcard $(PROJECT_ROOT)/tb/*))
RTL_FILES        = $(patsubst $(PROJECT_ROOT)/rtl/%,$(ECO_SOURCE)/rtl/%,$(RELEASED_RTL))
RESET_SIM_ARGS   = -rtl $(ECO_SOURCE)/rtl -plusargs +id_revision=1
PLACED_DEF       = $(FLOW_RESULTS)/6_final.def
PLACED_CHAINS    = $(FLOW_RESULTS)/scan_chains.txt
FLOW_GATE_ARGS   = --stage eco

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/rtl.sha256 $(ECO_SOURCE)/tb.sha256

# Each folder is patched beside the old copy, and only files whose content
# changed are replaced, so that synthesis reruns only after a real change.
$(ECO_SOURCE)/%.sha256: $(PROJECT_ROOT)/eco/%.patch
	rm -rf $(ECO_SOURCE)/$*.new
	mkdir -p $(ECO_SOURCE)/$*.new $(ECO_SOURCE)/$*
	cp -r $(PROJECT_ROOT)/$* $(ECO_SOURCE)/$*.new/
	cd $(ECO_SOURCE)/$*.new && patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $<
	rsync -rc --delete $(ECO_SOURCE)/$*.new/$*/ $(ECO_SOURCE)/$*/
	rm -rf $(ECO_SOURCE)/$*.new
	cd $(PROJECT_ROOT) && sha256sum eco/$*.patch $(patsubst $(PROJECT_ROOT)/%,%,$(wildcard $(PROJECT_ROOT)/$*/*)) > $@

$(ECO_SOURCE)/rtl.sha256: $(RELEASED_RTL)
$(ECO_SOURCE)/tb.sha256: $(RELEASED_TB)

$(RTL_FILES): $(ECO_SOURCE)/rtl.sha256 ;

endif

# Picture of the ECO's final layout with the patch's cells highlighted
ifneq ($(ECO_NAME),)
.PHONY: eco-picture
eco-picture:
	LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def LAYOUT_BASE_DEF=$(ECO_BASE_RESULTS)/6_final.def \
	    LAYOUT_IMAGE=$(PROJECT_ROOT)/doc/$(CONFIG)_layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads 4 $(PROJECT_ROOT)/eco/scripts/eco_image.tcl
endif
