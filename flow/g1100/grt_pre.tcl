# ==================================================================
# grt_pre.tcl : grade g1100 set-up before global routing
# ==================================================================

# Block layers and adjustments
source [file join [file dirname [info script]] .. scripts grt_pre.tcl]

# Egress select repeater tree
source [file join [file dirname [info script]] select_tree.tcl]

# Tracker-to-row-buffer margin in repair
source [file join [file dirname [info script]] class_margin.tcl]
