# ==================================================================
# grt_post.tcl : overflow and slack at global route
# ==================================================================

source [file join [file dirname [info script]] back_figures.tcl]
source $::env(PLATFORM_DIR)/vt_share.tcl

# Edges named in the congestion report file of the first global route,
# summed. The file lists 2D edges before the router's last layer
# assignment, and in run 006 it named edges with an overflow of 1 where the
# router's final table gave 0 on every layer. The rule that starts detailed
# routing (flow-route in back.mk) reads that final table instead.
set overflow 0
if {[file exists $::global_route_congestion_report]} {
  set report [open $::global_route_congestion_report]
  foreach line [split [read $report] \n] {
    if {[regexp {(?:overflow|congestion):(-?\d+)} $line -> excess] && $excess > 0} {
      incr overflow $excess
    }
  }
  close $report
}

# ------------------------------------------------------------------
# Register clock pins within the slew target, on global route parasitics
# ------------------------------------------------------------------

# The tree's leaf repair judged placement parasitics, which miss detours
# (clock_leaf_repair.tcl gives run 010's case). The same repair runs here
# on the router's parasitics; moved and new buffers are legalised and
# their nets routed again, and timing is repaired once more, since the
# moved leaves change clock arrival.
source [file join [file dirname [info script]] clock_leaf_repair.tcl]
# New leaves take the master of the tree's own leaf buffers: CTS_BUF_LIST
# names it, but ORFS clears that variable outside the tree stage.
set leaf_buffer ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    set leaf_buffer [[$inst getMaster] getName]
    break
  }
}
if {$leaf_buffer eq ""} {
  error "grt_post: the tree has no leaf buffer (clkbuf_leaf_*)"
}
# The leaf repair and the repair after it run on one thread. On 8 threads
# the incremental routes inside them stored new objects in the order that
# the threads finished, so that two runs from one tree database wrote
# global route databases that differed from the first leaf buffer on, with
# the same cells, nets, guides and figures.
set threads [ord::thread_count]
set_thread_count 1
set_propagated_clock [all_clocks]
global_route -start_incremental
estimate_parasitics -global_routing
set grt_leaves [clock_leaf_repair $::env(AGG_CLOCK_LEAF_SLEW_PS) $leaf_buffer global_routing]
if {[dict get $grt_leaves moved] + [dict get $grt_leaves inserted] > 0} {
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_leaves.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_leaves_repair.rpt
  estimate_parasitics -global_routing
} else {
  global_route -end_incremental
}
set_thread_count $threads
global_connect

set slvt_percent [check_slvt_share]

agg_report_open 5_1_grt_agg.rpt
agg_report "%-24s %d" report_2d_overflow $overflow
agg_report "%-24s %.1f" slvt_percent $slvt_percent
agg_report "clock_leaves: target %s ps at slow, %d pins over (worst %.1f ps) before, %d buffers moved, %d inserted, %d over (worst %.1f ps) after" \
  [dict get $grt_leaves target] [dict get $grt_leaves before_pins] [dict get $grt_leaves before_worst] \
  [dict get $grt_leaves moved] [dict get $grt_leaves inserted] [dict get $grt_leaves after_pins] [dict get $grt_leaves after_worst]
agg_report ""
agg_report_slack grt
agg_report_close
