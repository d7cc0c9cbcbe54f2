# ==================================================================
# cts_pre.tcl : clock trunk and SRAM clock pins before CTS
# ==================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Central gap above the clock pin
# ------------------------------------------------------------------

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# The tiers are the macros flush with the south and north core edges. The
# gap is bounded by the nearest south tier macros on either side of the
# pin, and the middle band by the two tiers.
set core [$block getCoreArea]
set flush [expr {1 * $dbu}]
set gap_left [$core xMin]
set gap_right [$core xMax]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] <= $flush} {
    set south_top [expr {max($south_top, [$box yMax])}]
    if {[$box xMax] <= $pin_x} {
      set gap_left [expr {max($gap_left, [$box xMax])}]
    }
    if {[$box xMin] >= $pin_x} {
      set gap_right [expr {min($gap_right, [$box xMin])}]
    }
  } elseif {[$core yMax] - [$box yMax] <= $flush} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set gap_x [expr {($gap_left + $gap_right) / 2}]
set band_y [expr {($south_top + $north_bottom) / 2}]
puts [format "Clock trunk: central gap x %.2f to %.2f um, middle band y %.2f to %.2f um" \
  [expr {double($gap_left) / $dbu}] [expr {double($gap_right) / $dbu}] \
  [expr {double($south_top) / $dbu}] [expr {double($north_bottom) / $dbu}]]

# ------------------------------------------------------------------
# Trunk buffers
# ------------------------------------------------------------------

# The port is driven by a small cell, so a root buffer sits just inside the
# core at the pin. A second buffer at the centre of the middle band, fed up
# the central gap, is the point from which the tree is built, so that the
# tree starts halfway between the four bank channels.
set root_x [expr {double(max($gap_left, min($gap_right, $pin_x))) / $dbu}]
set root_y [expr {double([$core yMin]) / $dbu + 1.0}]
set root [insert_buffer -buffer_cell $::env(AGG_TRUNK_BUFFER) -net [$clock_net getName] \
  -location [list $root_x $root_y] -buffer_name clk_root -net_name clk_trunk]

set trunk_net [[[sta::sta_to_db_inst $root] findITerm Y] getNet]
set tap [insert_buffer -buffer_cell $::env(AGG_TRUNK_BUFFER) -net [$trunk_net getName] \
  -location [list [expr {double($gap_x) / $dbu}] [expr {double($band_y) / $dbu}]] \
  -buffer_name clk_tap -net_name clk_tree]
foreach buffer [list $root $tap] {
  set inst [sta::sta_to_db_inst $buffer]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  puts [format "Clock trunk: %s from %s to %s, %d loads" [$inst getName] [$input getName] \
    [$output getName] [expr {[llength [$output getITerms]] - 1}]]
}
puts [format "Clock trunk: root buffer at (%.2f, %.2f), tap buffer at (%.2f, %.2f) um" \
  $root_x $root_y [expr {double($gap_x) / $dbu}] [expr {double($band_y) / $dbu}]]

# ------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, with
# an arrival far from the registers. Their clock pins are taken off here
# and hung on leaf buffers of their own once the tree is built.
set ::agg_sram_clock_pins {}
foreach inst $macros {
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend ::agg_sram_clock_pins [$inst getName]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::agg_sram_clock_pins]"
