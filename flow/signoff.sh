#!/bin/bash
# Every step runs even when an earlier one fails, and the script fails at the end if any step failed.
set -o pipefail

build=build/wde
threads=${THREADS:-4}
python=${PYTHON:-python3}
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

# own checks
step scan_shift $python tests/scan/scan_shift.py --netlist $build/final.v --out $build/scan_shift
step four_state $python tests/four_state/four_state.py --netlist $build/final.v --out $build/four_state
step clock_slew bash flow/clock_slew.sh
step cell_mix bash flow/cell_mix.sh
step guard_bands bash flow/guard_bands.sh

if [ ${#failed[@]} -gt 0 ]; then
  echo "make signoff: failed: ${failed[*]}"
  exit 1
fi
echo "make signoff: every step passed"
