# ==================================================================
# scan_reorder.tcl : scan chain order by clock arrival after the tree
# ==================================================================

# The chains are stitched by location after global placement, before the
# tree exists. A link between flops on different branches of the tree then
# needs hold buffers on the SI pin: for the skew between the branches and
# for the on-chip variation of their clock paths below the point where
# they part, which the derates of the SDC (5% each way) make about 30 ps
# for branches that part near the root. In run 004 such links took 8,491
# of the 9,628 hold buffers. Once the tree is built, the flops of each
# clock are ordered along one walk of its tree and cut into that clock's
# chains, each keeping its length, so that consecutive flops share as much
# clock path as they can and a chain holds whole branches of the tree. At each node the subtrees are
# taken in falling mean clock arrival at the hold corner, so that a link
# runs from a later branch to an earlier one. Flops on one net follow each
# other by nearest neighbour.
#
# Sourced by cts_post.tcl before any repair. It uses agg_clock_arrival
# from back_figures.tcl and writes scan_chains.txt again.

# A link counts as late in the report when its capture flop is clocked
# more than this after its launch flop.
set ::scan_reorder_window_ps 5.0

# Cell that buffers each scan port
set ::scan_reorder_port_buffer BUFx2_ASAP7_75t_R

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

# What moves to the new last flop so that it drives scan_out: the input of
# a port buffer that drives the port alone, or else the port itself. A
# buffer that repair put on the last flop's QN net may also drive
# functional loads, which must stay with their flop; in run 006 moving such
# buffers rewired 19 registers' inputs.
proc scan_reorder_out_load {block chain net} {
  set name "scan_out\[$chain\]"
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_reorder: $name is not connected"
  }
  if {[$port getNet] eq $net} {
    return $port
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL" && $output eq [$port getNet]} {
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 1} {
          return $iterm
        }
        return $port
      }
    }
  }
  error "scan_reorder: no path from the end of chain $chain to $name"
}

# Nets that carry a port's name but are not that port's net. The
# database's net names escape the brackets, the port names do not.
proc scan_reorder_port_named_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    set bterm [$block findBTerm [string map {\\ {}} [$net getName]]]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
      lappend nets $net
    }
  }
  return $nets
}

# Stops when a net still carries a port's name away from the port
proc scan_reorder_port_name_guard {block} {
  set left [scan_reorder_port_named_nets $block]
  if {[llength $left]} {
    error "scan_reorder: [llength $left] nets still carry a port's name away from the port, first [[lindex $left 0] getName]"
  }
}

# Driver of every input pin other than the scan flops' SI pins, by pin,
# to prove that the restitch leaves the function alone
proc scan_reorder_functional_drivers {block} {
  set drivers [dict create]
  foreach inst [$block getInsts] {
    set scan [string match SDFH* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ($scan && [[$iterm getMTerm] getName] eq "SI")} {
        continue
      }
      set net [$iterm getNet]
      set driver ""
      if {$net ne "NULL"} {
        set output [$net getFirstOutput]
        if {$output ne "NULL"} {
          set driver "[[$output getInst] getName]/[[$output getMTerm] getName]"
        } elseif {[llength [$net getBTerms]]} {
          set driver "port [[lindex [$net getBTerms] 0] getName]"
        }
      }
      dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" $driver
    }
  }
  return $drivers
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

# Clock drivers from the root down to a flop: buffers, inverters and
# clock gates, by instance name
proc scan_reorder_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set path [linsert $path 0 [$source getName]]
    set master_name [[$source getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return $path
}

proc scan_reorder_mean {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [lindex $flop 1]}]
  }
  return [expr {$sum / [llength $flops]}]
}

# Visit the part of the tree below a node, depth levels from the root, with
# flops given as {inst arrival location path}. The flops on the node's own
# output and each subtree below it are items, taken in falling mean
# arrival. Flops on one net follow nearest neighbour from the last one.
proc scan_reorder_visit {flops depth here_name order_name} {
  upvar $here_name here
  upvar $order_name order
  set direct {}
  set children [dict create]
  foreach flop $flops {
    set path [lindex $flop 3]
    if {[llength $path] <= $depth} {
      lappend direct $flop
    } else {
      dict lappend children [lindex $path $depth] $flop
    }
  }
  set items {}
  if {[llength $direct]} {
    lappend items [list [scan_reorder_mean $direct] direct $direct]
  }
  dict for {child child_flops} $children {
    lappend items [list [scan_reorder_mean $child_flops] subtree $child_flops]
  }
  foreach item [lsort -real -decreasing -index 0 $items] {
    lassign $item mean kind item_flops
    if {$kind eq "subtree"} {
      scan_reorder_visit $item_flops [expr {$depth + 1}] here order
      continue
    }
    while {[llength $item_flops]} {
      set nearest 0
      set nearest_distance [scan_reorder_distance $here [lindex $item_flops 0 2]]
      for {set i 1} {$i < [llength $item_flops]} {incr i} {
        set distance [scan_reorder_distance $here [lindex $item_flops $i 2]]
        if {$distance < $nearest_distance} {
          set nearest $i
          set nearest_distance $distance
        }
      }
      lappend order [lindex $item_flops $nearest 0]
      set here [lindex $item_flops $nearest 2]
      set item_flops [lreplace $item_flops $nearest $nearest]
    }
  }
}

# New order of one chain: a walk of the clock tree, so that consecutive
# flops share as much of their clock path as possible
proc scan_reorder_order {start members arrivals} {
  set flops {}
  foreach inst $members {
    lappend flops [list $inst [dict get $arrivals [$inst getName]] [scan_reorder_location $inst] \
      [scan_reorder_clock_path $inst]]
  }
  set here $start
  set order {}
  scan_reorder_visit $flops 0 here order
  return $order
}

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

# Registers that a clock's paths join to a port other than a scan port,
# by instance name. Sign-off holds each register on a port path to within
# a skew limit of their mean clock arrival, and a chain's first and last
# flops join such paths through scan_in and scan_out.
proc scan_reorder_port_registers {registers} {
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {![regexp {^scan_(in|out|en)} [get_name $port]]} {
      lappend ports $port
    }
  }
  set names [dict create]
  foreach pin [concat [get_fanout -from $ports -endpoints_only -flat] \
                      [get_fanin -to $ports -startpoints_only -flat]] {
    # A port reached straight from another port has no instance.
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $registers [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  return [dict keys $names]
}

# A chain's first and last flops are port registers. In run 008 the walk
# ended chain 2 on a flop clocked 58 ps after the port registers' mean at
# the slow corner, against a limit of 50 ps. Each end is therefore taken
# from within the window of its part that is clocked nearest that mean,
# or from the whole part when none in the window is within the tolerance;
# the flop moves to the end, and the rest keep their walk order.
set ::scan_reorder_end_window 48
set ::scan_reorder_end_tolerance_ps 20.0

proc scan_reorder_pick_end {part side target port_arrivals registers} {
  set count [llength $part]
  lassign [scan_reorder_nearest $part $side $target $port_arrivals $registers \
    [expr {min($::scan_reorder_end_window, $count - 1)}]] best best_offset
  if {$best eq "" || $best_offset > $::scan_reorder_end_tolerance_ps} {
    lassign [scan_reorder_nearest $part $side $target $port_arrivals $registers $count] best best_offset
  }
  if {$best eq ""} {
    return $part
  }
  set inst [lindex $part $best]
  set part [lreplace $part $best $best]
  if {$side eq "first"} {
    return [linsert $part 0 $inst]
  }
  return [concat $part [list $inst]]
}

# Index and clock offset of the flop nearest the mean within the first or
# last window flops of a part
proc scan_reorder_nearest {part side target port_arrivals registers window} {
  set count [llength $part]
  set best ""
  set best_offset 0.0
  for {set i 0} {$i < $window} {incr i} {
    set index [expr {$side eq "first" ? $i : $count - 1 - $i}]
    set inst [lindex $part $index]
    if {$side eq "last" && [scan_reorder_first_stage $inst $registers]} {
      continue
    }
    set offset [expr {abs([dict get $port_arrivals [$inst getName]] - $target)}]
    if {$best eq "" || $offset < $best_offset - 0.5} {
      set best $index
      set best_offset $offset
    }
  }
  return [list $best $best_offset]
}

proc scan_reorder_chains {corner port_corner} {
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

  # First pass, on the unchanged netlist: members, clock arrivals, ports
  # and scan_out loads of every chain, so that timing is not updated
  # between chains.
  set plans {}
  set arrivals [dict create]
  set port_arrivals [dict create]
  set clocks {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [scan_reorder_members $block $chain]
    if {![llength $members]} {
      error "scan_reorder: chain $chain is empty"
    }
    foreach inst $members {
      if {![dict exists $registers [$inst getName] clock_pin]} {
        error "scan_reorder: [$inst getName] has no timed clock pin"
      }
      set arrival [agg_clock_arrival [dict get $registers [$inst getName] clock_pin] $corner]
      if {$arrival eq ""} {
        error "scan_reorder: no clock arrives at [$inst getName]/CLK"
      }
      dict set arrivals [$inst getName] $arrival
      set arrival [agg_clock_arrival [dict get $registers [$inst getName] clock_pin] $port_corner]
      if {$arrival eq ""} {
        error "scan_reorder: no clock arrives at [$inst getName]/CLK at $port_corner"
      }
      dict set port_arrivals [$inst getName] $arrival
    }
    set clock [dict get $registers [[lindex $members 0] getName] clock]
    foreach inst $members {
      if {[dict get $registers [$inst getName] clock] ne $clock} {
        error "scan_reorder: chain $chain holds flops of two clocks"
      }
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set box [[lindex [$in_port getBPins] 0] getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set out_load [scan_reorder_out_load $block $chain [[[lindex $members end] findITerm QN] getNet]]
    lappend plans [dict create members $members clock $clock start $start \
      in_net [$in_port getNet] out_load $out_load]
  }

  set port_registers [scan_reorder_port_registers $registers]
  set totals_ends [dict create]

  # New membership: the flops of each clock in the order of one walk of its
  # tree, cut into that clock's chains with their lengths kept, so that a
  # chain holds whole branches of the tree.
  foreach clock $clocks {
    set ids {}
    set flops {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      if {[dict get [lindex $plans $chain] clock] eq $clock} {
        lappend ids $chain
        set flops [concat $flops [dict get [lindex $plans $chain] members]]
      }
    }
    set order [scan_reorder_order [dict get [lindex $plans [lindex $ids 0]] start] $flops $arrivals]
    if {[lsort $order] ne [lsort $flops]} {
      error "scan_reorder: the walk of $clock lost or added flops"
    }
    set port_flops {}
    foreach name $port_registers {
      if {[dict get $registers $name clock] eq $clock} {
        lappend port_flops [list $name [agg_clock_arrival [dict get $registers $name clock_pin] $port_corner]]
      }
    }
    if {![llength $port_flops]} {
      error "scan_reorder: no port register on $clock"
    }
    set target [scan_reorder_mean $port_flops]

    set offset 0
    foreach chain $ids {
      set plan [lindex $plans $chain]
      set count [llength [dict get $plan members]]
      set part [lrange $order $offset [expr {$offset + $count - 1}]]
      incr offset $count
      set ends_before [list [lindex $part 0] [lindex $part end]]
      if {[llength $part] >= 3} {
        set part [scan_reorder_pick_end $part first $target $port_arrivals $registers]
        set part [concat [list [lindex $part 0]] \
          [scan_reorder_pick_end [lrange $part 1 end] last $target $port_arrivals $registers]]
      }
      set end_lines {}
      foreach inst [list [lindex $part 0] [lindex $part end]] before $ends_before {
        set offset_after [expr {[dict get $port_arrivals [$inst getName]] - $target}]
        set offset_before [expr {[dict get $port_arrivals [$before getName]] - $target}]
        lappend end_lines [format "%+.1f (was %+.1f)" $offset_after $offset_before]
        dict set totals_ends $chain [list $offset_before $offset_after]
      }
      puts [format "scan_reorder: chain %2d ends against the %s port mean %.1f ps at %s: first %s, last %s" \
        $chain $clock $target $port_corner {*}$end_lines]
      if {[llength $part] >= 2 && [scan_reorder_first_stage [lindex $part end] $registers]} {
        set part [concat [lrange $part 0 end-2] [lindex $part end] [lindex $part end-1]]
      }
      if {[scan_reorder_first_stage [lindex $part end] $registers]} {
        error "scan_reorder: chain $chain would end on a synchronizer first stage"
      }
      dict set plan order $part
      lset plans $chain $plan
    }
  }

  # Second pass: each SI pin to the QN net of the flop before it, and the
  # scan_out load to the new last flop.
  set drivers_before [scan_reorder_functional_drivers $block]

  # Every chain is restitched before any is read back, since a flop's QN
  # net keeps its old successor's SI pin until that flop is moved.
  for {set chain 0} {$chain < $chains} {incr chain} {
    set plan [lindex $plans $chain]
    set net [dict get $plan in_net]
    foreach inst [dict get $plan order] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set out_load [dict get $plan out_load]
    $out_load disconnect
    $out_load connect $net
  }

  set totals {wire_before 0.0 wire_after 0.0 late_before 0 late_after 0}
  set lines {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set plan [lindex $plans $chain]
    set order [dict get $plan order]
    if {[scan_reorder_members $block $chain] ne $order} {
      error "scan_reorder: chain $chain reads back in another order"
    }

    set before [scan_reorder_length [dict get $plan start] [dict get $plan members]]
    set after [scan_reorder_length [dict get $plan start] $order]
    lassign [scan_reorder_late_links [dict get $plan members] $arrivals] late_before excess_before
    lassign [scan_reorder_late_links $order $arrivals] late_after excess_after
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

  set drivers_after [scan_reorder_functional_drivers $block]
  set changed 0
  # The inputs of port buffers that moved with scan_out are expected to.
  set moved {}
  foreach plan $plans {
    set out_load [dict get $plan out_load]
    if {[string match *dbITerm* $out_load]} {
      lappend moved "[[$out_load getInst] getName]/[[$out_load getMTerm] getName]"
    }
  }
  dict for {pin driver} $drivers_before {
    if {$pin in $moved} {
      continue
    }
    if {![dict exists $drivers_after $pin] || [dict get $drivers_after $pin] ne $driver} {
      incr changed
      if {$changed <= 5} {
        puts "scan_reorder: $pin was driven by $driver"
      }
    }
  }
  if {$changed} {
    error "scan_reorder: the restitch changed the driver of $changed functional pins"
  }

  # Port buffers: the stitch joins the scan ports straight to flops, and
  # every port of the block meets a buffer first. Each buffer sits at its
  # port, and the legalizer after repair moves it into a row.
  set buffer_master [[ord::get_db] findMaster $::scan_reorder_port_buffer]
  if {$buffer_master eq "NULL"} {
    error "scan_reorder: no cell $::scan_reorder_port_buffer"
  }
  set port_buffers 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    foreach direction {in out} {
      set port [$block findBTerm "scan_${direction}\[$chain\]"]
      set net [$port getNet]
      set first_si [[lindex [dict get [lindex $plans $chain] order] 0] findITerm SI]
      if {$direction eq "in" && [$first_si getNet] ne $net} {
        continue
      }
      if {$direction eq "out"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
      }
      set inst [odb::dbInst_create $block $buffer_master "scan_${direction}_buffer_$chain"]
      set new_net [odb::dbNet_create $block "scan_${direction}_buffered_$chain"]
      if {$direction eq "in"} {
        # Port, buffer, then the first flop's SI pin
        $first_si disconnect
        $first_si connect $new_net
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $new_net
      } else {
        # Last flop's QN net, buffer, then the port
        $port disconnect
        $port connect $new_net
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $new_net
      }
      set box [[lindex [$port getBPins] 0] getBBox]
      set core [$block getCoreArea]
      set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
      set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr port_buffers
    }
  }

  # A net keeps its name when its port moves away, and the net that a
  # scan_out port leaves can still carry functional loads (a port buffer
  # that also drove logic). Written as Verilog, such a net and the port bit
  # have one name, so every reader of the netlist joins them: run 008's
  # scan_out[0] net fed an operand multiplexer of the tracker from the new
  # chain end, and equivalence and gate-level simulation failed. Each such
  # net is renamed, and the restitch stops if any is left.
  set renamed 0
  foreach net [scan_reorder_port_named_nets $block] {
    set base "[string map {\\ {} \[ _ \] {}} [$net getName]]_internal"
    set name $base
    set suffix 0
    while {[$block findNet $name] ne "NULL"} {
      set name "${base}_[incr suffix]"
    }
    $net rename $name
    incr renamed
  }
  scan_reorder_port_name_guard $block
  puts "scan_reorder: $renamed nets named after a port they no longer reach were renamed"

  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $report [join $lines "\n"]
  close $report
  dict set totals chains $chains
  dict set totals port_buffers $port_buffers
  dict set totals renamed_port_nets $renamed
  set worst_before 0.0
  set worst_after 0.0
  dict for {chain ends} $totals_ends {
    set worst_before [expr {max($worst_before, abs([lindex $ends 0]))}]
    set worst_after [expr {max($worst_after, abs([lindex $ends 1]))}]
  }
  dict set totals end_offset_before $worst_before
  dict set totals end_offset_after $worst_after
  return $totals
}
