# HAND-OFF VIEWS
# Copied or written from the final databases, the partition views and the sign-off runs that make
# signoff leaves in build/, without running the flow again. HANDOFF_SIGNOFF and the FLAT_ inputs can
# point at another run's outputs.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_COMMIT ?= $(shell git rev-parse HEAD)$(if $(shell git status --porcelain -- rtl constraints flow),-modified)
HANDOFF_WAY := $(HANDOFF)/gather_way
HANDOFF_TOP := $(HANDOFF)/gather_splitter
HANDOFF_FLAT := $(HANDOFF)/flat

.PHONY: handoff

# PARTITION
HANDOFF_COPIES := \
  $(HANDOFF_WAY)/gather_way.gds=$(WAY_RESULTS)/6_final.gds \
  $(HANDOFF_WAY)/gather_way.lef=$(WAY_VIEWS)/gather_way.lef \
  $(HANDOFF_WAY)/gather_way.v=$(WAY_RESULTS)/6_final.v \
  $(foreach corner,slow typ fast,$(HANDOFF_WAY)/gather_way_$(corner).lib=$(WAY_VIEWS)/gather_way_$(corner).lib)

# TOP
HANDOFF_COPIES += $(HANDOFF_TOP)/gather_splitter.v=$(TOP_RESULTS)/6_final.v

# PARASITICS AND CONSTRAINTS
# Sign-off extracts each corner and writes the constraints of each mode as it read them. The port
# budgets there count from a register picked at each corner, so the SDC is handed off by corner too.
# The partition's run also times TT, for its clock slew.
HANDOFF_CORNERS_gather_way := slow=SS typ=TT fast=FF
HANDOFF_CORNERS_gather_splitter := slow=SS fast=FF
HANDOFF_COPIES += $(foreach level,gather_way gather_splitter,$(foreach corner,$(HANDOFF_CORNERS_$(level)), \
  $(HANDOFF)/$(level)/$(level)_$(firstword $(subst =, ,$(corner))).spef=$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(lastword $(subst =, ,$(corner))).spef \
  $(foreach mode,func shift, \
    $(HANDOFF)/$(level)/$(level)_$(mode)_$(firstword $(subst =, ,$(corner))).sdc=$(HANDOFF_SIGNOFF)/$(level)/timing/$(mode)/$(lastword $(subst =, ,$(corner)))/effective.sdc)))

# FLAT RESULT
# The reports of the project's own flat checks (make signoff-timing), in functional and shift mode
# at SS and FF. Clock arrivals are taken in functional mode, where the whole tree runs.
HANDOFF_COPIES += \
  $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach kind,setup hold, \
    $(HANDOFF_FLAT)/timing_$(mode)_$(corner).$(kind).rpt=$(FLAT_WORK)/flat_timing/$(mode)_$(corner).$(kind).rpt))) \
  $(foreach corner,slow fast,$(HANDOFF_FLAT)/clock_arrivals_$(corner).txt=$(FLAT_WORK)/arrivals/$(corner).txt) \
  $(foreach check,flat_timing flat_clock model_insertion,$(HANDOFF_FLAT)/$(check).txt=$(FLAT_WORK)/$(check).txt)

HANDOFF_TARGETS := $(foreach pair,$(HANDOFF_COPIES),$(firstword $(subst =, ,$(pair))))
$(foreach pair,$(HANDOFF_COPIES),$(eval $(firstword $(subst =, ,$(pair))): $(lastword $(subst =, ,$(pair)))))

$(HANDOFF_TARGETS):
	@mkdir -p $(@D)
	cp $< $@

# The Liberty models state their clock insertion in a file beside each, written in the same session.
HANDOFF_INSERTION := $(foreach corner,slow typ fast,$(HANDOFF_WAY)/gather_way_$(corner).insertion)

$(HANDOFF_WAY)/gather_way_%.insertion: $(WAY_VIEWS)/gather_way_%.lib
	@mkdir -p $(@D)
	grep -q "from 6_final.odb at the $* corner" $(WAY_VIEWS)/gather_way_$*.insertion
	cp $(WAY_VIEWS)/gather_way_$*.insertion $@

# The top's GDS holds the partition's layout, merged in by the flow (ADDITIONAL_GDS).
$(HANDOFF_TOP)/gather_splitter.gds: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	$(PYTHON) -c "import sys; data = open(sys.argv[1], 'rb').read(); \
	  sys.exit(0 if b'\x06\x06gather_way' in data else 'no gather_way structure in ' + sys.argv[1])" $<
	cp $< $@

# The assembly's netlist is both levels' final netlists in one file, and its SPEF joins the parts that
# the flat checks read, each partition net once for every copy.
$(HANDOFF_FLAT)/gather_splitter_flat.v: $(FLAT_WAY_NETLIST) $(FLAT_TOP_NETLIST)
	@mkdir -p $(@D)
	cat $^ > $@

$(HANDOFF_FLAT)/gather_splitter_flat.spef: $(FLAT_WORK)/parasitics/stitched.json flow/handoff/flat_spef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/flat_spef.py --parts $(FLAT_WORK)/parasitics --top-spef $(FLAT_TOP_SPEF) \
	  --way-spef $(FLAT_WAY_SPEF) --output $@

$(FLAT_WORK)/%:
	@echo "$@ is missing: run make signoff-timing first"
	@false

# PIN ORDER
# Each level's pin script writes the order beside its results. A database built before the scripts
# did is given it by its pin script alone, run on the input of pin placement in a session of its own.
$(WAY_RESULTS)/gather_way_pins.txt:
	$(ORFS_WAY) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/common/pin_order.tcl RUN_LOG_NAME_STEM=pin_order \
	  PIN_ORDER_SOURCE=3_1_place_gp_skip_io

$(TOP_RESULTS)/gather_splitter_pins.txt:
	$(ORFS_TOP) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/common/pin_order.tcl RUN_LOG_NAME_STEM=pin_order \
	  PIN_ORDER_SOURCE=3_1_place_gp_skip_io

PIN_CHECK = openroad -python -exit checks/floorplan_check.py --odb $(word 2,$^) --pins $< > $@.partial 2>&1 \
  || (cat $@.partial; false)

$(HANDOFF_WAY)/pin_check.txt: $(WAY_RESULTS)/gather_way_pins.txt $(WAY_RESULTS)/6_final.odb checks/floorplan_check.py
	@mkdir -p $(@D)
	$(PIN_CHECK)
	mv $@.partial $@
	cp $< $(@D)/gather_way_pins.txt

$(HANDOFF_TOP)/pin_check.txt: $(TOP_RESULTS)/gather_splitter_pins.txt $(TOP_RESULTS)/6_final.odb checks/floorplan_check.py
	@mkdir -p $(@D)
	$(PIN_CHECK)
	mv $@.partial $@
	cp $< $(@D)/gather_splitter_pins.txt

# LISTING
handoff: $(HANDOFF_TARGETS) $(HANDOFF_INSERTION) $(HANDOFF_TOP)/gather_splitter.gds $(HANDOFF_FLAT)/gather_splitter_flat.v \
  $(HANDOFF_FLAT)/gather_splitter_flat.spef $(HANDOFF_WAY)/pin_check.txt $(HANDOFF_TOP)/pin_check.txt
	$(PYTHON) flow/handoff/listing.py --folder $(HANDOFF) --commit $(HANDOFF_COMMIT) \
	  --signoff $(HANDOFF_SIGNOFF)/gather_way --database $(WAY_RESULTS)/6_final.odb \
	  --signoff $(HANDOFF_SIGNOFF)/gather_splitter --database $(TOP_RESULTS)/6_final.odb
