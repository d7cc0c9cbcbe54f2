# ==================================================================
# eco.tcl : timing repair on the routed block
# ==================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] back_figures.tcl]
source $::env(PLATFORM_DIR)/vt_share.tcl

load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set output_odb $::env(AGG_ECO_RESULTS)/6_1_fill.odb
set output_sdc $::env(AGG_ECO_RESULTS)/6_1_fill.sdc

# ------------------------------------------------------------------
# Parasitics of each corner
# ------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(AGG_ECO_SPEF_[string toupper $corner])
}

# Port delays count from the register nearest the mean clock arrival
# (constraints/agg_common.sdc). The SDC written by the flow names the
# register chosen when the tree was built; on the routed block sign-off
# chooses again. In run 010 the two differed (a row buffer word register
# against an adder register), and hold on s_axis_tdata[49] read +2.4 ps
# here on sign-off's own parasitics and -0.6 ps at sign-off. The flow's SDC
# is therefore read again on the routed parasitics, as after the tree.
set ::clock_tree_built 1
read_sdc $::env(AGG_FLOW_SDC)
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

agg_report_open 7_eco_agg.rpt
agg_report_slack routed

# Slew and capacitance over the Liberty limits, every corner, and the
# worst pin slew as a share of its limit. Run 012 ended at 319.6 ps and a
# rebuild of its inputs at 319.1 ps against 320 ps, with no pin over the
# limit and so nothing for the ECO to repair. A pin within
# AGG_ECO_SLEW_MARGIN percent of its limit now counts as a miss too, and
# the repair below takes it to 10% inside the limit. On run 012's final
# block, 32 pins lay within 5% of the limit and 56 within 10%. The check's
# slack and limit read in the Liberty's unit, ps.
proc agg_eco_electrical {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
proc agg_eco_slew_share {} {
  return [expr {100.0 * (1.0 - [sta::max_slew_check_slack_limit])}]
}
proc agg_eco_slew_near {} {
  return [expr {[agg_eco_slew_share] > 100.0 - $::env(AGG_ECO_SLEW_MARGIN)}]
}
set electrical_before [agg_eco_electrical]
agg_report "%-24s %d" electrical_routed $electrical_before
agg_report "%-24s %.1f%% of its limit (%.1f ps), repaired above %.1f%%" worst_pin_slew [agg_eco_slew_share] \
  [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}] \
  [expr {100.0 - $::env(AGG_ECO_SLEW_MARGIN)}]

# Markers left by the round before. That round routed its nets and
# checked them up to three times (below); in run 011 its last check still
# found two corner spacing markers between its nets and their neighbours.
# The nets that it routed are checked again here, on the database as
# written, and the nets of any marker are routed again in this round.
set carried_nets {}
set previous_nets $::env(RESULTS_DIR)/7_eco_routed_nets.txt
if {[file exists $previous_nets]} {
  set carried_log $::env(LOG_DIR)/7_eco_carried_check.log
  set carried_out $::env(AGG_ECO_RESULTS)/7_eco_carried.odb
  exec env AGG_ECO_CHECK_IN=$::env(RESULTS_DIR)/6_final.odb AGG_ECO_CHECK_NETS=$previous_nets \
    AGG_ECO_CHECK_DRC=$::env(REPORTS_DIR)/7_eco_carried_check AGG_ECO_CHECK_OUT=$carried_out \
    $::env(OPENROAD_EXE) -no_splash -exit -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] eco_check.tcl] >& $carried_log
  file delete $carried_out
  set channel [open $carried_log]
  set carried_text [read $channel]
  close $channel
  if {![regexp {ECO check: (\d+) markers on rerouted nets} $carried_text match carried_markers]} {
    error "ECO: no marker count in $carried_log"
  }
  foreach line [regexp -all -inline -line {^ECO check: [^,\n]+, .*$} $carried_text] {
    foreach name [lrange [split [string range $line [expr {[string first , $line] + 1}] end] ,] 0 end] {
      set name [string trim $name]
      if {$name ne "" && [lsearch -exact $carried_nets $name] < 0} {
        lappend carried_nets $name
      }
    }
  }
  agg_report "%-24s %d" carried_markers $carried_markers
  agg_report "%-24s %s" carried_nets [join $carried_nets " "]
}

# ------------------------------------------------------------------
# Port registers' clock arrival
# ------------------------------------------------------------------

# Sign-off holds every register on a path to or from a port within 50 ps
# of the mean clock arrival of all the clock's registers, at each corner.
# In run 012 the reset synchronizer's two flops (u_reset_core), on the
# south edge beside the rst_n port, read 50.5 and 51.8 ps after the mean
# at SS on the routed block (sign-off: 52.1 ps). Their leaf buffer drove
# 25 registers, and its branch buffer twelve leaves and 48 fF, so the
# leaf's input slew was 92.6 ps and the leaf itself took 46 ps; every
# leaf net within 30 um read as late (+49 ps at best), and the nearest
# within 50 ps of the mean was 54 um away.
#
# A port register whose slow-corner arrival lies more than
# AGG_ECO_PORT_SKEW_PS after the mean therefore gets a leaf of its own:
# a copy of its leaf buffer, driven from the leaf buffer's own input net
# and placed beside the register, drives the far port registers of that
# leaf and nothing else, so the leaf's load is left behind. Only a leaf
# reached from the clock port through buffers alone is copied, so no
# clock gate and no inversion is added or removed. The wires of the
# three nets are removed and routed again, and the repair below takes up
# the hold and setup that the earlier clock shifts. A register already
# on such a copy, or early rather than late, is reported and left.
set port_skew_ps [expr {[info exists ::env(AGG_ECO_PORT_SKEW_PS)] ? $::env(AGG_ECO_PORT_SKEW_PS) : 40.0}]

# 1 when every driver from this net up to the clock port is a buffer
proc agg_eco_buffered_clock_net {net port_name} {
  for {set level 0} {$level < 64} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Registers on a path to or from a port, scan_in and scan_out included
# (a chain's end flops count at sign-off), scan_en left out (it reaches
# every flop). Sign-off counted 307 in run 012.
proc agg_eco_port_registers {clock} {
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_name $port] ne "scan_en"} {
      lappend ports $port
    }
  }
  set clock_pins [dict create]
  foreach pin [agg_register_clock_pins $clock] {
    dict set clock_pins [[sta::sta_to_db_inst [$pin instance]] getName] $pin
  }
  set names [dict create]
  foreach pin [concat [get_fanout -from $ports -endpoints_only -flat] \
                      [get_fanin -to $ports -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[dict exists $clock_pins $name]} {
      dict set names $name [dict get $clock_pins $name]
    }
  }
  return $names
}

set port_corner [lindex $::env(CORNERS) 0]
set port_moves {}
set port_clock_nets {}
set port_registers [agg_eco_port_registers clk]
set port_arrivals [dict create]
dict for {name pin} $port_registers {
  set time [agg_clock_arrival $pin $port_corner]
  if {$time eq ""} {
    error "ECO: no clock arrival at $name at $port_corner"
  }
  dict set port_arrivals $name $time
}
if {![dict size $port_arrivals]} {
  error "ECO: no port register on clk"
}
# The mean is that of every register on the clock, macros left out: the
# SDC's port delays count from it (at_mean_arrival), and sign-off
# measures the port registers against it.
lassign [agg_arrival_spread [agg_register_clock_pins clk] $port_corner] least port_mean greatest
if {$port_mean eq ""} {
  error "ECO: no clock arrival at the registers of clk at $port_corner"
}
set far {}
set worst_name ""
set worst_offset 0.0
dict for {name time} $port_arrivals {
  if {abs($time - $port_mean) > $port_skew_ps} {
    lappend far $name
  }
  if {$worst_name eq "" || abs($time - $port_mean) > abs($worst_offset)} {
    set worst_name $name
    set worst_offset [expr {$time - $port_mean}]
  }
}
agg_report "%-24s %+.1f ps, %s" port_register_worst $worst_offset $worst_name
# Far registers grouped by their leaf net
set far_leaves [dict create]
foreach name $far {
  set inst [$block findInst $name]
  set offset [expr {[dict get $port_arrivals $name] - $port_mean}]
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$offset < 0} {
    agg_report "  port register %s: %+.1f ps from the mean, early, left" $name $offset
  } elseif {$driver eq "NULL" || [string match port_clock_leaf* [[$driver getInst] getName]]} {
    agg_report "  port register %s: %+.1f ps from the mean, already on a leaf of its own, left" $name $offset
  } elseif {![agg_eco_buffered_clock_net $net clk]} {
    agg_report "  port register %s: %+.1f ps from the mean, on a gated or inverted net, left" $name $offset
  } else {
    dict lappend far_leaves [$net getName] $inst
  }
}
agg_report "%-24s %d of %d over %.0f ps (mean %.1f ps at %s)" port_registers_far [llength $far] \
  [dict size $port_arrivals] $port_skew_ps $port_mean $port_corner
agg_report "%-24s %d" port_leaves_planned [dict size $far_leaves]

set violated [expr {$electrical_before > 0 || [agg_eco_slew_near] || [llength $carried_nets] > 0 \
  || [dict size $far_leaves] > 0}]
foreach corner $::env(CORNERS) {
  lassign [agg_corner_slack $corner] setup tns hold
  if {$setup < $::env(AGG_ECO_SLACK_PS) || $hold < $::env(AGG_ECO_HOLD_PS)} {
    set violated 1
  }
}

# A block that meets timing is written out unchanged.
if {!$violated} {
  agg_report "nothing to repair, database unchanged"
  agg_report_close
  write_db $output_odb
  write_sdc -no_timestamp $output_sdc
  exit
}

# ------------------------------------------------------------------
# Threshold swap
# ------------------------------------------------------------------

# Hold misses are first mended by swapping cells one threshold slower,
# which needs no routing. A swap drops the parasitics of the cell's nets,
# so they are read again before timing is judged.
source [file join [file dirname [info script]] eco_vt_swap.tcl]
set hold_corner [lindex $::env(CORNERS) end]
set swapped [agg_vt_swap_hold $hold_corner [expr {$::env(AGG_ECO_SLACK_PS) + 5}] 40 6]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(AGG_ECO_SPEF_[string toupper $corner])
}
agg_report "%-24s %d" threshold_swaps $swapped
agg_report_slack swapped

set violated [expr {[agg_eco_electrical] > 0 || [agg_eco_slew_near] || [llength $carried_nets] > 0 \
  || [dict size $far_leaves] > 0}]
foreach corner $::env(CORNERS) {
  lassign [agg_corner_slack $corner] setup tns hold
  if {$setup < $::env(AGG_ECO_SLACK_PS) || $hold < $::env(AGG_ECO_HOLD_PS)} {
    set violated 1
  }
}

# With AGG_ECO_ROUTE = 0 the ECO ends here, so that a swap can be judged
# without a detailed route. Unset, it counts as 1.
set eco_route [expr {[info exists ::env(AGG_ECO_ROUTE)] ? $::env(AGG_ECO_ROUTE) : 1}]
if {!$violated || !$eco_route} {
  if {$violated} {
    agg_report "misses left; repair that needs routing not run (AGG_ECO_ROUTE = 0)"
  } else {
    agg_report "met after the threshold swap, wires unchanged"
  }
  agg_report_close
  write_db $output_odb
  write_sdc -no_timestamp $output_sdc
  exit
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(AGG_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The repairs inside the incremental route run on one thread, as in
# grt_post.tcl: on 8 threads its updates stored new objects in the order
# that the threads finished, and the database did not repeat.
set threads [ord::thread_count]
set_thread_count 1
global_route -start_incremental

# The stages before routing repair to the margins of config_back.mk (setup
# +38 ps), which on a routed block would move many cells. The ECO repairs
# hold to 5 ps over zero and setup to the routed block's stage margin of
# 10 ps: run 009's slew buffers took the replicator's select fan-out from
# +13 to below +3 ps, and a repair to +3 ps left sign-off +3.0 ps. Hold
# keeps 5 ps because this session loads both corners at once and so picks
# one port reference register for both, where sign-off picks one at each
# corner, and because the new nets carry no parasitics until routed.
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 5

# ------------------------------------------------------------------
# SRAM clock delay buffers
# ------------------------------------------------------------------

# The tree hangs each SRAM on a buffer of its own, tapped from the tree
# and followed by delay buffers, so that it leads its earliest feeder by
# about 35 ps at the fast corner, as judged on placement parasitics
# (cts_post.tcl). Routed, a tap wire can be much slower: in run 011 the
# tap of bank 1's lower SRAM, from a net near the root, took 103 ps at FF
# and its 138 write data pins missed hold by up to 23.4 ps on the final
# report's parasitics. Where an SRAM's input pins miss the hold margin,
# the delay buffer that drives its clock pin is removed and the pin
# joins the net ahead, one buffer at a time while any is left. This moves
# only the SRAM's clock, which the hold buffers of the repair below would
# otherwise make up for on every input pin.
proc agg_sram_hold_slack {cell} {
  set least ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && ($least eq "" || $slack < $least)} {
      set least $slack
    }
  }
  return $least
}
set sram_delays_removed {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  while {1} {
    set slack [agg_sram_hold_slack $cell]
    if {$slack eq "" || $slack >= $::env(HOLD_SLACK_MARGIN)} {
      break
    }
    set net [[$inst findITerm clk] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sram_clock_delay* [[$driver getInst] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set ahead [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        $iterm disconnect
        $iterm connect $ahead
      }
    }
    set wire [$ahead getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend sram_delays_removed [format "%s (%s, hold %.1f ps)" [$buffer getName] [$inst getName] $slack]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}
agg_report "%-24s %d" sram_clock_delays_removed [llength $sram_delays_removed]
foreach removed $sram_delays_removed {
  agg_report "  %s" $removed
}

# Pins over the slew limit on the extracted block (run 008: six, up to
# 329 ps against 320 ps) are long nets from weak drivers, SDFHx1 QN pins on
# scan links over 100 um among them. Repair sizes or buffers them to 10%
# inside the limit, as read on the extracted parasitics.
if {[agg_eco_electrical] || [agg_eco_slew_near]} {
  repair_design -slew_margin 10 -cap_margin 10
}
repair_timing_helper
agg_report "%-24s %d" electrical_repaired [agg_eco_electrical]

# Leaves of their own for the late port registers found above, made
# after the repair: their new pins carry no parasitics until routed, and
# a repair that read them would time the whole branch net on wire load
# models (on run 012 it put 163 hold buffers where the extraction asked
# for 13). The next round reads the routed leaves and repairs what they
# shift.
set port_leaf 0
while {[$block findInst port_clock_leaf_$port_leaf] ne "NULL"} {
  incr port_leaf
}
dict for {net_name insts} $far_leaves {
  set leaf_net [$block findNet $net_name]
  set leaf [[$leaf_net getFirstOutput] getInst]
  set branch_net [[$leaf findITerm A] getNet]
  set copy [odb::dbInst_create $block [$leaf getMaster] port_clock_leaf_$port_leaf]
  set copy_net [odb::dbNet_create $block port_clock_leaf_net_$port_leaf]
  $copy_net setSigType CLOCK
  incr port_leaf
  [$copy findITerm A] connect $branch_net
  [$copy findITerm Y] connect $copy_net
  # Beside the registers (their mean location); the legalizer below
  # places it on a free site, as it does every new cell.
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
  }
  $copy setLocation [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
  $copy setPlacementStatus PLACED
  set moved {}
  foreach inst $insts {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $copy_net
    lappend moved [$inst getName]
  }
  foreach net [list $leaf_net $branch_net $copy_net] {
    if {[lsearch -exact $port_clock_nets [$net getName]] < 0} {
      lappend port_clock_nets [$net getName]
    }
  }
  lappend port_moves [format "%s (%s, from %s on %s): %s" [$copy getName] [[$copy getMaster] getName] \
    [$leaf getName] [$branch_net getName] [join $moved " "]]
}
agg_report "%-24s %d" port_clock_leaves [llength $port_moves]
foreach move $port_moves {
  agg_report "  %s" $move
}

# Only new and resized cells may move, so every other cell is locked for
# the legalizer and released after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell are removed, so that
# the incremental routes reconnect them.
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets of the markers carried from the round before, clock nets too, as
# in the check's own reroute.
foreach name $carried_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name, named in a marker of the round before"
  }
  if {![$net isSpecial]} {
    dict set touched $name $net
  }
}
# Both clock nets of a moved port register
foreach name $port_clock_nets {
  dict set touched $name [$block findNet $name]
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_thread_count $threads

# ------------------------------------------------------------------
# Route, fill and supplies
# ------------------------------------------------------------------

set m7_obstructions 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    incr m7_obstructions
  }
}
if {!$m7_obstructions} {
  source $::env(PLATFORM_DIR)/m7_reservation.tcl
  reserve_m7_tracks
}

# The nets without wires are routed in a session of their own
# (eco_route.tcl), which holds every other wire and writes the filled
# database. Routed from this session, the whole die was swept for 40
# changed cells and 352 nets that the ECO had not changed were moved
# (run 008: 59 min at 8 threads, 25 GB).
#
# The router can stop with DRT-1231 on a pin of a net that the repair did
# not touch (run 006: an SE pin beside a new hold buffer). The wires of
# every net on that pin's cell are then removed and the route is run
# again, up to three times; any other error stops the ECO.
set route_input $::env(AGG_ECO_RESULTS)/7_eco_unrouted.odb
set route_log $::env(LOG_DIR)/7_eco_route.log
set route_attempts 0
set access_nets 0
while {1} {
  incr route_attempts
  write_db $route_input
  set route_failed [catch {
    exec env AGG_ECO_ROUTE_IN=$route_input AGG_ECO_ROUTE_OUT=$output_odb \
      AGG_ECO_ROUTE_DRC=$::env(REPORTS_DIR)/7_eco_drc.rpt \
      $::env(OPENROAD_EXE) -no_splash -exit -threads $::env(NUM_CORES) \
      [file join [file dirname [info script]] eco_route.tcl] >& $route_log
  } route_error]
  set channel [open $route_log]
  set route_text [read $channel]
  close $channel
  puts [join [regexp -all -inline -line {^(?:ECO route:|\[INFO DRT-0199\]|\[INFO DRT-0267\]|\[ERROR).*$} $route_text] "\n"]
  if {!$route_failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_text]
  if {![string match *DRT-1231* $route_text] || ![llength $pins] || $route_attempts >= 3} {
    error "ECO detailed route failed (attempt $route_attempts, $route_log): $route_error"
  }
  foreach {match pin_name} $pins {
    # The router prints the database's name, escapes included.
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO detailed route: no cell for pin $pin_name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set touched [$net getName] $net
        incr access_nets
      }
    }
    puts "ECO route: $pin_name had no access point; the wires of its cell's nets are removed"
  }
}

# Each route is checked in a session of its own (eco_check.tcl). The nets
# of a marker that touches a routed net lose their wires there and are
# routed again, for up to six checks. The router keeps no corner spacing
# against held nets, so a reroute can move a corner spacing marker on to
# another held neighbour, whose wire the next check then removes too: run
# 011's first round ended with two markers after three checks, and its
# second round, which took them up, again with two. Leaving the nets near
# a marker unheld instead stopped the route on a pin without an access
# point (DRT-1231), since their neighbours' held wires covered it.
set routed_nets $::env(AGG_ECO_RESULTS)/7_eco_routed_nets.txt
set check_log $::env(LOG_DIR)/7_eco_check.log
file delete $routed_nets
set check_rounds 0
while {1} {
  incr check_rounds
  set channel [open $output_odb.nets]
  set names [read $channel]
  close $channel
  set channel [open $routed_nets a]
  puts -nonewline $channel $names
  close $channel
  exec env AGG_ECO_CHECK_IN=$output_odb AGG_ECO_CHECK_NETS=$routed_nets \
    AGG_ECO_CHECK_DRC=$::env(REPORTS_DIR)/7_eco_check_$check_rounds AGG_ECO_CHECK_OUT=$route_input \
    $::env(OPENROAD_EXE) -no_splash -exit -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] eco_check.tcl] >& $check_log
  set channel [open $check_log]
  set check_text [read $channel]
  close $channel
  puts [join [regexp -all -inline -line {^ECO check:.*$} $check_text] "\n"]
  if {![regexp {ECO check: (\d+) markers on rerouted nets} $check_text match markers_left]} {
    error "ECO check: no marker count in $check_log"
  }
  if {!$markers_left || $check_rounds >= 6} {
    break
  }
  exec env AGG_ECO_ROUTE_IN=$route_input AGG_ECO_ROUTE_OUT=$output_odb \
    AGG_ECO_ROUTE_DRC=$::env(REPORTS_DIR)/7_eco_drc.rpt \
    $::env(OPENROAD_EXE) -no_splash -exit -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] eco_route.tcl] >& $route_log.$check_rounds
}
file delete $route_input

set slvt_percent [check_slvt_share]
agg_report "%-24s %d" changed_cells $changed
if {![regexp {ECO route: (\d+) nets to route, (\d+) held} $route_text match rerouted held]} {
  error "ECO detailed route: no net counts in $route_log"
}
agg_report "%-24s %d" rerouted_nets $rerouted
agg_report "%-24s %d" held_nets $held
agg_report "%-24s %d" route_checks $check_rounds
agg_report "%-24s %d" route_markers_left $markers_left
agg_report "%-24s %d" route_attempts $route_attempts
agg_report "%-24s %d" access_point_nets $access_nets
agg_report "%-24s %.1f" slvt_percent $slvt_percent
agg_report_close

write_sdc -no_timestamp $output_sdc
