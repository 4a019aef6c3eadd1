#!/bin/sh
# Usage: tests/unit/run.sh [build folder], from the repository root.
set -eu

out=${1:-build/unit}
mkdir -p "$out"
command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }

# UNIT_GROUPS picks some of: merge router walker way way_reset way_directed token_holders
groups=" ${UNIT_GROUPS:-merge router walker way way_reset way_directed token_holders} "
wanted() {
  case "$groups" in
    *" $1 "*) return 0 ;;
  esac
  return 1
}

common="--binary --timing -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -j 2 -Irtl -Itests/unit rtl/gather_pkg.sv tests/unit/models/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv"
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

if wanted merge; then
  run beat_merge rtl/beat_merge.sv tests/unit/beat_merge_tb.sv --top-module beat_merge_tb
fi
if wanted router; then
  run token_router rtl/token_router.sv tests/unit/token_router_tb.sv --top-module token_router_tb
fi
if wanted walker; then
  run stride_walker_8 -GCONTEXTS=8 rtl/stride_walker.sv tests/unit/stride_walker_tb.sv --top-module stride_walker_tb
  run stride_walker_32 -GCONTEXTS=32 rtl/stride_walker.sv tests/unit/stride_walker_tb.sv --top-module stride_walker_tb
fi

# GATHER WAY
# The partition's C++ is split and built at -O1 under an 8 GB limit per
# process, because one unsplit compile of it once took 42 GB.
if wanted way; then
  way_files="rtl/rob_ram.sv rtl/frag_table_ram.sv rtl/frag_intake.sv rtl/axi_read_master.sv rtl/frag_table.sv rtl/reorder_buffer.sv rtl/delivery.sv rtl/gather_way.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x28.sv tests/unit/gather_way_tb.sv"
  way_seeds=${WAY_SEEDS:-60}
  if (ulimit -v 8388608 && verilator $common -Wno-INITIALDLY --timescale 1ns/1ps --output-split 20000 --output-split-cfuncs 1000 -CFLAGS -O1 $way_files --top-module gather_way_tb --Mdir "$out/gather_way" -o sim) > "$out/gather_way.build.log" 2>&1; then
    failed=0
    for seed in $(seq 1 "$way_seeds"); do
      log="$out/gather_way.$seed.log"
      if ! "$out/gather_way/sim" +seed="$seed" > "$log" 2>&1 || grep -q 'BENCH FAIL' "$log" || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
        grep 'BENCH FAIL' "$log" | head -5
        echo "FAIL: gather_way seed $seed"
        failed=$((failed + 1))
      fi
    done
    if [ "$failed" -eq 0 ]; then
      grep -v '^- ' "$out/gather_way.1.log"
      echo "gather_way: $way_seeds seeds passed"
    else
      status=1
    fi
  else
    tail -20 "$out/gather_way.build.log"
    echo "FAIL: gather_way build"
    status=1
  fi
fi

# TOKEN HOLDERS
# The top-level bench with a checker bound inside the design, which the sign-off bench may not
# do: every token has exactly one holder in every cycle of the token race tests. It is built at
# -O0 in two groups, because at -O1 the bench's main process alone took 15 minutes to compile;
# each run then takes a few seconds.
if wanted token_holders; then
  top_files=$(python3 -c "import json; d = json.load(open('designs/gather_splitter.json')); print(' '.join(d['files'] + d['bench']['files']))")
  if (ulimit -v 8388608 && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 2 --output-groups 2 --output-split-cfuncs 1000 -CFLAGS -O0 -Irtl -Itb tests/unit/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x28.sv $top_files tests/unit/token_holder_check.sv --top-module gather_splitter_tb --Mdir "$out/token_holders" -o sim) > "$out/token_holders.build.log" 2>&1; then
    for test in "five_tokens +expect_handed=5" "frag_token_race +expect_race" "short_bursts" "mixed"; do
      name=${test%% *}
      log="$out/token_holders.$name.log"
      if "$out/token_holders/sim" +test=$test > "$log" 2>&1 && ! grep -q 'BENCH FAIL' "$log" && grep -q '^BENCH PASS' "$log"; then
        grep '^token holders' "$log" | sed "s/^/$name: /"
      else
        grep 'BENCH FAIL' "$log" | head -5
        echo "FAIL: token holders $name"
        status=1
      fi
    done
  else
    tail -20 "$out/token_holders.build.log"
    echo "FAIL: token holders build"
    status=1
  fi
fi

# WAY RESET ENTRY
# arvalid and rready must be low from cycle 1 of the way's own reset, with a request reaching the AR
# register in cycle 0.
if wanted way_reset; then
  reset_files="rtl/rob_ram.sv rtl/frag_table_ram.sv rtl/frag_intake.sv rtl/axi_read_master.sv rtl/frag_table.sv rtl/reorder_buffer.sv rtl/delivery.sv rtl/gather_way.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x28.sv tests/unit/way_reset_tb.sv"
  if (ulimit -v 8388608 && verilator $common -Wno-INITIALDLY --timescale 1ns/1ps --output-split 20000 --output-split-cfuncs 1000 -CFLAGS -O1 $reset_files --top-module way_reset_tb --Mdir "$out/way_reset" -o sim) > "$out/way_reset.build.log" 2>&1; then
    log="$out/way_reset.log"
    if "$out/way_reset/sim" > "$log" 2>&1 && grep -q 'WAY RESET PASS' "$log" && ! grep -q 'WAY RESET FAIL' "$log"; then
      echo "way_reset: arvalid and rready low from cycle 1 of reset"
    else
      grep 'WAY RESET FAIL' "$log" | head -3
      tail -3 "$log"
      echo "FAIL: way_reset"
      status=1
    fi
  else
    tail -20 "$out/way_reset.build.log"
    echo "FAIL: way_reset build"
    status=1
  fi
fi

# WAY DIRECTED CASES
# The way's round robin at every pair of lane offsets and with random answer cycles and late second
# beats, held to the fairness bound of the interface. The table port case, where a stream of intake
# writes once kept a list head's table read off its bank for 15 cycles, must push the head's beat 4
# cycles after its R handshake: at R offsets 9 to 15 (beat 2 due when it comes back), and with +early
# at R offsets 1 to 16 and stream offsets -8 to 2, from the capture in the promotion cycle on. An R
# handshake two or more cycles before the promotion is left out, since beat 1 of the source is then
# still inside the block and beat 2 is not due. load_burst promotes 7 to 11 heads four in every six
# cycles while a stream writes in each promotion cycle, and holds the last head's due beat to 4.
if wanted way_directed; then
  directed_files="rtl/rob_ram.sv rtl/frag_table_ram.sv rtl/frag_intake.sv rtl/axi_read_master.sv rtl/frag_table.sv rtl/reorder_buffer.sv rtl/delivery.sv rtl/gather_way.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x28.sv tests/unit/way_directed_tb.sv"
  if (ulimit -v 8388608 && verilator $common -Wno-INITIALDLY --timescale 1ns/1ps --output-split 20000 --output-split-cfuncs 1000 -CFLAGS -O1 $directed_files --top-module way_directed_tb --Mdir "$out/way_directed" -o sim) > "$out/way_directed.build.log" 2>&1; then
    log="$out/way_directed.log"
    : > "$log"
    runs=0
    failed=0
    directed() {
      runs=$((runs + 1))
      if ! "$out/way_directed/sim" "$@" > "$out/way_directed.run.log" 2>&1 || grep -q 'DIRECTED FAIL' "$out/way_directed.run.log" || ! grep -q '^DIRECTED PASS' "$out/way_directed.run.log"; then
        echo "FAIL: way_directed $*"
        grep 'DIRECTED FAIL' "$out/way_directed.run.log" | head -3
        failed=$((failed + 1))
      fi
      grep -v '^- ' "$out/way_directed.run.log" >> "$log"
    }
    for lane_20 in $(seq 0 15); do
      for lane_5 in $(seq 0 15); do
        directed +mode=round_robin +d_offset="$lane_20" +a_offset="$lane_5"
      done
    done
    rr_seeds=${RR_SEEDS:-60}
    for seed in $(seq 1 "$rr_seeds"); do
      directed +mode=rr_random +seed="$seed"
    done
    for offset in $(seq 9 15); do
      directed +mode=table_port +r_offset="$offset"
    done
    for stream in $(seq -8 2); do
      for offset in $(seq 1 16); do
        directed +mode=table_port +r_offset="$offset" +stream_offset="$stream" +early
      done
    done
    for pool in $(seq 7 11); do
      directed +mode=load_burst +pool="$pool"
    done
    grep 'round_robin d_offset 2 a_offset 7: most' "$log"
    grep 'table_port r_offset 9:.*cycles after' "$log" | head -1
    shared=$(grep -c 'table_port .*: [1-9][0-9]* cycles with a head load beside an intake write' "$log" || true)
    counts=$(grep 'table_port r_offset .*, on the beat_ pins in cycle' "$log" | sed 's/.*, \([0-9-]*\) cycles after its R handshake/\1/' | sort -u | tr '\n' ' ')
    echo "table_port: $shared runs with a head load beside an intake write, beat 2 on the beat_ pins after ${counts}cycles"
    grep '^load_burst pool 11: .*cycles after' "$log"
    twice=$(grep -c '^rr_random seed .*: most.* by [0-9]* [2-9]+' "$log" || true)
    grep '^rr_random seed .* late second' "$log" | awk -v seeds="$rr_seeds" -v twice="$twice" '
      $4 > late { late = $4 }
      $18 > beyond { beyond = $18 }
      END { print "rr_random: " seeds " seeds, at most " late " late second beats in one wait, round robin passes beyond them at most " beyond ", " twice " seeds in which one source passed another more than once" }'
    echo "way_directed: $((runs - failed)) of $runs runs passed"
    if [ "$failed" -ne 0 ]; then
      status=1
    fi
  else
    tail -20 "$out/way_directed.build.log"
    echo "FAIL: way_directed build"
    status=1
  fi
fi

exit $status
