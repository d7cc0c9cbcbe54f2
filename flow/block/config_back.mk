# ==================================================================
# config_back.mk : 1.0 GHz block back-end settings over the shared ones
# ==================================================================

BLOCK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

include $(BLOCK_ROOT)/flow/block/config.mk
include $(BLOCK_ROOT)/flow/config_back.mk

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The grade's tree step (flow/g1100/cts_balance.tcl) runs ahead of the
# shared one: branch-net slew, every gated group and the register trunk
# on the block's mean at SS, each SRAM on a tap of its own. Release 1.1's
# tree left units up to 41.9 ps apart at the ports, held to 50 ps only by
# the ECO's leaf copy.
export POST_CTS_TCL             = $(BLOCK_ROOT)/flow/g1100/cts_balance.tcl
export AGG_BALANCE_TOLERANCE_PS = 8
export AGG_BRANCH_SLEW_PS       = 50

# No useful skew on the adder array, since the balance step would move the
# delayed stages back to the mean.
export AGG_GATE_DELAYS_PS       =

# The tree step's repair wraps a class margin. The block sets none: the
# pins carry the SDC's own uncertainty.
export AGG_CLASS_MARGIN_PINS          = u_multicast.u_row_buffer.stage_word*/CLK
export AGG_CLASS_SETUP_UNCERTAINTY_PS = 30
export AGG_CLASS_HOLD_UNCERTAINTY_PS  = 8

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# The egress select's chains and the issue control's enable repeaters are
# rebuilt as trees before global route. In run 014 the select class lost
# 23.7 ps from global route to the routed block.
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_ROOT)/flow/block/grt_pre.tcl
export AGG_ENABLE_TREE      = 1
