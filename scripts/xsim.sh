#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${XSIM_RTL:-rtl}
out=${XSIM_OUT:-build/xsim}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || { echo "XSIM FAIL: $file is missing"; exit 1; }
done
command -v iverilog > /dev/null || { echo "XSIM FAIL: iverilog is not on PATH"; exit 1; }

# COMPILE
# The RTL list follows design.json, read from the chosen folder.
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(f.split("/", 1)[1] for f in json.load(open("design.json"))["files"]))')
start=$SECONDS
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s bre_xsim_tb -o "$out/bre_xsim.vvp" \
        tests/xsim/bre_xsim_tb.sv "${sources[@]/#/$rtl_dir/}" tb/models/*.v \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/compile.log" | head -20
    echo "XSIM FAIL: Icarus did not compile $rtl_dir"
    exit 1
fi

# SIMULATE
if ! vvp -n "$out/bre_xsim.vvp" > "$out/sim.log" 2>&1; then
    grep -E "ERROR|FAIL" "$out/sim.log" || tail -5 "$out/sim.log"
    echo "XSIM FAIL: $rtl_dir ($((SECONDS - start)) s)"
    exit 1
fi
if ! grep -q "^XSIM PASS" "$out/sim.log"; then
    tail -5 "$out/sim.log"
    echo "XSIM FAIL: no pass line in $out/sim.log"
    exit 1
fi
grep "^XSIM PASS" "$out/sim.log"
echo "XSIM PASS: $rtl_dir ($((SECONDS - start)) s)"
