# ====================================================================
# layout_image.tcl   pictures of the final database for the run record
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]

# The routed block without the power grid, at two sizes, written to
# IMAGE_DIR as routed.png and routed_small.png
read_db $::env(CHECK_DB)
save_layout_image [file join $::env(IMAGE_DIR) routed.png] 1200
save_layout_image [file join $::env(IMAGE_DIR) routed_small.png] 360
