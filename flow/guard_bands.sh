#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
openroad=${OPENROAD:-openroad}
: "${CHECK_DB:?CHECK_DB is not set}"
: "${REPORT_DIR:?REPORT_DIR is not set}"
export CHECK_DB CHECK_SPEF=${CHECK_SPEF:-} CHECK_PARASITICS=${CHECK_PARASITICS:-}
for input in "$CHECK_DB" $CHECK_SPEF; do
  [ -s "$input" ] || { echo "guard_bands FAIL: $input is missing or empty"; exit 1; }
done
mkdir -p "$REPORT_DIR"

# one session a corner, so that neither corner's values mix into the other's
sessions=()
pids=()
for corner in slow fast; do
  name=guard_bands_func_$corner
  rm -f "$REPORT_DIR/$name.txt"
  CHECK_CORNER=$corner SDC_FILE=$root/constraints/wde_func.sdc CHECK_REPORT=$REPORT_DIR/$name.txt THREADS=1 \
    timeout 3600 "$openroad" -no_init -threads 1 -exit "$root/flow/guard_bands.tcl" > "$REPORT_DIR/$name.log" 2>&1 &
  sessions+=("$name")
  pids+=($!)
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
    echo "guard_bands FAIL $name: no report, see $REPORT_DIR/$name.log"
  fi
done

if [ $failed -ne 0 ]; then
  echo "guard_bands FAIL: the measurement did not run"
  exit 1
fi
