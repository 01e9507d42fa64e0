#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
openroad=${OPENROAD:-openroad}
: "${CHECK_DB:?CHECK_DB is not set}"
: "${REPORT_DIR:?REPORT_DIR is not set}"
export CHECK_DB CHECK_SPEF=${CHECK_SPEF:-} CHECK_PARASITICS=${CHECK_PARASITICS:-}
for input in "$CHECK_DB" $CHECK_SPEF; do
  [ -s "$input" ] || { echo "clock_slew FAIL: $input is missing or empty"; exit 1; }
done
mkdir -p "$REPORT_DIR"

# Each corner and mode runs in a session of its own, because with several corners loaded the values mix.
sessions=()
pids=()
for mode in func shift; do
  for corner in slow typical fast; do
    name=clock_slew_${mode}_$corner
    rm -f "$REPORT_DIR/$name.txt"
    CHECK_MODE=$mode CHECK_CORNER=$corner SDC_FILE=$root/constraints/wde_$mode.sdc \
      CHECK_REPORT=$REPORT_DIR/$name.txt THREADS=1 \
      timeout 3600 "$openroad" -no_init -threads 1 -exit "$root/flow/clock_slew.tcl" > "$REPORT_DIR/$name.log" 2>&1 &
    sessions+=("$name")
    pids+=($!)
  done
done

failed=0
for index in "${!pids[@]}"; do
  name=${sessions[$index]}
  wait "${pids[$index]}" || failed=1
  if [ -s "$REPORT_DIR/$name.txt" ]; then
    tail -n 1 "$REPORT_DIR/$name.txt"
  else
    failed=1
    tail -n 20 "$REPORT_DIR/$name.log"
    echo "clock_slew FAIL $name: no report, see $REPORT_DIR/$name.log"
  fi
done

if [ $failed -ne 0 ]; then
  echo "clock_slew FAIL"
  exit 1
fi
echo "clock_slew PASS"
