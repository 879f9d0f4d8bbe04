# =============================================================================
# resize_post.tcl : supplies of the resizer's buffers
# =============================================================================

# The resizer leaves the buffers it adds off the supply nets.
global_connect
