# ==================================================================
# slvt_swap.tcl : SLVT on the failing cones, re-timed at SS
# ==================================================================

source [file join [file dirname [info script]] read_stage.tcl]
source [file join [file dirname [info script]] path_walk.tcl]
source [file join [file dirname [info script]] .. .. flow tech vt_share.tcl]

set out [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/grade_budget"}]
set paths_per_end [expr {[info exists ::env(PATHS_PER_END)] ? $::env(PATHS_PER_END) : 3}]
set rounds 12

# TARGET (ps) widens the cones to every path under that slack, to find
# what SLVT can give beyond closing 0.909 ns.
set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : 0}]

proc summary {label} {
  set failing [llength [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]]
  lassign [slvt_share] slvt total
  puts [format "%-10s setup %7.1f ps  tns %9.1f ps  failing %4d  hold SS %6.1f ps  SLVT %d of %d (%.1f%%)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $failing \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $slvt $total [expr {100.0 * $slvt / $total}]]
}

# Worst slack of each class under a slack limit
proc class_table {label limit} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
    set class [path_class [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    dict lappend worst $class [get_property $path slack]
  }
  puts "$label: classes under $limit ps"
  set order [lsort -real -index 1 [lmap class [dict keys $worst] { list $class [lindex [dict get $worst $class] 0] }]]
  foreach entry [lrange $order 0 14] {
    set class [lindex $entry 0]
    set slacks [dict get $worst $class]
    puts [format "  %-40s %4d  %7.1f" $class [llength $slacks] [lindex $slacks 0]]
  }
}

summary before
class_table before 0

# Swap rounds
set swaps [open $out/slvt_swaps_${stage}_$target.tsv w]
puts $swaps [join {round instance from to} \t]
set barred {DFF* SDF* ICG* CKINVDC* *xp* *x1p*}
for {set round 1} {$round <= $rounds} {incr round} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count $paths_per_end -slack_max $target] {
    foreach inst [lindex [walk_path $path] 6] {
      dict set cells [get_full_name $inst] $inst
    }
  }
  set swapped 0
  dict for {name inst} $cells {
    set master [get_name [$inst cell]]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} slvt_master]} {
      continue
    }
    set skip 0
    foreach pattern $barred {
      if {[string match $pattern $slvt_master]} {
        set skip 1
      }
    }
    set lib_cell [lindex [get_lib_cells -quiet */$slvt_master] 0]
    if {$skip || $lib_cell eq ""} {
      continue
    }
    replace_cell $inst $lib_cell
    puts $swaps [join [list $round $name $master $slvt_master] \t]
    incr swapped
  }

  # A swap drops the estimated parasitics of the cell's nets, which would
  # time them with no wire, so a stage database estimates them again. The
  # extracted SPEF of the final block is kept.
  if {$::stage ne "final"} {
    estimate_parasitics [expr {$::stage eq "grt" ? "-global_routing" : "-placement"}]
  }
  puts "round $round: $swapped cells swapped of [dict size $cells] on the failing cones"
  summary "round $round"
  if {$swapped == 0} {
    break
  }
}
close $swaps

# Worst path with every cell already SLVT
if {$target > 0} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  lassign [walk_path $path] slack depth wire slvt start end
  puts [format "worst after: %.1f ps, depth %d, wire %.0f%%, SLVT %.0f%% of its logic, %s to %s" $slack $depth $wire $slvt $start $end]
}

class_table after [expr {max($target, 30)}]
report_checks -path_delay max -digits 1 -fields {slew cap}

# Hold at SS after the swaps
report_checks -path_delay min -group_path_count 5 -digits 1 -format end
report_checks -path_delay min -digits 1 -fields {slew cap}
