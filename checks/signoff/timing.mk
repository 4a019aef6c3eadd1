# FLAT SIGN-OFF
# Flat timing, clock insertion and model insertion of the four-copy assembly, from the final netlists
# and SPEFs of both levels and the partition's views. The checks run one after another, and the target
# fails if any of them fails or cannot run.
FLAT_WORK ?= $(BUILD)/own_signoff/timing
FLAT_WAY_NETLIST ?= $(WAY_RESULTS)/6_final.v
FLAT_WAY_SPEF ?= $(WAY_RESULTS)/6_final.spef
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_VIEWS ?= $(WAY_VIEWS)
FLAT_VIEW_SOURCE ?= 6_final
OWN_SESSIONS ?= 2
OWN_THREADS ?= 2
FLAT_INPUTS = --way-netlist $(FLAT_WAY_NETLIST) --way-spef $(FLAT_WAY_SPEF) \
  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
  --sessions $(OWN_SESSIONS) --threads $(OWN_THREADS) --work $(FLAT_WORK)

.PHONY: signoff-timing signoff-budgets flat-estimate

signoff-timing:
	@mkdir -p $(FLAT_WORK)
	@status=0; \
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) checks/signoff/flat_timing.py $(FLAT_INPUTS) > $(FLAT_WORK)/flat_timing.txt 2>&1 \
	  || status=1; \
	cat $(FLAT_WORK)/flat_timing.txt; \
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) checks/signoff/flat_clock.py $(FLAT_INPUTS) > $(FLAT_WORK)/flat_clock.txt 2>&1 \
	  || status=1; \
	cat $(FLAT_WORK)/flat_clock.txt; \
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) checks/signoff/model_insertion.py $(FLAT_INPUTS) --views $(FLAT_VIEWS) \
	  --view-source $(FLAT_VIEW_SOURCE) > $(FLAT_WORK)/model_insertion.txt 2>&1 || status=1; \
	cat $(FLAT_WORK)/model_insertion.txt; \
	exit $$status

# PORT BUDGETS
# The partition port budgets measured on the same flat assembly, one session at a time. This is a
# measurement for revising constraints/gather_way.sdc, so signoff-own does not run it.
BUDGET_THREADS ?= 4

signoff-budgets:
	@mkdir -p $(FLAT_WORK)/budgets
	@status=0; \
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) checks/signoff/flat_budgets.py $(FLAT_INPUTS) --sessions 1 \
	  --threads $(BUDGET_THREADS) > $(FLAT_WORK)/budgets/budgets.txt 2>&1 || status=1; \
	cat $(FLAT_WORK)/budgets/budgets.txt; \
	exit $$status

# STAND-IN INPUTS
# Netlists and placement-estimated SPEFs of placed levels, for trying the flat checks before routing:
# make flat-estimate, then make signoff-timing with FLAT_*_NETLIST and FLAT_*_SPEF set to
# $(FLAT_WORK)/estimate/LEVEL.v and .spef, and FLAT_VIEW_SOURCE to the views' stage.
FLAT_ESTIMATE_STAGE ?= 3_place

flat-estimate: $(FLAT_WORK)/estimate/gather_way.v $(FLAT_WORK)/estimate/gather_splitter.v

$(FLAT_WORK)/estimate/%.v: $(WORK)/results/asap7/%/base/$(FLAT_ESTIMATE_STAGE).odb checks/signoff/flat_estimate.tcl
	@mkdir -p $(@D)
	printf '%s\n' 'set odb $<' 'set prefix $(@D)/$*' 'source $(CURDIR)/checks/signoff/flat_estimate.tcl' > $(@D)/$*.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -threads 1 -no_init -no_splash -exit $(@D)/$*.tcl
