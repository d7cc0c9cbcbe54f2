# ==================================================================
# pins.tcl : port sides by interface
# ==================================================================

# Middle band and central gap from the placed banks
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set north {}
set south {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]} {
    lappend north $box
  } else {
    lappend south $box
  }
}
if {[llength $north] != 4 || [llength $south] != 4} {
  error "pins: expected four banks in each tier, found [llength $north] and [llength $south]"
}

set band_low 0
foreach box $south {
  set band_low [expr {max($band_low, [$box yMax])}]
}
set band_high [[lindex $north 0] yMin]
foreach box $north {
  set band_high [expr {min($band_high, [$box yMin])}]
}

set south_x {}
foreach box $south {
  lappend south_x [list [$box xMin] [$box xMax]]
}
set south_x [lsort -integer -index 0 $south_x]
set gap_low [lindex $south_x 1 1]
set gap_high [lindex $south_x 2 0]

# Keep the pins off the band's edges by a halo.
set inset [expr {round(2.0 * $dbu)}]
set band [format "%.3f-%.3f" [expr {double($band_low + $inset) / $dbu}] [expr {double($band_high - $inset) / $dbu}]]
set gap [format "%.3f-%.3f" [expr {double($gap_low + $inset) / $dbu}] [expr {double($gap_high - $inset) / $dbu}]]

# Ingress west, egress east
set_io_pin_constraint -region left:$band -pin_names [get_ports {s_axis_*}]
set_io_pin_constraint -region right:$band -pin_names [get_ports {m_axis_*}]

# Clocks, resets and scan south
set_io_pin_constraint -region bottom:$gap \
  -pin_names [get_ports {clk rst_n tmo_clk tmo_rst_n scan_en scan_in* scan_out*}]
puts "pins: band $band um on the west and east edges, gap $gap um on the south edge"
