# ==================================================================
# global_place_post.tcl : spare cells, then scan chains
# ==================================================================

if {[env_var_equals AGG_SPARE_CELLS 1]} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]
