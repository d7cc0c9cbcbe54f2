# ==================================================================
# check_flow.tcl : constraints, macros and supplies of a placed design
# ==================================================================

# Inputs come from the environment: CHECK_ODB, CHECK_SDC (the source SDC
# of the mode, read from the project's root), CHECK_LIBS and CHECK_RC.
set failures {}
proc flow_fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

foreach name {CHECK_ODB CHECK_SDC CHECK_LIBS CHECK_RC} {
  if {![info exists ::env($name)]} {
    puts "check_flow: FAIL, $name is not set"
    exit 1
  }
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# ------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------

# OpenSTA only warns when a name matches nothing, so the warnings are
# caught from the log and counted as failures.
utl::teeStringBegin
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  flow_fail "sdc: $message"
}
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-\d+} $line] && [regexp {not found|matched nothing|no .* objects} $line]} {
    flow_fail "sdc: $line"
  }
}
source $::env(CHECK_RC)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# ------------------------------------------------------------------

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if {[regexp -nocase {unconstrained|no clock|multiple clocks|combinational loop} $line]} {
    flow_fail "timing: $line"
  }
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  flow_fail "macros: [llength $macros] found, 10 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    flow_fail "macros: $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    flow_fail "macros: $name is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    flow_fail "macros: $name is not fixed"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] \
        && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      flow_fail "macros: $name overlaps [$other getName]"
    }
  }
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        flow_fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$floating > 10} {
  flow_fail "supply: $floating supply pins in all are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    flow_fail "supply: check_power_grid $net: $message"
  }
}

puts "check_flow: [expr {[llength $failures] ? "FAIL" : "PASS"}], [llength $failures] failures"
exit [expr {[llength $failures] ? 1 : 0}]
