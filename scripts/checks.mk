# ==================================================================
# checks.mk : the project's own checks on the flow's results
# ==================================================================

CHECKS_WORK     ?= build/checks
CHECKS_VARIANT  ?= $(or $(FLOW_VARIANT),base)
CHECKS_FLOW     ?= build/flow
CHECKS_PLATFORM ?= build/platform/asap7
CHECKS_SIGNOFF  ?= build/signoff/agg/report.json
CHECKS_PYTHON   ?= python3
CHECKS_OPENROAD  = nice -n 10 openroad -no_splash -exit

CHECKS_RESULTS  = $(CHECKS_FLOW)/results/asap7/agg/$(CHECKS_VARIANT)
CHECKS_REPORTS  = $(CHECKS_FLOW)/reports/asap7/agg/$(CHECKS_VARIANT)
CHECKS_LOGS     = $(CHECKS_FLOW)/logs/asap7/agg/$(CHECKS_VARIANT)
CHECKS_OBJECTS  = $(CHECKS_FLOW)/objects/asap7/agg/$(CHECKS_VARIANT)

# Speed grade g1100 has its own layer RC and stage margin tables.
CHECKS_GRADE    = $(if $(filter g1100 g1100_%,$(CHECKS_VARIANT)),g1100)
CHECKS_SET_RC   = $(CHECKS_PLATFORM)/setRC$(if $(CHECKS_GRADE),_$(CHECKS_GRADE)).tcl
CHECKS_LAYER_RC = flow/$(or $(CHECKS_GRADE),tech)/layer_rc.tsv
CHECKS_MARGINS  = flow/$(if $(CHECKS_GRADE),$(CHECKS_GRADE)/)stage_margins.tsv

CHECKS_PLACED   = $(CHECKS_RESULTS)/3_place.odb
CHECKS_FINAL    = $(CHECKS_RESULTS)/6_final.odb
CHECKS_NETLIST  = $(CHECKS_RESULTS)/1_2_yosys.v

.PHONY: own-checks own-checks-placed check-faults

# ------------------------------------------------------------------
# One check
# ------------------------------------------------------------------

# $(call own_check,NAME,COMMAND) runs a check with its log in the work
# folder and prints one summary line. A failure is recorded and the next
# check still runs, so that one run lists every miss.
define own_check
	@mkdir -p $(CHECKS_WORK)/$(CHECKS_STAGE)
	@log=$(CHECKS_WORK)/$(CHECKS_STAGE)/$(1).log; \
	  if $(2) > $$log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo $$verdict > $(CHECKS_WORK)/$(CHECKS_STAGE)/$(1).verdict; \
	  line=$$(grep -E 'PASS|FAIL' $$log | tail -n 1 || true); \
	  [ -n "$$line" ] || line=$$(tail -n 1 $$log); \
	  printf 'own-check %-18s %-4s %s\n' $(1) $$verdict "$$line"
endef

define own_checks_verdict
	@total=$$(cat $(CHECKS_WORK)/$(CHECKS_STAGE)/*.verdict 2>/dev/null | wc -l || true); \
	  failed=$$(cat $(CHECKS_WORK)/$(CHECKS_STAGE)/*.verdict 2>/dev/null | grep -c FAIL || true); \
	  if [ "$$total" -eq 0 ] || [ "$$failed" -ne 0 ]; then \
	    echo "own-checks: $$failed of $$total failed, logs in $(CHECKS_WORK)/$(CHECKS_STAGE)"; exit 1; \
	  fi; \
	  echo "own-checks: $$total passed"
endef

# ------------------------------------------------------------------
# Final database and synthesised netlist
# ------------------------------------------------------------------

own-checks: CHECKS_STAGE = final
own-checks:
	@rm -f $(CHECKS_WORK)/final/*.verdict
	$(call own_check,scan_shift,$(CHECKS_PYTHON) scripts/scan_shift_sim.py --odb $(CHECKS_FINAL) \
	  --work $(CHECKS_WORK)/final/scan --chains-report $(CHECKS_REPORTS)/scan_chains.txt)
	$(call own_check,reset_xsim,$(CHECKS_PYTHON) scripts/reset_xsim.py --netlist $(CHECKS_NETLIST) \
	  --work $(CHECKS_WORK)/final/reset)
	$(call own_check,rc_correlation,$(CHECKS_PYTHON) scripts/rc_correlation.py --odb $(CHECKS_FINAL) \
	  --rules $(CHECKS_PLATFORM)/rcx_patterns.rules --set-rc $(CHECKS_SET_RC) --layer-rc $(CHECKS_LAYER_RC) \
	  --work $(CHECKS_WORK)/final/rc)
	$(call own_check,wns_correlation,$(CHECKS_PYTHON) scripts/wns_correlation.py \
	  --reports $(CHECKS_REPORTS) --logs $(CHECKS_LOGS) --signoff $(CHECKS_SIGNOFF))
	$(call own_check,stage_margins,$(CHECKS_PYTHON) scripts/check_stage_margins.py --table $(CHECKS_MARGINS) \
	  --reports $(CHECKS_REPORTS) --logs $(CHECKS_LOGS))
	$(call own_check,slvt_share,env CHECK_ODB=$(CHECKS_FINAL) $(CHECKS_OPENROAD) scripts/check_slvt.tcl)
	$(call own_check,m7_reservation,$(CHECKS_OPENROAD) -python scripts/check_m7_reservation.py $(CHECKS_FINAL))
	$(call own_check,floorplan,$(CHECKS_OPENROAD) -python scripts/check_floorplan.py --odb $(CHECKS_FINAL) \
	  --config flow/config.mk --outline $(CHECKS_OBJECTS)/outline.mk \
	  --reservation $(CHECKS_PLATFORM)/m7_reservation.tcl)
	$(call own_check,hold_buffers,$(CHECKS_OPENROAD) -python scripts/hold_buffers.py --odb $(CHECKS_FINAL) \
	  --fail-at-sram --limit $(HOLD_BUFFER_BUDGET))
	$(own_checks_verdict)

# ------------------------------------------------------------------
# Placed database
# ------------------------------------------------------------------

own-checks-placed: CHECKS_STAGE = placed
own-checks-placed:
	@rm -f $(CHECKS_WORK)/placed/*.verdict
	$(call own_check,scan_shift,$(CHECKS_PYTHON) scripts/scan_shift_sim.py --odb $(CHECKS_PLACED) \
	  --work $(CHECKS_WORK)/placed/scan --chains-report $(CHECKS_REPORTS)/scan_chains.txt)
	$(call own_check,slvt_share,env CHECK_ODB=$(CHECKS_PLACED) $(CHECKS_OPENROAD) scripts/check_slvt.tcl)
	$(call own_check,m7_reservation,$(CHECKS_OPENROAD) -python scripts/check_m7_reservation.py $(CHECKS_PLACED))
	$(call own_check,floorplan,$(CHECKS_OPENROAD) -python scripts/check_floorplan.py --odb $(CHECKS_PLACED) \
	  --config flow/config.mk --outline $(CHECKS_OBJECTS)/outline.mk \
	  --reservation $(CHECKS_PLATFORM)/m7_reservation.tcl)
	$(own_checks_verdict)

# ------------------------------------------------------------------
# Each check on a bad input
# ------------------------------------------------------------------

# Small blocks are built on the spot. The floorplan and M7 checks take a
# copy of this variant's placed database, so no routed database is needed.
check-faults: platform flow-place
	mkdir -p $(CHECKS_WORK)
	FAULT_PLATFORM=$(CHECKS_PLATFORM) FAULT_PLACED_ODB=$(CHECKS_PLACED) \
	  FAULT_OUTLINE=$(CHECKS_OBJECTS)/outline.mk \
	  $(CHECKS_PYTHON) -m pytest -q -s -p no:cacheprovider --basetemp=$(CHECKS_WORK)/faults tests/faults

# ------------------------------------------------------------------
# Worst paths by class
# ------------------------------------------------------------------

# Read from sign-off's layout, parasitics, resolved SDC and Liberty list of
# each mode and corner, one corner to a session: setup at SS, hold at FF.
CLASSES_SIGNOFF = $(dir $(CHECKS_SIGNOFF))

.PHONY: path-classes
path-classes:
	@mkdir -p $(CHECKS_WORK)
	@set -e; for run in "func SS max" "func FF min" "shift FF min"; do \
	  set -- $$run; \
	  here=$(CLASSES_SIGNOFF)timing/$$1/$$2; \
	  libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $$here/sta.tcl | tr -d '"'); \
	  if [ -z "$$libs" ]; then echo "path-classes: no Liberty list in $$here/sta.tcl"; exit 1; fi; \
	  out=$(CHECKS_WORK)/path_classes_$$1_$$2_$$3.txt; \
	  $(CHECKS_OPENROAD) -python scripts/path_classes.py --odb $(CLASSES_SIGNOFF)layout/final.odb \
	    --sdc $$here/effective.sdc --spef $(CLASSES_SIGNOFF)parasitics/$$2.spef --lib $$libs \
	    --delay $$3 --label "$$1 $$2" > $$out.log 2>&1 || { tail -5 $$out.log; exit 1; }; \
	  sed -n '/^setup \|^hold /,$$p' $$out.log > $$out; \
	  head -14 $$out; echo; \
	done

# Hold buffers by the path they serve, of the final database or of any
# stage's (HOLD_ODB=path). The goal fails when any is at an SRAM input.
HOLD_ODB ?= $(CHECKS_FINAL)

# Hold repair budget of the whole block (plan section 7)
HOLD_BUFFER_BUDGET ?= 3500

.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(CHECKS_WORK)
	$(CHECKS_OPENROAD) -python scripts/hold_buffers.py --odb $(HOLD_ODB) --fail-at-sram --limit $(HOLD_BUFFER_BUDGET) 2>&1 \
	  | grep -v ORD-0039 | tee $(CHECKS_WORK)/hold_buffers.txt
