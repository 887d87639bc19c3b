#!/usr/bin/env bash
# one CI pass: sources and bench under sign-off, the flow at full size as far as it goes,
# the early sign-off checks, the floorplan check and equivalence; misses listed in signoff/pending are allowed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci

passed=0
failed=0
failures=()

pending_has() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name"
  elif pending_has "$name"; then
    passed=$((passed + 1))
    echo "pass $name (a listed miss in signoff/pending)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name"
    tail -n 25 "$log/$name.log"
  fi
}

# placed setup slack of a level, against the trial target of 5% of the period
placed_slack() {
  local level=$1
  local wns
  wns=$(awk '/^wns max/ {print $3}' "build/pnr/$level/3_place.log" | tail -n 1)
  [ -n "$wns" ] || { echo "no slack line in the placement log"; return 1; }
  echo "placed setup WNS of $level: $wns ns (target -0.38 ns)"
  awk -v wns="$wns" 'BEGIN { exit !(wns >= -0.38) }'
}

# routed level: no gcell edge over its adjusted capacity in any global route, no router or antenna violation,
# setup and hold met on extracted wires; the router names only the edges over, so the timing reports that follow
# the global route and its repair must be there too
routed() {
  local level=${1}
  local log=${2:-build/pnr/$level/5_route.log}
  local drc wns hold antenna routes overflow
  drc=$(awk '/DRT-0199/ {count = $NF; sub(/\.$/, "", count)} END {print count}' "$log")
  antenna=$(awk '/ANT-0002/ {count = $(NF - 2)} END {print count}' "$log")
  wns=$(awk '/^wns max/ {value = $3} END {print value}' "$log")
  hold=$(awk '/^worst slack min/ {value = $4} END {print value}' "$log")
  routes=$(grep -c '^wns max' "$log")
  overflow=$(awk '/GRT-9010/ {sum += $3} END {print sum + 0}' "$log")
  echo "routed $level: $routes timing reports, $overflow gcell edges over capacity, router violations $drc," \
    "antenna nets $antenna, setup WNS $wns ns, hold WNS $hold ns"
  [ -n "$drc" ] && [ -n "$antenna" ] && [ -n "$wns" ] && [ -n "$hold" ] && [ "$routes" -ge 2 ] \
    || { echo "a figure is missing from $log"; return 1; }
  awk -v drc="$drc" -v antenna="$antenna" -v wns="$wns" -v hold="$hold" -v overflow="$overflow" \
    'BEGIN { exit !(overflow == 0 && drc == 0 && antenna == 0 && wns >= 0 && hold >= 0) }'
}

# steps that run beside the flow, judged at the end
background_names=()
background_pids=()
background() {
  local name=$1
  shift
  "$@" > "$log/$name.log" 2>&1 &
  background_names+=("$name")
  background_pids+=($!)
}

collect() {
  local index name
  for index in "${!background_names[@]}"; do
    name=${background_names[$index]}
    echo "== $name"
    if wait "${background_pids[$index]}"; then
      passed=$((passed + 1))
      echo "pass $name"
    elif pending_has "$name"; then
      passed=$((passed + 1))
      echo "pass $name (a listed miss in signoff/pending)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL $name"
    fi
    tail -n 12 "$log/$name.log"
  done
}

# the bench and its mutants under sign-off, at both levels
background mutants-merge_top make mutants-merge_top SIGNOFF_JOBS=3
background mutants-merge_slice make mutants-merge_slice SIGNOFF_JOBS=3

step synth make synth
step flow-merge_slice make route-merge_slice gds-merge_slice views-merge_slice
step placed-merge_slice placed_slack merge_slice
step routed-merge_slice routed merge_slice
step flow-merge_top make route-merge_top gds-merge_top
step placed-merge_top placed_slack merge_top
step routed-merge_top routed merge_top
background check-antenna-strict make check-antenna-strict
background check-antenna-strict-case make check-antenna-strict-case
step check-floorplan make check-floorplan
step routing-margin make routing-margin
step routing-margin-case make routing-margin-case
step cell-area make cell-area
step gcell-usage make gcell-usage
step scan-shift-merge_slice make scan-shift-merge_slice
step scan-shift-merge_top make scan-shift-merge_top
step scan-shift-cases make scan-shift-cases
step four-state make four-state
step four-state-cases make four-state-cases
step sram-model-lockstep make sram-model-lockstep
step sram-model-lockstep-case make sram-model-lockstep-case
step sram-model-rules-case make sram-model-rules-case
step early-merge_slice make early-merge_slice
step early-merge_top make early-merge_top
step equivalence make equivalence
step equivalence-routed make equivalence-routed
step flat-timing make flat-timing
step flat-timing-cases make flat-timing-cases
step peak-power-cases make peak-power-cases

collect

# the project's own checks of the targets that sign-off does not measure, each also on its bad input
for name in $(make -s -f scripts/checks.mk own-check-names); do
  step "check-$name" make "check-$name" CHECK_HAZARD_LOG=build/signoff/merge_top-mutants/bench/run.test=hazard.log
done
step own-checks-cases make own-checks-cases
step handoff-case make handoff-case
step check-pin-list-case make check-pin-list-case
step fill-density-case make fill-density-case
step check-cell-area-case make check-cell-area-case
step check-gcell-usage-case make check-gcell-usage-case
step model-allowances-case make model-allowances-case

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
