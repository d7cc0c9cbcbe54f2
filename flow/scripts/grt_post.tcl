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

set slvt_percent [check_slvt_share]

agg_report_open 5_1_grt_agg.rpt
agg_report "%-24s %d" report_2d_overflow $overflow
agg_report "%-24s %.1f" slvt_percent $slvt_percent
agg_report ""
agg_report_slack grt
agg_report_close
