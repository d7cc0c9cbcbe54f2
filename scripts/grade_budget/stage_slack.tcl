# ==================================================================
# stage_slack.tcl : worst setup slack of a flow stage database
# ==================================================================

source [file join [file dirname [info script]] read_stage.tcl]

puts [format "stage %s period %s ps: worst %.1f ps, tns %.1f ps" $stage $clk_period \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_checks -path_delay max -group_path_count 5 -digits 1 -format end
report_checks -path_delay max -digits 1 -fields {slew cap}
