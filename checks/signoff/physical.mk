# OWN PHYSICAL SIGN-OFF
# Utilization is judged on the partition's floorplan database, the rest on the final databases and
# on sign-off's power of each instance. All three checks run even when one fails.
PHYSICAL_WORK ?= $(BUILD)/own_signoff/physical
PHYSICAL_WAY_ODB ?= $(WAY_RESULTS)/6_final.odb
PHYSICAL_WAY_FLOORPLAN ?= $(WAY_RESULTS)/2_floorplan.odb
PHYSICAL_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
PHYSICAL_WAY_POWER ?= $(BUILD)/signoff/gather_way/power/instances.tsv
PHYSICAL_TOP_POWER ?= $(BUILD)/signoff/gather_splitter/power/instances.tsv
PHYSICAL_SOURCES ?= signoff/gather_splitter_bumps.toml
PHYSICAL_ODBS = --way-odb $(PHYSICAL_WAY_ODB) --top-odb $(PHYSICAL_TOP_ODB)
PHYSICAL_POWER = --way-power $(PHYSICAL_WAY_POWER) --top-power $(PHYSICAL_TOP_POWER) --sources $(PHYSICAL_SOURCES)
PHYSICAL_FAULTS := $(PHYSICAL_WORK)/faults

.PHONY: signoff-physical signoff-physical-faults

signoff-physical:
	@status=0; \
	$(PYTHON) checks/signoff/area_share.py $(PHYSICAL_ODBS) --work $(PHYSICAL_WORK) || status=1; \
	$(PYTHON) checks/signoff/floorplan.py $(PHYSICAL_ODBS) --way-floorplan-odb $(PHYSICAL_WAY_FLOORPLAN) \
	  --work $(PHYSICAL_WORK) || status=1; \
	$(PYTHON) checks/signoff/ir_sum.py $(PHYSICAL_ODBS) $(PHYSICAL_POWER) --work $(PHYSICAL_WORK) || status=1; \
	exit $$status

# FAULTS
# Each damaged database must make its check fail on the figure that the damage moves.
signoff-physical-faults:
	@mkdir -p $(PHYSICAL_FAULTS)
	openroad -python -exit tests/cases/faults/hold_share.py $(PHYSICAL_WAY_ODB) $(PHYSICAL_FAULTS)/hold_share.odb
	openroad -python -exit tests/cases/faults/slvt_share.py $(PHYSICAL_WAY_ODB) $(PHYSICAL_FAULTS)/slvt_share.odb
	openroad -python -exit tests/cases/faults/moved_partition.py $(PHYSICAL_TOP_ODB) $(PHYSICAL_FAULTS)/moved_partition.odb
	openroad -python -exit tests/cases/faults/cut_straps.py $(PHYSICAL_TOP_ODB) $(PHYSICAL_FAULTS)/cut_straps.odb
	@status=0; \
	for fault in "area_share $(PHYSICAL_ODBS) --way-odb $(PHYSICAL_FAULTS)/hold_share.odb|flat hold share" \
	             "area_share $(PHYSICAL_ODBS) --way-odb $(PHYSICAL_FAULTS)/slvt_share.odb|gather_way SLVT share" \
	             "floorplan $(PHYSICAL_ODBS) --way-floorplan-odb $(PHYSICAL_WAY_FLOORPLAN) --top-odb $(PHYSICAL_FAULTS)/moved_partition.odb|channel west pair" \
	             "ir_sum $(PHYSICAL_ODBS) $(PHYSICAL_POWER) --top-odb $(PHYSICAL_FAULTS)/cut_straps.odb|VDD sum of the levels"; do \
	  arguments=$${fault%%|*}; figure=$${fault#*|}; check=$${arguments%% *}; \
	  $(PYTHON) checks/signoff/$$check.py $${arguments#* } --work $(PHYSICAL_FAULTS) > $(PHYSICAL_FAULTS)/$$check.txt 2>&1; \
	  if grep -q "^  failed: $$figure" $(PHYSICAL_FAULTS)/$$check.txt; then \
	    echo "fault caught by $$check: $$figure"; \
	  else \
	    echo "fault missed by $$check: no failure on $$figure, see $(PHYSICAL_FAULTS)/$$check.txt"; status=1; \
	  fi; \
	done; \
	exit $$status
