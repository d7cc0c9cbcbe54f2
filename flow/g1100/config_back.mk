# ==================================================================
# config_back.mk : speed grade g1100 over the block's back-end settings
# ==================================================================

G1100_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design sources
export SDC_FILE = $(G1100_ROOT)/constraints/g1100/agg_func.sdc

include $(G1100_ROOT)/flow/config_back.mk

# SDC read by the hooks once the tree is built
export AGG_FLOW_SDC = $(G1100_ROOT)/constraints/g1100/agg_flow.sdc

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The grade's own step runs first and then the block's (flow/scripts/
# cts_post.tcl): leaf repair, branch-net slew, then every gated branch and
# the register trunk brought to the block's mean arrival. In run g101 the
# tree builder's delay buffers left the row buffer's gates 35 ps before
# the mean at SS and the tracker's 27 ps after it, and 3,618 hold buffers
# followed (run 013: 1,565).
export POST_CTS_TCL             = $(G1100_ROOT)/flow/g1100/cts_balance.tcl
export AGG_BALANCE_TOLERANCE_PS = 8
export AGG_BRANCH_SLEW_PS       = 50

# No useful skew on the adder array. The block's delays (24 and 23 ps on
# stages 1 and 2) moved stage 2's 368 registers 27.2 ps later in g101,
# which left them up to 73 ps after the mean and launching the lanes'
# last stage (s2 to sum_out) 54 ps short before repair.
export AGG_GATE_DELAYS_PS       =

# Repair at the tree and at global route sees the tracker-to-row-buffer
# capture registers with 30 ps more setup uncertainty than the SDC's 30
# (flow/g1100/class_margin.tcl). Run g104 lost up to 44.6 ps on that class
# from global route to the routed block, against a gain on the median
# endpoint. Their hold uncertainty stays the SDC's 8 ps.
export AGG_CLASS_MARGIN_PINS          = u_multicast.u_row_buffer.stage_word*/CLK
export AGG_CLASS_SETUP_UNCERTAINTY_PS = 60
export AGG_CLASS_HOLD_UNCERTAINTY_PS  = 8

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# The egress select's repeater chains are rebuilt as a tree before global
# route. In run 013 detailed route joined their 38 to 48 loads with 43 to
# 64% more driver-to-load resistance than global route's estimate, and the
# class lost 38.1 ps after global route (runs/013_egress_select.rst).
export PRE_GLOBAL_ROUTE_TCL = $(G1100_ROOT)/flow/g1100/grt_pre.tcl
