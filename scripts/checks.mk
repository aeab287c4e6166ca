# Own checks of the targets that sign-off does not measure
.PHONY: own-checks own-checks-bad own-floorplan own-clock-tree own-gated-flops own-idle-power own-reset-x \
  own-scan-shift own-floorplan-bad own-clock-tree-bad own-gated-flops-bad own-idle-power-bad \
  own-reset-x-bad own-scan-shift-bad

# Inputs
# The database is the final one by default, and any placed or routed one serves. The flow's
# parasitics beside it are read where they exist (STEM_slow.spef, STEM_fast.spef and the
# nominal STEM.spef for typical). Otherwise a routed database is extracted in each session
# and a placed one is estimated from placement.
OWN_DB ?= $(BUILD_DIR)/6_final.odb
OWN_STEM = $(basename $(OWN_DB))
OWN_SPEF = $(foreach corner,slow fast,$(if $(wildcard $(OWN_STEM)_$(corner).spef),--spef $(corner)=$(OWN_STEM)_$(corner).spef)) \
  $(if $(wildcard $(OWN_STEM).spef),--spef typical=$(OWN_STEM).spef)
OWN_POWER_SPEF = $(if $(wildcard $(OWN_STEM).spef),--spef $(OWN_STEM).spef)
PLACE_DB ?= $(BUILD_DIR)/3_place.odb
OWN_CHAINS ?= $(BUILD_DIR)/reports/scan_chains.txt
OWN_WORK = $(BUILD_DIR)/own
OWN_REPORTS = $(BUILD_DIR)/reports
OWN_SECONDS = 1800
export TYPICAL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib

# views-sdc compares with the sign-off report, so it runs after sign-off.
OWN_CHECKS = floorplan clock-tree gated-flops idle-power reset-x scan-shift views-sdc lockstep

# One check with its report; a failure or time-out shows the report and stops.
define own_check
	@mkdir -p $(OWN_REPORTS) $(OWN_WORK)
	@echo "own check $(1)"
	@if timeout $(OWN_SECONDS) $(2) > $(OWN_REPORTS)/own_$(1).txt 2>&1; then status=0; else status=$$?; fi; \
	  grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" $(OWN_REPORTS)/own_$(1).txt; \
	  if [ $$status -eq 124 ]; then echo "own check $(1) timed out after $(OWN_SECONDS) s"; fi; \
	  if [ $$status -ne 0 ]; then echo "own check $(1) failed, see $(OWN_REPORTS)/own_$(1).txt"; exit 1; fi
endef

# A check run on a bad input must fail, and with each expected line.
define own_check_bad
	@mkdir -p $(OWN_WORK)
	@if timeout $(OWN_SECONDS) $(2) > $(OWN_WORK)/$(1)_bad.log 2>&1; then \
	  echo "$(1) passed a bad input, see $(OWN_WORK)/$(1)_bad.log"; exit 1; fi
	@while read -r line; do \
	  grep -qE "^$$line" $(OWN_WORK)/$(1)_bad.log || { echo "$(1) missed: $$line"; exit 1; }; \
	done < $(3)
	@echo "$(1) failed the bad input as expected"
endef

own-checks:
	@mkdir -p $(OWN_REPORTS)
	@rm -f $(OWN_REPORTS)/own_checks.txt.new; failed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory own-$$check; then result=PASS; else result=FAIL; failed="$$failed $$check"; fi; \
	  echo "$$result $$check" >> $(OWN_REPORTS)/own_checks.txt.new; \
	done; \
	mv $(OWN_REPORTS)/own_checks.txt.new $(OWN_REPORTS)/own_checks.txt; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-checks-bad: $(foreach check,$(OWN_CHECKS),own-$(check)-bad)

$(OWN_WORK):
	mkdir -p $@

$(foreach check,$(OWN_CHECKS),own-$(check)-bad): | $(OWN_WORK)

# Utilization, outline, macros, pins and chains at placement
own-floorplan:
	$(call own_check,floorplan,openroad -python -exit scripts/check_floorplan.py $(PLACE_DB) flow/config.mk $(LIMITS))

own-floorplan-bad:
	$(call run,damage_utilization,env CHECK_DB=$(PLACE_DB) BAD_DB=$(OWN_WORK)/bad_utilization.odb \
	  $(OPENROAD) tests/cases/utilization_bad/damage.tcl)
	$(call own_check_bad,check_floorplan,openroad -python -exit scripts/check_floorplan.py \
	  $(OWN_WORK)/bad_utilization.odb flow/config.mk $(LIMITS),tests/cases/utilization_bad/expected_failures.txt)

# Clock insertion delay and skew
CLOCK_MODES = --mode func=$(SDC_FUNC) --mode shift=$(SDC_SHIFT)
CLOCK_CORNERS = --corner slow --corner fast --corner typical

own-clock-tree:
	$(call own_check,clock_tree,python3 scripts/clock_tree.py $(OWN_DB) $(CLOCK_MODES) $(CLOCK_CORNERS) \
	  $(OWN_SPEF) --work $(OWN_WORK)/clock_tree)

own-clock-tree-bad:
	$(call run,damage_clock_tree,env CHECK_DB=$(OWN_DB) BAD_DB=$(OWN_WORK)/bad_clock_tree.odb \
	  $(OPENROAD) tests/cases/clock_tree_bad/damage.tcl)
	$(call own_check_bad,clock_tree,python3 scripts/clock_tree.py $(OWN_WORK)/bad_clock_tree.odb \
	  --mode func=$(SDC_FUNC) --mode func=tests/cases/clock_tree_bad/clock_slew.sdc --mode shift=$(SDC_SHIFT) \
	  --corner slow --corner fast --work $(OWN_WORK)/clock_tree_bad,tests/cases/clock_tree_bad/expected_failures.txt)

# Workload activity and power
# One run of the bench's workload on the database's netlist serves the gated-flop and the
# idle-power checks. It is redone when the database, its parasitics, the constraints, the
# bench or the scripts change, as the flow's stamps do it.
WORKLOAD_WORK = $(OWN_WORK)/idle_power
WORKLOAD_RESULT = $(WORKLOAD_WORK)/workload.json
OWN_DESIGN ?= $(DESIGN_JSON)
OWN_BENCH_ROOT ?= .
WORKLOAD_INPUTS = $(OWN_DB) $(wildcard $(OWN_STEM).spef) $(SDC_FUNC) $(OWN_DESIGN) $(wildcard $(OWN_BENCH_ROOT)/tb/*) \
  $(wildcard $(OWN_BENCH_ROOT)/tests/cases/gen*/*) $(addprefix scripts/,idle_power.py idle_power.tcl gated_flops.py simulation.py \
  spares.py power_dump.sv write_netlist.tcl parasitics.tcl)

$(WORKLOAD_WORK)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(TYPICAL_LIBS)'; sha256sum $(WORKLOAD_INPUTS) | cut -d " " -f 1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(WORKLOAD_RESULT): $(WORKLOAD_WORK)/inputs.sha
	$(call run,own_workload,python3 scripts/idle_power.py measure $(OWN_DB) --work $(WORKLOAD_WORK) \
	  --sdc $(SDC_FUNC) --design $(OWN_DESIGN) $(OWN_POWER_SPEF))

# Flops behind clock gates, and whose gates close in the idle window
own-gated-flops: $(WORKLOAD_RESULT)
	$(call own_check,gated_flops,openroad -python -exit scripts/gated_flops.py $(OWN_DB) --activity $(WORKLOAD_RESULT))

# Two bad inputs: a database with ungated and badly gated flops, and a workload run of the
# good database in which the memory and pipeline gates never close
own-gated-flops-bad: $(WORKLOAD_RESULT)
	$(call run,damage_gated_flops,env CHECK_DB=$(OWN_DB) BAD_DB=$(OWN_WORK)/bad_gated_flops.odb \
	  $(OPENROAD) tests/cases/gated_flops_bad/damage.tcl)
	$(call own_check_bad,gated_flops,openroad -python -exit scripts/gated_flops.py \
	  $(OWN_WORK)/bad_gated_flops.odb --activity $(WORKLOAD_RESULT),tests/cases/gated_flops_bad/expected_failures.txt)
	python3 tests/cases/gated_flops_bad/damage_activity.py $(WORKLOAD_RESULT) $(OWN_WORK)/bad_workload.json
	$(call own_check_bad,gated_flops_activity,openroad -python -exit scripts/gated_flops.py $(OWN_DB) \
	  --activity $(OWN_WORK)/bad_workload.json,tests/cases/gated_flops_bad/expected_activity_failures.txt)

# Idle power against the workload's, with its split by clock branch
own-idle-power: $(WORKLOAD_RESULT)
	$(call own_check,idle_power,python3 scripts/idle_power.py check $(WORKLOAD_RESULT))

own-idle-power-bad:
	$(call run,damage_idle_power,env CHECK_DB=$(OWN_DB) BAD_DB=$(OWN_WORK)/bad_idle_power.odb \
	  $(OPENROAD) tests/cases/idle_power_bad/damage.tcl)
	$(call run,own_workload_bad,python3 scripts/idle_power.py measure $(OWN_WORK)/bad_idle_power.odb \
	  --work $(OWN_WORK)/idle_power_bad --sdc $(SDC_FUNC) $(OWN_POWER_SPEF))
	$(call own_check_bad,idle_power,python3 scripts/idle_power.py check $(OWN_WORK)/idle_power_bad/workload.json,\
	  tests/cases/idle_power_bad/expected_failures.txt)

# Control outputs after reset, four-state, on the database's own netlist
own-reset-x:
	$(call own_check,reset_x,python3 scripts/reset_x.py $(OWN_DB) --work $(OWN_WORK)/reset_x)

own-reset-x-bad:
	$(call run,damage_reset_x,env CHECK_DB=$(OWN_DB) BAD_DB=$(OWN_WORK)/bad_reset_x.odb \
	  $(OPENROAD) tests/cases/reset_x_bad/damage.tcl)
	$(call own_check_bad,reset_x,python3 scripts/reset_x.py $(OWN_WORK)/bad_reset_x.odb \
	  --work $(OWN_WORK)/reset_x_bad,tests/cases/reset_x_bad/expected_failures.txt)

# Scan shift through every chain
own-scan-shift:
	$(call own_check,scan_shift,python3 scripts/scan_shift.py $(OWN_DB) --chains $(OWN_CHAINS) \
	  --work $(OWN_WORK)/scan_shift)

own-scan-shift-bad:
	$(call run,damage_scan_shift,env CHECK_DB=$(OWN_DB) BAD_DB=$(OWN_WORK)/bad_scan_shift.odb \
	  $(OPENROAD) tests/cases/scan_shift_bad/damage.tcl)
	$(call own_check_bad,scan_shift,python3 scripts/scan_shift.py $(OWN_WORK)/bad_scan_shift.odb \
	  --chains $(OWN_CHAINS) --work $(OWN_WORK)/scan_shift_bad,tests/cases/scan_shift_bad/expected_failures.txt)

# Power breakdown on a sign-off power folder whose instance table is cut off in its sixth line
.PHONY: power-breakdown-bad
power-breakdown-bad:
	$(call own_check_bad,power_breakdown,openroad -python -exit scripts/power_breakdown.py $(OWN_DB) \
	  --signoff tests/cases/power_breakdown_bad --liberty $(word 1,$(TYPICAL_LIBS)) \
	  --macro-liberty $(word 2,$(TYPICAL_LIBS)) --out $(OWN_WORK)/power_breakdown_bad --run bad,\
	  tests/cases/power_breakdown_bad/expected_failures.txt)

.PHONY: output-crpr
# Reconvergence credit on output paths
# Plain OpenSTA on the hand-off views of each corner, with the view's derate and without.
OUTPUT_CRPR_VIEWS ?= $(BUILD_DIR)/views
OUTPUT_CRPR_REPORT ?= $(BUILD_DIR)/reports/output_crpr.txt
output-crpr:
	@mkdir -p $(dir $(OUTPUT_CRPR_REPORT))
	@rm -f $(OUTPUT_CRPR_REPORT).new
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  env CRPR_LIBS="$$libs" CRPR_NETLIST=$(OUTPUT_CRPR_VIEWS)/$(DESIGN).v CRPR_TOP=$(DESIGN) \
	    CRPR_SDC=$(OUTPUT_CRPR_VIEWS)/$(DESIGN)_func_$$corner.sdc CRPR_SPEF=$(OUTPUT_CRPR_VIEWS)/$(DESIGN)_$$corner.spef \
	    CRPR_CORNER=$$corner timeout $(OWN_SECONDS) sta -no_init -exit scripts/output_crpr.tcl \
	    >> $(OUTPUT_CRPR_REPORT).new 2>&1 || { tail -n 20 $(OUTPUT_CRPR_REPORT).new; exit 1; }; \
	done
	@mv $(OUTPUT_CRPR_REPORT).new $(OUTPUT_CRPR_REPORT)
	@grep "^path " $(OUTPUT_CRPR_REPORT)
