# ==================================================================
# tables.mk : hand-off tables generated from one run
# ==================================================================

# make tables RUN=008 COMMIT=c898d51 [TABLES_BUILD=folder] [FLOW_VARIANT=name]
# TABLES_BUILD is the run's build folder, laid out as make signoff leaves
# it. Every generator fails when one of its inputs is missing.
TABLES_BUILD    ?= build
TABLES_VARIANT  ?= $(or $(FLOW_VARIANT),base)
TABLES_CHECKS    = $(TABLES_BUILD)/checks/$(TABLES_VARIANT)/final
TABLES_REPORTS   = $(TABLES_BUILD)/flow/reports/asap7/agg/$(TABLES_VARIANT)
TABLES_LOGS      = $(TABLES_BUILD)/flow/logs/asap7/agg/$(TABLES_VARIANT)
TABLES_PLATFORM  = $(TABLES_BUILD)/platform/asap7
TABLES_RUN       = --run '$(RUN)' --commit '$(COMMIT)' --variant '$(TABLES_VARIANT)'
TABLES_WORK      = build/tables

# The block's tables are doc/rc_table.rst, doc/stage_margins.rst and
# doc/cell_list.rst; a flow variant's are named after it (doc/g1100_*.rst)
# and are built from its own layer RC and stage margin table.
TABLES_BASE      = $(filter base,$(TABLES_VARIANT))
TABLES_PREFIX    = $(if $(TABLES_BASE),,$(TABLES_VARIANT)_)
TABLES_LAYER_RC  = $(if $(TABLES_BASE),flow/tech/layer_rc.tsv,flow/$(TABLES_VARIANT)/layer_rc.tsv)
TABLES_MARGINS   = $(if $(TABLES_BASE),flow/stage_margins.tsv,flow/$(TABLES_VARIANT)/stage_margins.tsv)
TABLES_FILES     = $(addprefix $(TABLES_WORK)/$(TABLES_PREFIX),rc_table.rst stage_margins.rst cell_list.rst)

.PHONY: tables

# The tables are written aside and copied into doc/ together, so that a
# failed input never leaves them from two different runs.
tables:
	@[ -n "$(RUN)" ] && [ -n "$(COMMIT)" ] || { echo "FAIL: give RUN=name COMMIT=sha"; exit 1; }
	rm -rf $(TABLES_WORK) && mkdir -p $(TABLES_WORK)
	python3 scripts/write_rc_table.py $(TABLES_RUN) --checks $(TABLES_CHECKS) --layer-rc $(TABLES_LAYER_RC) \
	  --output $(TABLES_WORK)/$(TABLES_PREFIX)rc_table.rst
	python3 scripts/write_stage_margins.py $(TABLES_RUN) --reports $(TABLES_REPORTS) --logs $(TABLES_LOGS) \
	  --table $(TABLES_MARGINS) --output $(TABLES_WORK)/$(TABLES_PREFIX)stage_margins.rst
	python3 scripts/write_cell_list.py $(TABLES_RUN) --platform $(TABLES_PLATFORM) --checks $(TABLES_CHECKS) \
	  --output $(TABLES_WORK)/$(TABLES_PREFIX)cell_list.rst
	cp $(TABLES_FILES) doc/
