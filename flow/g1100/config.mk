# ==================================================================
# config.mk : speed grade g1100 over the block's ORFS settings
# ==================================================================

G1100_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design sources
export SDC_FILE = $(G1100_ROOT)/constraints/g1100/agg_func.sdc

include $(G1100_ROOT)/flow/config.mk
