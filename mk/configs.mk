# ============================================================================
# configs.mk
# Configurations of the tau block
# ============================================================================

# CONFIG names the sign-off configuration: the speed grades tau (1.47 GHz)
# and tau_1600 (1.6 GHz), and the four-lane derivative tau_l4 (1.47 GHz).
# tau builds under build/ as before, and each other configuration under a
# folder and flow variant of its own, so that all build side by side from
# one checkout.
CONFIG ?= tau

# An ECO configuration (NAME_eco1) builds on the routed database of its base
# configuration NAME, in a build folder of its own under the base's flow
# variant and settings.
ECO_NAME        = $(if $(filter %_eco1,$(CONFIG)),eco1)
BASE_CONFIG     = $(if $(ECO_NAME),$(CONFIG:_$(ECO_NAME)=),$(CONFIG))

ifeq ($(BASE_CONFIG),tau)
BASE_BUILD_ROOT = build
FLOW_VARIANT    = base
FLOW_VARIANT_SETTINGS =
else ifeq ($(BASE_CONFIG),tau_1600)
BASE_BUILD_ROOT = build/tau_1600
FLOW_VARIANT    = 1600
FLOW_VARIANT_SETTINGS = flow/grade_1600.mk
else ifeq ($(BASE_CONFIG),tau_l4)
BASE_BUILD_ROOT = build/tau_l4
FLOW_VARIANT    = l4
FLOW_VARIANT_SETTINGS = flow/derivative_l4.mk
else
$(error unknown configuration $(CONFIG), expected tau, tau_1600 or tau_l4, or one of them with _eco1)
endif

ifeq ($(ECO_NAME),)
BUILD_ROOT = $(BASE_BUILD_ROOT)
else
BUILD_ROOT = build/$(CONFIG)
endif

# The constraints read the core period from CLK_PERIOD_PS and take 680 ps
# without it.
ifeq ($(BASE_CONFIG),tau_1600)
export CLK_PERIOD_PS = 625
endif

# The lane count reaches the RTL through the define TAU_LANES, which the
# derivative's design description sets as well. The top takes 3 lanes
# where it is undefined.
ifeq ($(BASE_CONFIG),tau_l4)
export RTL_DEFINES = TAU_LANES=4
else
export RTL_DEFINES =
endif

SIGNOFF_CONFIG = signoff/$(CONFIG).toml

# Cell of the hand-off views. Both speed grades deliver one abstract under
# the cell tau. The derivative has its own outline and pin positions, and
# its views name the cell tau_l4 so that a chip library can hold both.
# The design inside the flow and sign-off stays tau in every configuration.
VIEWS_CELL_tau      = tau
VIEWS_CELL_tau_1600 = tau
VIEWS_CELL_tau_l4   = tau_l4
VIEWS_CELL          = $(VIEWS_CELL_$(BASE_CONFIG))
