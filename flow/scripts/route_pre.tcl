# ==================================================================
# route_pre.tcl : M7 reservation before detailed routing
# ==================================================================

# The obstructions go in only now, because the global router would take
# each one as blocking its free neighbours too.
source $::env(PLATFORM_DIR)/m7_reservation.tcl
reserve_m7_tracks
