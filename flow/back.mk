# ==================================================================
# back.mk : flow stages from clock tree to hand-off views
# ==================================================================

ifeq ($(origin FLOW_RESULTS),undefined)
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# The stages below name config_back.mk, which reads config.mk first.
BACK_CONFIG  = $(AGG_ROOT)/flow/config_back.mk
BACK_ORFS    = $(ORFS) DESIGN_CONFIG=$(BACK_CONFIG)
BACK_SCRIPTS = $(AGG_ROOT)/flow/scripts
FLOW_REPORTS = $(WORK_HOME)/reports/asap7/agg/$(FLOW_VARIANT)

# A run from a copied placement database names no stage before it
# (BACK_FROM=).
BACK_FROM   ?= flow-place

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

BACK_COMMON  = $(AGG_ROOT)/flow/config.mk $(BACK_CONFIG) $(PLATFORM_FILES) \
               $(BACK_SCRIPTS)/back_figures.tcl
CTS_INPUTS   = $(BACK_COMMON) $(FLOW_STAMPS)/place $(SDC_SOURCES) \
               $(BACK_SCRIPTS)/cts_pre.tcl $(BACK_SCRIPTS)/cts_post.tcl $(BACK_SCRIPTS)/scan_reorder.tcl \
               $(BACK_SCRIPTS)/clock_leaf_repair.tcl \
               $(FLOW_PLATFORM)/vt_share.tcl
GRT_INPUTS   = $(BACK_COMMON) $(FLOW_STAMPS)/cts \
               $(BACK_SCRIPTS)/grt_pre.tcl $(BACK_SCRIPTS)/grt_post.tcl
ROUTE_INPUTS = $(BACK_COMMON) $(FLOW_STAMPS)/grt $(BACK_SCRIPTS)/route_pre.tcl
FINAL_INPUTS = $(BACK_COMMON) $(FLOW_STAMPS)/route $(BACK_SCRIPTS)/final_post.tcl

# ------------------------------------------------------------------
# Clock tree and global route
# ------------------------------------------------------------------

.PHONY: flow-cts flow-grt flow-route flow-final

flow-cts: $(BACK_FROM)
	$(STAMP) $(FLOW_STAMPS)/cts $(FLOW_RESULTS)/4_cts.odb "$(SETTINGS)" $(CTS_INPUTS) -- \
	  $(BACK_ORFS) do-4_1_cts do-4_cts

flow-grt: flow-cts
	$(STAMP) $(FLOW_STAMPS)/grt $(FLOW_RESULTS)/5_1_grt.odb "$(SETTINGS)" $(GRT_INPUTS) -- \
	  $(BACK_ORFS) do-5_1_grt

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
	$(STAMP) $(FLOW_STAMPS)/route $(FLOW_RESULTS)/5_route.odb "$(SETTINGS)" $(ROUTE_INPUTS) -- \
	  $(BACK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

flow-final: flow-route
	$(STAMP) $(FLOW_STAMPS)/final $(FLOW_RESULTS)/6_final.gds "$(SETTINGS)" $(FINAL_INPUTS) -- \
	  $(BACK_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------

# The ECO writes 6_1_fill.odb of a variant of its own, from which the
# stock final report and GDS steps give its 6_final.odb and 6_final.gds.
# Parasitics are sign-off's when given (ECO_SPEF_SLOW, ECO_SPEF_FAST),
# else the final report's OpenRCX extraction. Slack under ECO_SLACK_PS at
# any corner starts a repair.
ECO_SLACK_PS  ?= 0
# ECO_ROUTE=0 stops the ECO after the threshold swap, before any repair
# that needs routing.
ECO_ROUTE     ?= 1
ECO_VARIANT   = $(FLOW_VARIANT)_eco
ECO_RESULTS   = $(WORK_HOME)/results/asap7/agg/$(ECO_VARIANT)
ECO_SPEF_SLOW ?= $(FLOW_RESULTS)/6_final.spef
ECO_SPEF_FAST ?= $(FLOW_RESULTS)/6_final.spef
ECO_INPUTS    = $(BACK_COMMON) $(FLOW_STAMPS)/final $(BACK_SCRIPTS)/eco.tcl $(BACK_SCRIPTS)/eco_vt_swap.tcl \
                $(BACK_SCRIPTS)/eco_route.tcl \
                $(BACK_SCRIPTS)/final_post.tcl $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)

.PHONY: flow-eco do-flow-eco
flow-eco: flow-final
	$(STAMP) $(FLOW_STAMPS)/eco $(ECO_RESULTS)/6_final.gds "$(SETTINGS) $(ECO_SLACK_PS) $(ECO_ROUTE)" $(ECO_INPUTS) -- \
	  $(MAKE) -f $(AGG_ROOT)/flow/back.mk do-flow-eco

do-flow-eco:
	mkdir -p $(ECO_RESULTS)
	$(BACK_ORFS) run RUN_SCRIPT=$(BACK_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  AGG_ECO_RESULTS=$(ECO_RESULTS) AGG_ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) AGG_ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
	  AGG_ECO_SLACK_PS=$(ECO_SLACK_PS) AGG_ECO_ROUTE=$(ECO_ROUTE)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(BACK_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Each Liberty view is written in a session that loads only its corner,
# because with both loaded the fast view takes the slow clock-to-output.
HANDOFF_DIR     = $(AGG_ROOT)/build/handoff
HANDOFF_SOURCE  = $(ECO_RESULTS)
HANDOFF_CORNERS = slow fast

.PHONY: handoff
handoff: flow-eco
	mkdir -p $(HANDOFF_DIR)
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(BACK_ORFS) FLOW_VARIANT=$(ECO_VARIANT) CORNERS=$(corner) run \
	    RUN_SCRIPT=$(BACK_SCRIPTS)/handoff.tcl RUN_LOG_NAME_STEM=8_handoff_$(corner) \
	    AGG_HANDOFF_DIR=$(HANDOFF_DIR) AGG_HANDOFF_CORNER=$(corner) \
	    AGG_HANDOFF_ABSTRACT=$(if $(filter $(corner),$(firstword $(HANDOFF_CORNERS))),1,0) \
	    AGG_HANDOFF_SDC="$(AGG_ROOT)/constraints/agg_func.sdc" &&) true
	cp $(HANDOFF_SOURCE)/6_final.gds  $(HANDOFF_DIR)/agg_top.gds
	cp $(HANDOFF_SOURCE)/6_final.spef $(HANDOFF_DIR)/agg_top.spef
	cp $(AGG_ROOT)/constraints/agg_common.sdc $(AGG_ROOT)/constraints/agg_func.sdc \
	  $(AGG_ROOT)/constraints/agg_shift.sdc $(HANDOFF_DIR)/
