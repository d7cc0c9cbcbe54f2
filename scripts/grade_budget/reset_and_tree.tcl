# ==================================================================
# reset_and_tree.tcl : reset-gated output and clock arrival spread
# ==================================================================

source [file join [file dirname [info script]] read_stage.tcl]

# Reset-gated outputs
foreach port {m_axis_tvalid s_axis_tready} {
  set path [lindex [find_timing_paths -path_delay max -to [get_ports $port]] 0]
  set delay [expr {$port eq "m_axis_tvalid" ? 500 : 400}]
  set budget [expr {$clk_period - $delay - 30}]
  set slack [get_property $path slack]
  puts [format "%s: from %s, slack %.1f ps, %.1f ps after the reference against %.0f ps" $port \
    [get_full_name [get_property $path startpoint]] $slack [expr {$budget - $slack}] $budget]
}
report_checks -path_delay max -to [get_ports m_axis_tvalid] -digits 1 -fields {slew cap fanout} -format full_clock_expanded

# Register clock arrivals
lassign [::clock_arrival::measure clk] name pins means
set corner [lindex [dict keys $means] 0]
set times {}
dict for {pin corners} $pins {
  lappend times [list [expr {1e12 * [dict get $corners $corner]}] [get_full_name $pin]]
}
set times [lsort -real -index 0 $times]
set mean [expr {1e12 * [dict get $means $corner]}]
puts [format "clk registers %d: min %.1f ps (%s), mean %.1f ps, max %.1f ps (%s), spread %.1f ps" [llength $times] \
  [lindex $times 0 0] [lindex $times 0 1] $mean [lindex $times end 0] [lindex $times end 1] \
  [expr {[lindex $times end 0] - [lindex $times 0 0]}]]
foreach entry $times {
  if {[string match u_reset_core.* [lindex $entry 1]]} {
    puts [format "  %-50s %.1f ps, %+.1f ps from the mean" [lindex $entry 1] [lindex $entry 0] [expr {[lindex $entry 0] - $mean}]]
  }
}
foreach limit {20 30 40 45.5} {
  set late 0
  foreach entry $times {
    if {abs([lindex $entry 0] - $mean) > $limit} {
      incr late
    }
  }
  puts [format "  registers more than %s ps from the mean: %d" $limit $late]
}

# Branch nets
# A branch net is a clock net that drives a buffer, an inverter or a gate
# of the tree, so the leaf nets to registers alone are left out.
set branches {}
foreach net [get_nets -hierarchical *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set tree_loads 0
  set slew 0.0
  set clock_net 0
  foreach pin $loads {
    if {![sta::is_clock $pin]} {
      continue
    }
    set clock_net 1
    set master [get_name [[$pin instance] cell]]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      incr tree_loads
    }
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$clock_net && $tree_loads > 0} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    set driver_cell [expr {$driver eq "" ? "port" : [get_name [[$driver instance] cell]]}]
    lappend branches [list $slew [get_full_name $net] $driver_cell [llength $loads] $tree_loads]
  }
}
puts "branch nets: [llength $branches]"
puts [format "%8s  %-48s %-22s %5s %5s" slew_ps net driver loads tree]
foreach entry [lrange [lsort -real -decreasing -index 0 $branches] 0 14] {
  lassign $entry slew net driver_cell loads tree
  puts [format "%8.1f  %-48s %-22s %5d %5d" $slew $net $driver_cell $loads $tree]
}

# SRAM paths
set srams [get_cells -quiet -filter "ref_name=~fakeram*" *]
foreach {label option} {"from SRAM" -from "to SRAM" -to} {
  set path [lindex [find_timing_paths -path_delay max $option $srams] 0]
  puts [format "%s: worst setup %.1f ps at %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Egress outputs driven straight from registers at the east edge
set path [lindex [find_timing_paths -path_delay max -to [get_ports {m_axis_tdata* m_axis_tlast m_axis_tdest* m_axis_tuser*}]] 0]
puts [format "egress register outputs: worst slack %.1f ps, %.1f ps after the reference, from %s" \
  [get_property $path slack] [expr {$clk_period - 530 - [get_property $path slack]}] [get_full_name [get_property $path startpoint]]]
report_checks -path_delay max -to [get_ports {m_axis_tdata* m_axis_tlast m_axis_tdest* m_axis_tuser*}] -digits 1 -format full_clock_expanded
