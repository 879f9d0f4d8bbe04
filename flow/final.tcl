# =============================================================================
# final.tcl : M8 and M9 resistance for the final report
# =============================================================================

# The platform gives M8 and M9 no resistance, and the grid's drop analysis
# stops on that (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
