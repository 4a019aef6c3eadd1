SCAN_WAY_NETLIST ?= $(WAY_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_WORK ?= $(BUILD)/scan
SCAN_NETLISTS = --way $(SCAN_WAY_NETLIST) --top $(SCAN_TOP_NETLIST) --flow-home $(FLOW_HOME)

.PHONY: scan-shift four-state

# SCAN SHIFT
scan-shift:
	TMPDIR=/tmp $(PYTHON) checks/scan_shift.py $(SCAN_NETLISTS) --out $(SCAN_WORK)/shift

# FOUR-STATE RESET
four-state:
	TMPDIR=/tmp $(PYTHON) checks/four_state.py $(SCAN_NETLISTS) --out $(SCAN_WORK)/four_state

# PLACED NETLISTS
# Both checks can run before routing on a netlist written from a placed database, for example
# make scan-shift SCAN_WAY_NETLIST=build/scan/gather_way_placed.v. Tap cells have no signal pin
# and no model, so they are left out as the flow leaves them out of its final netlist.
$(SCAN_WORK)/%_placed.v: $(WORK)/results/asap7/%/base/3_place.odb
	mkdir -p $(@D)
	printf '%s\n' 'read_db $<' 'set physical {}' \
	  'foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] {' \
	  '  set signals [lsearch -all [lmap mterm [$$master getMTerms] {$$mterm getSigType}] SIGNAL]' \
	  '  if {$$signals eq ""} { lappend physical [$$master getName] } } }' \
	  'write_verilog -remove_cells $$physical $@' > $(@D)/write_$*.tcl
	openroad -threads 1 -no_init -exit $(@D)/write_$*.tcl
