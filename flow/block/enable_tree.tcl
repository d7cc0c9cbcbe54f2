# ==================================================================
# enable_tree.tcl : repeater trees of the issue control's enables
# ==================================================================

# The issue control's enables (issue_valid and the gates after it) reach
# the egress select registers through chains of repeaters that placement's
# repair strung, 8 to 45 loads a net. At 0.909 ns they limited the select
# class at global route, and in run 013 one 16-load net of such a chain
# lost 10.6 ps after routing. Each chain is replaced by a tree cut by
# position, with the select tree's procedures (flow/g1100/select_tree.tcl,
# sourced before this file).

foreach command {select_partition select_centre select_repeater} {
  if {[info commands $command] eq ""} {
    error "enable_tree: $command is not defined, source select_tree.tcl first"
  }
}

set enable_leaf_loads  16
set enable_group_loads 64
set enable_root_buffer BUFx12_ASAP7_75t_L
set enable_mid_buffer  BUFx12_ASAP7_75t_L
set enable_leaf_buffer BUFx6f_ASAP7_75t_L

set block [ord::get_db_block]

proc enable_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------
# Chains into the select registers
# ------------------------------------------------------------------

# A root is a logic gate whose output reaches one of the two gate levels in
# front of a select register's D pin through two or more repeaters.
# Registers are left out, since the select tree has rebuilt the
# issue_entry nets already.
proc enable_chain_root {net} {
  set depth 0
  while {[set source [$net getFirstOutput]] ne "NULL" && [enable_is_buffer [$source getInst]]} {
    set net [[[$source getInst] findITerm A] getNet]
    incr depth
  }
  if {$depth < 2 || $source eq "NULL"} {
    return ""
  }
  set master [[$source getInst] getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return ""
  }
  return [list $net $source]
}

proc enable_gate_inputs {net} {
  set driver [$net getFirstOutput]
  if {$net eq "NULL" || $driver eq "NULL" || [enable_is_buffer [$driver getInst]] \
      || [[[$driver getInst] getMaster] isSequential]} {
    return {}
  }
  set nets {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

set select_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_multicast\.u_egress\.select_} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend select_registers [list [$inst getName] $inst]
  }
}
set roots [dict create]
foreach entry [lsort -index 0 $select_registers] {
  set data_net [[[lindex $entry 1] findITerm D] getNet]
  if {$data_net eq "NULL"} {
    continue
  }
  foreach net [enable_gate_inputs $data_net] {
    foreach candidate [concat [list $net] [enable_gate_inputs $net]] {
      set root [enable_chain_root $candidate]
      if {[llength $root]} {
        dict set roots [[lindex $root 0] getName] [lindex $root 1]
      }
    }
  }
}

# ------------------------------------------------------------------
# Rebuild
# ------------------------------------------------------------------

set removed_buffers 0
set rebuilt_loads 0
set tree_index 0
set tree_report {}
dict for {root_name driver} $roots {
  set root_net [$block findNet $root_name]

  # Loads below the chain's repeaters, and the repeaters
  set buffers {}
  set loads {}
  set pending {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [enable_is_buffer [$iterm getInst]]} {
      lappend buffers [$iterm getInst]
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[enable_is_buffer $inst]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        set box [$inst getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }

  foreach load $loads {
    [lindex $load 0] disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  incr removed_buffers [llength $buffers]
  incr rebuilt_loads [llength $loads]

  # Root beside the driver, groups, leaves
  set box [[$driver getInst] getBBox]
  set top_net [select_repeater enable_tree_${tree_index} $enable_root_buffer \
    [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] $root_net]
  set group_index 0
  set leaves 0
  foreach group [select_partition $loads $enable_group_loads] {
    if {[llength $loads] > $enable_group_loads} {
      lassign [select_centre $group] x y
      set group_net [select_repeater enable_tree_${tree_index}_${group_index} $enable_mid_buffer $x $y $top_net]
    } else {
      set group_net $top_net
    }
    set leaf_index 0
    foreach leaf [select_partition $group $enable_leaf_loads] {
      lassign [select_centre $leaf] x y
      set leaf_net [select_repeater enable_tree_${tree_index}_${group_index}_${leaf_index} $enable_leaf_buffer \
        $x $y $group_net]
      foreach load $leaf {
        [lindex $load 0] connect $leaf_net
      }
      incr leaf_index
      incr leaves
    }
    incr group_index
  }
  lappend tree_report [format "%s (%s): %d loads, %d repeaters out, %d leaves" $root_name \
    [[[$driver getInst] getMaster] getName] [llength $loads] [llength $buffers] $leaves]
  incr tree_index
}

foreach line $tree_report {
  puts "Enable tree: $line"
}
puts [format "Enable tree: %d nets, %d loads on new trees, %d chain repeaters removed" \
  [dict size $roots] $rebuilt_loads $removed_buffers]
if {![dict size $roots]} {
  error "enable_tree: no repeater chain found into the egress select registers"
}

# New repeaters to legal sites
detailed_placement
