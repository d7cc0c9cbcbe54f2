# ==================================================================
# config_back.mk : ORFS settings from clock tree to final report
# ==================================================================

# Taken before config.mk is read, since that file includes others and the
# last file read would then be one of them.
AGG_BACK_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts

# Read alone, this file brings in the placement settings first.
ifeq ($(origin DESIGN_NICKNAME),undefined)
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
endif

# The SDC that the hooks read once the tree is built, under a name of its
# own because ORFS unsets SDC_FILE after synthesis. It is the flow's SDC,
# with scan_en free, so that repair from the tree on buffers its net (over
# 10,000 SE pins, left as one net in run 004, where the functional SDC held
# it constant) and times the shift paths too. Placement keeps the
# functional SDC, since its timing-driven weights are for capture paths.
export AGG_FLOW_SDC = $(AGG_ROOT)/constraints/agg_flow.sdc

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

export PRE_CTS_TCL            = $(AGG_BACK_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(AGG_BACK_SCRIPTS)/cts_post.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# Leaf clusters of at most 20 um. In run 005 the leaves of the row
# buffer's gated branches drove 7 to 9 registers each over long wires, and
# 60 register clock pins read 84.9 ps of slew at TT against sign-off's
# 60 ps.
export CTS_CLUSTER_DIAMETER   = 20
export AGG_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_L
export AGG_SRAM_CLOCK_BUFFER  = BUFx4_ASAP7_75t_L
export AGG_SRAM_CLOCK_LEAD_PS = 35

# Useful skew on the adder array. After the tree, the operand registers
# (u_operand_gate) reached the first array stage (u_gate_stage1) with
# +1.4 ps at the slow corner, while that stage's branch came 29 ps before
# theirs; stage 1 launched into stage 2 with +25.4 ps and stage 2 into
# stage 3 with +72.9 ps. The pairs below move stage 1 and stage 2 later. In
# run 006 the buffers moved them by 35.2 and 16.6 ps, and after repair one
# endpoint of stage 1 was left at +2.2 ps, with hold buffers on its short
# paths, and the next at +12.8 ps, where without them four endpoints lay
# between +1.4 and +6 ps.
export AGG_GATE_DELAYS_PS = u_array.u_gate_stage1.u_icg 24 u_array.u_gate_stage2.u_icg 23

# Register and clock gate clock pins are held to 45 ps of slew at the slow
# corner on placement parasitics after the tree, and on global route
# parasitics after global routing (flow/scripts/clock_leaf_repair.tcl):
# sign-off allows 60 ps at the typical corner, and routing added up to half
# again on the word registers in run 006 (129 ps routed).
export AGG_CLOCK_LEAF_SLEW_PS = 45

# Timing is repaired in POST_CTS_TCL, after the SDC is read again with the
# propagated tree, so that port budgets count from the built clock.
export SKIP_CTS_REPAIR_TIMING = 1
# Setup is repaired to 38 ps above zero, over the clock tree's figure in
# flow/stage_margins.tsv: from global route to the routed block, run 005
# lost 1.3 ps and run 006 lost 7.7 ps on the tracker to row buffer path,
# which then missed at sign-off by 0.7 and 6.4 ps. On run 008's placement a
# margin of 20 ended the tree at +23.4 ps (11 repair cells) and global route
# at +20.4 ps; 30 ended them at +30.7 (21 cells) and +29.7 ps, with 2,625
# and 361 hold buffers at the two stages against 2,623 and 66. Runs 009
# and 010 ended the tree at +31.5 ps with 30, under the tree's figure
# (then +34 ps, +35 from run 012) in flow/stage_margins.tsv; the margin is
# 38, so that the tree ends over its figure and global route, which lost
# 1.2 to 3.9 ps after the tree in runs 004 to 012, over its +31 ps.
export SETUP_SLACK_MARGIN     = 38
export HOLD_SLACK_MARGIN      = 5
# Slew is repaired 20% inside the Liberty limit (repair_design). On run
# 006's routed block, five data pins of the rounding logic read up to
# 386 ps at SS against 320 ps, after repair had met the limit on
# estimated parasitics.
export SLEW_MARGIN            = 20

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Signals route on M2 to M7, and M8 and M9 carry only the power mesh. The
# adjustments follow the congestion of the first global route of the
# placed block, where M3 and M2 carried most of the demand, M7 under a
# tenth of its free tracks, and the one edge left over was vertical.
export PRE_GLOBAL_ROUTE_TCL   = $(AGG_BACK_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(AGG_BACK_SCRIPTS)/grt_post.tcl
export AGG_LAYER_ADJUSTMENT   = M2 0.45 M3 0.30 M4 0.25 M5 0.15 M6 0.15 M7 0.05

# Overflow is judged by the route target, so the stage keeps its database
# and reports when the router leaves congestion.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# The technology LEF and the SRAM LEFs carry no antenna rules.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ------------------------------------------------------------------
# Detailed route and final report
# ------------------------------------------------------------------

export PRE_DETAIL_ROUTE_TCL   = $(AGG_BACK_SCRIPTS)/route_pre.tcl
export POST_FINAL_REPORT_TCL  = $(AGG_BACK_SCRIPTS)/final_post.tcl
