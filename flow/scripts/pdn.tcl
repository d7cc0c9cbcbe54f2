# ==================================================================
# pdn.tcl : power grid from the rails to the M9 supply pins
# ==================================================================

# Global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# ------------------------------------------------------------------
# M7 track phase
# ------------------------------------------------------------------

# Every third M7 track is reserved for the NIC top and pdngen does not see
# routing blockages, so each M7 strap is one minimum-width wire centred on a
# free track. The phase comes from the technology set-up when it exists.
set m7_offset 0.016
set m7_pitch  0.064
set m7_period 3
set m7_phase  2
set reservation $::env(PLATFORM_DIR)/m7_reservation.tcl
if {[file exists $reservation]} {
  source $reservation
  set m7_offset $::m7_reservation(offset)
  set m7_pitch  $::m7_reservation(pitch)
  set m7_period $::m7_reservation(period)
  set m7_phase  $::m7_reservation(phase)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m7_width [expr {double([[[ord::get_db_tech] findLayer M7] getWidth]) / $dbu}]

# VDD on the first free track 1 um inside the core, VSS half a strap pitch
# later. Both pitches are whole reservation periods, so the phase holds.
# pdngen measures the offset from the core edge to the strap's centre.
set period [expr {$m7_period * $m7_pitch}]
set m7_strap_pitch [expr {28 * $period}]
set m7_strap_gap [expr {14 * $period}]
set track [expr {int(ceil(($core_x + 1.0 - $m7_offset) / $m7_pitch))}]
if {$track % $m7_period == $m7_phase} {
  incr track
}
set m7_centre [expr {$m7_offset + $track * $m7_pitch}]
set m7_start [expr {$m7_centre - $core_x}]
set m7_spacing [expr {$m7_strap_gap - $m7_width}]
puts [format "pdn: M7 straps %.3f um wide from x = %.3f um, pitch %.3f um" \
  $m7_width $m7_centre $m7_strap_pitch]

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}

# Rails
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins

# Straps
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width $m7_width -spacing $m7_spacing \
  -pitch $m7_strap_pitch -offset $m7_start

# Mesh, whose M9 straps are the supply pins
# M8 runs at a third of the M9 pitch. The minimum-width M7 straps have
# 12.5 ohm/um, so the M7 run between two M8 straps of one net must stay short.
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {2.0} -pitch {7.2} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {9.2} -pitch {21.6} -offset {2.0}

# Vias. The cut pitches keep V6 and V8 arrays within the deck's spacing.
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {core} -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------

# The SRAMs' supply pins are horizontal M4 bars. The core's M5 straps
# cross them and join them from above.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro \
  -cells {fakeram_256x128 fakeram7_128x64 fakeram_256x64} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {1.0}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
