# ==================================================================
# final_post.tcl : slack of each corner on extracted parasitics
# ==================================================================

source [file join [file dirname [info script]] back_figures.tcl]
source $::env(PLATFORM_DIR)/vt_share.tcl

# The stock report reads the SPEF once, which leaves the fast corner's hold
# a few ps off. Each corner reads it again under its own name.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set slvt_percent [check_slvt_share]

agg_report_open 6_final_agg.rpt
agg_report_latency
agg_report ""
agg_report "%-24s %.1f" slvt_percent $slvt_percent
agg_report ""
agg_report_slack final
agg_report_close

report_clock_skew -setup
report_clock_skew -hold
