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

# Die 1.5 wide to 1 high and fixed at 63% utilization of the first placement.
# The first placement at LANES = 3 holds 12,213 um2 of standard cells (scan
# flops and placement repair included) and 186 um2 of taps, and the macros'
# LEF outlines cover 17,157 um2, so 63% asks for a core of 46,915 um2, or
# 265.3 x 176.8 um at 1.5 to 1. Rounded up to 655 rows of 0.27 um and 4,913
# sites of 0.054 um, the core is 265.302 x 176.85 um. It lies 3.24 um and
# 2.16 um inside the die, so the die has the same shape. The north row of
# five macro pairs with 14 um channels takes 237.2 um of the core's width.
export DIE_AREA  = 0 0 271.782 181.17
export CORE_AREA = 3.24 2.16 268.542 179.01

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/scripts/footprint.tcl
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

# Spare cell groups on a 27 um grid. Each grid point moves to the nearest
# spot with a 12 um square clear of macros, so the 14 um channels of the
# north row take no group and the row's free east end does. On a 30 um grid
# (run 62) the east strip and the lane cells above the result macro of tau
# stood 36 to 38 um from a group, over the 30 um bound of the spare report.
export SPARE_PREFIX = spare_
export SPARE_PITCH  = 27
export SPARE_CLEAR  = 12

# LANE_REGIONS = 1 puts the lanes in placement regions of the type that
# LANE_REGION_TYPE names, in the shape that LANE_REGION_SHAPE names: a
# column for each lane (columns) or one region for the west lanes and one
# for the east lanes (halves). Columns were tried for the 1.6 GHz grade,
# and regions are off in every configuration.
export LANE_REGIONS      ?= 0
export LANE_REGION_TYPE  ?= INCLUSIVE
export LANE_REGION_SHAPE ?= columns
ifeq ($(LANE_REGIONS),1)
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/lane_regions.tcl
endif

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, so timing is repaired
# only after the hook has read the constraints again with the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/scripts/cts_post.tcl
export FUNC_SDC               = $(PROJECT_ROOT)/constraints/func.sdc

# Clock schedule of the macros and of the stream input registers at the slow
# corner, from the registers' mean (cts_post.tcl). Aimed 15 ps before the
# mean and no earlier than 20 ps, the candidate input registers of tau came
# out 25.6 ps and those of the derivative 29.3 ps before it after routing
# (run 65), outside the 25 ps window, so they aim as the 1.6 GHz grade does.
export MACRO_CLOCK_OFFSET      = -15
export MACRO_REPAIR_GUARD      = 5
export PORT_INPUT_CLOCK_OFFSET = -8
export PORT_INPUT_CLOCK_LIMIT  = -12
export CLOCK_FEED_DISTURBANCE  = 5

# Hold is repaired at both corners, to 10 ps (library units) beyond the
# constraints, which covers the step from estimated to extracted wires at the
# fast corner. The SRAM inputs are repaired after the tree against the
# macros' clock arrival as extraction is expected to give it.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals stay on M1 to M7, with M1 left to the cells' own pins.
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/scripts/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/global_route_post.tcl

# The repair after global routing runs in the hook above, in rounds of a
# few hold passes that end once a round gains nothing.
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_HOLD_ROUNDS         = 10
export GRT_HOLD_PASSES         = 2

# ----------------------------------------------------------------------------
# Vt recovery
# ----------------------------------------------------------------------------

# LVT and SLVT cells of the routed design go to RVT where 25 ps of setup
# slack at the slow corner remain through them and their drivers. The shift
# mode is checked on the result.
export VT_RECOVERY_SETUP_MARGIN = 25
# On the die of 63% at placement the routed tree of release 1.3 reached its
# registers and macros 342.7 to 383.4 ps after the pin at SS with a BUFx4 at
# its root, over the 380 ps limit. The tree of release 2.0 came out faster:
# without it, 283.9 to 332.0 ps (run 65), under the 300 ps floor, so tau
# takes it again and the grade and the derivative, whose trees were in the
# window without it, leave it out.
export CLOCK_ROOT_DELAY_CELL    = BUFx4_ASAP7_75t_R

# The functional SDC leaves scan_en free in the flow, so that hold repair
# also covers the scan chain paths. The run of 79dfa45 held scan_en low and
# missed shift hold at FF by 1.2 ps.
export SCAN_EN_FREE             = 1
export SHIFT_SDC                = $(PROJECT_ROOT)/constraints/shift.sdc

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(PROJECT_ROOT)/flow/scripts/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/final_post.tcl

# ----------------------------------------------------------------------------
# Other configurations
# ----------------------------------------------------------------------------

# The 1.6 GHz grade is flow variant 1600 and the four-lane derivative flow
# variant l4, each with settings of its own.
ifeq ($(FLOW_VARIANT),1600)
include $(PROJECT_ROOT)/flow/grade_1600.mk
endif
ifeq ($(FLOW_VARIANT),l4)
include $(PROJECT_ROOT)/flow/derivative_l4.mk
endif
