# Metal-only ECO on the final database
# The Makefile no longer includes this file. It runs at commit 98707d0, where make signoff
# builds release 1.3 with it.
# The release is built untouched in $(BUILD_DIR). A patch in eco/ is applied to a copy of the
# RTL, bench, test programs and model, the copy is synthesised with the same script, and the
# ECO stages map the change onto the release's spare cells in $(ECO_DIR), moving pins and
# wires alone. Release 1.3 was made so.
.PHONY: eco-source eco-synth eco-plan eco-map eco-assign eco-route eco-final eco-gds eco-views eco-own-checks \
  eco-image ci-eco

ECO_NAME = $(DESIGN)_eco
ECO_DIR = build/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_LOGS = $(ECO_DIR)/logs
ECO_PATCH = $(wildcard eco/*.patch)
ECO_CONFIG = signoff/$(ECO_NAME).toml
ECO_COPIED = design.json rtl tb tests/cases model
export ECO_PREFIX = eco_$(basename $(notdir $(firstword $(ECO_PATCH) change)))_
ECO_SPARE_CELLS = $(sort $(filter-out sg13g2_sdf%,$(SPARE_GROUP)))

# One ECO tool run with its log, as for the release stages
define eco_run
	@mkdir -p $(ECO_LOGS) $(ECO_DIR)/reports
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	  if $(2) > $(ECO_LOGS)/$(1).log 2>&1; then status=0; else status=$$?; fi; \
	  echo "elapsed $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/$(1).log; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(ECO_LOGS)/$(1).log; exit $$status; fi
endef

ECO_ENV = env BUILD_DIR=$(ECO_DIR)
ECO_LIBERTY = $(SLOW_LIBS)
FILES_eco_source = $(ECO_PATCH) flow/eco_design.py $(shell find $(ECO_COPIED) -type f | sort)
FILES_eco_synth = $(ECO_SRC)/design.json flow/synth.tcl
FILES_eco_plan = $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v flow/eco_cones.py
FILES_eco_map = $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(ECO_DIR)/eco_plan.json flow/eco_map.py \
  flow/eco_cones.py
FILES_eco_assign = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/reports/scan_chains.txt $(ECO_DIR)/eco_map.json \
  flow/eco_assign.py scripts/spares.py
FILES_eco_edit = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/reports/scan_chains.txt $(ECO_DIR)/eco_edits.json \
  flow/eco_metal.tcl $(SDC_FUNC) $(BACKEND_COMMON)
FILES_eco_route = $(ECO_DIR)/5_0_edit.odb $(ECO_DIR)/5_0_edit.def $(ECO_DIR)/eco_edits.json flow/eco_route.py \
  $(COMMON) flow/backend.tcl
FILES_eco_splice = $(ECO_DIR)/5_0_edit.odb $(ECO_DIR)/eco_wires.json $(ECO_DIR)/reports/eco_spares.tsv \
  flow/eco_splice.py $(COMMON) flow/backend.tcl
FILES_eco_extract = $(ECO_DIR)/5_route.odb flow/extract.tcl $(SDC_FUNC) $(BACKEND_COMMON)
FILES_eco_repair = $(ECO_DIR)/5_route.odb $(ECO_DIR)/5_route_slow.spef $(ECO_DIR)/5_route_fast.spef \
  $(ECO_DIR)/eco_edits.json flow/eco_check.tcl $(SDC_FUNC) $(BACKEND_COMMON)
FILES_eco_final = $(ECO_DIR)/5_3_eco.odb flow/final.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BACKEND_COMMON)
FILES_eco_gds = $(ECO_DIR)/6_final.def flow/stream_gds.py
FILES_eco_views = $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final_slow.spef $(ECO_DIR)/6_final_fast.spef \
  $(FINAL_SDC) flow/views.tcl $(BACKEND_COMMON)
SETTINGS_eco_source =
SETTINGS_eco_synth = $(SYNTH_SETTINGS) SLOW_LIBS
SETTINGS_eco_plan = SLOW_LIBS
SETTINGS_eco_map = SLOW_LIBS ECO_SPARE_CELLS
SETTINGS_eco_assign = ECO_PREFIX
SETTINGS_eco_edit = $(COMMON_SETTINGS)
SETTINGS_eco_route = $(ROUTE_SETTINGS) $(COMMON_SETTINGS) ECO_MAX_LAYER
SETTINGS_eco_splice = $(COMMON_SETTINGS)
SETTINGS_eco_extract = $(FINAL_SETTINGS) $(COMMON_SETTINGS)
SETTINGS_eco_repair = $(FINAL_SETTINGS) $(COMMON_SETTINGS)
SETTINGS_eco_final = $(FINAL_SETTINGS) $(COMMON_SETTINGS)
SETTINGS_eco_gds = $(SETTINGS_gds)
SETTINGS_eco_views = $(COMMON_SETTINGS)

$(ECO_STAMPS)/eco_synth.sha: $(ECO_SRC)/design.json
$(ECO_STAMPS)/eco_plan.sha: $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v
$(ECO_STAMPS)/eco_map.sha: $(ECO_DIR)/eco_plan.json
$(ECO_STAMPS)/eco_assign.sha: $(BUILD_DIR)/6_final.odb $(ECO_DIR)/eco_map.json
$(ECO_STAMPS)/eco_edit.sha: $(BUILD_DIR)/6_final.odb $(ECO_DIR)/eco_edits.json
$(ECO_STAMPS)/eco_route.sha: $(ECO_DIR)/5_0_edit.odb
$(ECO_STAMPS)/eco_splice.sha: $(ECO_DIR)/eco_wires.json
$(ECO_STAMPS)/eco_extract.sha: $(ECO_DIR)/5_route.odb
$(ECO_STAMPS)/eco_repair.sha: $(ECO_DIR)/5_route_slow.spef
$(ECO_STAMPS)/eco_final.sha: $(ECO_DIR)/5_3_eco.odb
$(ECO_STAMPS)/eco_gds.sha: $(ECO_DIR)/6_final.odb
$(ECO_STAMPS)/eco_views.sha: $(ECO_DIR)/6_final.odb $(FINAL_SDC)

$(ECO_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(foreach name,$(SETTINGS_$*),$(name)=$($(name)))'; sha256sum $(FILES_$*) | cut -d " " -f 1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patched copy
# design.json in the copy names its own files, so that sign-off's bench reads the copy.
$(ECO_SRC)/design.json: $(ECO_STAMPS)/eco_source.sha
	@if [ $(words $(ECO_PATCH)) -ne 1 ]; then echo "eco/ must hold exactly one patch, it holds: $(ECO_PATCH)"; exit 1; fi
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)
	patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) flow/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC)

ECO_RTL_FILES = $$(python3 -c 'import json; import sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)

$(ECO_DIR)/1_synth.v: $(ECO_STAMPS)/eco_synth.sha
	$(call eco_run,1_synth,env TMPDIR=/tmp BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/synth.tcl)

$(ECO_DIR)/eco_plan.json: $(ECO_STAMPS)/eco_plan.sha
	$(call eco_run,eco_plan,$(PYTHON) flow/eco_cones.py --old $(BUILD_DIR)/1_synth.v --new $(ECO_DIR)/1_synth.v \
	  --liberty $(ECO_LIBERTY) --plan $@)

# The plan's logic in spare types, and the spares that take it
$(ECO_DIR)/eco_map.json: $(ECO_STAMPS)/eco_map.sha
	$(call eco_run,eco_map,$(PYTHON) flow/eco_map.py --plan $(ECO_DIR)/eco_plan.json --old $(BUILD_DIR)/1_synth.v \
	  --new $(ECO_DIR)/1_synth.v --liberty $(ECO_LIBERTY) --cells $(ECO_SPARE_CELLS) --work $(ECO_DIR)/map --map $@)

$(ECO_DIR)/eco_edits.json: $(ECO_STAMPS)/eco_assign.sha
	@mkdir -p $(ECO_DIR)/reports
	$(call eco_run,eco_assign,openroad -python -exit flow/eco_assign.py $(BUILD_DIR)/6_final.odb \
	  $(ECO_DIR)/eco_map.json $(BUILD_DIR)/reports/scan_chains.txt $@ $(ECO_DIR)/reports/eco_spares.tsv \
	  $(ECO_DIR)/reports/eco_assign.txt)
$(ECO_DIR)/reports/eco_spares.tsv: $(ECO_DIR)/eco_edits.json ;

# Pins on the routed database, then the changed nets routed with every other net held
$(ECO_DIR)/5_0_edit.odb: $(ECO_STAMPS)/eco_edit.sha
	$(call eco_run,5_0_eco_edit,$(ECO_ENV) ECO_START=$(abspath $(BUILD_DIR)/6_final.odb) \
	  ECO_EDITS=$(ECO_DIR)/eco_edits.json ECO_CHAINS=$(BUILD_DIR)/reports/scan_chains.txt \
	  $(OPENROAD) flow/eco_metal.tcl)
$(ECO_DIR)/5_0_edit.def $(ECO_DIR)/reports/scan_chains.txt: $(ECO_DIR)/5_0_edit.odb ;

$(ECO_DIR)/eco_wires.json: $(ECO_STAMPS)/eco_route.sha
	$(call eco_run,5_1_eco_route,$(ECO_ENV) openroad -python -exit -no_init flow/eco_route.py route \
	  $(ECO_DIR)/eco_edits.json $@)

$(ECO_DIR)/5_route.odb: $(ECO_STAMPS)/eco_splice.sha
	$(call eco_run,5_1_eco_splice,$(ECO_ENV) openroad -python -exit -no_init flow/eco_splice.py \
	  $(ECO_DIR)/eco_edits.json $(ECO_DIR)/eco_wires.json)
$(ECO_DIR)/reports/eco_spares_routed.tsv: $(ECO_DIR)/5_route.odb ;

$(ECO_DIR)/5_route_slow.spef: $(ECO_STAMPS)/eco_extract.sha
	$(call eco_run,5_2_extract,$(ECO_ENV) EXTRACT_STAGE=5_route $(OPENROAD) flow/extract.tcl)
$(ECO_DIR)/5_route_fast.spef: $(ECO_DIR)/5_route_slow.spef ;

# Timing and electrical checks with no repair
$(ECO_DIR)/5_3_eco.odb: $(ECO_STAMPS)/eco_repair.sha
	$(call eco_run,5_3_eco_check,$(ECO_ENV) ECO_EDITS=$(ECO_DIR)/eco_edits.json $(OPENROAD) flow/eco_check.tcl)

$(ECO_DIR)/6_final.odb: $(ECO_STAMPS)/eco_final.sha
	$(call eco_run,6_final,$(ECO_ENV) FINAL_INPUT=5_3_eco $(OPENROAD) flow/final.tcl)
$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final_slow.spef \
  $(ECO_DIR)/6_final_fast.spef: $(ECO_DIR)/6_final.odb ;

$(ECO_DIR)/6_final.gds: $(ECO_STAMPS)/eco_gds.sha
	$(call eco_run,6_gds,$(PYTHON_EXE) flow/stream_gds.py --def $(ECO_DIR)/6_final.def --top $(DESIGN) \
	  --tech $(KLAYOUT_TECH) --map $(KLAYOUT_MAP) --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) \
	  --gds $(SC_GDS) $(SRAM_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@)

# Views of the ECO layout
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_VIEW_SESSION = $(ECO_ENV) VIEW_SDC=$(FINAL_SDC) VIEWS_DIR=$(ECO_VIEWS_DIR) $(OPENROAD) flow/views.tcl

$(ECO_VIEWS_DIR)/$(DESIGN)_slow.lib $(ECO_VIEWS_DIR)/$(DESIGN).lef &: $(ECO_STAMPS)/eco_views.sha
	$(call eco_run,7_views_slow,env VIEW_CORNER=slow $(ECO_VIEW_SESSION))

$(ECO_VIEWS_DIR)/$(DESIGN)_fast.lib: $(ECO_STAMPS)/eco_views.sha
	$(call eco_run,7_views_fast,env VIEW_CORNER=fast $(ECO_VIEW_SESSION))

ECO_COPIED_VIEWS = $(ECO_VIEWS_DIR)/$(DESIGN).gds $(ECO_VIEWS_DIR)/$(DESIGN).v \
  $(ECO_VIEWS_DIR)/$(DESIGN)_slow.spef $(ECO_VIEWS_DIR)/$(DESIGN)_fast.spef
$(ECO_VIEWS_DIR)/$(DESIGN).gds: $(ECO_DIR)/6_final.gds
$(ECO_VIEWS_DIR)/$(DESIGN).v: $(ECO_DIR)/6_final.v
$(ECO_VIEWS_DIR)/$(DESIGN)_slow.spef: $(ECO_DIR)/6_final_slow.spef
$(ECO_VIEWS_DIR)/$(DESIGN)_fast.spef: $(ECO_DIR)/6_final_fast.spef
$(ECO_COPIED_VIEWS):
	@mkdir -p $(@D)
	cp $< $@

# Constraints resolved per mode and corner, as for the release
ECO_RESOLVED_SDC = $(foreach mode,$(VIEW_SDC_MODES),$(foreach corner,$(VIEW_SDC_CORNERS),\
  $(ECO_VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
FILES_eco_views_sdc = $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final_slow.spef $(ECO_DIR)/6_final_fast.spef \
  $(SDC_FUNC) $(SDC_SHIFT) flow/views_sdc.tcl $(COMMON)
SETTINGS_eco_views_sdc = $(COMMON_SETTINGS)
$(ECO_STAMPS)/eco_views_sdc.sha: $(ECO_DIR)/6_final.odb

$(ECO_RESOLVED_SDC): $(ECO_VIEWS_DIR)/$(DESIGN)_%.sdc: $(ECO_STAMPS)/eco_views_sdc.sha
	$(call eco_run,7_views_sdc_$*,$(ECO_ENV) VIEW_MODE=$(word 1,$(subst _, ,$*)) \
	  VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_SDC_SOURCE=$(VIEW_SDC_SOURCE_$(word 1,$(subst _, ,$*))) \
	  VIEW_SDC=$@ $(OPENROAD) flow/views_sdc.tcl)

# Spares still free after the change, with the dead gates, for the next ECO
$(ECO_VIEWS_DIR)/$(DESIGN)_spares.csv: $(ECO_DIR)/6_final.odb $(ECO_DIR)/reports/eco_spares.tsv scripts/spare_map.py \
  scripts/spares.py
	$(call eco_run,7_spare_map,openroad -python -exit scripts/spare_map.py $< $@ --used $(ECO_DIR)/reports/eco_spares.tsv)

ECO_VIEWS = $(ECO_COPIED_VIEWS) $(ECO_VIEWS_DIR)/$(DESIGN).lef $(ECO_VIEWS_DIR)/$(DESIGN)_slow.lib \
  $(ECO_VIEWS_DIR)/$(DESIGN)_fast.lib $(ECO_VIEWS_DIR)/$(DESIGN)_spares.csv $(ECO_RESOLVED_SDC)

eco-source: $(ECO_SRC)/design.json
eco-synth: $(ECO_DIR)/1_synth.v
eco-plan: $(ECO_DIR)/eco_plan.json
eco-map: $(ECO_DIR)/eco_map.json
eco-assign: $(ECO_DIR)/eco_edits.json
eco-route: $(ECO_DIR)/5_route.odb
eco-final: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds
eco-views: $(ECO_VIEWS)
	$(PYTHON) scripts/manifest.py $(ECO_VIEWS_DIR) $(ECO_VIEWS)

# Own checks on the ECO layout
# The floorplan check counts the spares in use from the ECO's table, and the layer comparison
# lists the masks that changed against the release.
ECO_OWN_CHECKS = floorplan-eco floorplan-eco-bad eco-layers eco-layers-bad eco-map-bad eco-check-bad clock-tree \
  gated-flops idle-power reset-x scan-shift views-sdc
eco-own-checks: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds $(ECO_DIR)/reports/scan_chains.txt
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)" OWN_DB=$(ECO_DIR)/6_final.odb \
	  OWN_CHAINS=$(ECO_DIR)/reports/scan_chains.txt OWN_WORK=$(ECO_DIR)/own \
	  OWN_REPORTS=$(ECO_DIR)/reports LOGS=$(ECO_LOGS) OWN_VIEWS_BUILD=$(ECO_DIR) OWN_VIEWS_REPORT=build/signoff/$(ECO_NAME)/report.json \
	  OWN_DESIGN=$(ECO_SRC)/design.json OWN_BENCH_ROOT=$(ECO_SRC)

.PHONY: own-floorplan-eco own-floorplan-eco-bad own-eco-layers own-eco-layers-bad own-eco-map-bad own-eco-check-bad eco-check-bad eco-map-bad
own-floorplan-eco: check-floorplan-eco
own-floorplan-eco-bad: check-floorplan-eco-bad
own-eco-layers: eco-layers
own-eco-layers-bad: gds-layers-bad
own-eco-map-bad: eco-map-bad
own-eco-check-bad: eco-check-bad

# CI: the patched bench and model, and the map's proof on a damaged plan
ci-eco: eco-source
	cd $(ECO_SRC) && $(PYTHON) model/test_model.py && $(PYTHON) model/gen_vectors.py --check
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory eco-map-bad gds-layers-bad

# Layout picture with the spares in use and their nets highlighted
ECO_IMAGE_FILE = runs/$(DESIGN)_1_3.png
eco-image: $(ECO_DIR)/6_final.odb
	$(call eco_run,image,$(ECO_ENV) IMAGE_STAGE=6_final.odb IMAGE_WIDTH=640 IMAGE_FILE=$(ECO_DIR)/image.png \
	  IMAGE_HIGHLIGHT="$$(python3 -c 'import json; import sys; print(" ".join(json.load(open(sys.argv[1]))["spares"]))' \
	  $(ECO_DIR)/eco_edits.json)" IMAGE_HIGHLIGHT_NETS=1 QT_QPA_PLATFORM=offscreen timeout 900 $(OPENROAD) -gui flow/image.tcl)
	convert $(ECO_DIR)/image.png -colors 16 $(ECO_IMAGE_FILE)

# The map's proof must fail on a plan that reads a wrong old net.
eco-map-bad: $(ECO_DIR)/eco_plan.json
	@mkdir -p $(ECO_DIR)/map_bad
	$(PYTHON) tests/cases/eco_map_bad/damage.py $< $(ECO_DIR)/map_bad/eco_plan.json
	@if $(PYTHON) flow/eco_map.py --plan $(ECO_DIR)/map_bad/eco_plan.json --old $(BUILD_DIR)/1_synth.v \
	    --new $(ECO_DIR)/1_synth.v --liberty $(ECO_LIBERTY) --cells $(ECO_SPARE_CELLS) --work $(ECO_DIR)/map_bad \
	    --map $(ECO_DIR)/map_bad/eco_map.json > $(ECO_DIR)/map_bad/eco_map.log 2>&1; then \
	  echo "eco_map proved a damaged plan"; exit 1; fi
	@grep -q "differs from the resynthesised netlist" $(ECO_DIR)/map_bad/eco_map.log || \
	  { tail -n 5 $(ECO_DIR)/map_bad/eco_map.log; echo "eco_map failed for another reason"; exit 1; }
	@echo "eco_map failed the damaged plan as expected"

# The timing stage must stop on a layout that misses setup.
ECO_CHECK_BAD = $(ECO_DIR)/check_bad
eco-check-bad: $(ECO_DIR)/5_route.odb $(ECO_DIR)/5_route_slow.spef $(ECO_DIR)/eco_edits.json
	@rm -rf $(ECO_CHECK_BAD) && mkdir -p $(ECO_CHECK_BAD)/reports
	@for file in 5_route.odb 5_route_slow.spef 5_route_fast.spef; do ln -s $(abspath $(ECO_DIR))/$$file $(ECO_CHECK_BAD)/$$file; done
	@cp $(ECO_DIR)/reports/eco_spares.tsv $(ECO_CHECK_BAD)/reports/
	@if env BUILD_DIR=$(ECO_CHECK_BAD) SDC_FUNC=tests/cases/eco_check_bad/tight.sdc ECO_EDITS=$(ECO_DIR)/eco_edits.json \
	    $(OPENROAD) flow/eco_check.tcl > $(ECO_CHECK_BAD)/check.log 2>&1; then \
	  echo "eco_check passed a layout that misses setup"; exit 1; fi
	@grep -q "the metal-only ECO leaves misses" $(ECO_CHECK_BAD)/check.log || \
	  { tail -n 5 $(ECO_CHECK_BAD)/check.log; echo "eco_check failed for another reason"; exit 1; }
	@[ ! -e $(ECO_CHECK_BAD)/5_3_eco.odb ] || { echo "eco_check saved a database that misses"; exit 1; }
	@echo "eco_check stopped on the tightened constraints as expected"
