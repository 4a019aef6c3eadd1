#!/bin/sh
# Usage: tests/unit/run.sh [build folder], from the repository root.
set -eu

out=${1:-build/unit}
mkdir -p "$out"
command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }

common="--binary --timing -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -j 2 -Irtl rtl/gather_pkg.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv"
status=0

run() {
  name=$1
  shift
  log="$out/$name.log"
  if verilator $common "$@" --Mdir "$out/$name" -o sim > "$out/$name.build.log" 2>&1 && "$out/$name/sim" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    grep -v '^- ' "$log"
  else
    cat "$out/$name.build.log" "$log" 2>/dev/null | tail -20
    echo "FAIL: $name"
    status=1
  fi
}

run beat_merge rtl/beat_merge.sv tests/unit/beat_merge_tb.sv --top-module beat_merge_tb
run token_router rtl/token_router.sv tests/unit/token_router_tb.sv --top-module token_router_tb
run stride_walker_8 -GCONTEXTS=8 rtl/stride_walker.sv tests/unit/stride_walker_tb.sv --top-module stride_walker_tb
run stride_walker_32 -GCONTEXTS=32 rtl/stride_walker.sv tests/unit/stride_walker_tb.sv --top-module stride_walker_tb

exit $status
