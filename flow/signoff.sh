#!/bin/bash
# Every step runs even when an earlier one fails, and the script fails at the end if any step failed.
set -o pipefail

build=build/wde
threads=${THREADS:-4}
mkdir -p $build/logs
failed=()

step() {
  local name=$1
  shift
  echo "$name: running, log in $build/logs/signoff_$name.log"
  if "$@" > $build/logs/signoff_$name.log 2>&1; then
    echo "$name: $(tail -n 1 $build/logs/signoff_$name.log)"
  else
    echo "$name: FAILED, $(tail -n 1 $build/logs/signoff_$name.log)"
    failed+=($name)
  fi
}

# installed sign-off
step signoff signoff run signoff/wde.toml -j $threads

# own checks, each followed by its run on a broken copy, which must be rejected
make=(make --no-print-directory)
step scan_shift "${make[@]}" scan-shift
step scan_shift_bad "${make[@]}" scan-shift-bad
step four_state "${make[@]}" four-state
step four_state_bad "${make[@]}" four-state-bad
step clock_slew "${make[@]}" clock-slew
step clock_slew_bad "${make[@]}" clock-slew-bad
step cell_mix "${make[@]}" cell-mix
step cell_mix_bad "${make[@]}" cell-mix-bad
step guard_bands "${make[@]}" guard-bands
step guard_bands_bad "${make[@]}" guard-bands-bad

if [ ${#failed[@]} -gt 0 ]; then
  echo "make signoff: failed: ${failed[*]}"
  exit 1
fi
echo "make signoff: every step passed"
