# ==================================================================
# m7_reservation.tcl : M7 tracks reserved for the NIC top
# ==================================================================

# Reserved track grid
# The setup script fills in the values below from its own table, the same
# one that writes the M7 track patterns, so that the two cannot disagree.
set ::m7_reservation(layer)  M7
set ::m7_reservation(offset) @OFFSET@
set ::m7_reservation(pitch)  @PITCH@
set ::m7_reservation(period) @PERIOD@
set ::m7_reservation(phase)  @PHASE@

# Reserved centrelines across the die, in database units
proc m7_reserved_centres {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set first [expr {round(($::m7_reservation(offset) + $::m7_reservation(phase) * $::m7_reservation(pitch)) * $dbu)}]
  set step [expr {round($::m7_reservation(period) * $::m7_reservation(pitch) * $dbu)}]

  set centres {}
  for {set x [expr {[$die xMin] + $first}]} {$x < [$die xMax]} {incr x $step} {
    lappend centres $x
  }
  return $centres
}

# Whether an M7 shape from x_low to x_high (database units) keeps the
# spacing of a minimum-width wire on every reserved track
proc m7_clear_of_reservation {x_low x_high} {
  set layer [[ord::get_db_tech] findLayer $::m7_reservation(layer)]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  foreach centre [m7_reserved_centres] {
    if {$x_high > $centre - $reach && $x_low < $centre + $reach} {
      return 0
    }
  }
  return 1
}

# Routing obstructions on every reserved track
# Each obstruction is one wire wide and runs the full die height. The
# detailed router keeps minimum spacing to it, which leaves both free
# neighbours usable and stops any wrong-way M7 jog across the track.
# Call it after global routing, before detailed routing. The global router
# takes each obstruction as blocking its free neighbours too, even at a
# width of 2 nm, which cuts M7 to a third of its tracks instead of two
# thirds. It sees the reservation from the track patterns instead.
proc reserve_m7_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::m7_reservation(layer)]
  set die [$block getDieArea]
  set half [expr {[$layer getWidth] / 2}]

  set count 0
  foreach centre [m7_reserved_centres] {
    odb::dbObstruction_create $block $layer \
      [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [$die yMax]
    incr count
  }
  set first [expr {$::m7_reservation(offset) + $::m7_reservation(phase) * $::m7_reservation(pitch)}]
  set step [expr {$::m7_reservation(period) * $::m7_reservation(pitch)}]
  puts [format "M7 reservation: %d obstructions, x = %.3f + %.3f m um from the die origin" $count $first $step]
  return $count
}
