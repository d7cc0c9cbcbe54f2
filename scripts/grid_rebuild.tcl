# ==================================================================
# grid_rebuild.tcl : power grid rebuilt on a routed database
# ==================================================================

# Run: GRID_INPUT=6_final.odb GRID_OUTPUT=grid.odb PLATFORM_DIR=build/platform/asap7 \
#        openroad -no_splash -exit scripts/grid_rebuild.tcl
# The output is for static IR analysis only. It keeps the cells, their
# supply connections and the macros, and has no signal wiring.

foreach name {GRID_INPUT GRID_OUTPUT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if {[catch {read_db $::env(GRID_INPUT)} message]} {
  puts "FAIL: cannot read $::env(GRID_INPUT): $message"
  exit 1
}
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Floorplan-stage state
# ------------------------------------------------------------------

# pdngen takes routed wires and the M7 reservation's obstructions as
# blockages and then fails to join M6 to M7 (PDN-0179). Neither exists at
# the floorplan stage, where the flow builds the grid, so both are removed.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Old grid and supply pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# ------------------------------------------------------------------
# New grid
# ------------------------------------------------------------------

if {[catch {
  source [file join [file dirname [info script]] .. flow scripts pdn.tcl]
  pdngen
  check_power_grid -net VDD
  check_power_grid -net VSS
} message]} {
  puts "FAIL: grid not built: $message"
  exit 1
}

write_db $::env(GRID_OUTPUT)
puts "PASS: grid rebuilt from $::env(GRID_INPUT) into $::env(GRID_OUTPUT)"
