#!/usr/bin/env bash
# Runs the landing checks in order, prints one line per check and a closing count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/test

run_check() {
  local name=$1
  shift
  local log=build/test/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^figures:" "$log" | sed 's/^/    /' || true
}

run_check model python3 model/test_model.py
run_check xsim scripts/xsim.sh
run_check function signoff run signoff/bre.toml --only lock,design,bench,coverage,mutants -j 4 --out build/test/function
run_check place make -f flow/Makefile place FLOW_RUN=build/flow
run_check floorplan make -f flow/Makefile check FLOW_RUN=build/flow
run_check scansim scripts/scansim.sh build/flow/placed.odb
run_check early signoff run signoff/bre.toml --early build/flow/placed.odb --out build/test/early

echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
