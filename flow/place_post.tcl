# =============================================================================
# place_post.tcl : revision pairs, scan stitching and supplies
# =============================================================================

source [file join [file dirname [info script]] revision.tcl]

set stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $stitch]} {
    source $stitch
}

# Port buffers and any lockup latch from the stitch join the supply nets.
global_connect
