# ============================================================================
# grade_1600.mk
# Flow settings of the 1.6 GHz grade
# ============================================================================

# Read after config.mk, whose settings hold unless replaced here.
export CLK_PERIOD_PS ?= 625
