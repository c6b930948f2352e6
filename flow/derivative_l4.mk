# ============================================================================
# derivative_l4.mk
# Flow settings of the four-lane derivative tau_l4
# ============================================================================

# Read after config.mk, whose settings hold unless replaced here.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline of the first placement, from the plan's estimate: a core of
# 281.016 x 187.11 um (5,204 sites, 693 rows), 3.24 um and 2.16 um inside
# the die, as in the block.
export DIE_AREA  = 0 0 287.496 191.43
export CORE_AREA = 3.24 2.16 284.256 189.27
