#!/usr/bin/env bash
# Runs the landing checks one after another and counts them.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of build/ci/$name.log follow)"
    tail -25 "build/ci/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# A signoff verdict other than PASS, PARTIAL or OPEN fails the step, whatever the exit code. OPEN
# means that every failed item is a row of signoff/pending.
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff "$@" | tee /dev/stderr | tail -1 | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"' _ "$@"
}

# FUNCTION
step unit make unit
step model_test make model-test
signoff_step bench_top run signoff/gather_splitter.toml --only lock,design,bench,mutants --out build/signoff/ci_top
step coverage make coverage

# PARTITION THROUGH GLOBAL PLACEMENT
step way_flow make way-gp CORES=8
step floorplan_check openroad -python -exit checks/floorplan_check.py \
  --odb build/flow/results/asap7/gather_way/base/3_3_place_gp.odb --config flow/gather_way/config.mk \
  --pins build/flow/results/asap7/gather_way/base/gather_way_pins.txt --pending signoff/pending
signoff_step early_way run signoff/gather_way.toml --early build/flow/results/asap7/gather_way/base/3_3_place_gp.odb \
  --out build/signoff/ci_early_way

# TOP SYNTHESIS
step top_synth make top-synth CORES=8
signoff_step early_top run signoff/gather_splitter.toml --early build/flow/results/asap7/gather_splitter/base/1_2_yosys.v \
  --out build/signoff/ci_early_top

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
