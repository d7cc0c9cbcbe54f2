# ==================================================================
# handoff.tcl : block views for one corner
# ==================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The timing model would count the SDC's port driver into every arc, so
# set_driving_cell is skipped while the mode SDC is read, and the top
# applies its own drivers.
set ::clock_tree_built 1
rename set_driving_cell agg_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(AGG_HANDOFF_SDC)
rename set_driving_cell {}
rename agg_set_driving_cell set_driving_cell

read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(AGG_HANDOFF_CORNER)
write_timing_model -library_name agg_top_$corner $::env(AGG_HANDOFF_DIR)/agg_top_$corner.lib

if {$::env(AGG_HANDOFF_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $::env(AGG_HANDOFF_DIR)/agg_top.lef
  write_verilog -remove_cells [find_physical_only_masters] $::env(AGG_HANDOFF_DIR)/agg_top.v
}
