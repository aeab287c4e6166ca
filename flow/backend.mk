# Izar-DSP clock tree, routing, ECO, final views and sign-off
.PHONY: cts grt route eco final gds views signoff

FINAL_SDC = $(BUILD_DIR)/views_func.sdc
BACKEND_COMMON = $(COMMON) flow/backend.tcl
FILES_cts = $(BUILD_DIR)/3_place.odb flow/clock.tcl $(SDC_FUNC) $(BACKEND_COMMON)
FILES_grt = $(BUILD_DIR)/4_cts.odb flow/global_route.tcl $(SDC_FUNC) $(BACKEND_COMMON)
FILES_route = $(BUILD_DIR)/5_1_grt.odb flow/route.tcl $(SDC_FUNC) $(BACKEND_COMMON)
FILES_extract = $(BUILD_DIR)/5_route.odb flow/extract.tcl $(SDC_FUNC) $(BACKEND_COMMON)
FILES_eco = $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route_slow.spef $(BUILD_DIR)/5_route_fast.spef \
  flow/eco.tcl $(SDC_FUNC) $(BACKEND_COMMON)
FILES_extract_eco = $(BUILD_DIR)/5_3_eco.odb flow/extract.tcl $(SDC_FUNC) $(BACKEND_COMMON)
FILES_eco_second = $(BUILD_DIR)/5_3_eco.odb $(BUILD_DIR)/5_3_eco_slow.spef $(BUILD_DIR)/5_3_eco_fast.spef \
  flow/eco.tcl $(SDC_FUNC) $(BACKEND_COMMON)
FILES_final = $(BUILD_DIR)/5_4_eco.odb flow/final.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BACKEND_COMMON)
FILES_gds = $(BUILD_DIR)/6_final.def flow/stream_gds.py
FILES_views = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_slow.spef $(BUILD_DIR)/6_final_fast.spef \
  $(FINAL_SDC) flow/views.tcl $(BACKEND_COMMON)
SETTINGS_cts = $(CTS_SETTINGS) $(COMMON_SETTINGS) DONT_USE
SETTINGS_grt = $(ROUTE_SETTINGS) $(COMMON_SETTINGS) DONT_USE
SETTINGS_route = $(ROUTE_SETTINGS) $(COMMON_SETTINGS)
SETTINGS_extract = $(FINAL_SETTINGS) $(COMMON_SETTINGS)
SETTINGS_eco = $(FINAL_SETTINGS) $(COMMON_SETTINGS) DONT_USE
SETTINGS_extract_eco = $(FINAL_SETTINGS) $(COMMON_SETTINGS)
SETTINGS_eco_second = $(FINAL_SETTINGS) $(COMMON_SETTINGS) DONT_USE
SETTINGS_final = $(FINAL_SETTINGS) $(COMMON_SETTINGS)
SETTINGS_gds = KLAYOUT_TECH KLAYOUT_MAP TECH_LEF SC_LEF SRAM_LEF SC_GDS SRAM_GDS GDS_ALLOW_EMPTY
SETTINGS_views = $(COMMON_SETTINGS)

$(STAMPS)/cts.sha: $(BUILD_DIR)/3_place.odb
$(STAMPS)/grt.sha: $(BUILD_DIR)/4_cts.odb
$(STAMPS)/route.sha: $(BUILD_DIR)/5_1_grt.odb
$(STAMPS)/extract.sha: $(BUILD_DIR)/5_route.odb
$(STAMPS)/eco.sha: $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route_slow.spef
$(STAMPS)/extract_eco.sha: $(BUILD_DIR)/5_3_eco.odb
$(STAMPS)/eco_second.sha: $(BUILD_DIR)/5_3_eco.odb $(BUILD_DIR)/5_3_eco_slow.spef
$(STAMPS)/final.sha: $(BUILD_DIR)/5_4_eco.odb
$(STAMPS)/gds.sha: $(BUILD_DIR)/6_final.odb
$(STAMPS)/views.sha: $(BUILD_DIR)/6_final.odb $(FINAL_SDC)

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sha
	$(call run,4_cts,$(OPENROAD) flow/clock.tcl)

$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(call run,5_1_grt,$(OPENROAD) flow/global_route.tcl)

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.sha
	$(call run,5_2_route,$(OPENROAD) flow/route.tcl)

$(BUILD_DIR)/5_route_slow.spef: $(STAMPS)/extract.sha
	$(call run,5_2_extract,env EXTRACT_STAGE=5_route $(OPENROAD) flow/extract.tcl)
$(BUILD_DIR)/5_route_fast.spef: $(BUILD_DIR)/5_route_slow.spef ;

# The ECO reads the parasitics of the routed stage. A sign-off run's own files can stand in
# for them with ECO_PARASITICS=build/signoff/izar_dsp/parasitics, named by corner.
ECO_PARASITICS ?= $(BUILD_DIR)
$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/eco.sha
	$(call run,5_3_eco,env ECO_INPUT=5_route ECO_OUTPUT=5_3_eco ECO_PARASITICS=$(ECO_PARASITICS) $(OPENROAD) flow/eco.tcl)

# A second round on the parasitics of the first. Buffers that the first round inserts are
# sized on wire-load estimates, since their nets have no parasitics yet, and one of them
# left a net 0.12 ns over the slew limit once it was routed.
$(BUILD_DIR)/5_3_eco_slow.spef: $(STAMPS)/extract_eco.sha
	$(call run,5_3_extract,env EXTRACT_STAGE=5_3_eco $(OPENROAD) flow/extract.tcl)
$(BUILD_DIR)/5_3_eco_fast.spef: $(BUILD_DIR)/5_3_eco_slow.spef ;

$(BUILD_DIR)/5_4_eco.odb: $(STAMPS)/eco_second.sha
	$(call run,5_4_eco,env ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco ECO_PARASITICS=$(BUILD_DIR) $(OPENROAD) flow/eco.tcl)

$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.sha
	$(call run,6_final,env FINAL_INPUT=5_4_eco $(OPENROAD) flow/final.tcl)
$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final_slow.spef \
  $(BUILD_DIR)/6_final_fast.spef: $(BUILD_DIR)/6_final.odb ;

$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds.sha
	$(call run,6_gds,$(PYTHON_EXE) flow/stream_gds.py --def $(BUILD_DIR)/6_final.def --top $(DESIGN) \
	  --tech $(KLAYOUT_TECH) --map $(KLAYOUT_MAP) --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) \
	  --gds $(SC_GDS) $(SRAM_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@)

# Views
# Every hand-off view is built into one folder. The Liberty and LEF views are committed under
# views/ too, and sign-off compares those copies with the ones built here.
$(FINAL_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

VIEWS_DIR = $(BUILD_DIR)/views
VIEW_SESSION = env VIEW_SDC=$(FINAL_SDC) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl

$(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN).lef &: $(STAMPS)/views.sha
	$(call run,7_views_slow,env VIEW_CORNER=slow $(VIEW_SESSION))

$(VIEWS_DIR)/$(DESIGN)_fast.lib: $(STAMPS)/views.sha
	$(call run,7_views_fast,env VIEW_CORNER=fast $(VIEW_SESSION))

# Copies of the final stage's files
COPIED_VIEWS = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_slow.spef \
  $(VIEWS_DIR)/$(DESIGN)_fast.spef
$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/6_final.gds
$(VIEWS_DIR)/$(DESIGN).v: $(BUILD_DIR)/6_final.v
$(VIEWS_DIR)/$(DESIGN)_slow.spef: $(BUILD_DIR)/6_final_slow.spef
$(VIEWS_DIR)/$(DESIGN)_fast.spef: $(BUILD_DIR)/6_final_fast.spef
$(COPIED_VIEWS):
	@mkdir -p $(@D)
	cp $< $@

# Spare-cell map for metal-only changes at the top level
$(VIEWS_DIR)/$(DESIGN)_spares.csv: $(BUILD_DIR)/6_final.odb scripts/spare_map.py scripts/spares.py
	$(call run,7_spare_map,openroad -python -exit scripts/spare_map.py $< $@)

VIEWS = $(COPIED_VIEWS) $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib \
  $(VIEWS_DIR)/$(DESIGN)_spares.csv
include flow/views_sdc.mk

cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_4_eco.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds
views: $(VIEWS)
	$(PYTHON) scripts/manifest.py $(VIEWS_DIR) $(VIEWS)

# Sign-off, then the project's own checks
# Both always run, and either failure fails the target. Magic, which sign-off's lvs check
# runs, crashes at start-up when HOME is unset. Any folder, even an empty one, will do.
# Sign-off gets 9 of the machine's 15 cores: its faults check builds and runs one bench per
# fault side by side, and with one per core (15) next to sign-off's own process the 48 GB
# machine ran out of memory. Nine takes the 18 faults in two rounds, as 15 did.
SIGNOFF_CORES = 9
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifeq ($(origin HOME),undefined)
$(error make signoff: HOME is unset, and Magic crashes at start-up without it)
endif
endif

signoff: views
	@status=0; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  exit $$status
