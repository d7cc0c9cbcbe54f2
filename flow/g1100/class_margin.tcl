# ==================================================================
# class_margin.tcl : extra setup margin on one path class in repair
# ==================================================================

# Run g104 lost up to 44.6 ps from global route to the routed block on the
# tracker-to-row-buffer paths, whose x1 drivers run 25 to 45 um of M3 with
# 15 to 21% more capacitance in OpenRCX than in the estimate. Every repair
# at the tree and at global route therefore sees the capture registers of
# that class with more setup uncertainty. The pins' hold uncertainty is
# set with it, since a pin value replaces the clock's for both checks.
# Both are taken off after each repair, so that the reports, the written
# SDC and the ECO see the grade's own constraints.
if {[info commands ::agg_repair_timing_unmargined] eq ""} {
  rename ::repair_timing_helper ::agg_repair_timing_unmargined

  proc ::repair_timing_helper {args} {
    set pins [get_pins $::env(AGG_CLASS_MARGIN_PINS)]
    if {![llength $pins]} {
      error "class_margin: no pin matches $::env(AGG_CLASS_MARGIN_PINS)"
    }
    set_clock_uncertainty -setup $::env(AGG_CLASS_SETUP_UNCERTAINTY_PS) $pins
    set_clock_uncertainty -hold $::env(AGG_CLASS_HOLD_UNCERTAINTY_PS) $pins
    puts "class_margin: setup uncertainty $::env(AGG_CLASS_SETUP_UNCERTAINTY_PS) ps on [llength $pins] pins during repair"

    ::agg_repair_timing_unmargined {*}$args

    unset_clock_uncertainty -setup -hold $pins
  }
}
