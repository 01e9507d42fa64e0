#!/bin/bash
# Every step runs even when an earlier one fails, and the script fails at the end if any step failed that
# signoff/pending does not list. The installed sign-off of each stepping and the own checks read the final layouts
# and write apart, so they run side by side.
set -o pipefail

build=${BUILD_DIR:-build/wde}
threads=${THREADS:-4}
mkdir -p $build/logs

step() {
  local name=$1
  shift
  if "$@" > $build/logs/signoff_$name.log 2>&1; then
    echo "$name: $(tail -n 1 $build/logs/signoff_$name.log)"
  else
    echo "$name: FAILED, $(tail -n 1 $build/logs/signoff_$name.log)"
    return 1
  fi
}

# available memory every 5 s while the step runs; the lowest reading is printed at the end
memory_log=$build/logs/signoff_memory.txt
: > $memory_log
while true; do
  echo "$(date +%T) $(awk '/MemAvailable/ { print int($2 / 1024) }' /proc/meminfo)" >> $memory_log
  sleep 5
done &
sampler=$!

# installed sign-off of both steppings
declare -A installed
for config in wde wde_b; do
  echo "signoff $config: running, log in $build/logs/signoff_$config.log"
  step $config signoff run signoff/$config.toml -j $threads ${SIGNOFF_VARS:-} ${SIGNOFF_ARGS:-} > $build/logs/signoff_steps_$config.txt &
  installed[$config]=$!
done

# own checks, each followed by its run on a broken copy, which must be rejected
own_failed=()
for name in scan_shift scan_shift_bad four_state four_state_bad clock_slew clock_slew_bad cell_mix cell_mix_bad \
  guard_bands guard_bands_bad eco_b_check eco_b_check_bad clock_slew_b lane_clocks lane_clocks_bad row_time; do
  echo "$name: running, log in $build/logs/signoff_$name.log"
  step $name make --no-print-directory ${name//_/-} || own_failed+=($name)
done

# an own check that fails and is a key of signoff/pending is open, as the installed command treats its own list
failed=()
open=()
for name in "${own_failed[@]}"; do
  if grep -q "^$name " signoff/pending; then
    open+=($name)
  else
    failed+=($name)
  fi
done
for config in wde wde_b; do
  wait ${installed[$config]} || failed=($config "${failed[@]}")
  cat $build/logs/signoff_steps_$config.txt
done

kill $sampler
lowest=$(sort -n -k2 $memory_log | head -n 1)
echo "make signoff: lowest available memory ${lowest#* } MB at ${lowest%% *}, threads $threads"

if [ ${#failed[@]} -gt 0 ]; then
  echo "make signoff: failed: ${failed[*]}${open:+, and open (signoff/pending): ${open[*]}}"
  exit 1
fi
if [ ${#open[@]} -gt 0 ]; then
  echo "make signoff: open, not signed off: ${open[*]} failed and each is listed in signoff/pending; every other step passed"
  exit 0
fi
echo "make signoff: every step passed"
