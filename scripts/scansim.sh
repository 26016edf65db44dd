#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# A placed database, or a netlist with chains.txt beside it.
source=${1:-build/flow/placed.odb}
seed=${SCANSIM_SEED:-1}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
start=$SECONDS

for file in "$source" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || { echo "SCAN FAIL: $file is missing"; exit 1; }
done
for tool in openroad iverilog vvp; do
    command -v $tool > /dev/null || { echo "SCAN FAIL: $tool is not on PATH"; exit 1; }
done

# NETLIST AND CHAINS
if [[ $source == *.v ]]; then
    out=$(dirname "$source")
    netlist=$source
else
    out=build/scansim/$(basename "$(dirname "$source")")
    netlist=$out/bre.v
    mkdir -p "$out"
    if ! SCANSIM_DB=$source SCANSIM_CHAINS=$out/chains.txt SCANSIM_NETLIST=$netlist \
            openroad -no_init -no_splash -threads 1 -exit tests/scansim/chains.tcl > "$out/chains.log" 2>&1; then
        tail -5 "$out/chains.log"
        echo "SCAN FAIL: chains of $source could not be traced"
        exit 1
    fi
fi
[ -s "$out/chains.txt" ] || { echo "SCAN FAIL: $out/chains.txt is missing"; exit 1; }

# Repair runs after stitching, so the traced lengths must still match the stitch log.
# An ECO database brings its own record of the chains (SCANSIM_RECORD).
stitch_log=${SCANSIM_RECORD:-$(dirname "$source")/logs/9_stitch.log}
if [[ -n ${SCANSIM_RECORD:-} && ! -f $stitch_log ]]; then
    echo "SCAN FAIL: chain record $stitch_log is missing"
    exit 1
fi
if [[ $source != *.v && -f $stitch_log ]]; then
    stitched=$(sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/\1 \2/p' "$stitch_log")
    if [ "$stitched" != "$(cut -d' ' -f1,2 "$out/chains.txt")" ]; then
        echo "SCAN FAIL: traced chains differ from $stitch_log"
        exit 1
    fi
fi
lengths=$(awk '{printf "+length%s=%s ", $1, $2}' "$out/chains.txt")

# COMPILE
# Flops and latches get 1 ns from clock to output, the clock tree none. At zero delay, a flop
# behind the tree's port delay cells clocked after its chain neighbour had already changed.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s bre_scan_tb -o "$out/bre_scan.vvp" \
        tests/scansim/bre_scan_tb.sv "$netlist" tb/models/*.v \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/compile.log" 2>&1; then
    head -20 "$out/compile.log"
    echo "SCAN FAIL: Icarus did not compile $netlist"
    exit 1
fi

# SHIFT
status=0
vvp -n "$out/bre_scan.vvp" $lengths +seed=$seed > "$out/shift.log" 2>&1 || status=$?
grep -E "^(SCAN|chain)" "$out/shift.log" || true
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS: 8 chains" "$out/shift.log"; then
    echo "SCAN FAIL: $netlist ($((SECONDS - start)) s)"
    exit 1
fi
echo "SCAN PASS: $netlist ($((SECONDS - start)) s)"
