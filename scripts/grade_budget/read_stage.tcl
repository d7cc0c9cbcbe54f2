# ==================================================================
# read_stage.tcl : stage database with SS libraries and parasitics
# ==================================================================

# STAGE is place, cts, grt or final (default). The stages take the
# flow's own estimates, and the final block sign-off's SS extraction.
set build [expr {[info exists ::env(AGG_BUDGET_BUILD)] ? $::env(AGG_BUDGET_BUILD) : "build"}]
set nldm  $build/platform/asap7/lib/NLDM
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]

# SS libraries
suppress_message STA 1212
foreach lib [lsort [glob $nldm/*_SS_nldm_*.lib.gz $nldm/*SEQ_*_SS_nldm_*.lib]] {
  if {[string match *_SRAM_* $lib] || [string match *FAKE* $lib]} {
    continue
  }
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram_256x64} {
  read_liberty $nldm/$macro.lib
}

# Database and parasitics
if {$stage eq "final"} {
  read_db $build/flow/results/asap7/agg/base_eco/6_final.odb
  set spef $build/signoff/agg/parasitics/SS.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} else {
  read_db $build/flow/results/asap7/agg/base/[dict get {place 3_place cts 4_cts grt 5_1_grt} $stage].odb
  source $build/platform/asap7/setRC.tcl
  if {$stage eq "grt"} {
    # The global route is kept in the database, so its parasitics need no new route.
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Functional mode at every stage, with ideal clocks before the tree.
# The flow's own SDC leaves scan_en free from the tree on and cuts it by
# a false path, which gives the same functional paths.
set ::env(SCAN_ENABLE) 0
if {$stage ne "place"} {
  set ::clock_tree_built 1
}

# IDEAL_CLOCKS=1 times a built tree as ideal, which shows what its skew
# costs or gives the failing paths.
if {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)} {
  set ::clock_tree_built 0
}
read_sdc [file join [file dirname [info script]] agg_1g1.sdc]
