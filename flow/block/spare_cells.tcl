# ==================================================================
# spare_cells.tcl : spare cell clusters after global placement
# ==================================================================

# The kit has no two-input multiplexer, so each cluster's AO22 cells serve
# as one with an inverter of the same cluster on the select.
set spare_mix {
  inv   INVx2_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 1
  nor2  NOR2x1_ASAP7_75t_R  1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2  XOR2x1_ASAP7_75t_R  1
  ao22  AO22x1_ASAP7_75t_R  1
  flop  SDFHx1_ASAP7_75t_L  2
}
set spare_tie   TIELOx1_ASAP7_75t_R
set spare_reach $::env(AGG_SPARE_REACH_UM)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Rows and registers
# ------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
if {![llength $registers]} {
  error "spare_cells: no register found"
}

# Nearest point on a row to (x, y)
proc spare_on_row {rows x y} {
  set best ""
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set px [expr {min(max($x, $x0 + 1.0), $x1 - 1.0)}]
    set py [expr {($y0 + $y1) / 2}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}

# ------------------------------------------------------------------
# Cluster sites
# ------------------------------------------------------------------

# The clusters are spread by area: k-means over points of the rows, one
# cluster for each AGG_SPARE_AREA_UM2 of rows, seeded by farthest point
# from the row point nearest the core's south-west corner.
set row_area 0.0
set samples {}
set row_index 0
foreach row [lsort -real -index 1 [lsort -real -index 0 $rows]] {
  lassign $row x0 y0 x1 y1
  set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
  if {[incr row_index] % 4} {
    continue
  }
  for {set x [expr {$x0 + 1.0}]} {$x < $x1} {set x [expr {$x + 2.0}]} {
    lappend samples [list $x [expr {($y0 + $y1) / 2}]]
  }
}
set cluster_count [expr {int(ceil($row_area / $::env(AGG_SPARE_AREA_UM2)))}]

set centres [list [lindex $samples 0]]
set nearest [lmap sample $samples { expr {1e9} }]
while {[llength $centres] < $cluster_count} {
  lassign [lindex $centres end] cx cy
  set worst -1.0
  for {set index 0} {$index < [llength $samples]} {incr index} {
    lassign [lindex $samples $index] x y
    set distance [expr {min([lindex $nearest $index], hypot($x - $cx, $y - $cy))}]
    lset nearest $index $distance
    if {$distance > $worst} {
      set worst $distance
      set farthest [lindex $samples $index]
    }
  }
  lappend centres $farthest
}

for {set round 0} {$round < 30} {incr round} {
  set sums [lmap centre $centres { list 0.0 0.0 0 }]
  foreach sample $samples {
    lassign $sample x y
    set best 1e9
    set best_index 0
    set index 0
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance < $best} {
        set best $distance
        set best_index $index
      }
      incr index
    }
    lassign [lindex $sums $best_index] sum_x sum_y count
    lset sums $best_index [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
  }
  set moved 0.0
  set index 0
  foreach sum $sums {
    lassign $sum sum_x sum_y count
    if {$count} {
      set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      set moved [expr {max($moved, hypot([lindex $centre 0] - [lindex $centres $index 0], \
        [lindex $centre 1] - [lindex $centres $index 1]))}]
      lset centres $index $centre
    }
    incr index
  }
  if {$moved < 0.5} {
    break
  }
}
set sites [lmap centre $centres { concat [spare_on_row $rows {*}$centre] area }]
set area_sites [llength $sites]

# Further clusters at the register farthest from any, until every register
# is within reach. The bank channels are 18 um wide, and clusters spread by
# area alone leave some channel registers far from any.
set nearest {}
foreach register $registers {
  lassign $register x y
  set best 1e9
  foreach site $sites {
    set best [expr {min($best, hypot([lindex $site 0] - $x, [lindex $site 1] - $y))}]
  }
  lappend nearest $best
}
while 1 {
  set worst 0.0
  set worst_index -1
  for {set index 0} {$index < [llength $nearest]} {incr index} {
    if {[lindex $nearest $index] > $worst} {
      set worst [lindex $nearest $index]
      set worst_index $index
    }
  }
  if {$worst <= $spare_reach} {
    break
  }
  # The new cluster stands up to 0.6 reach from that register, towards the
  # other registers still out of reach around it.
  lassign [lindex $registers $worst_index] x y
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  for {set index 0} {$index < [llength $nearest]} {incr index} {
    lassign [lindex $registers $index] rx ry
    if {[lindex $nearest $index] > $spare_reach && hypot($rx - $x, $ry - $y) <= 2 * $spare_reach} {
      set sum_x [expr {$sum_x + $rx}]
      set sum_y [expr {$sum_y + $ry}]
      incr count
    }
  }
  set step [expr {hypot($sum_x / $count - $x, $sum_y / $count - $y)}]
  set scale [expr {$step > 0 ? min(1.0, 0.6 * $spare_reach / $step) : 0.0}]
  lassign [spare_on_row $rows [expr {$x + ($sum_x / $count - $x) * $scale}] \
    [expr {$y + ($sum_y / $count - $y) * $scale}]] site_x site_y
  lappend sites [list $site_x $site_y reach]
  for {set index 0} {$index < [llength $nearest]} {incr index} {
    lassign [lindex $registers $index] rx ry
    set distance [expr {hypot($site_x - $rx, $site_y - $ry)}]
    if {$distance < [lindex $nearest $index]} {
      lset nearest $index $distance
    }
  }
}

# ------------------------------------------------------------------
# Nets the spares join
# ------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set scan_enable ""
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  error "spare_cells: no scan flop on the clk net"
}

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------

# The cells of a cluster are set in rows of seven around its site, and
# detailed placement legalizes them. Gates and ties are dont_touch, so that
# no repair resizes or removes them. The flops stay free for the tree
# builder, and the chains take them when they are stitched below.
set row_height [expr {[[$db findMaster $spare_tie] getHeight] / double($dbu)}]
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report [format "%-8s %9s %9s  %s" cluster x_um y_um placed_by]
set cluster 0
set spares 0
foreach site $sites {
  lassign $site site_x site_y placed_by
  set prefix [format spare_%02d $cluster]
  set cells {}

  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  [$tie findITerm L] connect $tie_net
  lappend cells $tie

  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_cells: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $scan_enable
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      lappend cells $inst
    }
  }

  set x [expr {$site_x - 5.0}]
  set y [expr {$site_y - $row_height}]
  set column 0
  foreach inst $cells {
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
    if {[incr column] == 7} {
      set x [expr {$site_x - 5.0}]
      set y [expr {$y + $row_height}]
      set column 0
    }
  }

  puts $report [format "%-8s %9.2f %9.2f  %s" $prefix $site_x $site_y $placed_by]
  incr spares [llength $cells]
  incr cluster
}
close $report

# Supply pins first, since global_connect skips a dont_touch cell.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_net [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "Spare cells: %d clusters (%d by area, %d for reach), %d cells, %.0f um2 of rows, %.0f um2 a cluster" \
  $cluster $area_sites [expr {$cluster - $area_sites}] $spares $row_area [expr {$row_area / $cluster}]]
