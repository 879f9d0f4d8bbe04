# =============================================================================
# place_pre.tcl : bit slices and spare groups before global placement
# =============================================================================

# The spares look for room among the fixed and firm cells, so the bit-slice
# registers take their sites first.
source [file join [file dirname [info script]] bitslice.tcl]
source [file join [file dirname [info script]] spares.tcl]
