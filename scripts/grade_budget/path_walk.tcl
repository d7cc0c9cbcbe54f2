# ==================================================================
# path_walk.tcl : depth, wire and SLVT share of a timing path
# ==================================================================

# {slack depth wire_pct slvt_pct start end cells}. A cell is counted
# where the path enters at a load pin and leaves at a driver. The launch
# register is not part of the depth or the SLVT share.
proc walk_path {path} {
  set points {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    lappend points [list $pin [get_property $point arrival] [$pin is_driver]]
  }
  set wire 0.0
  set cells {}
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a pin_a time_a driver_a
    lassign $b pin_b time_b driver_b
    if {$driver_a && !$driver_b} {
      set wire [expr {$wire + $time_b - $time_a}]
    } elseif {!$driver_a && $driver_b} {
      lappend cells [$pin_b instance]
    }
  }
  set logic [lrange $cells 1 end]
  set slvt 0
  foreach inst $logic {
    if {[string match *_ASAP7_75t_SL [get_name [$inst cell]]]} {
      incr slvt
    }
  }
  set span [expr {[lindex $points end 1] - [lindex $points 0 1]}]
  set wire_pct [expr {$span > 0 ? 100.0 * $wire / $span : 0.0}]
  set slvt_pct [expr {[llength $logic] ? 100.0 * $slvt / [llength $logic] : 0.0}]
  return [list [get_property $path slack] [llength $logic] $wire_pct $slvt_pct \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $logic]
}

proc is_sram_pin {name} {
  if {![string match */* $name]} {
    return 0
  }
  set inst [get_cells -quiet [string range $name 0 [expr {[string last / $name] - 1}]]]
  expr {$inst ne "" && [string match fakeram* [get_name [$inst cell]]]}
}

# Ordered rules on the start and end names
proc path_class {start end} {
  if {[string match u_reset_core.* $start] && [regexp {^(m_axis_tvalid|s_axis_tready)$} $end]} {
    return "reset-gated outputs"
  }
  if {$start eq "m_axis_tready"} {
    return "m_axis_tready to egress"
  }
  if {![string match */* $start] || ![string match */* $end]} {
    return "other port paths"
  }
  if {[is_sram_pin $start] || [is_sram_pin $end]} {
    return "SRAM paths"
  }
  if {[regexp {^u_array\.g_lane\[\d+\]\.u_lane\.(s1|s2|sum_out)} $end -> stage]} {
    set from [expr {[string match u_tracker* $start] ? "tracker" : "lane"}]
    return "lane $stage from $from"
  }
  if {[string match u_multicast.u_replicator* $start] && [string match u_multicast.u_egress* $end]} {
    return "replicator to egress"
  }
  if {[string match u_tracker* $start] && [string match u_multicast.u_row_buffer* $end]} {
    return "tracker to row buffer"
  }
  return "[unit $start] to [unit $end]"
}

# Instance path of a register pin, up to two levels
proc unit {pin} {
  set levels [lrange [split [lindex [split $pin /] 0] .] 0 end-1]
  if {![llength $levels]} {
    return top
  }
  join [lrange $levels 0 1] .
}
