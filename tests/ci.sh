#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf $out
mkdir -p $out
placed=build/wde/global_legal.odb
compact_placed=build/wde-compact/global_legal.odb
steps="model fp_units function lane_clocks lane_clocks_bad bench_lanes6 bench_lanes7 synth floorplan global early floorplan_check floorplan_check_bad
  compact_synth compact_floorplan compact_global compact_early compact_floorplan_check"

# Each step leaves its verdict in its own file, because some run side by side.
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" > $out/$name.result
  else
    { echo "FAIL  $name ($((SECONDS - start)) s), log $log"; tail -n 20 "$log"; } > $out/$name.result
    return 1
  fi
}

start=$SECONDS

# function checks on 4 cores, beside the flow
{
  step model python3 model/test_model.py
  step fp_units python3 tests/fp_units/check_fp.py
  step function signoff run signoff/wde.toml --only lock,design,bench,coverage,mutants -j 4 --out $out/function
  step lane_clocks make lane-clocks
  step lane_clocks_bad make lane-clocks-bad
  step bench_lanes6 make bench-lanes BENCH_LANES=6
  step bench_lanes7 make bench-lanes BENCH_LANES=7
} &
function_checks=$!

# the compact variant's flow and checks, beside release 1.0's
{
  if step compact_synth make synth VARIANT=compact && step compact_floorplan make floorplan VARIANT=compact \
    && step compact_global make global VARIANT=compact; then
    step compact_early signoff run signoff/wde.toml --early $compact_placed -j 2 --out $out/compact_early \
      -D suffix=-compact -D a_build=build/wde-compact -D b_build=build/wde_b-compact &
    step compact_floorplan_check make check-floorplan VARIANT=compact CHECK_PLACED=$compact_placed
    wait
  fi
} &
compact_flow=$!

# flow through global placement on 6 cores, then its checks on the same cores
if step synth make synth && step floorplan make floorplan && step global make global; then
  step early signoff run signoff/wde.toml --early $placed -j 4 --out $out/early &
  early=$!
  step floorplan_check make check-floorplan CHECK_PLACED=$placed &
  floorplan_check=$!
  step floorplan_check_bad make check-floorplan-bad CHECK_PLACED=$placed &
  floorplan_check_bad=$!
  wait $early $floorplan_check $floorplan_check_bad
fi
wait $function_checks $compact_flow

for name in $steps; do
  [ -f $out/$name.result ] || echo "FAIL  $name (not run, an earlier flow step failed)" > $out/$name.result
  cat $out/$name.result
done
failed=$(grep -l "^FAIL" $out/*.result | wc -l)
echo "$(( $(wc -w <<< "$steps") - failed )) passed, $failed failed, $((SECONDS - start)) s"
[ $failed -eq 0 ]
