# ==================================================================
# grt_post.tcl : overflow and slack at global route
# ==================================================================

source [file join [file dirname [info script]] back_figures.tcl]
source $::env(PLATFORM_DIR)/vt_share.tcl

# Overflow left by the router, summed over the edges of its report. The
# report may also list full edges with no overflow.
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
agg_report "%-24s %d" overflow $overflow
agg_report "%-24s %.1f" slvt_percent $slvt_percent
agg_report ""
agg_report_slack grt
agg_report_close
