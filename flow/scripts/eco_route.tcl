# ==================================================================
# eco_route.tcl : detailed route of the ECO's nets alone
# ==================================================================

read_db $::env(AGG_ECO_ROUTE_IN)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Markers of the router's own check that touch a rerouted net, as lists
# of the nets named in each. The check runs on boxes around those nets,
# merged where they overlap: over the whole die it took 28 GB.
proc agg_eco_new_markers {nets names report} {
  set margin [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
  set boxes {}
  foreach net $nets {
    set extent [agg_net_extent $net]
    if {[llength $extent]} {
      lassign $extent xlo ylo xhi yhi
      lappend boxes [list [expr {$xlo - $margin}] [expr {$ylo - $margin}] \
                          [expr {$xhi + $margin}] [expr {$yhi + $margin}]]
    }
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set joined 0
      for {set index 0} {$index < [llength $result]} {incr index} {
        lassign [lindex $result $index] u0 v0 u1 v1
        if {$x0 <= $u1 && $x1 >= $u0 && $y0 <= $v1 && $y1 >= $v0} {
          lset result $index [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] \
                                   [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend result $box
      }
    }
    set boxes $result
  }

  set markers {}
  set index 0
  foreach box $boxes {
    drt::check_drc -box $box -output_file $report.$index
    set channel [open $report.$index]
    set text [read $channel]
    close $channel
    incr index
    foreach {match kind sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
      set marker_nets {}
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend marker_nets [string range $source 4 end]
        }
      }
      foreach name $marker_nets {
        if {[dict exists $names $name]} {
          lappend markers [list $kind $marker_nets]
          break
        }
      }
    }
  }
  puts "ECO route: checked [llength $boxes] boxes around [llength $nets] nets"
  return $markers
}

# Bounding box of a net's guides and pins
proc agg_net_extent {net} {
  set extent {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $extent]} {
    return {}
  }
  lassign [lindex $extent 0] xlo ylo xhi yhi
  foreach box $extent {
    lassign $box x0 y0 x1 y1
    set xlo [expr {min($xlo, $x0)}]
    set ylo [expr {min($ylo, $y0)}]
    set xhi [expr {max($xhi, $x1)}]
    set yhi [expr {max($yhi, $y1)}]
  }
  return [list $xlo $ylo $xhi $yhi]
}

# The router reads the held wires as fixed shapes and does not judge
# every rule against them: run 009's ECO left two corner spacing errors
# between new wires and held ones that its own count missed. After each
# route the die is checked, and the nets of any marker that touches a
# rerouted net lose their wires and are routed again, for up to three
# rounds.
set routed_names [dict create]
for {set round 1} {1} {incr round} {
  # Nets without wires are those that the ECO changed
  set rerouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend rerouted $net
    }
  }

  # ------------------------------------------------------------------
  # Region of the rerouted nets
  # ------------------------------------------------------------------


  # The router may leave a net's guides by up to a worker tile (7 gcells,
  # growing in later passes), so held wires are copied 10 um beyond them.
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  set regions {}
  foreach net $rerouted {
    set extent [agg_net_extent $net]
    if {[llength $extent]} {
      lassign $extent xlo ylo xhi yhi
      lappend regions [list [expr {$xlo - $margin}] [expr {$ylo - $margin}] \
                            [expr {$xhi + $margin}] [expr {$yhi + $margin}]]
    }
  }

  # ------------------------------------------------------------------
  # Hold every other wire
  # ------------------------------------------------------------------

  # The router rips up and reroutes any routed net near a violation, and a
  # FIXED wire type does not stop it. Every routed net outside the ECO is
  # therefore made special for the route, so that the router reads it as
  # fixed shapes. Nets near the rerouted ones get their wires copied as
  # special wires; the others need no shapes, because no new wire reaches
  # them. The router destroys the wire of every net when it writes back, so
  # the wires are detached meanwhile. It also stops on the guides of a
  # special net (DRT-0218), so these are kept aside and put back after.
  set held {}
  set guides {}
  set copied 0
  set copied_shapes 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set near 0
    set extent [agg_net_extent $net]
    if {[llength $extent]} {
      lassign $extent xlo ylo xhi yhi
      foreach region $regions {
        lassign $region x0 y0 x1 y1
        if {$xlo <= $x1 && $xhi >= $x0 && $ylo <= $y1 && $yhi >= $y0} {
          set near 1
          break
        }
      }
    }
    set swire NULL
    if {$near} {
      incr copied
      set swire [odb::dbSWire_create $net ROUTED]
      set walker [odb::dbWirePathItr]
      $walker begin $wire
      while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          incr copied_shapes
          if {[$shape isVia]} {
            set point [$path_shape cget -point]
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via [$point x] [$point y] COREWIRE
          } else {
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            # A box of the wire type NONE would be extended by half its
            # width at both ends, so the copies are core wires with an
            # explicit direction.
            set direction [expr {$x1 - $x0 >= $y1 - $y0 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
            odb::dbSBox_create $swire [$shape getTechLayer] $x0 $y0 $x1 $y1 COREWIRE $direction
          }
        }
      }
      $walker -delete
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire $swire
  }
  puts "ECO route: [llength $rerouted] nets to route, [expr {[llength $held] / 3}] held, $copied near them copied ($copied_shapes shapes)"

  # ------------------------------------------------------------------
  # Route
  # ------------------------------------------------------------------

  # Access points of the full route are dropped. With the held pins left
  # out, the router numbers its access patterns afresh, and writing them
  # over the stored ones crashed it (dbITerm::setAccessPoint).
  set patterns 0
  foreach inst [$block getInsts] {
    set patterns [expr {max($patterns, [$inst getPinAccessIdx])}]
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      for {set index 0} {$index <= $patterns} {incr index} {
        $master clearPinAccess $index
      }
    }
  }

  detailed_route -output_drc $::env(AGG_ECO_ROUTE_DRC) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

  # ------------------------------------------------------------------
  # Release
  # ------------------------------------------------------------------

  foreach {net wire swire} $held {
    if {$swire ne "NULL"} {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
  foreach guide $guides {
    lassign $guide net layer via_layer x0 y0 x1 y1 congested jumper connected
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }

  if {![design_is_routed -verbose]} {
    error "ECO route: nets left unrouted"
  }

  foreach net $rerouted {
    dict set routed_names [$net getName] 1
  }
  set markers [agg_eco_new_markers $rerouted $routed_names $::env(AGG_ECO_ROUTE_DRC).round$round]
  puts "ECO route: round $round, [llength $markers] checker markers on rerouted nets"
  if {![llength $markers]} {
    break
  }
  # A marker that stays after three rounds is left to sign-off's routing
  # check, which does not judge every marker of this one (non-default
  # rule spacing of clock nets among them).
  if {$round >= 3} {
    puts "ECO route: [llength $markers] markers on rerouted nets left after $round rounds"
    break
  }
  foreach marker $markers {
    foreach name [lindex $marker 1] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# ------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(AGG_ECO_ROUTE_OUT)
