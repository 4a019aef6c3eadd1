#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/model
# --slow adds the variants that pass, which explore the whole state space
slow=0
if [[ ${1:-} == --slow ]]; then
  slow=1
fi

for tool in rumur gcc timeout; do
  command -v "$tool" > /dev/null || { echo "model: $tool not found (apt-get install rumur gcc)" >&2; exit 1; }
done

rm -rf "$build"
mkdir -p "$build"

# VERIFY ONE RUN
# verify NAME MODEL EXPECT DEADLOCK [CONSTANT=VALUE ...]
# EXPECT is 'pass', or text that the first error of a failing run must contain.
verify() {
  local name=$1 model=$2 expect=$3 deadlock=$4
  shift 4
  local source=$build/$name.m
  cp "$here/$model.m" "$source"
  for setting in "$@"; do
    local key=${setting%%=*}
    local value=${setting#*=}
    if ! grep -q -E "^  $key : " "$source"; then
      echo "$name: $model.m has no constant $key" >&2
      return 1
    fi
    sed -i -E "s/^(  $key : )[^;]*;/\1$value;/" "$source"
  done

  rumur --threads 2 --deadlock-detection "$deadlock" --pack-state off \
    --set-capacity 1073741824 --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1
  gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  local start=$SECONDS
  local status=0
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  local elapsed=$((SECONDS - start))
  grep -E '^(Startstate|Rule) ' "$build/$name.log" > "$build/$name.trace" || true

  local explored
  explored=$(grep -m1 -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" || true)
  local states=${explored%% states*}
  states=${states//[[:space:]]/}
  local rules
  rules=$(sed -E 's/.* states, ([0-9]+) rules.*/\1/' <<< "$explored")

  local error
  error=$(grep -m1 -E 'invariant .* failed|Assertion failed|liveness property .* violated|deadlock|cover .* not hit' "$build/$name.log" || true)
  error=$(sed -E 's/^[[:space:]]+//; s/^.*Assertion failed: [^:]*:[^ ]* /assertion /' <<< "$error")

  if [[ $status -eq 124 ]]; then
    echo "$name: not finished in 300 s" >&2
    return 1
  fi
  if [[ -z $explored ]]; then
    echo "$name: no result in $build/$name.log (exit $status)" >&2
    return 1
  fi
  printf '%-34s %-6s %9s states %10s rules %4s s  %s\n' "$name" \
    "$([[ -z $error ]] && echo pass || echo fail)" "$states" "$rules" "$elapsed" "$error" >> "$build/summary.txt"

  if [[ $expect == pass ]]; then
    if [[ -n $error ]] || ! grep -q 'No error found' "$build/$name.log"; then
      echo "$name: expected to pass, got: ${error:-exit $status}" >&2
      return 1
    fi
  elif [[ -z $error || $error != *"$expect"* ]]; then
    echo "$name: expected a failure with '$expect', got: ${error:-none}" >&2
    return 1
  fi
  total_states=$((total_states + states))
  total_seconds=$((total_seconds + elapsed))
  runs=$((runs + 1))
}

# MESSAGES MODEL
total_states=0
total_seconds=0
runs=0
router="SOURCES=1 WAYS=3 FRAGS=4 CONTEXTS=3"
pair="WAYS=2"
verify messages_router messages pass stuck $router
verify messages_crossing messages pass stuck
verify messages_pair messages pass stuck $pair
verify messages_tight messages pass stuck WAYS=2 SLOTS=1 QUEUE=2 FRAGS=3
base_states=$total_states
base_seconds=$total_seconds
base_runs=$runs

verify messages_no_record messages deadlock stuck $router ROUTER_RECORD=false TARGETS=false
verify messages_record_any_first messages deadlock stuck $router RECORD_AFTER_PARK=false TARGETS=false
verify messages_hold_as_written messages deadlock stuck $router TOKEN_PAST_RECORD=true TARGETS=false
verify messages_record_while_parking messages deadlock stuck $router RECORD_WHILE_PARKING=true TARGETS=false
verify messages_no_hold messages deadlock stuck $router WALKER_HOLD=0 TARGETS=false
verify messages_token_at_first messages deadlock stuck $pair KEEP_TOKEN_UNTIL_SECOND=false TARGETS=false
verify messages_second_not_next messages deadlock stuck $pair SECOND_BEAT_NEXT=false TARGETS=false
verify messages_strict_second messages 'no source blocked' stuck $pair OTHERS_WHILE_WAITING=false TARGETS=false
variants=$((runs - base_runs))
if [[ $slow -eq 1 ]]; then
  verify messages_hold_every messages pass stuck $router WALKER_HOLD=2 TARGETS=false
  verify messages_first_one_credit messages pass stuck $pair FIRST_NEEDS_TWO=false TARGETS=false
  verify messages_no_reserve messages pass stuck $pair RESERVE_SECOND=false TARGETS=false
fi
echo "messages: PASS, $base_runs sizes, $base_states states in $base_seconds s; $variants variants fail as expected"

# DELIVERY MODEL
total_states=0
total_seconds=0
runs=0
verify delivery delivery pass off
verify delivery_small_inbuf delivery pass off INBUF=2 FIRST_SCENARIO=3 TARGETS=1
base_states=$total_states
base_seconds=$total_seconds
base_runs=$runs

verify delivery_first_one_credit delivery 'beat pushed before' off FIRST_NEEDS_TWO=false TARGETS=0
verify delivery_token_at_first delivery 'beat pushed before' off KEEP_TOKEN_UNTIL_SECOND=false TARGETS=0
verify delivery_strict_second delivery 'no source blocked' off OTHERS_WHILE_WAITING=false TARGETS=0
verify delivery_no_bypass delivery 'beat pushed before' off BYPASS=false TARGETS=0
verify delivery_edge_park delivery 'every burst returned' off LEVEL_PARK=false TARGETS=0
verify delivery_one_lane delivery 'two tokens for one tok_in_' off LANE_PER_SENDER=false TARGETS=0
variants=$((runs - base_runs))
if [[ $slow -eq 1 ]]; then
  verify delivery_second_not_next delivery pass off SECOND_BEAT_NEXT=false TARGETS=0
  verify delivery_write_wins delivery pass off READ_WINS=false TARGETS=0
  verify delivery_no_reserve delivery pass off RESERVE_SECOND=false TARGETS=0
  verify delivery_first_one_credit_in_order delivery pass off FIRST_NEEDS_TWO=false PUSH_ORDER=false TARGETS=0
  verify delivery_no_bypass_in_order delivery pass off BYPASS=false PUSH_ORDER=false TARGETS=0
fi
echo "delivery: PASS, $base_runs sizes, $base_states states in $base_seconds s; $variants variants fail as expected"
