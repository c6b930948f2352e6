# ============================================================================
# grade.mk
# Speed grades of the tau block
# ============================================================================

# GRADE names the sign-off configuration. The 1.47 GHz grade (tau) builds
# under build/ as before, and the 1.6 GHz grade (tau_1600) under a folder and
# flow variant of its own, so both can build side by side from one checkout.
GRADE ?= tau

ifeq ($(GRADE),tau)
BUILD_ROOT   = build
FLOW_VARIANT = base
else ifeq ($(GRADE),tau_1600)
BUILD_ROOT   = build/tau_1600
FLOW_VARIANT = 1600
else
$(error unknown grade $(GRADE), expected tau or tau_1600)
endif

# The constraints read the core period from CLK_PERIOD_PS and take 680 ps
# without it.
ifeq ($(GRADE),tau_1600)
export CLK_PERIOD_PS = 625
endif

SIGNOFF_CONFIG = signoff/$(GRADE).toml
