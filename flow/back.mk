# ==================================================================
# back.mk : flow stages from clock tree to hand-off views
# ==================================================================

ifeq ($(origin FLOW_RESULTS),undefined)
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# The stages below name config_back.mk, which reads config.mk first.
BACK_CONFIG  = $(FLOW_BACK_CONFIG)
BACK_ORFS    = $(ORFS) DESIGN_CONFIG=$(BACK_CONFIG)
BACK_SCRIPTS = $(AGG_ROOT)/flow/scripts
FLOW_REPORTS = $(WORK_HOME)/reports/asap7/agg/$(FLOW_VARIANT)

# A run from a copied placement database names no stage before it
# (BACK_FROM=).
BACK_FROM   ?= flow-place

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

BACK_COMMON  = $(AGG_ROOT)/flow/config.mk $(GRADE_BACK_INPUTS) $(BACK_CONFIG) $(PLATFORM_FILES) \
               $(BACK_SCRIPTS)/back_figures.tcl
CTS_INPUTS   = $(BACK_COMMON) $(FLOW_STAMPS)/place $(SDC_SOURCES) \
               $(BACK_SCRIPTS)/cts_pre.tcl $(BACK_SCRIPTS)/cts_post.tcl $(BACK_SCRIPTS)/scan_reorder.tcl \
               $(BACK_SCRIPTS)/clock_leaf_repair.tcl \
               $(FLOW_PLATFORM)/vt_share.tcl $(GRADE_CTS_INPUTS)
GRT_INPUTS   = $(BACK_COMMON) $(FLOW_STAMPS)/cts $(GRADE_GRT_INPUTS) \
               $(BACK_SCRIPTS)/grt_pre.tcl $(BACK_SCRIPTS)/grt_post.tcl $(BACK_SCRIPTS)/clock_leaf_repair.tcl
ROUTE_INPUTS = $(BACK_COMMON) $(FLOW_STAMPS)/grt $(BACK_SCRIPTS)/route_pre.tcl
FINAL_INPUTS = $(BACK_COMMON) $(FLOW_STAMPS)/route $(BACK_SCRIPTS)/final_post.tcl

# ------------------------------------------------------------------
# Clock tree and global route
# ------------------------------------------------------------------

.PHONY: flow-cts flow-grt flow-route flow-final

# Hold buffers of the stage's database by the path they serve, with every
# buffer whose cone reaches an SRAM input counted as at that input. The
# count is the flow's own report and not a stage input, so it is written
# again only when the database or the script is newer.
HOLD_SCRIPT = $(AGG_ROOT)/scripts/hold_buffers.py
define hold_report
	@if [ $(2) -nt $(1) ] && [ $(2) -nt $(HOLD_SCRIPT) ]; then echo "$(notdir $(2)) kept"; else \
	  $(OPENROAD_PY) $(HOLD_SCRIPT) --odb $(1) --report $(2) > $(FLOW_LOGS)/$(basename $(notdir $(2))).log 2>&1 \
	    || { tail -n 5 $(FLOW_LOGS)/$(basename $(notdir $(2))).log; exit 1; }; \
	  sed -n 2,3p $(2); fi
endef

flow-cts: $(BACK_FROM)
	+$(STAMP) $(FLOW_STAMPS)/cts $(FLOW_RESULTS)/4_cts.odb "$(SETTINGS)" $(CTS_INPUTS) -- \
	  $(BACK_ORFS) do-4_1_cts do-4_cts
	$(call hold_report,$(FLOW_RESULTS)/4_cts.odb,$(FLOW_REPORTS)/4_cts_hold_buffers.txt)

flow-grt: flow-cts
	+$(STAMP) $(FLOW_STAMPS)/grt $(FLOW_RESULTS)/5_1_grt.odb "$(SETTINGS)" $(GRT_INPUTS) -- \
	  $(BACK_ORFS) do-5_1_grt
	$(call hold_report,$(FLOW_RESULTS)/5_1_grt.odb,$(FLOW_REPORTS)/5_1_grt_hold_buffers.txt)

# ------------------------------------------------------------------
# Detailed route, fill and final report
# ------------------------------------------------------------------

# The global route keeps its database when congestion is left, so that it
# can be inspected, and detailed routing is then not started. Overflow is
# the router's own final figure, the total of its last congestion table
# (every layer), together with any congestion left by the incremental
# routes after repair, which write a report only when they leave some. The
# report file of the first route is not used: it lists 2D edges before the
# router's last layer assignment, and in run 006 it named edges with a
# 2D overflow of 1 where the router's final table gave 0 on every layer.
GRT_LOG    = $(FLOW_LOGS)/5_1_grt.log
GRT_REPORT = $(FLOW_REPORTS)/5_1_grt_agg.rpt

flow-route: flow-grt
	@overflow=$$(awk '/^Total +[0-9]/ {total = $$NF} END {print total}' $(GRT_LOG)); \
	left=$$(cat /dev/null $(wildcard $(FLOW_REPORTS)/congestion_post_*.rpt) | grep -c 'overflow:[1-9]' || true); \
	if [ -z "$$overflow" ]; then \
	  echo "flow-route: no final congestion table in $(GRT_LOG), detailed route not started" >&2; \
	  exit 1; \
	fi; \
	if [ "$$overflow" != 0 ] || [ "$$left" != 0 ]; then \
	  echo "flow-route: global route overflow $$overflow, $$left edges left after repair, detailed route not started" >&2; \
	  exit 1; \
	fi
	+$(STAMP) $(FLOW_STAMPS)/route $(FLOW_RESULTS)/5_route.odb "$(SETTINGS)" $(ROUTE_INPUTS) -- \
	  $(BACK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

flow-final: flow-route
	+$(STAMP) $(FLOW_STAMPS)/final $(FLOW_RESULTS)/6_final.gds "$(SETTINGS)" $(FINAL_INPUTS) -- \
	  $(BACK_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------

# The ECO writes 6_1_fill.odb of a variant of its own, from which the
# stock final report and GDS steps give its 6_final.odb and 6_final.gds.
# It runs in three rounds: the first repairs the routed block
# (FLOW_VARIANT, written as FLOW_VARIANT_eco1), and each later one what
# the round before left or made (FLOW_VARIANT_eco2, then FLOW_VARIANT_eco,
# the layout that sign-off judges). A round on a block that meets timing
# and the electrical limits, with no marker left on the nets that the
# round before routed, writes it out unchanged. In run 011 the second
# round's output still had three pins over the slew limit at SS, which
# only a round after it reads.
#
# Each round reads the parasitics of the block it repairs as sign-off
# extracts them (signoff run --only parasitics). In run 010 the ECO read
# the final report's OpenRCX extraction, repaired hold to +3 ps, and
# sign-off then read -0.6 ps; and the slew repair's new nets carried no
# parasitics at all (EST-0027), so that one new repeater drove its routed
# wire at 549 ps against 320 ps. The second round reads that wire.
ECO_SLACK_PS  ?= 0
# A round also repairs when hold at any corner reads under ECO_HOLD_PS or
# a pin's slew lies within ECO_SLEW_MARGIN percent of its limit. Runs 012
# and a rebuild of its inputs ended at +3.1 and +1.8 ps of hold at FF and
# 319.6 and 319.1 ps of slew against 320 ps, which the rounds after the
# first, judging only misses, left as they were.
ECO_HOLD_PS     ?= 5
ECO_SLEW_MARGIN ?= 5
# ECO_ROUTE=0 stops the ECO after the threshold swap, before any repair
# that needs routing.
ECO_ROUTE     ?= 1
ECO_VARIANT   = $(FLOW_VARIANT)_eco
ECO_RESULTS   = $(WORK_HOME)/results/asap7/agg/$(ECO_VARIANT)
ECO1_VARIANT  = $(FLOW_VARIANT)_eco1
ECO2_VARIANT  = $(FLOW_VARIANT)_eco2
ECO_INPUTS    = $(BACK_COMMON) $(BACK_SCRIPTS)/eco.tcl $(BACK_SCRIPTS)/eco_vt_swap.tcl \
                $(BACK_SCRIPTS)/eco_route.tcl $(BACK_SCRIPTS)/eco_check.tcl $(BACK_SCRIPTS)/eco_nets.tcl \
                $(BACK_SCRIPTS)/final_post.tcl $(SDC_SOURCES)
ECO_SIGNOFF   = cd $(AGG_ROOT) && signoff run signoff/agg.toml

.PHONY: flow-eco1 flow-eco2 flow-eco do-flow-eco
flow-eco1: flow-final
	+$(STAMP) $(FLOW_STAMPS)/eco1 $(WORK_HOME)/results/asap7/agg/$(ECO1_VARIANT)/6_final.gds \
	  "$(SETTINGS) $(ECO_SLACK_PS) $(ECO_HOLD_PS) $(ECO_SLEW_MARGIN) $(ECO_ROUTE)" $(ECO_INPUTS) $(FLOW_STAMPS)/final -- \
	  $(MAKE) -f $(AGG_ROOT)/flow/back.mk do-flow-eco ECO_FROM=$(FLOW_VARIANT) ECO_TO=$(ECO1_VARIANT)

flow-eco2: flow-eco1
	+$(STAMP) $(FLOW_STAMPS)/eco2 $(WORK_HOME)/results/asap7/agg/$(ECO2_VARIANT)/6_final.gds \
	  "$(SETTINGS) $(ECO_SLACK_PS) $(ECO_HOLD_PS) $(ECO_SLEW_MARGIN) $(ECO_ROUTE)" $(ECO_INPUTS) $(FLOW_STAMPS)/eco1 -- \
	  $(MAKE) -f $(AGG_ROOT)/flow/back.mk do-flow-eco ECO_FROM=$(ECO1_VARIANT) ECO_TO=$(ECO2_VARIANT)

flow-eco: flow-eco2
	+$(STAMP) $(FLOW_STAMPS)/eco $(ECO_RESULTS)/6_final.gds \
	  "$(SETTINGS) $(ECO_SLACK_PS) $(ECO_HOLD_PS) $(ECO_SLEW_MARGIN) $(ECO_ROUTE)" $(ECO_INPUTS) $(FLOW_STAMPS)/eco2 -- \
	  $(MAKE) -f $(AGG_ROOT)/flow/back.mk do-flow-eco ECO_FROM=$(ECO2_VARIANT) ECO_TO=$(ECO_VARIANT)

# One round: ECO_FROM's final layout in, ECO_TO's out. Sign-off's
# extraction goes to build/signoff/ECO_FROM-parasitics, and the round's
# log and reports to ECO_FROM's folders.
ECO_FROM ?= $(FLOW_VARIANT)
ECO_TO   ?= $(ECO_VARIANT)
ECO_SPEF  = $(AGG_ROOT)/build/signoff/$(ECO_FROM)-parasitics/parasitics
do-flow-eco:
	$(ECO_SIGNOFF) -D variant=$(FLOW_VARIANT) -D eco=$(ECO_FROM) --only parasitics \
	  --out build/signoff/$(ECO_FROM)-parasitics
	test -s $(ECO_SPEF)/SS.spef && test -s $(ECO_SPEF)/FF.spef
	mkdir -p $(WORK_HOME)/results/asap7/agg/$(ECO_TO)
	$(BACK_ORFS) FLOW_VARIANT=$(ECO_FROM) run RUN_SCRIPT=$(BACK_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  AGG_ECO_RESULTS=$(WORK_HOME)/results/asap7/agg/$(ECO_TO) \
	  AGG_ECO_SPEF_SLOW=$(ECO_SPEF)/SS.spef AGG_ECO_SPEF_FAST=$(ECO_SPEF)/FF.spef \
	  AGG_ECO_SLACK_PS=$(ECO_SLACK_PS) AGG_ECO_HOLD_PS=$(ECO_HOLD_PS) \
	  AGG_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) AGG_ECO_ROUTE=$(ECO_ROUTE)
	cp $(WORK_HOME)/results/asap7/agg/$(ECO_TO)/6_1_fill.sdc $(WORK_HOME)/results/asap7/agg/$(ECO_TO)/6_final.sdc
	$(BACK_ORFS) FLOW_VARIANT=$(ECO_TO) do-6_report do-gds

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The views are built from the ECO's final database. A database built
# elsewhere is named with HANDOFF_SOURCE (or each file on its own), and
# HANDOFF_AFTER= then keeps the flow's stages from running.
HANDOFF_AFTER       ?= flow-eco
HANDOFF_SOURCE      ?= $(ECO_RESULTS)
HANDOFF_ODB         ?= $(HANDOFF_SOURCE)/6_final.odb
HANDOFF_GDS         ?= $(HANDOFF_SOURCE)/6_final.gds
HANDOFF_SPEF_SLOW   ?= $(HANDOFF_SOURCE)/6_final.spef
HANDOFF_SPEF_FAST   ?= $(HANDOFF_SOURCE)/6_final.spef
HANDOFF_CHAINS      ?= $(FLOW_REPORTS)/scan_chains.txt
HANDOFF_PLATFORM    ?= $(FLOW_PLATFORM)
HANDOFF_NAME        ?= handoff$(if $(filter g1100 g1100_%,$(FLOW_VARIANT)),_g1100)
HANDOFF_DIR         ?= $(AGG_ROOT)/build/$(HANDOFF_NAME)
HANDOFF_WORK        ?= $(AGG_ROOT)/build/$(HANDOFF_NAME)_work
HANDOFF_SDC_func    ?= $(FLOW_SDC)
HANDOFF_SDC_shift   ?= $(AGG_ROOT)/constraints/agg_shift.sdc
HANDOFF_THREADS     ?= 4

# Kit views of each corner, macros included
HANDOFF_LIBS_ss  = $(shell env -C $(AGG_ROOT) $(ORFS_MAKE) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
HANDOFF_LIBS_ff  = $(shell env -C $(AGG_ROOT) $(ORFS_MAKE) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
HANDOFF_LIBS_tt  = $(shell env -C $(AGG_ROOT) $(ORFS_MAKE) print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
                   | sed -n 's/^[A-Z_]*: //p')
HANDOFF_TECH_LEF = $(shell env -C $(AGG_ROOT) $(ORFS_MAKE) print-TECH_LEF | sed -n 's/^TECH_LEF: //p')

# ASAP7's extraction rules hold one RC corner, so the typical model takes
# the slow corner's SPEF.
HANDOFF_SPEF_ss = $(HANDOFF_SPEF_SLOW)
HANDOFF_SPEF_tt = $(HANDOFF_SPEF_SLOW)
HANDOFF_SPEF_ff = $(HANDOFF_SPEF_FAST)

HANDOFF_OPENROAD = nice -n 10 openroad -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_LARGE    = agg_top.gds agg_top.v agg_top_physical.v agg_top_slow.spef agg_top_fast.spef

.PHONY: handoff handoff-views handoff-check

handoff: handoff-views
	$(HANDOFF_CHECK)

handoff-views: $(HANDOFF_AFTER)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "handoff: netlists, abstract and scan chains from $(HANDOFF_ODB)"
	@AGG_HANDOFF_ODB=$(HANDOFF_ODB) AGG_HANDOFF_LIBS="$(HANDOFF_LIBS_ss)" AGG_HANDOFF_DIR=$(HANDOFF_DIR) \
	  AGG_HANDOFF_RESERVATION=$(HANDOFF_PLATFORM)/m7_reservation.tcl \
	  AGG_HANDOFF_SHIFT_SDC=$(AGG_ROOT)/constraints/agg_shift.sdc AGG_HANDOFF_CHAINS_REPORT=$(HANDOFF_CHAINS) \
	  $(HANDOFF_OPENROAD) $(BACK_SCRIPTS)/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1
	@echo "handoff: SDC of modes func and shift"
	@$(foreach mode,func shift,\
	  AGG_HANDOFF_ODB=$(HANDOFF_ODB) AGG_HANDOFF_CORNERS="ss tt ff" AGG_HANDOFF_MODE=$(mode) \
	    AGG_HANDOFF_LIBS_SS="$(HANDOFF_LIBS_ss)" AGG_HANDOFF_LIBS_TT="$(HANDOFF_LIBS_tt)" \
	    AGG_HANDOFF_LIBS_FF="$(HANDOFF_LIBS_ff)" AGG_HANDOFF_SPEF_SS=$(HANDOFF_SPEF_ss) \
	    AGG_HANDOFF_SPEF_TT=$(HANDOFF_SPEF_tt) AGG_HANDOFF_SPEF_FF=$(HANDOFF_SPEF_ff) \
	    AGG_HANDOFF_MODE_SDC=$(HANDOFF_SDC_$(mode)) AGG_HANDOFF_OUTPUT=$(HANDOFF_DIR)/agg_$(mode).sdc \
	    $(HANDOFF_OPENROAD) $(BACK_SCRIPTS)/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(mode).log 2>&1 &&) true
	@echo "handoff: timing models at SS, TT and FF"
	@$(foreach corner,ss tt ff,\
	  AGG_HANDOFF_ODB=$(HANDOFF_ODB) AGG_HANDOFF_CORNER=$(corner) AGG_HANDOFF_LIBS="$(HANDOFF_LIBS_$(corner))" \
	    AGG_HANDOFF_SPEF=$(HANDOFF_SPEF_$(corner)) AGG_HANDOFF_SDC=$(HANDOFF_DIR)/agg_func.sdc \
	    AGG_HANDOFF_LIB=$(HANDOFF_DIR)/agg_top_$(corner).lib \
	    $(HANDOFF_OPENROAD) $(BACK_SCRIPTS)/handoff.tcl > $(HANDOFF_WORK)/liberty_$(corner).log 2>&1 &&) true
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/agg_top.gds
	cp $(HANDOFF_SPEF_SLOW) $(HANDOFF_DIR)/agg_top_slow.spef
	cp $(HANDOFF_SPEF_FAST) $(HANDOFF_DIR)/agg_top_fast.spef
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_LARGE) > MANIFEST.sha256

# The check reads the views back: each Liberty model against the block's
# timing at its corner, each SDC alone, the LEF and the manifest.
HANDOFF_CHECK = $(PYTHON) $(AGG_ROOT)/scripts/check_handoff.py --views $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check \
  --libs-ss $(HANDOFF_LIBS_ss) --libs-tt $(HANDOFF_LIBS_tt) --libs-ff $(HANDOFF_LIBS_ff) \
  --tech-lef $(HANDOFF_TECH_LEF) --reservation $(HANDOFF_PLATFORM)/m7_reservation.tcl \
  --func-sdc $(HANDOFF_SDC_func) --shift-sdc $(HANDOFF_SDC_shift)

handoff-check:
	$(HANDOFF_CHECK)
