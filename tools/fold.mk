# ============================================================================
# fold.mk
# Folded RTL against release 1.4's patched RTL
# ============================================================================

# Included by the Makefile after tools/equiv.mk, whose Liberty list the check
# shares. The release's sources come from its release commit, and its own
# synthesis rule and script build them, while rtl/ is built by the rule of
# this checkout. Both read the configuration's defines and core period.
PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_ROOT   ?= build

FOLD_RELEASE  ?= 4e2b1dd
FOLD_DIR      ?= $(PROJECT_ROOT)/$(BUILD_ROOT)/fold
FOLD_THREADS  ?= 4
FOLD_BUDGET_S ?= 300
FOLD_LIBERTY  ?= $(EQUIV_LIBERTY)
FOLD_SCRIPT    = $(PROJECT_ROOT)/tools/fold.sh

FOLD_RELEASE_NETLIST = $(FOLD_DIR)/release_1.4_synth/tau.v
FOLD_NETLIST         = $(FOLD_DIR)/folded_synth/tau.v

.PHONY: fold-source fold-diff fold-synth fold-equiv fold-equiv-negative

# ----------------------------------------------------------------------------
# Sources and text comparison
# ----------------------------------------------------------------------------

fold-source:
	$(FOLD_SCRIPT) source $(FOLD_DIR) $(FOLD_RELEASE)

fold-diff: fold-source
	$(FOLD_SCRIPT) diff $(FOLD_DIR)

# ----------------------------------------------------------------------------
# Synthesis of both
# ----------------------------------------------------------------------------

fold-synth: fold-source
	$(MAKE) --no-print-directory -f $(FOLD_DIR)/release_1.4/tools/tools.mk PROJECT_ROOT=$(FOLD_DIR)/release_1.4 \
	    SYNTH_DIR=$(FOLD_DIR)/release_1.4_synth synth
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk PROJECT_ROOT=$(PROJECT_ROOT) \
	    SYNTH_DIR=$(FOLD_DIR)/folded_synth synth

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

fold-equiv: fold-synth
	$(FOLD_SCRIPT) equiv $(FOLD_DIR)/equiv $(FOLD_RELEASE_NETLIST) $(FOLD_NETLIST) \
	    $(FOLD_THREADS) $(FOLD_BUDGET_S) $(FOLD_LIBERTY)

# Revision bit 1 tied high in a copy of the folded netlist must fail, after
# the netlist as it is has passed.
fold-equiv-negative: fold-equiv
	$(FOLD_SCRIPT) negative $(FOLD_DIR)/negative $(FOLD_RELEASE_NETLIST) $(FOLD_NETLIST) \
	    $(FOLD_THREADS) $(FOLD_BUDGET_S) $(FOLD_LIBERTY)
