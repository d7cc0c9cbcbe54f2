# ==================================================================
# agg_1g1.sdc : agg_1g1 timing mode over the block's common constraints
# ==================================================================

# CLK_PERIOD (ps) and SCAN_ENABLE come from the environment so that the
# same session can be repeated at 1000 ps for the 1.0 GHz figure.
set clk_period     [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 909}]
set tmo_clk_period 10000
set scan_enable    [expr {[info exists ::env(SCAN_ENABLE)] ? $::env(SCAN_ENABLE) : 0}]

# Run 012 was built from these constraints (unchanged since eb979e6).
source [file join [file dirname [info script]] .. .. constraints agg_common.sdc]
