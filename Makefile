# ==================================================================
# Makefile : push aggregator build, tests, flow and sign-off
# ==================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
SIGNOFF     ?= signoff
AGG_ROOT    := $(CURDIR)

.PHONY: all ci test model-test unit bench bench-mutants early signoff clean-signoff tool-versions compare-runs

all: ci

include flow/tech/platform.mk
include flow/flow.mk
include flow/back.mk
include scripts/checks.mk
include scripts/tables.mk
include model/murphi/model.mk

PLACED_ODB = build/flow/results/asap7/agg/base/3_place.odb

# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q model

unit:
	tests/unit/run.sh

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

bench-mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

test: model-test unit bench

# ------------------------------------------------------------------
# Flow through placement with its checks
# ------------------------------------------------------------------

early: platform flow-check
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

ci: model-test unit platform-faults bench-mutants early check-faults

# ------------------------------------------------------------------
# Whole sign-off run
# ------------------------------------------------------------------

# The command's verdict and the project's own checks both run, and the
# target fails when either fails. Another flow variant is judged with
# FLOW_VARIANT=NAME, its report then in build/signoff/agg-NAME.
# The 1.1 GHz grade (g1100) has its own configuration and report folder.
CONFIG      = signoff/$(if $(filter g1100 g1100_%,$(FLOW_VARIANT)),agg_1g1,agg).toml
SIGNOFF_OUT = build/signoff/$(basename $(notdir $(CONFIG)))$(if $(filter-out base g1100,$(FLOW_VARIANT)),-$(FLOW_VARIANT))
FINAL_ODB   = build/flow/results/asap7/agg/$(FLOW_VARIANT)_eco/6_final.odb

tool-versions:
	mkdir -p build
	scripts/tool_versions.sh $(NUM_CORES) | tee build/tool_versions.txt

# The own checks are called through OWN_CHECKS, not $(MAKE) itself, so
# that a dry run (make -n) prints this recipe instead of running sign-off.
OWN_CHECKS = $(MAKE) --no-print-directory own-checks

signoff: tool-versions handoff-views
	status=0; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(FLOW_VARIANT) -D eco=$(FLOW_VARIANT)_eco \
	  --out $(SIGNOFF_OUT) || status=1; \
	$(OWN_CHECKS) CHECKS_FINAL=$(FINAL_ODB) CHECKS_VARIANT=$(FLOW_VARIANT) \
	  CHECKS_SIGNOFF=$(SIGNOFF_OUT)/report.json CHECKS_WORK=build/checks/$(FLOW_VARIANT) || status=1; \
	$(HANDOFF_CHECK) || status=1; \
	exit $$status

# Stage databases and hand-off views of this build against another run's
# build folder (OTHER=path); fails unless every one is equal.
compare-runs:
	$(PYTHON) scripts/compare_runs.py --variant $(FLOW_VARIANT) build $(OTHER)
