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

# The SDC path under a name of its own, because ORFS unsets SDC_FILE after
# synthesis and the hooks read the SDC again once the tree is built.
export AGG_FLOW_SDC = $(SDC_FILE)

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

export PRE_CTS_TCL            = $(AGG_BACK_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(AGG_BACK_SCRIPTS)/cts_post.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export AGG_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_L
export AGG_SRAM_CLOCK_BUFFER  = BUFx4_ASAP7_75t_L
export AGG_SRAM_CLOCK_LEAD_PS = 35

# Timing is repaired in POST_CTS_TCL, after the SDC is read again with the
# propagated tree, so that port budgets count from the built clock.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 5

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
