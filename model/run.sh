#!/bin/bash
set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
out=$(cd "$source_dir/.." && pwd)/build/model
threads=${MODEL_THREADS:-2}
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (rumur is the Debian package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$out"
: > "$out/summary.txt"

names=()
models=()
expects=()
settings=()

# EXPECT is "pass", or the name of the property whose failure the run must show
add() {
  names+=("$1")
  models+=("$2")
  expects+=("$3")
  settings+=("${*:4}")
}

# message model
add messages_traffic messages pass RESETS=0 MBIST_RUNS=0 FLASH_ERRORS=1
add messages_reset messages pass RESETS=2 MBIST_RUNS=0 FLASH_ERRORS=0
add messages_mbist messages pass WRITES=2 RESETS=1 MBIST_RUNS=1 FLASH_ERRORS=1
add messages_grant_one_reset messages pass RESETS=1 MBIST_RUNS=0 FLASH_ERRORS=0 CHANNEL=CHANNEL_BEFORE_GRANT
add messages_grant_two_resets messages "slice credits held by the channel" \
  RESETS=2 MBIST_RUNS=0 FLASH_ERRORS=0 CHANNEL=CHANNEL_BEFORE_GRANT
add messages_no_cancel messages "slice credits held by the channel" \
  RESETS=2 MBIST_RUNS=0 FLASH_ERRORS=0 CHANNEL=CHANNEL_NONE
add messages_no_cancel_one_reset messages "no read beside a program of its unit" \
  RESETS=1 MBIST_RUNS=0 FLASH_ERRORS=0 CHANNEL=CHANNEL_NONE
add messages_no_generation messages 'liveness property "writes complete" violated' \
  WRITES=2 RESETS=1 MBIST_RUNS=0 FLASH_ERRORS=0 GENERATION_ANNOUNCED=false
add messages_init_unmarked messages "program event for an entry that is not closed" \
  RESETS=0 MBIST_RUNS=0 FLASH_ERRORS=0 INIT_MARKED=false
add messages_no_entry_tag messages "bank held by its entry" \
  RESETS=0 MBIST_RUNS=0 FLASH_ERRORS=0 ENTRY_IN_TAG=false
add messages_mark_all messages "host sector marked by a flash error" \
  RESETS=0 MBIST_RUNS=0 FLASH_ERRORS=1 MARK_ONLY_INVALID=false
add messages_close_at_once messages 'liveness property "writes complete" violated' \
  WRITES=2 RESETS=0 MBIST_RUNS=1 FLASH_ERRORS=0 CLOSE_AT_BOUNDARY=false
add messages_toggle_kept messages "mbist start without a request" \
  WRITES=1 RESETS=1 MBIST_RUNS=1 FLASH_ERRORS=0 TOGGLE_RESET_BY_RST=false
add messages_toggle_trst messages "mbist start without a request" \
  WRITES=1 RESETS=0 MBIST_RUNS=1 FLASH_ERRORS=0 TOGGLE_RESET_BY_TRST=true

# pipeline model
add pipeline_close_slot pipeline pass
add pipeline_close_lane pipeline pass CLOSE_SLOT=false
add pipeline_slice_ends_fill pipeline "host sector for a bank that is not filling" TABLE_CLOSES=false

build() {
  local name=$1 model=$2
  shift 2
  local source=$out/$name.m

  cp "$source_dir/$model.m" "$source"
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    sed -i "s/^  $key: .*;\$/  $key: $value;/" "$source"
    if [ "$(grep -c "^  $key: $value;\$" "$source")" != 1 ]; then
      echo "constant $key not found in $model.m" > "$out/$name.unbuilt"
      return
    fi
  done
  if ! rumur --quiet --threads "$threads" --deadlock-detection off --pack-state off \
         --set-capacity 268435456 --output "$out/$name.c" "$source" > "$out/$name.unbuilt" 2>&1 \
     || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$out/$name.unbuilt" 2>&1; then
    return
  fi
  rm -f "$out/$name.unbuilt"
}

# builds, two at a time
for i in "${!names[@]}"; do
  rm -f "$out/${names[$i]}" "$out/${names[$i]}.trace"
  while [ "$(jobs -r | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  build "${names[$i]}" "${models[$i]}" ${settings[$i]} &
done
wait

passed=0
failed=0
declare -A model_milliseconds

for i in "${!names[@]}"; do
  name=${names[$i]}
  model=${models[$i]}
  expect=${expects[$i]}
  log=$out/$name.log
  states=0
  seconds=0.0

  if [ -e "$out/$name.unbuilt" ]; then
    result="FAIL (does not build: $(head -1 "$out/$name.unbuilt"))"
  else
    start=$(date +%s%N)
    timeout "$limit" "$out/$name" > "$log" 2>&1
    status=$?
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    seconds=$(printf "%d.%d" $((milliseconds / 1000)) $((milliseconds % 1000 / 100)))
    model_milliseconds[$model]=$((${model_milliseconds[$model]:-0} + milliseconds))
    states=$(grep -o "[0-9]* states, [0-9]* rules fired" "$log" | tail -1 | cut -d' ' -f1)

    if [ "$status" = 124 ]; then
      result="FAIL (over $limit s)"
    elif [ "$expect" = pass ]; then
      if [ "$status" = 0 ] && grep -q "No error found" "$log"; then
        result=pass
      else
        result="FAIL ($(grep -m1 -E "failed|violated|not hit" "$log" | sed 's/^[[:space:]]*//'))"
      fi
    elif [ "$status" != 0 ] && grep -q -F "$expect" "$log"; then
      result="fails as expected"
      awk '/^Startstate/ { keep = 1 } keep && /fired\.$/' "$log" > "$out/$name.trace"
    else
      result="FAIL (expected: $expect)"
    fi
  fi

  case $result in
    FAIL*) failed=$((failed + 1)) ;;
    *) passed=$((passed + 1)) ;;
  esac
  printf "%-30s %10s states %6s s  %s\n" "$name" "${states:-0}" "$seconds" "$result" | tee -a "$out/summary.txt"
done

for model in "${!model_milliseconds[@]}"; do
  total=$((model_milliseconds[$model] / 1000))
  echo "$model: $total s of checking" | tee -a "$out/summary.txt"
  if [ "$total" -ge "$limit" ]; then
    echo "model: $model takes over $limit s" >&2
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed" | tee -a "$out/summary.txt"
[ "$failed" = 0 ]
