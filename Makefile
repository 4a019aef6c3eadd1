FLOW_HOME ?= /opt/orfs/flow
CORES ?= 8
PYTHON ?= /usr/bin/python3
# The Python that has the klayout module.
PYTHON_EXE ?= python3
SIGNOFF ?= signoff

BUILD := $(CURDIR)/build
WORK := $(BUILD)/flow
WAY_RESULTS := $(WORK)/results/asap7/gather_way/base
TOP_RESULTS := $(WORK)/results/asap7/gather_splitter/base
WAY_VIEWS := $(WAY_RESULTS)/views

# ORFS is run serially: under the jobserver of a parallel make signoff, the top's floorplan stage
# was asked for 2_1_floorplan.sdc before the step that writes it (run of 2026-12-25 07:36).
ORFS = $(MAKE) -j1 -C $(FLOW_HOME)
ORFS_WAY = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/gather_way/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(CORES) FLOW_VARIANT=base
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/gather_splitter/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(CORES) FLOW_VARIANT=base WAY_VIEWS=$(WAY_VIEWS)
ORFS_TOP_PLACE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/gather_splitter/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(CORES) FLOW_VARIANT=base WAY_VIEWS=$(WAY_RESULTS)/views_ideal

.PHONY: all ci lint unit model-test model bench early way-synth way-gp way-place way-route way-eco way-views \
  way-route-views way-close top-route-early top-synth top-place top-route top-eco top-layout floorplan-check images images-routed images-gds signoff signoff-way signoff-top signoff-own clean

all: way-place top-place

.DELETE_ON_ERROR:

# FUNCTION
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module gather_splitter \
	  $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/gather_splitter.json'))['files']))") \
	  tests/unit/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x28.sv

unit:
	bash tests/unit/run.sh

$(BUILD)/venv/bin/pytest:
	$(PYTHON) -m venv $(BUILD)/venv
	$(BUILD)/venv/bin/pip install --quiet pytest

model-test: $(BUILD)/venv/bin/pytest
	$(BUILD)/venv/bin/pytest -q tests/test_model.py

# The ordering protocol models run outside CI.
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/protocol/run.sh

bench:
	$(SIGNOFF) run signoff/gather_splitter.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# Line and branch coverage over every bench run. What was missed is listed in build/coverage/coverage/uncovered.txt.
.PHONY: coverage
coverage:
	$(SIGNOFF) run signoff/gather_splitter.toml --only coverage -j 3 --out $(BUILD)/coverage

# PARTITION FLOW
way-synth:
	$(ORFS_WAY) synth

way-gp:
	$(ORFS_WAY) $(WAY_RESULTS)/3_3_place_gp.odb

way-place:
	$(ORFS_WAY) place

floorplan-check: way-place
	openroad -python -exit checks/floorplan_check.py --odb $(WAY_RESULTS)/3_place.odb \
	  --config flow/gather_way/config.mk --pins $(WAY_RESULTS)/gather_way_pins.txt --pending signoff/pending

way-route:
	$(ORFS_WAY) finish

# The last slew, setup and hold misses of a routed level are repaired on its extracted parasitics,
# and the whole level is routed again from its guides (flow/common/eco.tcl). The resizer reads the
# nets it touches without wire, so the misses that the route leaves are taken by threshold swaps
# that keep every wire (flow/common/vt_swap.tcl). A round that finds nothing to repair leaves the
# database as it is. Each final report extracts the parasitics that the next step reads.
# A round whose passes find nothing to change, with setup and hold met, leaves the file eco_stands
# (flow/common/eco.tcl): that round's reports and swap and the rounds after it are skipped.
define eco_round
	test -f $(3)/eco_stands || $(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=$(2)
	test -f $(3)/eco_stands || $(1) do-6_report
	test -f $(3)/eco_stands || $(1) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_swap.tcl RUN_LOG_NAME_STEM=$(2)_vt
	test -f $(3)/eco_stands || $(1) do-6_report
endef

# Each level takes three rounds.
way-eco:
	rm -f $(WAY_RESULTS)/eco_stands
	$(call eco_round,$(ORFS_WAY),6_eco,$(WAY_RESULTS))
	$(call eco_round,$(ORFS_WAY),6_eco_2,$(WAY_RESULTS))
	$(call eco_round,$(ORFS_WAY),6_eco_3,$(WAY_RESULTS))
	$(ORFS_WAY) do-6_report do-gds

# PARTITION VIEWS
# The top reads the partition as an abstract LEF and one Liberty model per corner, written from the
# final database, else from the clock tree stage or the latest placed one, or from global placement
# where that is all there is (as in CI).
WAY_VIEW_SOURCE ?= $(firstword $(foreach stage,6_final 4_cts 3_place 3_3_place_gp,\
  $(if $(wildcard $(WAY_RESULTS)/$(stage).odb),$(stage))))
WAY_VIEW_FILES := $(WAY_VIEWS)/gather_way.lef $(foreach corner,slow typ fast,$(WAY_VIEWS)/gather_way_$(corner).lib)
# The top's synthesis and placement read views written with an ideal clock, as the top's own clock
# is ideal until its tree is built.
WAY_PLACE_VIEWS := $(WAY_RESULTS)/views_ideal
WAY_PLACE_VIEW_FILES := $(WAY_PLACE_VIEWS)/gather_way.lef \
  $(foreach corner,slow typ fast,$(WAY_PLACE_VIEWS)/gather_way_$(corner).lib)
VIEW_CORES ?= 2

way-views:
	$(MAKE) -j3 $(WAY_VIEW_FILES)
	$(MAKE) -j3 $(WAY_PLACE_VIEW_FILES)

$(WAY_VIEWS)/gather_way_%.lib: $(WAY_RESULTS)/$(WAY_VIEW_SOURCE).odb flow/gather_way/views.tcl \
  constraints/gather_way.sdc constraints/gather_way_scan.sdc
	$(ORFS_WAY) NUM_CORES=$(VIEW_CORES) run RUN_SCRIPT=$(CURDIR)/flow/gather_way/views.tcl RUN_LOG_NAME_STEM=views_$* \
	  VIEW_CORNER=$* VIEW_SOURCE=$(WAY_VIEW_SOURCE)

$(WAY_PLACE_VIEWS)/gather_way_%.lib: $(WAY_RESULTS)/$(WAY_VIEW_SOURCE).odb flow/gather_way/views.tcl \
  constraints/gather_way.sdc constraints/gather_way_scan.sdc
	$(ORFS_WAY) NUM_CORES=$(VIEW_CORES) run RUN_SCRIPT=$(CURDIR)/flow/gather_way/views.tcl \
	  RUN_LOG_NAME_STEM=views_ideal_$* VIEW_CORNER=$* VIEW_SOURCE=$(WAY_VIEW_SOURCE) VIEW_CLOCK=ideal

$(WAY_PLACE_VIEWS)/gather_way.lef: $(WAY_PLACE_VIEWS)/gather_way_slow.lib
	test -f $@

$(WAY_RESULTS)/%.odb:
	@echo "$@ is missing: run make way-gp or make way-place first"
	@false

# The slow session writes the LEF as well.
$(WAY_VIEWS)/gather_way.lef: $(WAY_VIEWS)/gather_way_slow.lib
	test -f $@

# ROUTED PARTITION VIEWS
# While the partition's ECO rounds run, the top is laid out from views of the routed partition as it
# stood before them, and the top's own ECO rounds then read the final views. The ECO leaves the
# partition's pins and outline as they are.
WAY_ROUTE_VIEWS := $(WAY_RESULTS)/views_route
WAY_ROUTE_IDEAL_VIEWS := $(WAY_RESULTS)/views_route_ideal

way-route-views:
	cp $(WAY_RESULTS)/6_final.odb $(WAY_RESULTS)/6_route.odb
	cp $(WAY_RESULTS)/6_final.spef $(WAY_RESULTS)/6_route.spef
	cp $(WAY_RESULTS)/6_final.gds $(WAY_RESULTS)/6_route.gds
	$(MAKE) -j3 $(foreach corner,slow typ fast,$(WAY_ROUTE_VIEWS)/gather_way_$(corner).lib)
	$(MAKE) -j3 $(foreach corner,slow typ fast,$(WAY_ROUTE_IDEAL_VIEWS)/gather_way_$(corner).lib)

$(WAY_ROUTE_VIEWS)/gather_way_%.lib: $(WAY_RESULTS)/6_route.odb flow/gather_way/views.tcl \
  constraints/gather_way.sdc constraints/gather_way_scan.sdc
	$(ORFS_WAY) NUM_CORES=$(VIEW_CORES) run RUN_SCRIPT=$(CURDIR)/flow/gather_way/views.tcl \
	  RUN_LOG_NAME_STEM=views_route_$* VIEW_CORNER=$* VIEW_SOURCE=6_route VIEW_DIR=$(WAY_ROUTE_VIEWS)

$(WAY_ROUTE_IDEAL_VIEWS)/gather_way_%.lib: $(WAY_RESULTS)/6_route.odb flow/gather_way/views.tcl \
  constraints/gather_way.sdc constraints/gather_way_scan.sdc
	$(ORFS_WAY) NUM_CORES=$(VIEW_CORES) run RUN_SCRIPT=$(CURDIR)/flow/gather_way/views.tcl \
	  RUN_LOG_NAME_STEM=views_route_ideal_$* VIEW_CORNER=$* VIEW_SOURCE=6_route VIEW_CLOCK=ideal \
	  VIEW_DIR=$(WAY_ROUTE_IDEAL_VIEWS)

# The top's placement, tree and route on the routed partition's views, with its GDS as it stood.
top-route-early:
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/gather_splitter/config.mk WORK_HOME=$(WORK) \
	  NUM_CORES=$(CORES) FLOW_VARIANT=base WAY_VIEWS=$(WAY_ROUTE_IDEAL_VIEWS) \
	  WAY_GDS=$(WAY_RESULTS)/6_route.gds place
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/gather_splitter/config.mk WORK_HOME=$(WORK) \
	  NUM_CORES=$(CORES) FLOW_VARIANT=base WAY_VIEWS=$(WAY_ROUTE_VIEWS) \
	  WAY_GDS=$(WAY_RESULTS)/6_route.gds finish

# TOP FLOW
top-synth: way-views
	$(ORFS_TOP_PLACE) synth

top-place: way-views
	$(ORFS_TOP_PLACE) place

# From the tree on, the top reads the partition's propagated-clock views. The placed database is
# newer than those views, so the placement is not made again.
top-route: top-place
	$(ORFS_TOP) finish

top-eco:
	rm -f $(TOP_RESULTS)/eco_stands
	$(call eco_round,$(ORFS_TOP),6_eco,$(TOP_RESULTS))
	$(call eco_round,$(ORFS_TOP),6_eco_2,$(TOP_RESULTS))
	$(call eco_round,$(ORFS_TOP),6_eco_3,$(TOP_RESULTS))
	$(ORFS_TOP) do-gds

# LAYOUT PICTURES
# Small PNGs of the placed levels for runs/ and the README, units in colour.
IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_init -gui $(CURDIR)/flow/common/layout_image.tcl

images:
	IMAGE_ODB=$(WAY_RESULTS)/3_place.odb IMAGE_PNG=$(CURDIR)/runs/gather_way_placed.png IMAGE_PIXELS=400 \
	  IMAGE_GROUPS="u_delivery/* u_reorder_buffer/* u_frag_intake/* u_frag_table/*" $(IMAGE)
	IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_PNG=$(CURDIR)/runs/gather_splitter_placed.png IMAGE_PIXELS=600 \
	  IMAGE_GROUPS="u_stride_walker/* u_beat_merge/* u_token_router/* u_return_pipe/* u_cmd_intake/* u_ahb_registers/*" \
	  $(IMAGE)

images-routed:
	IMAGE_ODB=$(WAY_RESULTS)/6_final.odb IMAGE_PNG=$(CURDIR)/runs/gather_way_routed.png IMAGE_PIXELS=600 IMAGE_WIRES=1 \
	  IMAGE_GROUPS="u_delivery/* u_reorder_buffer/* u_frag_intake/* u_frag_table/*" $(IMAGE)
	IMAGE_ODB=$(TOP_RESULTS)/6_final.odb IMAGE_PNG=$(CURDIR)/runs/gather_splitter_routed.png IMAGE_PIXELS=900 IMAGE_WIRES=1 \
	  IMAGE_GROUPS="u_stride_walker/* u_beat_merge/* u_token_router/* u_return_pipe/* u_cmd_intake/* u_ahb_registers/*" \
	  $(IMAGE)

# The assembled top from its merged GDS, with the partitions' own layout inside, for the README.
images-gds:
	$(PYTHON_EXE) flow/common/gds_image.py $(TOP_RESULTS)/6_final.gds $(CURDIR)/runs/gather_splitter_gds.png 600

# CONSTRAINTS BEFORE ROUTING
early: way-place top-synth
	$(SIGNOFF) run signoff/gather_way.toml --early $(WAY_RESULTS)/3_place.odb --out $(BUILD)/signoff/early_way
	$(SIGNOFF) run signoff/gather_splitter.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/early_top

# SIGN-OFF
# Both levels from a clean checkout to GDS, the command on each level with every check, and the
# project's own scripts. The partition's sign-off runs beside the top's layout, and the top's beside
# the own timing and scan scripts; the own physical checks read the top's sign-off power. A level's
# run ends OPEN while misses stand in signoff/pending; make signoff fails if any part fails.
# The partition's ECO, views and sign-off run beside the top's layout to its first route; the top's
# ECO rounds then take every core. The router's output depends on its thread count, so the
# partition's rounds run at 14 threads, the count at which they were run and measured step by
# step; the two jobs then ask for more threads than 15 cores for part of the time.
SIGNOFF_CORES ?= 6
WAY_CLOSE_CORES ?= 14
TOP_EARLY_CORES ?= 9
TOP_ECO_CORES ?= 14
signoff: way-place
	$(MAKE) way-route
	$(MAKE) way-route-views
	status=0; \
	$(MAKE) -k -j2 way-close top-route-early CORES=$(TOP_EARLY_CORES) || status=1; \
	$(MAKE) top-eco CORES=$(TOP_ECO_CORES) || status=1; \
	$(MAKE) -k -j4 signoff-top scan-shift four-state signoff-timing || status=1; \
	$(MAKE) signoff-physical || status=1; \
	exit $$status

# The partition's ECO rounds, its final views and its sign-off, beside the top's early layout.
way-close:
	$(MAKE) way-eco CORES=$(WAY_CLOSE_CORES)
	$(MAKE) way-views WAY_VIEW_SOURCE=6_final
	$(MAKE) signoff-way SIGNOFF_CORES=$(WAY_CLOSE_CORES)

top-layout:
	$(MAKE) top-route
	$(MAKE) top-eco

signoff-way:
	$(SIGNOFF) run signoff/gather_way.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gather_way

signoff-top:
	$(SIGNOFF) run signoff/gather_splitter.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gather_splitter

signoff-own: scan-shift four-state signoff-timing signoff-physical

ci:
	bash checks/ci.sh

clean:
	rm -rf $(WORK) $(BUILD)/signoff $(BUILD)/venv

include checks/scan.mk checks/signoff/timing.mk checks/signoff/physical.mk checks/faults.mk flow/handoff.mk
