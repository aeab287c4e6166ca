# Own checks of a metal-only ECO
# The Makefile no longer includes this file. It runs at commit 98707d0, where make signoff
# builds release 1.3 with it.
.PHONY: eco-layers gds-layers-bad check-floorplan-eco check-floorplan-eco-bad eco-spare-map

ECO_DIR ?= build/$(DESIGN)_eco
ECO_CHECKS_WORK ?= $(ECO_DIR)/checks
ECO_CHECKS_SECONDS ?= 900

# Changed layers of the GDS
# Every layer that changes is a new mask, so only the routing layers and their vias may.
ECO_LAYERS_OLD ?= $(BUILD_DIR)/6_final.gds
ECO_LAYERS_NEW ?= $(ECO_DIR)/6_final.gds
ECO_LAYERS_ALLOWED ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
ECO_LAYERS_REPORT ?= $(ECO_DIR)/reports/eco_layers.txt
GDS_LAYERS = timeout $(ECO_CHECKS_SECONDS) $(PYTHON_EXE) scripts/gds_layers.py --map $(KLAYOUT_MAP)

eco-layers:
	@mkdir -p $(dir $(ECO_LAYERS_REPORT))
	@if $(GDS_LAYERS) $(ECO_LAYERS_OLD) $(ECO_LAYERS_NEW) --allowed $(ECO_LAYERS_ALLOWED) \
	    > $(ECO_LAYERS_REPORT) 2>&1; then status=0; else status=$$?; fi; \
	  cat $(ECO_LAYERS_REPORT); exit $$status

# The comparison must fail on a base layer that changed and on a renamed top cell, and pass
# a change on Metal2 alone.
GDS_LAYERS_BAD = tests/cases/gds_layers_bad
GDS_LAYERS_BAD_WORK = $(ECO_CHECKS_WORK)/gds_layers_bad
gds-layers-bad:
	@mkdir -p $(GDS_LAYERS_BAD_WORK)
	$(PYTHON_EXE) $(GDS_LAYERS_BAD)/make_gds.py $(GDS_LAYERS_BAD_WORK)
	@for case in base_change renamed_top; do \
	  if $(GDS_LAYERS) $(GDS_LAYERS_BAD_WORK)/old.gds $(GDS_LAYERS_BAD_WORK)/$$case.gds \
	      --allowed $(ECO_LAYERS_ALLOWED) > $(GDS_LAYERS_BAD_WORK)/$$case.log 2>&1; then \
	    echo "gds_layers passed $$case.gds"; exit 1; fi; \
	  awk -F '\t' -v name=$$case '$$1 == name {print $$2}' $(GDS_LAYERS_BAD)/expected_failures.txt \
	    > $(GDS_LAYERS_BAD_WORK)/$$case.expected; \
	  [ -s $(GDS_LAYERS_BAD_WORK)/$$case.expected ] || { echo "no expected failure for $$case.gds"; exit 1; }; \
	  while read -r line; do \
	    grep -qF "$$line" $(GDS_LAYERS_BAD_WORK)/$$case.log || { echo "gds_layers missed on $$case.gds: $$line"; exit 1; }; \
	  done < $(GDS_LAYERS_BAD_WORK)/$$case.expected; \
	done
	@$(GDS_LAYERS) $(GDS_LAYERS_BAD_WORK)/old.gds $(GDS_LAYERS_BAD_WORK)/metal_change.gds \
	  --allowed $(ECO_LAYERS_ALLOWED) > $(GDS_LAYERS_BAD_WORK)/metal_change.log 2>&1 || \
	  { cat $(GDS_LAYERS_BAD_WORK)/metal_change.log; echo "gds_layers failed a change on Metal2 alone"; exit 1; }
	@echo "gds_layers failed both bad layouts and passed the metal-only one, as expected"

# Floorplan and spare grid after the ECO
ECO_FLOORPLAN_DB ?= $(ECO_DIR)/6_final.odb
ECO_FLOORPLAN_TABLE ?= $(ECO_DIR)/reports/eco_spares.tsv
ECO_FLOORPLAN_CONFIG ?= flow/config.mk
ECO_FLOORPLAN_LIMITS ?= $(LIMITS)
ECO_FLOORPLAN_REPORT ?= $(ECO_DIR)/reports/check_floorplan_eco.txt
CHECK_FLOORPLAN = timeout $(ECO_CHECKS_SECONDS) openroad -python -exit scripts/check_floorplan.py
SPARE_MAP = timeout $(ECO_CHECKS_SECONDS) openroad -python -exit scripts/spare_map.py

check-floorplan-eco:
	@mkdir -p $(dir $(ECO_FLOORPLAN_REPORT))
	@if $(CHECK_FLOORPLAN) $(ECO_FLOORPLAN_DB) $(ECO_FLOORPLAN_CONFIG) $(ECO_FLOORPLAN_LIMITS) \
	    --used $(ECO_FLOORPLAN_TABLE) > $(ECO_FLOORPLAN_REPORT) 2>&1; then status=0; else status=$$?; fi; \
	  grep "^PASS\|^FAIL\|^SKIP\|^free\|^spare\|^check_floorplan\|Error" $(ECO_FLOORPLAN_REPORT); exit $$status

# Bad input: release 1.2's final database with two spares wired in and one gate left dead.
# The check must fail it with a table that lists one spare and misnames the rest, for
# exactly the listed reasons, and pass those items with the table that lists both. The map
# must refuse the first table and list the dead gate of the second.
ECO_FLOORPLAN_BAD = tests/cases/floorplan_eco_bad
ECO_FLOORPLAN_BAD_SOURCE ?= $(BUILD_DIR)/6_final.odb
ECO_FLOORPLAN_BAD_WORK = $(ECO_CHECKS_WORK)/floorplan_eco_bad
check-floorplan-eco-bad:
	@mkdir -p $(ECO_FLOORPLAN_BAD_WORK)
	env CHECK_DB=$(ECO_FLOORPLAN_BAD_SOURCE) BAD_DB=$(ECO_FLOORPLAN_BAD_WORK)/damaged.odb \
	  $(OPENROAD) $(ECO_FLOORPLAN_BAD)/damage.tcl > $(ECO_FLOORPLAN_BAD_WORK)/damage.log 2>&1 || \
	  { tail -n 20 $(ECO_FLOORPLAN_BAD_WORK)/damage.log; exit 1; }
	@for table in bad good; do \
	  $(CHECK_FLOORPLAN) $(ECO_FLOORPLAN_BAD_WORK)/damaged.odb $(ECO_FLOORPLAN_CONFIG) $(ECO_FLOORPLAN_LIMITS) \
	    --used $(ECO_FLOORPLAN_BAD)/used_$$table.tsv > $(ECO_FLOORPLAN_BAD_WORK)/$$table.log 2>&1; \
	  echo $$? > $(ECO_FLOORPLAN_BAD_WORK)/$$table.status; \
	  grep -q "^check_floorplan: " $(ECO_FLOORPLAN_BAD_WORK)/$$table.log || \
	    { tail -n 20 $(ECO_FLOORPLAN_BAD_WORK)/$$table.log; echo "check_floorplan did not finish"; exit 1; }; \
	done
	@if [ "$$(cat $(ECO_FLOORPLAN_BAD_WORK)/bad.status)" = 0 ]; then \
	  echo "check_floorplan passed a spare table that lists one of two used spares"; exit 1; fi
	@sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(ECO_FLOORPLAN_BAD_WORK)/bad.log | sort > $(ECO_FLOORPLAN_BAD_WORK)/failed.txt
	@sort $(ECO_FLOORPLAN_BAD)/expected_failures.txt | diff - $(ECO_FLOORPLAN_BAD_WORK)/failed.txt || \
	  { echo "check_floorplan failed other items than expected (< expected, > failed)"; exit 1; }
	@while read -r check; do \
	  grep -q "^PASS $$check:" $(ECO_FLOORPLAN_BAD_WORK)/good.log || \
	    { grep "^FAIL $$check:" $(ECO_FLOORPLAN_BAD_WORK)/good.log; echo "check_floorplan failed $$check with the full table"; exit 1; }; \
	done < $(ECO_FLOORPLAN_BAD)/expected_failures.txt
	@echo "check_floorplan failed the half-listed ECO as expected and passed it with the full table"
	@if $(SPARE_MAP) $(ECO_FLOORPLAN_BAD_WORK)/damaged.odb $(ECO_FLOORPLAN_BAD_WORK)/spares_bad.csv \
	    --used $(ECO_FLOORPLAN_BAD)/used_bad.tsv > $(ECO_FLOORPLAN_BAD_WORK)/spare_map_bad.log 2>&1; then \
	  echo "spare_map offered a dead gate that is in use"; exit 1; fi
	@$(SPARE_MAP) $(ECO_FLOORPLAN_BAD_WORK)/damaged.odb $(ECO_FLOORPLAN_BAD_WORK)/spares.csv \
	  --used $(ECO_FLOORPLAN_BAD)/used_good.tsv > $(ECO_FLOORPLAN_BAD_WORK)/spare_map.log 2>&1 || \
	  { tail -n 20 $(ECO_FLOORPLAN_BAD_WORK)/spare_map.log; exit 1; }
	@grep -q "^eco_damage_dead,.*,dead" $(ECO_FLOORPLAN_BAD_WORK)/spares.csv || \
	  { echo "spare_map left out the dead gate"; exit 1; }
	@if grep -q "^spare_r1_c1_inv0,\|^spare_r1_c2_nand20," $(ECO_FLOORPLAN_BAD_WORK)/spares.csv; then \
	  echo "spare_map offered a spare in use"; exit 1; fi
	@echo "spare_map refused the dead row of a spare in use and listed the dead gate"

# Spare map after the ECO, with the dead gates
ECO_SPARE_MAP_DB ?= $(ECO_FLOORPLAN_DB)
ECO_SPARE_MAP_TABLE ?= $(ECO_FLOORPLAN_TABLE)
ECO_SPARE_MAP ?= $(ECO_DIR)/views/$(DESIGN)_spares.csv
eco-spare-map:
	@mkdir -p $(dir $(ECO_SPARE_MAP))
	$(SPARE_MAP) $(ECO_SPARE_MAP_DB) $(ECO_SPARE_MAP) --used $(ECO_SPARE_MAP_TABLE)
