# ============================================================================
# config.mk
# Flow settings of tau, by stage
# ============================================================================

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOOLS_SETTINGS_ONLY  = 1
include $(PROJECT_ROOT)/tools/tools.mk

export DESIGN_NAME     = tau
export DESIGN_NICKNAME = tau
export PLATFORM        = asap7
export WORK_HOME      ?= $(PROJECT_ROOT)/build/flow
export NUM_CORES       = 4

# ----------------------------------------------------------------------------
# Libraries and macros
# ----------------------------------------------------------------------------

# RVT comes first, so flops, clock buffers, taps and fill are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                   $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The kit has no layout of the SRAM macros, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*

# Every flop has a scan twin. The platform's own list is replaced here,
# because it bars the scan flops that the swap puts in.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
                                 DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES       = $(SYNTH_SOURCES)
export SYNTH_NETLIST_FILES = $(SYNTHESIS_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die 1.5 wide to 1 high and fixed. The core of 662 rows holds the first
# synthesis (12,963 um2 of cells, 17,157 um2 of macros) at 63%, and lies
# 3.24 um and 2.16 um inside the die, so it has the die's shape too.
export DIE_AREA  = 0 0 274.59 183.06
export CORE_AREA = 3.24 2.16 271.35 180.90

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/scripts/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scripts/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/macro_place.tcl
export TAPCELL_TCL         = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/scripts/pdn.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export SCAN_INSERT ?= 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.72
export POST_GLOBAL_PLACE_TCL   = $(PROJECT_ROOT)/flow/scripts/global_place_post.tcl
export POST_DETAIL_PLACE_TCL   = $(PROJECT_ROOT)/flow/scripts/detail_place_post.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals stay on M1 to M7, with M1 left to the cells' own pins.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
