# ==================================================================
# place_connect.tcl : supply pins of cells added during placement
# ==================================================================

# Port buffers and repair buffers join no supply net on their own.
global_connect
