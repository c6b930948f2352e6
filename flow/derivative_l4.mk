# ============================================================================
# derivative_l4.mk
# Flow settings of the four-lane derivative tau_l4
# ============================================================================

# Read after config.mk, whose settings hold unless replaced here.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die 1.5 wide to 1 high and fixed at 63% utilization of the first placement,
# as for the block. The first placement at LANES = 4, on the plan's estimate
# of a 281.016 x 187.11 um core, holds 15,823.5 um2 of standard cells (92,471
# cells, scan flops and placement repair included) and 206.2 um2 of taps, and
# the macros cover 17,157 um2. 63% asks for a core of 52,677 um2, or 281.1 x
# 187.4 um at 1.5 to 1. Rounded up to 695 rows of 0.27 um and 5,206 sites of
# 0.054 um, the core is 281.124 x 187.65 um, 3.24 um and 2.16 um inside the
# die.
export DIE_AREA  = 0 0 287.604 191.97
export CORE_AREA = 3.24 2.16 284.364 189.81

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder put an extra level of repeaters under the lanes' larger
# gated branches and reached the registers 373 to 411 ps after the pin at
# SS by the placement estimate, and 343 to 388 ps once extracted, over the
# 380 ps limit. With buffers up to 120 um apart the registers are reached
# 30 ps sooner.
export CTS_ARGS += -distance_between_buffers 120

# The derivative's tree reached 315.0 to 358.9 ps without a root delay cell
# (run 65), inside the insertion window.
export CLOCK_ROOT_DELAY_CELL =

# Aimed 8 ps before the registers' mean, the derivative's candidate input
# registers came out 24.2 ps before it after routing (run 66), 0.8 ps inside
# the 25 ps window, so they aim 3 ps before it.
export PORT_INPUT_CLOCK_OFFSET = -3
export PORT_INPUT_CLOCK_LIMIT  = -7
