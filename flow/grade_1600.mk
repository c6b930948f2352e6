# ============================================================================
# grade_1600.mk
# Flow settings of the 1.6 GHz grade
# ============================================================================

# Read after config.mk, whose settings hold unless replaced here.
export CLK_PERIOD_PS ?= 625

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The grade's tree came out about 9 ps earlier than the 1.47 GHz grade's,
# and extraction put a history macro 14 ps and the descriptor registers
# 9 ps earlier than the placement estimate aimed. At the offsets of
# config.mk the macro stood at 294.6 ps, under the 300 ps floor, and the
# descriptor registers 27.6 ps before the mean, outside the 25 ps window.
export MACRO_CLOCK_OFFSET      = -5
export PORT_INPUT_CLOCK_OFFSET = -8
export PORT_INPUT_CLOCK_LIMIT  = -12

# The result registers' gate takes res_tready at its enable, with 265 ps of
# the period left to set up against a clock about 120 ps ahead of its
# registers. An SLVT gate sets up 26 ps sooner at SS than an RVT one.
export PORT_ENABLE_GATE_VT = SL

# ----------------------------------------------------------------------------
# Vt recovery
# ----------------------------------------------------------------------------

# Ends that miss setup by a little after detailed routing go one Vt faster
# on their worst path before recovery, to 2 ps of slack.
export ROUTED_SETUP_TARGET = 2

# The grade's tree reached 303.7 to 342.7 ps without a root delay cell
# (run 65), inside the insertion window.
export CLOCK_ROOT_DELAY_CELL =
