# ==================================================================
# cts_balance.tcl : speed grade g1100, clock tree balanced between branches
# ==================================================================

set block_scripts [file normalize [file join [file dirname [info script]] .. scripts]]
source [file join $block_scripts back_figures.tcl]
source [file join $block_scripts clock_leaf_repair.tcl]
source [file join [file dirname [info script]] class_margin.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set setup_corner [lindex $::env(CORNERS) 0]
set hold_corner [lindex $::env(CORNERS) end]
set tree_buffer [lindex $::env(CTS_BUF_LIST) 0]
set delay_buffer $::env(AGG_SRAM_CLOCK_BUFFER)
set balance_tolerance $::env(AGG_BALANCE_TOLERANCE_PS)

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

proc balance_location {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
               [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc balance_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Clock gate above a register clock pin through buffers, or "root"
proc balance_group_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![balance_is_buffer $inst]} {
      return root
    }
    set net [[$inst findITerm A] getNet]
  }
  return root
}

# Register clock pins of clk by group: {group {pin ...}}
proc balance_groups {} {
  set groups [dict create]
  foreach pin [agg_register_clock_pins clk] {
    dict lappend groups [balance_group_of [sta::sta_to_db_pin $pin]] $pin
  }
  return $groups
}

proc balance_mean {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [agg_clock_arrival $pin $corner]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc balance_means {groups corner} {
  set means [dict create]
  dict for {group pins} $groups {
    dict set means $group [balance_mean $pins $corner]
  }
  return $means
}

proc balance_block_mean {groups corner} {
  set sum 0.0
  set count 0
  dict for {group pins} $groups {
    set sum [expr {$sum + [balance_mean $pins $corner] * [llength $pins]}]
    incr count [llength $pins]
  }
  return [expr {$sum / $count}]
}

# A buffer taken out of the tree: its loads move to its input net.
proc balance_remove_buffer {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# ------------------------------------------------------------------
# Register and clock gate clock pins within the slew target
# ------------------------------------------------------------------

set leaves [clock_leaf_repair $::env(AGG_CLOCK_LEAF_SLEW_PS) $tree_buffer]

# ------------------------------------------------------------------
# Branch nets within the slew target
# ------------------------------------------------------------------

# A branch net drives a buffer or a clock gate of the tree. In g101 72
# branch nets read over 60 ps at the slow corner, most of them a clock
# gate (ICGx1) driving the wire to the first buffer of its subtree, and
# the branch above the reset synchronizer's leaf read 92.6 ps routed in
# run 012. A gate's net gets a buffer beside the gate, since the gate
# cannot be sized up (flow/tech/cell_list.tsv). A buffer's net gets the
# trunk buffer's size, and a buffer halfway along only where it drives a
# single load: on g101's placement a buffer for part of the loads of a
# wider branch added a stage to that part alone, and spread the units on
# the register trunk from 14 ps before to 40 ps after the mean.
proc balance_branch_over {target_ps} {
  set over [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^BUF} $master_name]} {
      set input A
      set output Y
    } elseif {[regexp {^ICG} $master_name]} {
      set input CLK
      set output GCLK
    } else {
      continue
    }
    set input_pin [get_pins -quiet "[$inst getName]/$input"]
    if {$input_pin eq "" || ![sta::is_clock $input_pin]} {
      continue
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    set branch 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || [[$load getMaster] isBlock]} {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]] && $pin_name in {A CLK}} {
        set branch 1
      }
      set pin [get_pins -quiet "[$load getName]/$pin_name"]
      if {$pin ne "" && [get_property $pin slew_max] > $target_ps} {
        lappend loads $iterm
      }
    }
    if {$branch && [llength $loads]} {
      dict set over [$net getName] $loads
    }
  }
  return $over
}

set branch_target $::env(AGG_BRANCH_SLEW_PS)
set branch_before [dict size [balance_branch_over $branch_target]]
set branch_sized 0
set branch_inserted 0
set index 0
# Sizing and insertion go in separate passes, each followed by a new
# estimate: a buffer inserted after a resize in one pass stops the
# session on EST-0104 (inconsistent parasitics).
foreach {net_name iterms} [balance_branch_over $branch_target] {
  set inst [[[$block findNet $net_name] getFirstOutput] getInst]
  if {[[$inst getMaster] getName] eq $tree_buffer} {
    replace_cell [get_cells [$inst getName]] $::env(AGG_TRUNK_BUFFER)
    incr branch_sized
  }
}
estimate_parasitics -placement

for {set round 0} {$round < 3} {incr round} {
  set over [balance_branch_over $branch_target]
  if {![dict size $over]} {
    break
  }
  dict for {net_name iterms} $over {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set location [balance_location $driver]
      set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    } elseif {[llength [$net getITerms]] <= 2} {
      lassign [clock_leaf_median $iterms] x y
      lassign [balance_location $driver] driver_x driver_y
      set location [list [expr {(double($x) / $dbu + $driver_x) / 2}] [expr {(double($y) / $dbu + $driver_y) / 2}]]
      set loads [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    } else {
      continue
    }
    insert_buffer -buffer_cell $tree_buffer -load_pins $loads -location $location \
      -buffer_name clock_branch_$index -net_name clock_branch_${index}_net
    incr index
    incr branch_inserted
  }
  estimate_parasitics -placement
}
set branch_after [balance_branch_over $branch_target]
set branch_worst 0.0
dict for {net_name iterms} $branch_after {
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set branch_worst [expr {max($branch_worst, [get_property $pin slew_max])}]
  }
}
puts [format "Clock branches: %d nets over %.0f ps before; %d drivers sized, %d buffers inserted; %d nets over (worst %.1f) after" \
  $branch_before $branch_target $branch_sized $branch_inserted [dict size $branch_after] $branch_worst]

# ------------------------------------------------------------------
# Gated branches and the register trunk on one mean
# ------------------------------------------------------------------

# The tree builder balances each gated subtree (clk_trunk*, the clock
# gates) against the register trunk (clk_trunk*_regs) by inserting
# delay buffers, and the result differs from run to run: in g101 the row
# buffer's word gates ended 35 ps before the mean at the slow corner and
# the tracker's gates 27 ps after it, where run 013 had them within 5 ps.
# The mean of every group (the registers behind one clock gate, or on the
# register trunk) is brought within the tolerance of the block's mean
# as measured here. An early group gets delay buffers in front of its
# gate's clock pin. A late group has its gate's clock pin moved up one
# level of the tree at a time. The register trunk is moved by taking out
# or adding delay buffers between the tap buffer and its root.
set groups [balance_groups]
set target [balance_block_mean $groups $setup_corner]
set start_means [balance_means $groups $setup_corner]
set stage_delay [dict create]
set delays_added [dict create]
set levels_climbed [dict create]
set trunk_removed 0
set trunk_added 0
set delay_index 0
set last_count [dict create]

# Root buffer of the register trunk (clkbuf_regs_*)
proc balance_trunk_root {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_regs_* [$inst getName]]} {
      return $inst
    }
  }
  error "clock balance: no register trunk root (clkbuf_regs_*)"
}

# Delay buffers between the tap buffer and the register trunk's root that
# drive only the next, from the tap down
proc balance_trunk_chain {tap} {
  set chain {}
  set net [[[balance_trunk_root] findITerm A] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq $tap} {
      break
    }
    set inst [$driver getInst]
    if {![string match delaybuf_* [$inst getName]] && ![string match clock_balance_* [$inst getName]]} {
      break
    }
    if {[llength [$net getITerms]] == 2} {
      set chain [linsert $chain 0 $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

set tap ""
foreach inst [$block getInsts] {
  if {[string match clk_tap* [$inst getName]]} {
    set tap $inst
  }
}
if {$tap eq ""} {
  error "clock balance: no tap buffer (clk_tap*)"
}

# Each round first makes the changes to connections (buffers out, gates
# moved up), then inserts buffers after a new estimate, for the reason
# given at the branch nets.
for {set round 0} {$round < 8} {incr round} {
  set means [balance_means $groups $setup_corner]
  set inserts {}
  set changed 0
  dict for {group mean} $means {
    set offset [expr {$mean - $target}]
    if {abs($offset) <= $balance_tolerance} {
      continue
    }

    # Register trunk, moved a whole tree buffer (about 22 ps) at a time
    if {$group eq "root"} {
      if {abs($offset) <= max($balance_tolerance, 11.0)} {
        continue
      }
      set chain [balance_trunk_chain $tap]
      if {$offset > 0 && [llength $chain]} {
        set count [expr {min([llength $chain], max(1, int(round($offset / 22.0))))}]
        foreach inst [lrange $chain 0 [expr {$count - 1}]] {
          balance_remove_buffer $inst
          incr trunk_removed
        }
        set changed 1
      } elseif {$offset < 0} {
        set count [expr {max(1, int(round(-$offset / 22.0)))}]
        lappend inserts [list root [get_pins "[[balance_trunk_root] getName]/A"] $tree_buffer $count]
        incr trunk_added $count
      }
      continue
    }

    # Early gate: delay buffers in front of its clock pin
    set gate [$block findInst $group]
    set clock_iterm [$gate findITerm CLK]
    if {$offset < 0} {
      set step [expr {[dict exists $stage_delay $group] ? [dict get $stage_delay $group] : 15.0}]
      set count [expr {min(6, max(1, int(round(-$offset / $step))))}]
      lappend inserts [list $group [get_pins -of_objects [get_cells $group] -filter "lib_pin_name == CLK"] $delay_buffer $count]
      dict incr delays_added $group $count
      dict set last_count $group $count
      continue
    }

    # Late gate: one of its own delay buffers out, or else its clock pin
    # one level up the tree
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![balance_is_buffer [$driver getInst]]} {
      continue
    }
    set driver_inst [$driver getInst]
    if {[string match clock_balance_* [$driver_inst getName]]} {
      balance_remove_buffer $driver_inst
      dict incr delays_added $group -1
      set changed 1
      continue
    }
    set parent [[$driver_inst findITerm A] getNet]
    if {[llength [$parent getBTerms]] || $driver_inst eq $tap || [string match clk_root* [$driver_inst getName]]} {
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $parent
    dict incr levels_climbed $group
    set changed 1
  }
  puts [format "Clock balance: round %d, %d of %d groups outside %.0f ps" $round \
    [llength [lmap {group mean} $means {expr {abs($mean - $target) > $balance_tolerance ? $group : [continue]}}]] \
    [dict size $means] $balance_tolerance]
  if {!$changed && ![llength $inserts]} {
    break
  }
  estimate_parasitics -placement
  foreach entry $inserts {
    lassign $entry group pin master count
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $master -load_pins $pin -location [balance_location [sta::sta_to_db_pin $pin]] \
        -buffer_name clock_balance_$delay_index -net_name clock_balance_${delay_index}_net
      incr delay_index
    }
  }
  estimate_parasitics -placement

  # Delay of one gate buffer, as measured on this round
  set after [balance_means $groups $setup_corner]
  dict for {group count} $last_count {
    set moved [expr {[dict get $after $group] - [dict get $means $group]}]
    if {$moved > 2.0} {
      dict set stage_delay $group [expr {$moved / $count}]
    }
  }
  set last_count [dict create]
}
set end_means [balance_means $groups $setup_corner]
set worst_offset 0.0
set worst_group none
dict for {group mean} $end_means {
  if {abs($mean - $target) > abs($worst_offset)} {
    set worst_offset [expr {$mean - $target}]
    set worst_group $group
  }
}
puts [format "Clock balance: target %.1f ps at %s, %d groups, %d delay buffers at gates, %d levels climbed, register trunk %d buffers out %d in; worst group %+.1f ps (%s)" \
  $target $setup_corner [dict size $groups] [tcl::mathop::+ 0 {*}[dict values $delays_added]] \
  [tcl::mathop::+ 0 {*}[dict values $levels_climbed]] $trunk_removed $trunk_added $worst_offset $worst_group]

# ------------------------------------------------------------------
# SRAM clock leaves on the balanced tree
# ------------------------------------------------------------------

# The block hangs each SRAM from a buffer beside its clock pin, so the
# wire to the SRAM, up to 150 um, loads the tree net that it taps. On
# g101's placement, with the groups balanced within 8 ps, hanging the
# SRAMs that way moved the register trunk 71 ps later and the gated
# groups by 1 to 45 ps, and bank 0's SRAMs ended 10.0 and 4.7 ps ahead
# of their earliest feeders at FF where 35 ps had been set. Here the
# buffer stands beside the tap's driver and drives the wire itself, and
# the leads are measured again over every feeder once all SRAMs hang.
proc balance_taps {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set nets {}
      set net [[$source findITerm CLK] getNet]
    } elseif {[balance_is_buffer $source]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return $nets
}

proc balance_driver_location {net} {
  return [balance_location [$net getFirstOutput]]
}

proc balance_earliest {feeders corner} {
  set earliest ""
  foreach pin $feeders {
    set time [agg_clock_arrival $pin $corner]
    if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
      set earliest $time
      set earliest_pin $pin
    }
  }
  return [list $earliest $earliest_pin]
}

proc balance_place {inst location} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {int([lindex $location 0] * $dbu) - [$master getWidth] / 2}] \
    [expr {int([lindex $location 1] * $dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set sram_lead $::env(AGG_SRAM_CLOCK_LEAD_PS)
set srams [dict create]
set sram_index 0
foreach inst_name $::agg_sram_clock_pins {
  set inst [$block findInst $inst_name]
  set clock_iterm [$inst findITerm clk]
  set cell [get_cells $inst_name]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set feeders {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend feeders $pin
    }
  }
  if {![llength $feeders]} {
    error "SRAM clock: no register feeds $inst_name"
  }
  lassign [balance_earliest $feeders $hold_corner] earliest feeder
  set taps [balance_taps [sta::sta_to_db_pin $feeder]]

  $clock_iterm connect [lindex $taps 0]
  estimate_parasitics -placement
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $tree_buffer -load_pins $clock_pin \
    -location [balance_driver_location [lindex $taps 0]] \
    -buffer_name sram_clock_$sram_index -net_name sram_clock_${sram_index}_net]]
  set buffer_input [$buffer findITerm A]

  # Up the tree until the SRAM is early enough. Each level needs a new
  # estimate, so this step takes several minutes.
  for {set level 0} {$level < [llength $taps]} {incr level} {
    set tap [lindex $taps $level]
    $buffer_input disconnect
    $buffer_input connect $tap
    balance_place $buffer [balance_driver_location $tap]
    estimate_parasitics -placement
    if {[agg_clock_arrival $clock_pin $hold_corner] <= $earliest - $sram_lead + 8} {
      break
    }
  }
  dict set srams $inst_name [dict create pin $clock_pin iterm $clock_iterm feeders $feeders \
    buffer [$buffer getName] tap [$tap getName] level $level delays 0]
  incr sram_index
}

# Delay buffers beside each SRAM, against the earliest feeder of all, in
# passes until no lead changes: a buffer out where the lead is short by
# more than 8 ps, a buffer in where a buffer's delay fits in the spare.
for {set pass 0} {$pass < 4} {incr pass} {
  set removals {}
  set additions {}
  dict for {inst_name sram} $srams {
    set clock_pin [dict get $sram pin]
    set earliest [lindex [balance_earliest [dict get $sram feeders] $hold_corner] 0]
    set spare [expr {$earliest - $sram_lead - [agg_clock_arrival $clock_pin $hold_corner]}]
    set driver [[[dict get $sram iterm] getNet] getFirstOutput]
    set driver_inst [$driver getInst]
    if {$spare < -8 && [string match sram_clock_delay_* [$driver_inst getName]]} {
      lappend removals $driver_inst
      dict set srams $inst_name delays [expr {[dict get $sram delays] - 1}]
    } elseif {$spare > 8 && [dict get $sram delays] < 4} {
      lappend additions $inst_name
      dict set srams $inst_name delays [expr {[dict get $sram delays] + 1}]
    }
  }
  if {![llength $removals] && ![llength $additions]} {
    break
  }
  foreach inst $removals {
    balance_remove_buffer $inst
  }
  estimate_parasitics -placement
  foreach inst_name $additions {
    insert_buffer -buffer_cell $delay_buffer -load_pins [dict get $srams $inst_name pin] \
      -location [balance_location [dict get $srams $inst_name iterm]] \
      -buffer_name sram_clock_delay_$sram_index -net_name sram_clock_delay_${sram_index}_net
    incr sram_index
  }
  estimate_parasitics -placement
}
dict for {inst_name sram} $srams {
  set earliest [lindex [balance_earliest [dict get $sram feeders] $hold_corner] 0]
  puts [format "SRAM clock: %s on %s, %d levels above the feeder's leaf, %d delay buffers, lead %.1f ps at %s" \
    $inst_name [dict get $sram tap] [dict get $sram level] [dict get $sram delays] \
    [expr {$earliest - [agg_clock_arrival [dict get $sram pin] $hold_corner]}] $hold_corner]
}

# The block's own SRAM step finds nothing left to hang.
set grade_srams $srams
set ::agg_sram_clock_pins {}

# ------------------------------------------------------------------
# The block's tree steps, with no gate delays of their own
# ------------------------------------------------------------------

source [file join $block_scripts cts_post.tcl]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# Units as in the run records: the lanes together, each bank apart
proc balance_unit {name} {
  if {[regexp {^u_array\.g_lane\[} $name]} {
    return u_array.g_lane
  }
  if {[regexp {^(g_bank\[\d\])} [string map {\\ ""} $name] -> bank]} {
    return $bank
  }
  set levels [lrange [split [string map {\\ ""} $name] .] 0 end-1]
  if {![llength $levels]} {
    return top
  }
  return [join [lrange $levels 0 1] .]
}

set final_groups [balance_groups]
set units [dict create]
dict for {group pins} $final_groups {
  foreach pin $pins {
    dict lappend units [balance_unit [[[sta::sta_to_db_pin $pin] getInst] getName]] $pin
  }
}
agg_report_open 4_cts_balance.rpt
agg_report "%-24s %.0f ps at %s, %d nets over before, %d drivers sized, %d buffers inserted, %d over after (worst %.1f ps)" \
  branch_slew $branch_target $setup_corner $branch_before $branch_sized $branch_inserted [dict size $branch_after] $branch_worst
dict for {net_name iterms} $branch_after {
  agg_report "%-24s %s, %d loads over" branch_over $net_name [llength $iterms]
}
agg_report "%-24s %.1f ps at %s, tolerance %.0f ps, register trunk %d delay buffers out, %d in" \
  balance_target $target $setup_corner $balance_tolerance $trunk_removed $trunk_added
agg_report ""
agg_report "%-64s %9s %9s %9s %7s %7s" group registers start_ss balanced end_ss buffers levels
dict for {group pins} $groups {
  agg_report "%-64s %9d %9.1f %9.1f %9.1f %7d %7d" $group [llength $pins] [dict get $start_means $group] \
    [dict get $end_means $group] [balance_mean $pins $setup_corner] \
    [expr {[dict exists $delays_added $group] ? [dict get $delays_added $group] : 0}] \
    [expr {[dict exists $levels_climbed $group] ? [dict get $levels_climbed $group] : 0}]
}
agg_report ""
set block_ss [balance_block_mean $final_groups $setup_corner]
set block_ff [balance_block_mean $final_groups $hold_corner]
agg_report "%-32s %9s %9s %9s %9s %9s" unit registers mean_ss offset_ss mean_ff offset_ff
dict for {unit pins} $units {
  set unit_ss [balance_mean $pins $setup_corner]
  set unit_ff [balance_mean $pins $hold_corner]
  agg_report "%-32s %9d %9.1f %+9.1f %9.1f %+9.1f" $unit [llength $pins] $unit_ss [expr {$unit_ss - $block_ss}] \
    $unit_ff [expr {$unit_ff - $block_ff}]
}
agg_report "%-32s %9d %9.1f %9s %9.1f" block [tcl::mathop::+ {*}[lmap pins [dict values $units] {llength $pins}]] $block_ss "" $block_ff

# SRAM leads over every register that feeds an input, once repair is done
agg_report ""
agg_report "%-48s %9s %9s %9s %6s %6s  %s" sram sram_ff feeder_ff lead_ff levels delays "earliest feeder"
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set earliest ""
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      set time [agg_clock_arrival $pin $hold_corner]
      if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
        set earliest $time
        set earliest_name [get_full_name $pin]
      }
    }
  }
  set sram_time [agg_clock_arrival [get_pins -of_objects $cell -filter "lib_pin_name == clk"] $hold_corner]
  set sram [dict get $grade_srams [[sta::sta_to_db_inst $cell] getName]]
  agg_report "%-48s %9.1f %9.1f %9.1f %6d %6d  %s" [get_full_name $cell] $sram_time $earliest [expr {$earliest - $sram_time}] \
    [dict get $sram level] [dict get $sram delays] $earliest_name
}
agg_report_close
