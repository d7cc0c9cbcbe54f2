# ==================================================================
# final_classes.tcl : failing setup endpoints by path class at SS
# ==================================================================

source [file join [file dirname [info script]] read_stage.tcl]
source [file join [file dirname [info script]] path_walk.tcl]

set period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 909}]
set out [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/grade_budget"}]

# Whole design
report_worst_slack -max -digits 1
report_tns -digits 1
puts [format "period %s ps: worst %.1f ps, tns %.1f ps" $period [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Failing endpoints
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
puts "failing endpoints: [llength $paths]"

set table [open $out/${stage}_${period}_endpoints.tsv w]
puts $table [join {slack class depth wire_pct slvt_pct start end} \t]
set members [dict create]
foreach path $paths {
  set facts [walk_path $path]
  lassign $facts slack depth wire slvt start end
  set class [path_class $start $end]
  puts $table [join [list [format %.1f $slack] $class $depth [format %.0f $wire] [format %.0f $slvt] $start $end] \t]
  dict lappend members $class $facts
}
close $table

# Classes, worst first
puts ""
puts [format "%-34s %6s %8s %10s %5s %5s  %s" class fail worst_ps depth wire% slvt% "worst endpoint"]
set order [lsort -real -index 1 [lmap class [dict keys $members] { list $class [lindex [dict get $members $class] 0 0] }]]
foreach entry $order {
  set class [lindex $entry 0]
  set list [dict get $members $class]
  set depths [lmap facts $list { lindex $facts 1 }]
  set worst [lindex $list 0]
  puts [format "%-34s %6d %8.1f %4d-%-5d %5.0f %5.0f  %s" $class [llength $list] [lindex $worst 0] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [lindex $worst 2] [lindex $worst 3] [lindex $worst 5]]
}

# Worst path in full
puts ""
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -format full_clock_expanded
