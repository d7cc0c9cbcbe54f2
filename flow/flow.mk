# ==================================================================
# flow.mk : ORFS stages of the push aggregator
# ==================================================================

AGG_ROOT     ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    ?= $(AGG_ROOT)/build/flow
FLOW_VARIANT ?= base
# Pinned, because the placer and router give other results at another count.
NUM_CORES    ?= 8
FLOW_ARGS    ?=

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

FLOW_RESULTS  = $(WORK_HOME)/results/asap7/agg/$(FLOW_VARIANT)
FLOW_OBJECTS  = $(WORK_HOME)/objects/asap7/agg/$(FLOW_VARIANT)
FLOW_LOGS     = $(WORK_HOME)/logs/asap7/agg/$(FLOW_VARIANT)
FLOW_STAMPS   = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
FLOW_SCRIPTS  = $(AGG_ROOT)/flow/scripts
# Built by flow/tech/platform.mk before make reads this file's inputs.
FLOW_PLATFORM = $(AGG_ROOT)/build/platform/asap7

# Speed grade g1100 (clk at 0.909 ns) reads its own settings and SDC,
# each over the block's, from flow/g1100 and constraints/g1100; its ECO
# rounds are variants g1100_eco1, g1100_eco2 and g1100_eco.
ifneq ($(filter g1100 g1100_%,$(FLOW_VARIANT)),)
FLOW_CONFIG      ?= $(AGG_ROOT)/flow/g1100/config.mk
FLOW_BACK_CONFIG ?= $(AGG_ROOT)/flow/g1100/config_back.mk
SDC_SOURCES      ?= $(wildcard $(AGG_ROOT)/constraints/g1100/*.sdc) $(AGG_ROOT)/constraints/agg_common.sdc \
                    $(AGG_ROOT)/constraints/agg_shift.sdc
FLOW_SDC         ?= $(AGG_ROOT)/constraints/g1100/agg_func.sdc
GRADE_INPUTS      = $(FLOW_CONFIG)
GRADE_BACK_INPUTS = $(FLOW_CONFIG) $(FLOW_BACK_CONFIG)
GRADE_CTS_INPUTS  = $(AGG_ROOT)/flow/g1100/cts_balance.tcl $(AGG_ROOT)/flow/g1100/class_margin.tcl
GRADE_GRT_INPUTS  = $(AGG_ROOT)/flow/g1100/grt_pre.tcl $(AGG_ROOT)/flow/g1100/select_tree.tcl \
                    $(AGG_ROOT)/flow/g1100/class_margin.tcl
# Layer parasitics calibrated on the grade's own routed run
# (flow/g1100/layer_rc.tsv). The platform's config.mk names setRC.tcl, so
# the grade's file goes on ORFS's command line.
FLOW_RC          ?= $(FLOW_PLATFORM)/setRC_g1100.tcl
GRADE_ORFS_ARGS   = SET_RC_TCL=$(FLOW_RC)
endif
FLOW_CONFIG      ?= $(AGG_ROOT)/flow/config.mk
FLOW_BACK_CONFIG ?= $(AGG_ROOT)/flow/config_back.mk
FLOW_RC          ?= $(FLOW_PLATFORM)/setRC.tcl

# ORFS runs from the project's root, where the SDC finds its shared part.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_CONFIG) \
            WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
            NUM_CORES=$(NUM_CORES) $(FLOW_ARGS) $(GRADE_ORFS_ARGS)

# The platform assigns DONT_USE_CELLS itself, so the bar on DFFHQx4 (no
# scan twin) goes on the command line, added to the platform's list.
FLOW_DONT_USE = $(shell env -C $(AGG_ROOT) $(ORFS_MAKE) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')
FLOW_DONT_USE_ALL = $(sort $(FLOW_DONT_USE) DFFHQx4_ASAP7_75t_*)

ORFS          = env -C $(AGG_ROOT) nice -n 10 $(ORFS_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE_ALL)'
OPENROAD_PY   = nice -n 10 openroad -no_splash -exit -threads $(NUM_CORES) -python
STAMP         = $(FLOW_SCRIPTS)/stamp.sh
SETTINGS      = $(FLOW_VARIANT) $(NUM_CORES) $(FLOW_ARGS) $(FLOW_DONT_USE_ALL)

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

RTL_FILES       = $(sort $(wildcard $(AGG_ROOT)/rtl/*.sv))
SDC_SOURCES    ?= $(wildcard $(AGG_ROOT)/constraints/*.sdc)
PLATFORM_FILES  = $(FLOW_PLATFORM)/config.mk $(FLOW_RC) \
                  $(FLOW_PLATFORM)/openRoad/make_tracks.tcl $(FLOW_PLATFORM)/m7_reservation.tcl
SYNTH_INPUTS    = $(AGG_ROOT)/flow/config.mk $(GRADE_INPUTS) $(RTL_FILES) $(PLATFORM_FILES) \
                  $(SDC_SOURCES) $(FLOW_EXTRA_INPUTS)
FLOORPLAN_INPUTS = $(AGG_ROOT)/flow/config.mk $(GRADE_INPUTS) $(PLATFORM_FILES) \
                  $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc \
                  $(AGG_ROOT)/flow/floorplan.py \
                  $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/scan_swap.tcl
PLACE_INPUTS    = $(AGG_ROOT)/flow/config.mk $(GRADE_INPUTS) $(FLOW_STAMPS)/floorplan \
                  $(FLOW_SCRIPTS)/pins.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/place_connect.tcl \
                  $(FLOW_SCRIPTS)/place_repair.tcl

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

.PHONY: flow-synth flow-floorplan flow-place flow-triage flow-check flow-image

flow-synth:
	$(STAMP) $(FLOW_STAMPS)/synth $(FLOW_RESULTS)/1_synth_unscanned.odb "$(SETTINGS)" $(SYNTH_INPUTS) -- \
	  $(MAKE) -f $(AGG_ROOT)/flow/flow.mk do-flow-synth

flow-floorplan: flow-synth
	$(STAMP) $(FLOW_STAMPS)/floorplan $(FLOW_RESULTS)/2_floorplan.odb "$(SETTINGS)" $(FLOORPLAN_INPUTS) -- \
	  $(MAKE) -f $(AGG_ROOT)/flow/flow.mk do-flow-floorplan

flow-place: flow-floorplan
	$(STAMP) $(FLOW_STAMPS)/place $(FLOW_RESULTS)/3_place.odb "$(SETTINGS)" $(PLACE_INPUTS) -- \
	  $(MAKE) -f $(AGG_ROOT)/flow/flow.mk do-flow-place

# The synthesised database is kept as written, and the floorplan reads a
# copy with scan flops. The outline and the macro positions are computed
# from the database of the step before, so the floorplan runs as its
# separate steps.
.PHONY: do-flow-synth do-flow-floorplan do-flow-place
do-flow-synth:
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth_unscanned.odb

do-flow-floorplan:
	mkdir -p $(FLOW_OBJECTS) $(FLOW_LOGS)
	$(OPENROAD_PY) $(AGG_ROOT)/flow/floorplan.py outline $(FLOW_RESULTS)/1_synth_unscanned.odb \
	  $(FLOW_OBJECTS)/outline.mk 2>&1 | tee $(FLOW_LOGS)/2_0_outline.log
	cp $(FLOW_RESULTS)/1_synth_unscanned.odb $(FLOW_RESULTS)/1_synth.odb
	SCAN_ODB=$(FLOW_RESULTS)/1_synth.odb nice -n 10 openroad -no_splash -exit \
	  $(FLOW_SCRIPTS)/scan_swap.tcl 2>&1 | tee $(FLOW_LOGS)/2_0_scan_swap.log
	$(ORFS) do-2_1_floorplan
	$(OPENROAD_PY) $(AGG_ROOT)/flow/floorplan.py macros $(FLOW_RESULTS)/2_1_floorplan.odb \
	  $(FLOW_OBJECTS)/macro_place.tcl 2>&1 | tee $(FLOW_LOGS)/2_1_macros.log
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc

# The steps are named one by one, because ORFS's own stage targets pass
# the command line on again and split values that hold spaces.
do-flow-place:
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ------------------------------------------------------------------
# Reports and checks on the placed design
# ------------------------------------------------------------------

SLOW_LIBS = $(shell env -C $(AGG_ROOT) $(ORFS_MAKE) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

flow-triage: flow-place
	$(OPENROAD_PY) $(FLOW_SCRIPTS)/triage.py --odb $(FLOW_RESULTS)/3_place.odb \
	  --sdc $(FLOW_RESULTS)/3_place.sdc --rc $(FLOW_RC) --lib $(SLOW_LIBS) \
	  | tee $(WORK_HOME)/triage_$(FLOW_VARIANT).txt

FLOW_SDC ?= $(AGG_ROOT)/constraints/agg_func.sdc

flow-check: flow-place
	$(OPENROAD_PY) $(AGG_ROOT)/scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_place.odb \
	  --config $(AGG_ROOT)/flow/config.mk --outline $(FLOW_OBJECTS)/outline.mk \
	  --reservation $(FLOW_PLATFORM)/m7_reservation.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log
	cd $(AGG_ROOT) && CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC=$(FLOW_SDC) \
	  CHECK_LIBS="$(SLOW_LIBS)" CHECK_RC=$(FLOW_RC) \
	  nice -n 10 openroad -no_splash -exit -threads $(NUM_CORES) $(FLOW_SCRIPTS)/check_flow.tcl \
	  2>&1 | tee $(FLOW_LOGS)/check_flow.log

FLOW_LEFS = $(shell env -C $(AGG_ROOT) $(ORFS_MAKE) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
            | sed -n 's/^[A-Z_]*LEFS*: //p')

flow-image: flow-place
	echo "read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_OBJECTS)/3_place.def" \
	  | nice -n 10 openroad -no_splash -exit
	nice -n 10 klayout -zz -rd design=$(FLOW_OBJECTS)/3_place.def -rd lefs="$(FLOW_LEFS)" \
	  -rd out=$(WORK_HOME)/agg_$(FLOW_VARIANT)_placed.png -r $(FLOW_SCRIPTS)/image.py
