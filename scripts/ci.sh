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

# placed setup slack of a level from its placement log, against the listed misses
placed_slack() {
  local level=$1
  local wns
  wns=$(awk '/^wns max/ {print $3}' "build/pnr/$level/3_place.log" | tail -n 1)
  [ -n "$wns" ] || { echo "no slack line in the placement log"; return 1; }
  echo "placed setup WNS of $level: $wns ns"
  awk -v wns="$wns" 'BEGIN { exit !(wns >= 0) }'
}

# the bench under sign-off runs beside the flow
make bench-merge_top > "$log/bench-merge_top.log" 2>&1 &
bench_top=$!

step synth make synth
step place-merge_slice make place-merge_slice views-merge_slice
step place-merge_top make place-merge_top
step slack-merge_slice placed_slack merge_slice
step slack-merge_top placed_slack merge_top
step check-floorplan make check-floorplan
step early-merge_slice make early-merge_slice
step early-merge_top make early-merge_top
step eqcheck make eqcheck

echo "== bench-merge_top"
if wait "$bench_top"; then
  passed=$((passed + 1))
  echo "pass bench-merge_top"
else
  failed=$((failed + 1))
  failures+=(bench-merge_top)
  echo "FAIL bench-merge_top"
fi
tail -n 30 "$log/bench-merge_top.log"
step bench-merge_slice make bench-merge_slice
tail -n 12 "$log/bench-merge_slice.log"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
