# ==================================================================
# agg_func.sdc : push aggregator functional mode
# ==================================================================

set clk_period     1000
set tmo_clk_period 10000
set scan_enable    0

# The flow reads a copy of this file from its results folder, so the
# shared part is then found beside the flow's configuration.
set common [file join [file dirname [file normalize [info script]]] agg_common.sdc]
if {![file exists $common] && [info exists ::env(DESIGN_CONFIG)]} {
  set project [file dirname [file dirname [file normalize $::env(DESIGN_CONFIG)]]]
  set common [file join $project constraints agg_common.sdc]
}
source $common
