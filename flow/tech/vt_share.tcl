# ==================================================================
# vt_share.tcl : SLVT share of the block's logic cells
# ==================================================================

# Logic cells by threshold, taps, fill, decap and macros left out
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $total]
}

# Stop the step when SLVT exceeds its share of the instances
proc check_slvt_share {{limit_percent 32}} {
  lassign [slvt_share] slvt total
  if {$total == 0} {
    error "SLVT share: the block holds no logic cell"
  }
  set percent [expr {100.0 * $slvt / $total}]
  puts [format "SLVT share: %d of %d instances, %.1f%%, limit %s%%" $slvt $total $percent $limit_percent]
  if {$percent > $limit_percent} {
    error [format "SLVT share %.1f%% is over %s%%" $percent $limit_percent]
  }
  return $percent
}
