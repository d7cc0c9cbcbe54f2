# ==================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ==================================================================

set ::scan_clk_chains 15
set ::scan_tmo_chain  15

proc scan_is_buffer {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)[A-Za-z0-9]*x\d} $master_name]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a flop's clock pin, through buffers and clock gates
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[scan_is_buffer $master_name]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flop that drives a D pin, through buffers and inverters
proc scan_data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[scan_is_buffer $master_name]} {
      set net [[$source findITerm A] getNet]
    } else {
      return $source
    }
  }
  return ""
}

proc scan_move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Location order of one chain: up the west half, down the east half
proc scan_snake {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# ------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set domain [dict create]
set flops {clk {} tmo_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root $inst]
  if {$root ni {clk tmo_clk}} {
    error "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  dict set domain [$inst getName] $root
  set box [$inst getBBox]
  dict lappend flops $root [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# First stages of synchronizers: flops fed by the other clock domain
set first_stages {}
dict for {name root} $domain {
  set source [scan_data_source [$block findInst $name]]
  if {$source ne "" && [dict exists $domain [$source getName]] \
      && [dict get $domain [$source getName]] ne $root} {
    lappend first_stages $name
  }
}

# ------------------------------------------------------------------
# Chain membership
# ------------------------------------------------------------------

# Chains 0 to 14 take equal shares of the clk flops in strips from west to
# east. Chain 15 takes the tmo_clk flops.
set chains {}
set clk_flops [lsort -real -index 1 [dict get $flops clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < $::scan_clk_chains} {incr chain} {
  set first [expr {$chain * $count / $::scan_clk_chains}]
  set last [expr {($chain + 1) * $count / $::scan_clk_chains - 1}]
  lappend chains [scan_snake [lrange $clk_flops $first $last]]
}
lappend chains [scan_snake [dict get $flops tmo_clk]]

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set tie_net [$block findNet scan_si_tie_net]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members {}
  foreach flop [lindex $chains $chain] {
    lappend members [lindex $flop 0]
  }
  if {[llength $members] == 0} {
    error "scan_stitch: chain $chain is empty"
  }

  # A chain must not end on a synchronizer's first stage.
  if {[[lindex $members end] getName] in $first_stages} {
    if {[llength $members] < 2} {
      error "scan_stitch: chain $chain holds only a synchronizer first stage"
    }
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    scan_move [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }

  # The scan output is driven by a tie, perhaps through a port buffer. The
  # load on the tie's net moves to the last flop's output.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set load $port
  while {1} {
    set driver [scan_driver $port_net]
    if {$driver eq "" || ![scan_is_buffer [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set load [[$driver getInst] findITerm A]
    set port_net [$load getNet]
  }
  if {$driver ne "" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] is driven by [[$driver getInst] getName]"
  }
  if {$load eq $port} {
    $port disconnect
    $port connect $net
  } else {
    scan_move $load $net
  }
  if {$driver ne "" && [llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $port_net
  }

  set root [dict get $domain [[lindex $members 0] getName]]
  puts $report [format "chain %2d  %-7s  %5d flops  first %s  last %s" $chain $root \
    [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# The SI tie is left with no load.
if {$tie_net ne "NULL"} {
  if {[llength [$tie_net getITerms]] > 1} {
    error "scan_stitch: [expr {[llength [$tie_net getITerms]] - 1}] SI pins still tied"
  }
  odb::dbInst_destroy [$block findInst scan_si_tie]
  odb::dbNet_destroy $tie_net
}

puts "scan_stitch: [llength $chains] chains, [llength [dict get $flops clk]] clk and\
  [llength [dict get $flops tmo_clk]] tmo_clk flops, first stages [llength $first_stages]"
