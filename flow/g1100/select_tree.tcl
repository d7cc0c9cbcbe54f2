# ==================================================================
# select_tree.tcl : grade g1100 repeater tree of the egress select
# ==================================================================

# The placement's repair buffered the select loads of each issue_entry
# register (about 665 OA33 cells) as a chain of up to six repeaters, with
# 38 to 48 loads a net on M2 and M3, and run 013 lost up to 38 ps on them
# after global route. The chains are replaced by a tree of three levels
# cut by position. The control loads keep the repeaters that reach them,
# one or two levels from the register, because their cone ends at the
# select register's enable.

set select_leaf_loads  48
set select_group_loads 180
set select_root_buffer BUFx12_ASAP7_75t_L
set select_mid_buffer  BUFx12_ASAP7_75t_L
set select_leaf_buffer BUFx8_ASAP7_75t_L

set block [ord::get_db_block]

# Halves at the median of the wider side, until no group is over the limit.
# Ties are broken by pin name, so that a rebuild cuts the same groups.
proc select_partition {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index [lsort -dictionary -index 3 $loads]]
  set half [expr {[llength $sorted] / 2}]
  concat [select_partition [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [select_partition [lrange $sorted $half end] $limit]
}

proc select_centre {loads} {
  set count [llength $loads]
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / $count}]
  list $x $y
}

# New repeater at a point, driving a new net
proc select_repeater {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "select_tree: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# ------------------------------------------------------------------
# Present chains
# ------------------------------------------------------------------

set roots {}
foreach inst [$block getInsts] {
  if {[regexp {^u_multicast\.u_replicator\.issue_entry\\?\[\d+\\?\]\$_[A-Z_]+$} [$inst getName]] &&
      ![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend roots $inst $iterm
      }
    }
  }
}
if {[llength $roots] != 6} {
  error "select_tree: found [expr {[llength $roots] / 2}] issue_entry outputs, expected 3"
}

set removed_buffers 0
set rebuilt_loads 0
set control_loads 0
set kept_buffers 0
foreach {register output} $roots {
  set root_net [$output getNet]
  set buffers {}
  set loads {}
  set controls {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        }
      } elseif {$net ne $root_net} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set load [list $iterm $x $y [$inst getName]/[[$iterm getMTerm] getName]]
        if {[string match OA33* [[$inst getMaster] getName]]} {
          lappend loads $load
        } else {
          lappend controls $load
        }
      }
    }
  }

  # Select loads off the chain, then every repeater left without a load
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  set unloaded 1
  while {$unloaded} {
    set unloaded 0
    set kept {}
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      set used 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            set used 1
          }
        }
      }
      if {$used} {
        lappend kept $inst
      } else {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed_buffers
        set unloaded 1
      }
    }
    set buffers $kept
  }
  incr kept_buffers [llength $buffers]
  incr rebuilt_loads [llength $loads]
  incr control_loads [llength $controls]

  # ------------------------------------------------------------------
  # New tree: root beside the register, groups, leaves
  # ------------------------------------------------------------------

  regexp {\[(\d+)\\?\]} [$register getName] -> entry
  set box [$register getBBox]
  set top_net [select_repeater select_tree_${entry} $select_root_buffer \
    [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] $root_net]
  set group_index 0
  foreach group [select_partition $loads $select_group_loads] {
    lassign [select_centre $group] x y
    set group_net [select_repeater select_tree_${entry}_${group_index} $select_mid_buffer \
      $x $y $top_net]
    set leaf_index 0
    foreach leaf [select_partition $group $select_leaf_loads] {
      lassign [select_centre $leaf] x y
      set leaf_name select_tree_${entry}_${group_index}_${leaf_index}
      set leaf_net [select_repeater $leaf_name $select_leaf_buffer $x $y $group_net]
      foreach load $leaf {
        [lindex $load 0] connect $leaf_net
      }
      incr leaf_index
    }
    incr group_index
  }
}
puts [format "Select tree: %d select loads on new trees, %d chain repeaters removed, %d kept for %d control loads" \
  $rebuilt_loads $removed_buffers $kept_buffers $control_loads]

# The OA33 count guards against a netlist whose select cells map otherwise.
if {$rebuilt_loads < 1500} {
  error "select_tree: only $rebuilt_loads OA33 select loads found, expected about 2,000"
}

# New repeaters to legal sites
detailed_placement
