# ==================================================================
# agg_common.sdc : push aggregator constraints shared by every mode
# ==================================================================

# The mode file sets clk_period, tmo_clk_period and scan_enable (0, 1 or
# free) before it sources this file. Times are in ps and loads in fF.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name tmo_clk -period $tmo_clk_period [get_ports tmo_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# scan_en selects the mode: 0 for functional capture, 1 for scan shift.
# It is a static test pin, never switched within a mode. The flow leaves
# it free instead, so that repair sees the shift paths too.
if {$scan_enable ne "free"} {
  set_case_analysis $scan_enable [get_ports scan_en]
}

# ------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [get_ports s_axis_tready]
set_load 10 [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tdest m_axis_tuser}]
set_load 4  [get_ports scan_out]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they take 10% on their arcs.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------
# clk: ingress stream, west edge
# ------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which
# is the ideal edge before the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

set ingress_inputs [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$core_edge -max 400 $ingress_inputs
set_input_delay  {*}$core_edge -min 0   $ingress_inputs
set_output_delay {*}$core_edge -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0   [get_ports s_axis_tready]

# ------------------------------------------------------------------
# clk: egress stream, east edge
# ------------------------------------------------------------------

set egress_outputs [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tdest m_axis_tuser}]
set_output_delay {*}$core_edge -max 500 $egress_outputs
set_output_delay {*}$core_edge -min 0   $egress_outputs
set_input_delay  {*}$core_edge -max 500 [get_ports m_axis_tready]
set_input_delay  {*}$core_edge -min 0   [get_ports m_axis_tready]

# ------------------------------------------------------------------
# Scan ports, south edge
# ------------------------------------------------------------------

# Chains 0 to 14 shift on clk and chain 15 on tmo_clk. The tester is
# given a fifth of the period on each side.
set tmo_edge [at_mean_arrival tmo_clk]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  set core_scan_in  [concat $core_scan_in  [get_ports "scan_in\[$chain\]"]]
  set core_scan_out [concat $core_scan_out [get_ports "scan_out\[$chain\]"]]
}

set_input_delay  {*}$core_edge -max [expr {$clk_period / 5}] $core_scan_in
set_input_delay  {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {$clk_period / 5}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

if {$scan_enable eq "free"} {
  set_input_delay {*}$core_edge -max [expr {$clk_period / 5}] [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}

set_input_delay  {*}$tmo_edge -max [expr {$tmo_clk_period / 5}] [get_ports {scan_in[15]}]
set_input_delay  {*}$tmo_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$tmo_edge -max [expr {$tmo_clk_period / 5}] [get_ports {scan_out[15]}]
set_output_delay {*}$tmo_edge -min 0 [get_ports {scan_out[15]}]

# ------------------------------------------------------------------
# tmo_clk to clk: tick level
# ------------------------------------------------------------------

# The tick level changes at most once every 500 ns and enters the core
# through a two-flop synchronizer, so only its wire to the first stage
# is bounded, to one core period at 1 GHz, and its hold is not checked.
set tick_first_stage [get_pins -hierarchical *u_tick_sync*metastable*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tmo_clk] -to $tick_first_stage
set_false_path -hold -from [get_clocks tmo_clk] -to $tick_first_stage

# ------------------------------------------------------------------
# Asynchronous resets, south edge
# ------------------------------------------------------------------

# rst_n is asserted asynchronously and reaches only the clk reset
# synchronizer, which retimes its release. Its wire is bounded to one
# core period and its removal is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# tmo_rst_n reaches only the tmo_clk reset synchronizer, bounded alike.
set_max_delay 1000 -ignore_clock_latency -from [get_ports tmo_rst_n]
set_false_path -hold -from [get_ports tmo_rst_n]
