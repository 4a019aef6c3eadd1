# OWN CHECKS ON FAULT CASES
# Each case in tests/cases/faults damages one input, and its check must fail with the line that names
# the damage. check-faults needs no routed database: the scan shift and four-state checks read the
# netlist written from the partition's placed database, and the unit benches (the token-holder check
# among them) and the model test run on patched copies of the sources. check-faults-routed needs the
# final netlists and SPEFs of both levels, and signoff-physical-faults the final databases.
FAULT_WORK ?= $(BUILD)/faults
FAULT_WAY_NETLIST ?= $(SCAN_WORK)/gather_way_placed.v
FAULT_CASES := tests/cases/faults

# RTL patches for the unit benches: patch, unit group, failing line
UNIT_FAULTS := \
  "kept_token|token_holders|BENCH FAIL token holders cycle .* holders" \
  "late_token_lanes|way|BENCH FAIL cycle .* token on lane .* after release was not used" \
  "rready_after_idle|way|BENCH FAIL cycle .* first R beat after release .* not taken" \
  "one_bank_credit|way|BENCH FAIL cycle .* frag_credit 1, expected 0" \
  "shared_table_bank|way_directed|DIRECTED FAIL cycle .* head load of slot .* and intake write of slot .* in one table bank" \
  "skipped_expect|merge|.*%Fatal: .* out of order or wrong" \
  "token_with_record|router|.*%Fatal: .* frag_token for a token already held" \
  "swapped_hash|walker|.*%Fatal: .* fragment sent to the wrong way"

.PHONY: check-faults check-faults-routed check-floorplan-fault

# The CI floorplan check on the placed partition with a tenth of its core taken off, read with the
# pending list as CI reads it.
FAULT_WAY_PLACED ?= $(WAY_RESULTS)/3_3_place_gp.odb

check-floorplan-fault: $(FAULT_WAY_PLACED)
	@mkdir -p $(FAULT_WORK)
	openroad -python -exit $(FAULT_CASES)/shrink_core.py $(FAULT_WAY_PLACED) $(FAULT_WORK)/shrunk_core.odb
	@openroad -python -exit checks/floorplan_check.py --odb $(FAULT_WORK)/shrunk_core.odb \
	  --config flow/gather_way/config.mk --pending signoff/pending > $(FAULT_WORK)/shrunk_core.txt 2>&1; \
	code=$$?; \
	if [ $$code -ne 0 ] && grep -q "^FAIL utilization" $(FAULT_WORK)/shrunk_core.txt; then \
	  echo "fault caught by the floorplan check: shrunk_core: $$(grep -m1 '^FAIL utilization' $(FAULT_WORK)/shrunk_core.txt)"; \
	else \
	  echo "fault missed by the floorplan check: shrunk_core exited $$code, see $(FAULT_WORK)/shrunk_core.txt"; exit 1; \
	fi

check-faults: $(FAULT_WAY_NETLIST) $(BUILD)/venv/bin/pytest check-floorplan-fault
	@mkdir -p $(FAULT_WORK)
	$(PYTHON) $(FAULT_CASES)/break_scan_chain.py $(FAULT_WAY_NETLIST) $(FAULT_WORK)/broken_chain.v --mode break
	$(PYTHON) $(FAULT_CASES)/break_scan_chain.py $(FAULT_WAY_NETLIST) $(FAULT_WORK)/inverted_chain.v --mode invert
	$(PYTHON) $(FAULT_CASES)/scan_chain_order.py $(FAULT_WAY_NETLIST) $(FAULT_WORK)/unbalanced_chains.v --mode balance
	$(PYTHON) $(FAULT_CASES)/scan_chain_order.py $(FAULT_WAY_NETLIST) $(FAULT_WORK)/joined_chains.v --mode count
	$(PYTHON) $(FAULT_CASES)/unreset_control_flop.py $(FAULT_WAY_NETLIST) $(FAULT_WORK)/unreset_flop.v
	for case in $(UNIT_FAULTS); do \
	  name=$${case%%|*}; \
	  rm -rf $(FAULT_WORK)/$$name && mkdir -p $(FAULT_WORK)/$$name && \
	  cp -r rtl tb tests designs $(FAULT_WORK)/$$name/ && \
	  patch -d $(FAULT_WORK)/$$name -p1 --quiet < $(FAULT_CASES)/$$name.patch || exit 1; \
	done
	rm -rf $(FAULT_WORK)/short_model_hash && mkdir -p $(FAULT_WORK)/short_model_hash
	cp -r model tests $(FAULT_WORK)/short_model_hash/
	patch -d $(FAULT_WORK)/short_model_hash -p1 --quiet < $(FAULT_CASES)/short_model_hash.patch
	@status=0; \
	for fault in "scan_shift --way $(FAULT_WORK)/broken_chain.v|FAIL gather_way chain .*reaches nothing" \
	             "scan_shift --way $(FAULT_WORK)/inverted_chain.v|FAIL gather_way chain .* odd number of inverters" \
	             "scan_shift --way $(FAULT_WORK)/unbalanced_chains.v|FAIL gather_way chains of .* differ by more than" \
	             "scan_shift --way $(FAULT_WORK)/joined_chains.v|FAIL gather_way .* chains traced" \
	             "four_state --way $(FAULT_WORK)/unreset_flop.v|FAIL gather_way beat_valid"; do \
	  arguments=$${fault%%|*}; expected=$${fault#*|}; check=$${arguments%% *}; \
	  name=$$(basename $${arguments##* } .v); \
	  TMPDIR=/tmp $(PYTHON) checks/$$check.py --level gather_way $${arguments#* } --flow-home $(FLOW_HOME) \
	    --out $(FAULT_WORK)/$$name > $(FAULT_WORK)/$$name.txt 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -q "^$$expected" $(FAULT_WORK)/$$name.txt; then \
	    echo "fault caught by $$check: $$name: $$(grep -m1 "^$$expected" $(FAULT_WORK)/$$name.txt)"; \
	  else \
	    echo "fault missed by $$check: $$name exited $$code without '$$expected', see $(FAULT_WORK)/$$name.txt"; status=1; \
	  fi; \
	done; \
	for case in $(UNIT_FAULTS); do \
	  name=$${case%%|*}; rest=$${case#*|}; group=$${rest%%|*}; expected=$${rest#*|}; \
	  (cd $(FAULT_WORK)/$$name && UNIT_GROUPS=$$group WAY_SEEDS=1 bash tests/unit/run.sh build/unit) \
	    > $(FAULT_WORK)/$$name.txt 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -q "^$$expected" $(FAULT_WORK)/$$name.txt; then \
	    echo "fault caught by the $$group unit bench: $$name: $$(grep -m1 "^$$expected" $(FAULT_WORK)/$$name.txt)"; \
	  else \
	    echo "fault missed by the $$group unit bench: $$name exited $$code, see $(FAULT_WORK)/$$name.txt"; status=1; \
	  fi; \
	done; \
	(cd $(FAULT_WORK)/short_model_hash && $(BUILD)/venv/bin/pytest -q tests/test_model.py) \
	  > $(FAULT_WORK)/short_model_hash.txt 2>&1; \
	code=$$?; \
	if [ $$code -ne 0 ] && grep -q "^FAILED tests/test_model.py::test_way_hash" $(FAULT_WORK)/short_model_hash.txt; then \
	  echo "fault caught by the model test: short_model_hash: $$(grep -m1 "^FAILED" $(FAULT_WORK)/short_model_hash.txt)"; \
	else \
	  echo "fault missed by the model test: short_model_hash exited $$code, see $(FAULT_WORK)/short_model_hash.txt"; status=1; \
	fi; \
	exit $$status

# The flat checks on damaged copies of the final netlists and SPEFs. Each case names the check that
# must fail and the line, in that check's output, that shows the damage: the clean assembly already
# fails flat setup, so a failure alone proves nothing.
FLAT_FAULTS ?= \
  "boundary-spef|flat_timing|failed: .* loaded nets without parasitics" \
  "data-delay|flat_timing|-[0-9.]+ +func slow +.*-> u_way0/frag_valid_q" \
  "clock-delay|flat_clock|failed: clock skew" \
  "sram-clock-delay|model_insertion|failed: .* sram .* insertion is .* off the view's"

check-faults-routed:
	@mkdir -p $(FAULT_WORK)/flat
	@status=0; \
	for fault in $(FLAT_FAULTS); do \
	  name=$${fault%%|*}; rest=$${fault#*|}; check=$${rest%%|*}; expected=$${rest#*|}; \
	  if ! $(PYTHON) $(FAULT_CASES)/flat_timing_faults.py $$name --way-netlist $(FLAT_WAY_NETLIST) \
	    --way-spef $(FLAT_WAY_SPEF) --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	    --out $(FAULT_WORK)/flat/$$name > $(FAULT_WORK)/flat/$$name.inputs 2>&1; then \
	    echo "fault case $$name could not be built, see $(FAULT_WORK)/flat/$$name.inputs"; status=1; continue; \
	  fi; \
	  inputs=$$(tail -1 $(FAULT_WORK)/flat/$$name.inputs); \
	  extra=; [ $$check = model_insertion ] && extra="--views $(FLAT_VIEWS) --view-source $(FLAT_VIEW_SOURCE)"; \
	  FLOW_HOME=$(FLOW_HOME) $(PYTHON) checks/signoff/$$check.py $$inputs $$extra --sessions $(OWN_SESSIONS) \
	    --threads $(OWN_THREADS) --work $(FAULT_WORK)/flat/$$name > $(FAULT_WORK)/flat/$$name.txt 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -Eq -- "$$expected" $(FAULT_WORK)/flat/$$name.txt; then \
	    echo "fault caught by $$check: $$name: $$(grep -Em1 -- "$$expected" $(FAULT_WORK)/flat/$$name.txt)"; \
	  else \
	    echo "fault missed by $$check: $$name exited $$code without '$$expected', see $(FAULT_WORK)/flat/$$name.txt"; status=1; \
	  fi; \
	done; \
	exit $$status

# HAND-OFF LISTING
# make handoff lists the views only if each level's sign-off run read the final database that is
# handed off. A copy of the partition's database with one byte appended must be refused.
HANDOFF_FAULT_WORK ?= $(FAULT_WORK)/handoff
HANDOFF_FAULT_DATABASE ?= $(WAY_RESULTS)/6_final.odb

.PHONY: check-faults-handoff

check-faults-handoff:
	@mkdir -p $(HANDOFF_FAULT_WORK)/views $(HANDOFF_FAULT_WORK)/gather_way/changed
	cp $(HANDOFF_FAULT_DATABASE) $(HANDOFF_FAULT_WORK)/gather_way/changed/6_final.odb
	printf x >> $(HANDOFF_FAULT_WORK)/gather_way/changed/6_final.odb
	echo view > $(HANDOFF_FAULT_WORK)/views/view.txt
	@$(PYTHON) flow/handoff/listing.py --folder $(HANDOFF_FAULT_WORK)/views --commit fault \
	  --signoff $(HANDOFF_SIGNOFF)/gather_way --database $(HANDOFF_FAULT_WORK)/gather_way/changed/6_final.odb \
	  > $(HANDOFF_FAULT_WORK)/listing.txt 2>&1; \
	code=$$?; \
	if [ $$code -ne 0 ] && grep -q "did not read" $(HANDOFF_FAULT_WORK)/listing.txt; then \
	  echo "fault caught by the hand-off listing: changed database: $$(grep -m1 "did not read" $(HANDOFF_FAULT_WORK)/listing.txt)"; \
	else \
	  echo "fault missed by the hand-off listing: changed database exited $$code, see $(HANDOFF_FAULT_WORK)/listing.txt"; exit 1; \
	fi
