#!/usr/bin/env bash
# Full sign-off: rebuilds the base revision to GDS and the ECO revision on it,
# runs the sign-off command on each, then the project's own checks and the
# hand-off views of both. One line per check, a closing count, and exit 1 if
# any check failed.
#
# Checks that need nothing of each other run side by side within the
# machine's 15 cores, each with its thread count pinned:
#   1. the base to GDS (OpenROAD at 4 threads, the router at 8);
#   2. the base's sign-off (6 cores) and own checks beside the ECO stages;
#   3. the two ECO sign-offs (6 cores, one after the other) beside the ECO
#      revision's own checks and the views.
# A check whose inputs failed to build fails in turn, with its own log.
set -u
cd "$(dirname "$0")/.."

run=${FLOW_RUN:-build/flow}
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"
order=()

run_check() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" > "$out/$name.status"
  else
    {
      echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
      tail -15 "$log" | sed 's/^/    /'
    } > "$out/$name.status"
  fi
  grep -E "^SIGNOFF|^figures:|^core |^limit |^ss_|^tt_|^ff_" "$log" | sed 's/^/    /' >> "$out/$name.status" || true
  cat "$out/$name.status"
}

# Starts a check in the background; its verdict is read at the end.
start_check() {
  order+=("$1")
  run_check "$@" &
}

# BASE REVISION
# The placed database, which the floorplan check reads, is a copy that the
# chain to the GDS does not make. It is made here, before any check runs
# beside the ECO stages' make on the same run folder.
order+=(gds)
run_check gds make -f flow/Makefile gds place FLOW_RUN=$run

# ECO STAGES, BASE SIGN-OFF AND OWN CHECKS
# Both ECO stages on the base's routed database; the ECO bench in
# build/eco/tb is named by eco/design.json, so it is patched in first.
start_check signoff signoff run signoff/bre.toml -j 6 -D run=$run --out $out/bre
start_check floorplan make -f flow/Makefile check FLOW_RUN=$run
start_check scansim scripts/scansim.sh $run/final.odb
start_check xsim scripts/xsim.sh
start_check insertion make -f flow/Makefile insertion FLOW_RUN=$run
# The rounding stage's sign-off needs only that stage, so it runs beside the
# overflow stage. The RTL copies are made once, ahead of both, because the
# sign-off runs read them while the stages go on.
order+=(eco-tb eco-rounding)
run_check eco-tb make eco-tb
run_check eco-rounding bash -c "make eco-rounding eco-rtl && make -f flow/Makefile $run/eco/1_rounding.odb FLOW_RUN=$run"

# ECO SIGN-OFF, ECO OWN CHECKS AND VIEWS
# Each stage is judged against the database it started from. The overflow
# stage's database is the ECO revision, signed in full. The rounding stage's
# database is an intermediate that no model revision describes and that
# streams no GDS of its own, so its run leaves out the checks on the netlist's
# function against the ECO revision's RTL and model (rtl, gatesim, and power
# and ir, which simulate the workload), the GDS checks (drc, lvs) and mutants
# on the RTL, all of which the overflow run makes on the ECO revision. The
# stage's own netlist is proved against the rounding RTL by equiv. Neither
# sign-off runs beside the views: side by side they ran out of memory in run
# R5.
rounding_checks=lock,design,size,structure,equiv,frozen,bench,coverage,crossings,antenna,placement
rounding_checks=$rounding_checks,electrical,parasitics,corners,slack,grid,constrained,clocks
rounding_checks=$rounding_checks,exceptions,sdc,routing,macros,goals
start_check signoff-rounding signoff run signoff/bre-eco.toml -j 6 -D run=$run -D eco=rounding \
  --only $rounding_checks --out $out/bre-eco-rounding
order+=(eco signoff-overflow)
run_check eco make -f flow/Makefile eco FLOW_RUN=$run
run_check signoff-overflow signoff run signoff/bre-eco.toml -j 6 -D run=$run --out $out/bre-eco-overflow &
start_check eco-scansim make eco-scansim FLOW_RUN=$run
start_check eco-insertion env STAGE=eco/final make -f flow/Makefile insertion FLOW_RUN=$run
start_check eco-slack make eco-slack FLOW_RUN=$run
start_check eco-xsim make eco-xsim
wait
order+=(views views-content)
run_check views make -f flow/Makefile views FLOW_RUN=$run
run_check views-content scripts/check_views.sh $run/views/base $run/views/eco

# VERDICT
# Every check in the order started; one without a verdict failed.
passed=0
failed=0
echo "=== summary ==="
for name in "${order[@]}"; do
  if [ ! -f "$out/$name.status" ]; then
    echo "FAIL  $name (no verdict)"
    failed=$((failed + 1))
  elif head -1 "$out/$name.status" | grep -q '^PASS'; then
    head -1 "$out/$name.status"
    passed=$((passed + 1))
  else
    head -1 "$out/$name.status"
    failed=$((failed + 1))
  fi
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
