# ==================================================================
# grt_pre.tcl : 1.0 GHz block set-up before global routing
# ==================================================================

# Layers, select tree and repair margin, as in the grade
source [file join [file dirname [info script]] .. g1100 grt_pre.tcl]

# Enable repeater trees
if {[env_var_equals AGG_ENABLE_TREE 1]} {
  source [file join [file dirname [info script]] enable_tree.tcl]
}
