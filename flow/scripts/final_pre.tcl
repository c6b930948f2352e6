# ============================================================================
# final_pre.tcl
# Layer values for the static drop analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the chip grid's straps without it. The values are
# those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
