# ==================================================================
# config.mk : 1.0 GHz block settings over the shared ones
# ==================================================================

BLOCK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

include $(BLOCK_ROOT)/flow/config.mk

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Spare cells for metal-only changes are placed in clusters after global
# placement, one for each 800 um2 of rows and more wherever a register
# would lie farther than 18 um from a cluster, and their flops join the
# chains stitched next.
export POST_GLOBAL_PLACE_TCL = $(BLOCK_ROOT)/flow/block/global_place_post.tcl
export AGG_SPARE_CELLS       = 1
export AGG_SPARE_AREA_UM2    = 800
export AGG_SPARE_REACH_UM    = 18
