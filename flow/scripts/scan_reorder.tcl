# ==================================================================
# scan_reorder.tcl : scan chain order by clock arrival after the tree
# ==================================================================

# The chains are stitched by location after global placement, before the
# tree exists. A link from a flop on a late clock leaf to one on an early
# leaf then needs hold buffers on the SI pin, and in run 004 such links
# took 8,491 of the 9,628 hold buffers. Once the tree is built, each chain
# keeps its flops but is ordered by falling clock arrival at the hold
# corner, leaf by leaf, so that no link runs from an earlier leaf to a
# later one by more than the window below. Within a leaf, and among leaves
# inside the window, the order follows location.
#
# Sourced by cts_post.tcl before any repair. It uses agg_clock_arrival
# from back_figures.tcl and writes scan_chains.txt again.

set ::scan_reorder_window_ps 5.0

# Centre of an instance in um
proc scan_reorder_location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_reorder_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The scan flop whose SI pin is on a net, or ""
proc scan_reorder_next {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Members of a chain in their present order, from its scan_in port
proc scan_reorder_members {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_reorder: scan_in\[$chain\] is not connected"
  }
  set members {}
  set net [$port getNet]
  while {1} {
    set inst [scan_reorder_next $net]
    if {$inst eq ""} {
      break
    }
    if {[llength $members] > 20000} {
      error "scan_reorder: chain $chain does not end"
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan_reorder: [$inst getName] has no QN net"
    }
  }
  return $members
}

# The load on the last flop's QN net that leads to scan_out: the port
# itself or the input of its port buffer
proc scan_reorder_out_load {block chain net} {
  set name "scan_out\[$chain\]"
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        foreach bterm [[$output getNet] getBTerms] {
          if {[$bterm getName] eq $name} {
            return $iterm
          }
        }
      }
    }
  }
  error "scan_reorder: no path from the end of chain $chain to $name"
}

# Clock, clock pin and D pin of every register, by instance name. The
# timing pins are found from the clocks, since a database pin has no
# direct way back to its timing pin.
proc scan_reorder_registers {} {
  set registers [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -clock_pins] {
      dict set registers [[[sta::sta_to_db_pin $pin] getInst] getName] clock $name
      dict set registers [[[sta::sta_to_db_pin $pin] getInst] getName] clock_pin $pin
    }
    foreach pin [all_registers -clock $name -data_pins] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        dict set registers [[[sta::sta_to_db_pin $pin] getInst] getName] d_pin $pin
      }
    }
  }
  return $registers
}

# Flops whose D input is fed from a register of another clock: the first
# stages of synchronizers, on which no chain may end
proc scan_reorder_first_stage {inst registers} {
  set register [dict get $registers [$inst getName]]
  if {![dict exists $register d_pin]} {
    error "scan_reorder: [$inst getName] has no timed D pin"
  }
  foreach pin [get_fanin -to [dict get $register d_pin] -startpoints_only -flat] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set source [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[dict exists $registers $source] &&
        [dict get $registers $source clock] ne [dict get $register clock]} {
      return 1
    }
  }
  return 0
}

# Sum of the Manhattan distances along a chain, in um
proc scan_reorder_length {start members} {
  set length 0.0
  set here $start
  foreach inst $members {
    set there [scan_reorder_location $inst]
    set length [expr {$length + [scan_reorder_distance $here $there]}]
    set here $there
  }
  return $length
}

# New order of one chain: leaves by falling arrival, nearest first among
# the leaves inside the window, and nearest neighbour within a leaf
proc scan_reorder_order {start members arrivals} {
  set leaves [dict create]
  foreach inst $members {
    set arrival [dict get $arrivals [$inst getName]]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list $inst $arrival [scan_reorder_location $inst]]
  }
  set groups {}
  dict for {leaf flops} $leaves {
    set sum 0.0
    set x 0.0
    set y 0.0
    foreach flop $flops {
      set sum [expr {$sum + [lindex $flop 1]}]
      set x [expr {$x + [lindex $flop 2 0]}]
      set y [expr {$y + [lindex $flop 2 1]}]
    }
    set count [llength $flops]
    lappend groups [list $leaf [expr {$sum / $count}] [list [expr {$x / $count}] [expr {$y / $count}]] $flops]
  }

  set order {}
  set here $start
  while {[llength $groups]} {
    set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 1}]]
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      if {[lindex $group 1] < $latest - $::scan_reorder_window_ps} {
        continue
      }
      set distance [scan_reorder_distance $here [lindex $group 2]]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set flops [lindex $groups $best 3]
    set groups [lreplace $groups $best $best]
    while {[llength $flops]} {
      set nearest 0
      set nearest_distance [scan_reorder_distance $here [lindex $flops 0 2]]
      for {set i 1} {$i < [llength $flops]} {incr i} {
        set distance [scan_reorder_distance $here [lindex $flops $i 2]]
        if {$distance < $nearest_distance} {
          set nearest $i
          set nearest_distance $distance
        }
      }
      lappend order [lindex $flops $nearest 0]
      set here [lindex $flops $nearest 2]
      set flops [lreplace $flops $nearest $nearest]
    }
  }
  return $order
}

# ------------------------------------------------------------------
# Reorder every chain
# ------------------------------------------------------------------

# Links whose capture flop is clocked more than the window after its
# launch flop, and the sum of those excesses in ps
proc scan_reorder_late_links {members arrivals} {
  set count 0
  set excess 0.0
  for {set i 1} {$i < [llength $members]} {incr i} {
    set late [expr {[dict get $arrivals [[lindex $members $i] getName]] -
                    [dict get $arrivals [[lindex $members $i-1] getName]]}]
    if {$late > $::scan_reorder_window_ps} {
      incr count
      set excess [expr {$excess + $late}]
    }
  }
  return [list $count $excess]
}

proc scan_reorder_chains {corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers [scan_reorder_registers]
  set chains 0
  while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
  }
  if {$chains == 0} {
    error "scan_reorder: no scan_in port"
  }

  # First pass, on the unchanged netlist: members, arrivals and new order
  # of every chain, so that timing is not updated between chains.
  set plans {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [scan_reorder_members $block $chain]
    if {![llength $members]} {
      error "scan_reorder: chain $chain is empty"
    }
    set arrivals [dict create]
    foreach inst $members {
      if {![dict exists $registers [$inst getName] clock_pin]} {
        error "scan_reorder: [$inst getName] has no timed clock pin"
      }
      set arrival [agg_clock_arrival [dict get $registers [$inst getName] clock_pin] $corner]
      if {$arrival eq ""} {
        error "scan_reorder: no clock arrives at [$inst getName]/CLK"
      }
      dict set arrivals [$inst getName] $arrival
    }
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set box [[lindex [$in_port getBPins] 0] getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set out_load [scan_reorder_out_load $block $chain [[[lindex $members end] findITerm QN] getNet]]

    set order [scan_reorder_order $start $members $arrivals]
    if {[lsort $order] ne [lsort $members]} {
      error "scan_reorder: chain $chain changed its flops"
    }
    if {[llength $order] >= 2 && [scan_reorder_first_stage [lindex $order end] $registers]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    if {[scan_reorder_first_stage [lindex $order end] $registers]} {
      error "scan_reorder: chain $chain would end on a synchronizer first stage"
    }
    lappend plans [dict create members $members order $order arrivals $arrivals start $start \
      in_net [$in_port getNet] out_load $out_load]
  }

  # Second pass: each SI pin to the QN net of the flop before it, and the
  # scan_out load to the new last flop.
  set totals {wire_before 0.0 wire_after 0.0 late_before 0 late_after 0}
  set lines {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set plan [lindex $plans $chain]
    set order [dict get $plan order]
    set net [dict get $plan in_net]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set out_load [dict get $plan out_load]
    $out_load disconnect
    $out_load connect $net
    if {[scan_reorder_members $block $chain] ne $order} {
      error "scan_reorder: chain $chain reads back in another order"
    }

    set before [scan_reorder_length [dict get $plan start] [dict get $plan members]]
    set after [scan_reorder_length [dict get $plan start] $order]
    lassign [scan_reorder_late_links [dict get $plan members] [dict get $plan arrivals]] late_before excess_before
    lassign [scan_reorder_late_links $order [dict get $plan arrivals]] late_after excess_after
    dict incr totals late_before $late_before
    dict incr totals late_after $late_after
    dict set totals wire_before [expr {[dict get $totals wire_before] + $before}]
    dict set totals wire_after [expr {[dict get $totals wire_after] + $after}]
    set root [dict get $registers [[lindex $order 0] getName] clock]
    lappend lines [format "chain %2d  %-7s  %5d flops  first %s  last %s" $chain $root \
      [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts [format "scan_reorder: chain %2d, %5d flops, SI wire %.0f to %.0f um, late links %d to %d" \
      $chain [llength $order] $before $after $late_before $late_after]
  }

  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $report [join $lines "\n"]
  close $report
  dict set totals chains $chains
  return $totals
}
