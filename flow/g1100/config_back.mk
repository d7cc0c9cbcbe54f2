# ==================================================================
# config_back.mk : speed grade g1100 over the block's back-end settings
# ==================================================================

G1100_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design sources
export SDC_FILE = $(G1100_ROOT)/constraints/g1100/agg_func.sdc

include $(G1100_ROOT)/flow/config_back.mk

# SDC read by the hooks once the tree is built
export AGG_FLOW_SDC = $(G1100_ROOT)/constraints/g1100/agg_flow.sdc
