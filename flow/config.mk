# ==================================================================
# config.mk : ORFS settings for the push aggregator
# ==================================================================

AGG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = agg_top
export DESIGN_NICKNAME = agg
export PLATFORM        = asap7

# The technology set-up writes a run-time platform (make platform), and
# every stage runs on it. Without it the flow stops rather than fall back
# to the installed kit.
ifeq ($(wildcard $(AGG_ROOT)/build/platform/asap7/config.mk),)
$(error the run-time platform build/platform/asap7 is missing: run make platform first)
endif
export PLATFORM_DIR    = $(AGG_ROOT)/build/platform/asap7

# ------------------------------------------------------------------
# Design sources
# ------------------------------------------------------------------

export VERILOG_FILES  ?= $(sort $(wildcard $(AGG_ROOT)/rtl/*.sv))
export SDC_FILE       ?= $(AGG_ROOT)/constraints/agg_func.sdc

AGG_MACROS             = fakeram_256x128 fakeram7_128x64 fakeram_256x64
AGG_KIT                = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(foreach m,$(AGG_MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(m).lef) $(AGG_KIT)/lef/$(m).lef))
export ADDITIONAL_LIBS = $(foreach m,$(AGG_MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(AGG_KIT)/lib/NLDM/$(m).lib))

# ------------------------------------------------------------------
# Corners and threshold voltages
# ------------------------------------------------------------------

# The macros have a typical view only, so it stands in both corners.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT first: it gives the flops and the clock buffers.
export ASAP7_USE_VT    = LVT RVT SLVT

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export ADDER_MAP_FILE     =

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# flow/floorplan.py still measures the area and writes outline.mk, which
# the floorplan check reads. The outline itself was fixed at RTL freeze
# from that measurement (run 003): core 149.688 x 224.370 um, 1.50:1, at
# 54.0% starting utilisation.
AGG_OUTLINE            = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/outline.mk
-include $(AGG_OUTLINE)
export DIE_AREA        = 0 0 154.008 228.69
export CORE_AREA       = 2.16 2.16 151.848 226.53

export MACRO_PLACEMENT_TCL = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/macro_place.tcl
export PRE_IO_PLACEMENT_TCL = $(AGG_ROOT)/flow/scripts/pins.tcl
export PDN_TCL             = $(AGG_ROOT)/flow/scripts/pdn.tcl

# Halos of 2 um, because the platform's 10 um would leave no rows in the
# bank channels.
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export MAX_ROUTING_LAYER   = M7
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(AGG_ROOT)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(AGG_ROOT)/flow/scripts/place_connect.tcl
# Setup is repaired before detailed placement to 95 ps over zero, so that
# the stage meets its figure in flow/stage_margins.tsv (+90 ps), which
# holds room for what the tree costs. Runs 009 and 010 had no repair here
# and ended placement at +66 ps. On run 010's placement the repair
# resized 47 cells (44 threshold swaps) and ended the stage at +93.9 ps.
export PRE_DETAIL_PLACE_TCL   = $(AGG_ROOT)/flow/scripts/place_repair.tcl
export AGG_PLACE_SETUP_MARGIN = 95

# ------------------------------------------------------------------
# Run control
# ------------------------------------------------------------------

export NUM_CORES           ?= 8
