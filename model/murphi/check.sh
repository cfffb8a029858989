#!/bin/bash
# Runs the Murphi models of the write mirror with rumur.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL model: $tool not found (the models need the Debian package rumur)"
    exit 1
  fi
done

passed=0
failed=0

# check RUN MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error message on which the run must stop.
check() {
  local run=$1 model=$2 expect=$3
  shift 3
  local source=$build/$run.m
  local log=$build/$run.log

  { echo "-- made by model/murphi/check.sh from $model for the run $run"; cat "$here/$model"; } > "$source"
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    if ! grep -q "^  $constant: " "$source"; then
      echo "FAIL $run: $model has no constant $constant"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
  done

  if ! rumur --threads 4 --pack-state off --deadlock-detection off --output "$build/$run.c" "$source" > "$log" 2>&1 \
     || ! cc -O2 -mcx16 -pthread -o "$build/$run" "$build/$run.c" >> "$log" 2>&1; then
    echo "FAIL $run: model did not build, see $log"
    failed=$((failed + 1))
    return
  fi

  local status=0
  timeout 300 "$build/$run" > "$log" 2>&1 || status=$?
  local result
  result=$(grep -oE '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$log" | tail -1)

  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $run: $result"
      passed=$((passed + 1))
    else
      echo "FAIL $run: exit $status, see $log"
      grep -A2 'error trace for' "$log" | tail -1
      failed=$((failed + 1))
    fi
  else
    if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -qF "$expect" "$log"; then
      echo "PASS $run: stops on '$expect' as it must"
      passed=$((passed + 1))
    else
      echo "FAIL $run: exit $status without the error '$expect'"
      failed=$((failed + 1))
    fi
  fi
}

# message model
check messages_all_faults mwd_messages.m pass RING_ENTRIES=1 READS=1
check messages_two_reads mwd_messages.m pass RING_ENTRIES=1 READS=2 MODE_CHANGES=false
check messages_two_reads_modes mwd_messages.m pass RING_ENTRIES=1 READS=2 CORRUPTION=false
check messages_two_writes mwd_messages.m pass RING_ENTRIES=2 READS=1 MODE_CHANGES=false
check messages_two_writes_modes mwd_messages.m pass RING_ENTRIES=2 READS=1 CORRUPTION=false

# scoreboard pipeline
check scoreboard_one_credit mwd_scoreboard.m pass CREDITS=1
check scoreboard_two_acks mwd_scoreboard.m pass CREDITS=2 ENABLE_CHANGE_LIMIT=2

# The rules as first written must fail, or the checks above prove nothing.
check messages_window_at_issue mwd_messages.m 'invariant "local copy holds the last write when idle" failed' \
  RING_ENTRIES=1 READS=1 WINDOW_FROM_SLOT=false
check scoreboard_old_enable mwd_scoreboard.m 'invariant "mirror copies only while mirroring is on" failed' \
  CREDITS=1 ALLOCATE_WITH_NEW_ENABLE=false

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
