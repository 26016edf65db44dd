#!/usr/bin/env bash
# Full sign-off: rebuilds the base revision to GDS and the ECO revision on it,
# runs the sign-off command on each, then the project's own checks and the
# hand-off views of both. One line per check, a closing count, and exit 1 if
# any check failed.
set -u
cd "$(dirname "$0")/.."

run=${FLOW_RUN:-build/flow}
passed=0
failed=0
mkdir -p build/signoff_all

run_check() {
  local name=$1
  shift
  local log=build/signoff_all/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
  grep -E "^SIGNOFF|^figures:|^core |^limit |^ss_|^tt_|^ff_" "$log" | sed 's/^/    /' || true
}

# BASE REVISION
# Synthesis to GDS, then every group, mode and corner of the sign-off command.
run_check gds make -f flow/Makefile gds FLOW_RUN=$run
run_check signoff signoff run signoff/bre.toml -D run=$run --out build/signoff_all/bre

# ECO REVISION
# Both stages on the base's routed database. Each stage is judged against the
# database it started from, the overflow stage by default. The ECO bench in
# build/eco/tb is named by eco/design.json, so it is patched in first.
run_check eco make eco FLOW_RUN=$run
run_check eco-tb make eco-tb
run_check signoff-rounding signoff run signoff/bre-eco.toml -D run=$run -D eco=rounding --out build/signoff_all/bre-eco-rounding
run_check signoff-overflow signoff run signoff/bre-eco.toml -D run=$run --out build/signoff_all/bre-eco-overflow

# OWN CHECKS
# Floorplan, utilization and scan targets on the placed database, scan shift
# of each revision against its own chain record, four-state simulation, and
# the clock insertion delay of each final database.
run_check floorplan make -f flow/Makefile check FLOW_RUN=$run
run_check scansim scripts/scansim.sh $run/final.odb
run_check eco-scansim make eco-scansim FLOW_RUN=$run
run_check xsim scripts/xsim.sh
run_check insertion make -f flow/Makefile insertion FLOW_RUN=$run
run_check eco-insertion env STAGE=eco/final make -f flow/Makefile insertion FLOW_RUN=$run

# HAND-OFF VIEWS
run_check views make -f flow/Makefile views FLOW_RUN=$run
run_check views-content scripts/check_views.sh $run/views/base $run/views/eco

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
