# ==================================================================
# back_figures.tcl : clock and slack figures for stage reports
# ==================================================================

# Clock arrival at a pin for one corner in ps, midway between early and
# late, or "" where no clock arrives
proc agg_clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> path_corner] && $path_corner eq $corner} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Clock pins of the registers on one clock, macros left out
proc agg_register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Least, mean and greatest arrival over pins, in ps
proc agg_arrival_spread {pins corner} {
  set times {}
  foreach pin $pins {
    set time [agg_clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {"" "" ""}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Setup WNS, setup TNS and hold WNS of one corner, in ps
proc agg_corner_slack {corner} {
  set scene [sta::find_scene $corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set tns   [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
  set hold  [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  return [list $setup $tns $hold]
}

# Stage report in the reports folder, also printed to the log
proc agg_report_open {name} {
  set path [file join $::env(REPORTS_DIR) $name]
  set ::agg_report [open $path w]
  puts "Stage report $path"
}

proc agg_report {args} {
  set line [format {*}$args]
  puts $::agg_report $line
  puts $line
}

proc agg_report_close {} {
  close $::agg_report
}

# Slack table of every corner
proc agg_report_slack {stage} {
  agg_report "%-14s %-8s %12s %12s %12s" stage corner setup_wns_ps setup_tns_ps hold_wns_ps
  foreach corner $::env(CORNERS) {
    lassign [agg_corner_slack $corner] setup tns hold
    agg_report "%-14s %-8s %12.1f %12.1f %12.1f" $stage $corner $setup $tns $hold
  }
}

# Register clock latency of every clock and corner
proc agg_report_latency {} {
  agg_report "%-8s %-8s %9s %12s %12s %12s %10s" clock corner registers latency_min latency_mean latency_max spread
  foreach clock [all_clocks] {
    set pins [agg_register_clock_pins $clock]
    foreach corner $::env(CORNERS) {
      lassign [agg_arrival_spread $pins $corner] least mean most
      agg_report "%-8s %-8s %9d %12.1f %12.1f %12.1f %10.1f" [get_name $clock] $corner [llength $pins] \
        $least $mean $most [expr {$most - $least}]
    }
  }
}
