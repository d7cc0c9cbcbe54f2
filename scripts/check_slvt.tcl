# ==================================================================
# check_slvt.tcl : SLVT share of a database's instances
# ==================================================================

# Run: CHECK_ODB=DATABASE.odb openroad -no_splash -exit scripts/check_slvt.tcl
# The share counts logic cells only, as the technology set-up does, so
# taps, fill, decap and macros do not dilute it.

source [file join [file dirname [info script]] .. flow tech vt_share.tcl]

set limit_percent 32

if {![info exists ::env(CHECK_ODB)]} {
  puts "FAIL: no database given in CHECK_ODB"
  exit 1
}
if {![file isfile $::env(CHECK_ODB)]} {
  puts "FAIL: no database $::env(CHECK_ODB)"
  exit 1
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  puts "FAIL: cannot read $::env(CHECK_ODB): $message"
  exit 1
}

# A logic cell of no known flavour would count as not SLVT, so it fails.
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName]]} {
    dict incr unknown [$master getName]
  }
}
if {[dict size $unknown] > 0} {
  puts "FAIL: no threshold flavour in the names of [join [dict keys $unknown] {, }]"
  exit 1
}

if {[catch {check_slvt_share $limit_percent} percent]} {
  puts "FAIL: $percent"
  exit 1
}
puts [format "PASS: SLVT share %.1f%%, limit %s%%" $percent $limit_percent]
exit 0
