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
ECO_PATCHES      = $(wildcard $(PROJECT_ROOT)/eco/rtl.patch $(PROJECT_ROOT)/eco/tb.patch)
ECO_STAMP        = $(ECO_SOURCE)/patches.sha256
ECO_BASE_RESULTS = $(PROJECT_ROOT)/$(BASE_BUILD_ROOT)/flow/results/asap7/tau/$(FLOW_VARIANT)
RELEASED_RTL     = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
RELEASED_TB      = $(sort $(wildcard $(PROJECT_ROOT)/tb/*))
RTL_FILES        = $(patsubst $(PROJECT_ROOT)/rtl/%,$(ECO_SOURCE)/rtl/%,$(RELEASED_RTL))
RESET_SIM_ARGS   = -rtl $(ECO_SOURCE)/rtl

.PHONY: eco-source

eco-source: $(ECO_STAMP)

# The copy is made beside the old one and only files whose content changed
# are replaced, so that synthesis reruns only after a real change.
$(ECO_STAMP): $(RELEASED_RTL) $(RELEASED_TB) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new $(ECO_SOURCE)
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(ECO_SOURCE).new/
	cd $(ECO_SOURCE).new && for patch_file in $(ECO_PATCHES); do \
	    patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch_file || exit 1; done
	rsync -rc --delete --exclude patches.sha256 $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new
	cd $(PROJECT_ROOT) && sha256sum $(ECO_PATCHES:$(PROJECT_ROOT)/%=%) > $@

$(RTL_FILES): $(ECO_STAMP) ;

endif
