# Izar-DSP build: synthesis to placement, checks and CI
DESIGN = izar_dsp
BUILD_DIR ?= build/$(DESIGN)
DESIGN_JSON ?= design.json
SDC_FUNC ?= flow/izar_dsp_func.sdc
SDC_SHIFT ?= flow/izar_dsp_shift.sdc
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
LIMITS = signoff/$(DESIGN).limits.toml

include flow/config.mk

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export DESIGN BUILD_DIR SDC_FUNC RTL_FILES

SHELL = bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place vectors model-test ci ci-signoff ci-flow check-sdc check-layout \
  early check-floorplan check-floorplan-bad check-sdc-bad image clean-flow FORCE

OPENROAD = openroad -exit -no_init
STAMPS = $(BUILD_DIR)/stamps
LOGS = $(BUILD_DIR)/logs
CI_STAGE = 3_3_place_dp.odb

all: place

# One tool run with its log and run time; the log's tail is shown when it fails.
define run
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	  if $(2) > $(LOGS)/$(1).log 2>&1; then status=0; else status=$$?; fi; \
	  echo "elapsed $$(( $$(date +%s) - start )) s" >> $(LOGS)/$(1).log; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(LOGS)/$(1).log; exit $$status; fi
endef

# Stages
# Each stage is redone when the content of its inputs or the values of its settings change,
# which a stamp of their hashes records. Dates alone would not do, since build/ outlives
# checkouts.
COMMON = flow/setup.tcl flow/lib.tcl
COMMON_SETTINGS = PLATFORM_DIR SRAM_LEF SLOW_LIBS FAST_LIBS THREADS ESTIMATE_CAP_SCALE ESTIMATE_VIA_OHMS
FILES_synth = $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl
FILES_floorplan = $(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(COMMON)
FILES_pdn = $(BUILD_DIR)/2_1_floorplan.odb flow/pdn.tcl $(COMMON)
FILES_global_place = $(BUILD_DIR)/2_floorplan.odb flow/global_place.tcl flow/scan_chains.tcl $(SDC_FUNC) $(COMMON)
FILES_place = $(BUILD_DIR)/3_1_place_gp.odb flow/place.tcl flow/spares.tcl $(SDC_FUNC) $(COMMON)
FILES_place_timing = $(BUILD_DIR)/3_3_place_dp.odb flow/place_timing.tcl $(SDC_FUNC) $(COMMON)
SETTINGS_synth = $(SYNTH_SETTINGS) SLOW_LIBS
SETTINGS_floorplan = $(FLOORPLAN_SETTINGS) $(COMMON_SETTINGS)
SETTINGS_pdn = $(PDN_SETTINGS) $(COMMON_SETTINGS)
SETTINGS_global_place = $(PLACE_SETTINGS) $(COMMON_SETTINGS)
SETTINGS_place = $(PLACE_SETTINGS) $(SPARE_SETTINGS) $(COMMON_SETTINGS)
SETTINGS_place_timing = $(PLACE_SETTINGS) $(COMMON_SETTINGS)

$(STAMPS)/floorplan.sha: $(BUILD_DIR)/1_synth.v
$(STAMPS)/pdn.sha: $(BUILD_DIR)/2_1_floorplan.odb
$(STAMPS)/global_place.sha: $(BUILD_DIR)/2_floorplan.odb
$(STAMPS)/place.sha: $(BUILD_DIR)/3_1_place_gp.odb
$(STAMPS)/place_timing.sha: $(BUILD_DIR)/3_3_place_dp.odb

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(foreach name,$(SETTINGS_$*),$(name)=$($(name)))'; sha256sum $(FILES_$*) | cut -d " " -f 1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	$(call run,1_synth,env TMPDIR=/tmp yosys -c flow/synth.tcl)

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/pdn.sha
	$(call run,2_2_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD_DIR)/3_1_place_gp.odb: $(STAMPS)/global_place.sha
	$(call run,3_1_place_gp,$(OPENROAD) flow/global_place.tcl)

$(BUILD_DIR)/3_3_place_dp.odb: $(STAMPS)/place.sha
	$(call run,3_3_place_dp,$(OPENROAD) flow/place.tcl)

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place_timing.sha
	$(call run,3_4_place_timing,$(OPENROAD) flow/place_timing.tcl)

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb

# Checks of the placed database
check-sdc: $(BUILD_DIR)/$(CI_STAGE)
	$(call run,check_sdc_func,env CHECK_STAGE=$(CI_STAGE) CHECK_SDC=$(SDC_FUNC) $(OPENROAD) flow/check_sdc.tcl)
	$(call run,check_sdc_shift,env CHECK_STAGE=$(CI_STAGE) CHECK_SDC=$(SDC_SHIFT) $(OPENROAD) flow/check_sdc.tcl)

# The check must fail on a database with an unclocked flop and a spare flop clocked from logic.
SDC_BAD_CASE = tests/cases/check_sdc_bad
check-sdc-bad: $(BUILD_DIR)/$(CI_STAGE)
	$(call run,damage_check_sdc,env CHECK_STAGE=$(CI_STAGE) BAD_DB=$(BUILD_DIR)/bad_check_sdc.odb \
	  $(OPENROAD) $(SDC_BAD_CASE)/damage.tcl)
	@if env CHECK_STAGE=bad_check_sdc.odb CHECK_SDC=$(SDC_FUNC) $(OPENROAD) flow/check_sdc.tcl \
	    > $(LOGS)/check_sdc_bad.log 2>&1; then \
	  echo "check_sdc passed a damaged database"; exit 1; fi
	@while read -r line; do \
	  grep -qF "$$line" $(LOGS)/check_sdc_bad.log || { echo "check_sdc missed: $$line"; exit 1; }; \
	done < $(SDC_BAD_CASE)/expected_failures.txt
	@echo "check_sdc failed the damaged database as expected"

check-layout: $(BUILD_DIR)/$(CI_STAGE)
	$(call run,check_layout,env CHECK_STAGE=$(CI_STAGE) $(OPENROAD) flow/check_layout.tcl)

early: $(BUILD_DIR)/$(CI_STAGE)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/$(CI_STAGE)

check-floorplan: $(BUILD_DIR)/$(CI_STAGE)
	openroad -python -exit scripts/check_floorplan.py $(BUILD_DIR)/$(CI_STAGE) flow/config.mk $(LIMITS)

# The check must fail on a damaged copy of the database and settings, for each listed reason.
BAD_CASE = tests/cases/floorplan_bad
check-floorplan-bad: $(BUILD_DIR)/$(CI_STAGE)
	$(call run,damage_floorplan,env CHECK_STAGE=$(CI_STAGE) BAD_DB=$(BUILD_DIR)/bad_floorplan.odb $(OPENROAD) $(BAD_CASE)/damage.tcl)
	@if openroad -python -exit scripts/check_floorplan.py $(BUILD_DIR)/bad_floorplan.odb \
	    $(BAD_CASE)/config.mk $(LIMITS) > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	@while read -r check; do \
	  grep -q "^FAIL $$check:" $(LOGS)/check_floorplan_bad.log || { echo "check_floorplan missed: $$check"; exit 1; }; \
	done < $(BAD_CASE)/expected_failures.txt
	@echo "check_floorplan failed the damaged floorplan as expected"

# Reference model, test programs and testbench vectors
PYTHON ?= python3

vectors:
	$(PYTHON) model/gen_vectors.py

model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_vectors.py --check

# CI
ci: model-test ci-signoff ci-flow lockstep lockstep-bad

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

ci-flow: check-sdc check-sdc-bad check-layout early check-floorplan check-floorplan-bad

# Layout picture for the run records, spare cells highlighted
IMAGE_STAGE ?= 3_place.odb
IMAGE_FILE ?= runs/$(DESIGN)_place.png
IMAGE_HIGHLIGHT ?= spare_*
image: $(BUILD_DIR)/$(IMAGE_STAGE)
	$(call run,image,env IMAGE_STAGE=$(IMAGE_STAGE) IMAGE_WIDTH=640 IMAGE_FILE=$(BUILD_DIR)/image.png \
	  IMAGE_HIGHLIGHT='$(IMAGE_HIGHLIGHT)' QT_QPA_PLATFORM=offscreen timeout 900 $(OPENROAD) -gui flow/image.tcl)
	@mkdir -p $(dir $(IMAGE_FILE))
	convert $(BUILD_DIR)/image.png -colors 16 $(IMAGE_FILE)

clean-flow:
	rm -rf $(BUILD_DIR)

# Cycle trace of a taken branch and a MAC chain, on the RTL and the synthesized netlist
# The trace must also fail on a netlist whose PC flops are crossed.
.PHONY: latency
LATENCY_WORK = $(BUILD_DIR)/latency
LATENCY_BAD = tests/cases/latency_bad
latency: $(BUILD_DIR)/1_synth.v
	$(PYTHON) scripts/latency_trace.py --netlist $< --work $(LATENCY_WORK)
	@$(PYTHON) $(LATENCY_BAD)/damage.py $< $(LATENCY_WORK)/bad_synth.v
	@if $(PYTHON) scripts/latency_trace.py --netlist $(LATENCY_WORK)/bad_synth.v \
	    --work $(LATENCY_WORK)/bad > $(LATENCY_WORK)/bad.log 2>&1; then \
	  echo "latency_trace passed a damaged netlist"; exit 1; fi
	@while read -r line; do \
	  grep -q "^$$line" $(LATENCY_WORK)/bad.log || { echo "latency_trace missed: $$line"; exit 1; }; \
	done < $(LATENCY_BAD)/expected_failures.txt
	@echo "latency_trace failed the damaged netlist as expected"

# Clock tree, routing, final views and sign-off
include flow/backend.mk
# Own checks of the targets that sign-off does not measure
include scripts/checks.mk
include scripts/lockstep.mk
