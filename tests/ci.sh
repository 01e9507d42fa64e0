#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
out=build/ci
mkdir -p $out

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), log $log"
    tail -n 20 "$log"
  fi
}


step model python3 model/test_model.py
step fp_units python3 tests/fp_units/check_fp.py
step function signoff run signoff/wde.toml --only lock,design,bench,coverage,mutants --out $out/function
step place make place
step early signoff run signoff/wde.toml --early build/wde/place.odb --out $out/early
step floorplan make check-floorplan
step floorplan_bad make check-floorplan-bad

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
