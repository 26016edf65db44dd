#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

[ $# -gt 0 ] || { echo "VIEWS FAIL: no views folder given"; exit 1; }
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
modes="func shift"
failed=0

miss() {
    echo "VIEWS FAIL: $*"
    failed=$((failed + 1))
}

for folder in "$@"; do
    # FILES
    files="bre.gds bre.lef bre.v"
    for corner in $corners; do files="$files bre_$corner.spef bre_$corner.lib"; done
    for mode in $modes; do files="$files bre_$mode.sdc"; done
    missing=0
    for file in $files; do
        [ -s "$folder/$file" ] || { miss "$folder/$file is missing or empty"; missing=1; }
    done
    [ $missing -eq 0 ] || continue

    # GDS
    # A stream starts with the HEADER record (length 6, type 0x0002).
    [ "$(head -c 4 "$folder/bre.gds" | od -An -tx1 | tr -d ' \n')" = "00060002" ] \
        || miss "$folder/bre.gds is not a GDSII stream"
    grep -aq "bre" "$folder/bre.gds" || miss "$folder/bre.gds has no structure bre"

    # NETLIST
    # Every signal bit of the module header; the LEF, SPEF and Liberty must
    # name the same number.
    ports=$(awk '/^module bre[ (]/ {inside = 1} inside && /^ *(input|output)/ {
            width = 1
            if (match($0, /\[[0-9]+:[0-9]+\]/)) { split(substr($0, RSTART + 1, RLENGTH - 2), range, ":"); width = range[1] - range[2] + 1 }
            bits += width
        } inside && /;/ && /^ *(wire|sky130|\\)/ {exit} END {print bits + 0}' "$folder/bre.v")
    [ "$ports" -gt 0 ] || miss "$folder/bre.v declares no ports of module bre"
    cells=$(grep -c "^ *sky130_" "$folder/bre.v")
    [ "$cells" -gt 0 ] || miss "$folder/bre.v has no cell instances"

    # LEF
    lef_pins=$(grep -E "^ *PIN " "$folder/bre.lef" | grep -cvE "PIN (VPWR|VGND)$")
    [ "$lef_pins" -eq "$ports" ] || miss "$folder/bre.lef has $lef_pins signal pins, the netlist $ports"
    for supply in VPWR VGND; do
        grep -qE "^ *PIN $supply$" "$folder/bre.lef" || miss "$folder/bre.lef has no $supply pin"
    done
    obstructed=$(awk '/^ *OBS/ {inside = 1} inside && /LAYER/ {print $2} inside && /^ *END *$/ {exit}' "$folder/bre.lef" | tr '\n' ' ')
    for layer in li1 met1 met2 met3 met4 met5; do
        [[ " $obstructed" == *" $layer "* ]] || miss "$folder/bre.lef does not obstruct $layer"
    done

    for corner in $corners; do
        # SPEF
        spef=$folder/bre_$corner.spef
        spef_ports=$(awk '/^\*PORTS/ {inside = 1; next} inside && /^\*/ {exit} inside && NF == 2 {count++} END {print count + 0}' "$spef")
        [ "$spef_ports" -eq "$ports" ] || miss "$spef has $spef_ports ports, the netlist $ports"
        nets=$(grep -c "^\*D_NET" "$spef")
        [ "$nets" -gt "$cells" ] || miss "$spef has $nets nets for $cells cells"

        # LIBERTY
        lib=$folder/bre_$corner.lib
        lib_pins=$(grep -E '^ *pin ?\(' "$lib" | grep -cvE '"(VPWR|VGND)"')
        [ "$lib_pins" -eq "$ports" ] || miss "$lib has $lib_pins pins, the netlist $ports"
        for clock in clk ring_clk; do
            arcs=$(awk -v clock="$clock" '$0 ~ "^ *pin ?\\(\"?" clock "\"?\\)" {inside = 1; next}
                inside && /^ *(pin|bus) ?\(/ {exit}
                inside && /clock : true/ {flag = 1}
                inside && /timing_type : (min|max)_clock_tree_path *;/ {tree++}
                END {print flag + 0, tree + 0}' "$lib")
            [ "$arcs" = "1 2" ] || miss "$lib lacks the clock attribute or the tree arcs of $clock"
        done
        echo "$corner: $spef_ports ports and $nets nets in the SPEF, $lib_pins pins in the Liberty"
    done

    # CONSTRAINTS
    for mode in $modes; do
        sdc=$folder/bre_$mode.sdc
        value=$([ "$mode" = func ] && echo 0 || echo 1)
        for clock in clk ring_clk; do
            grep -q "create_clock -name $clock " "$sdc" || miss "$sdc does not create $clock"
        done
        for port in scan_en test_mode; do
            grep -qE "set_case_analysis $value .*\{?$port\}?" "$sdc" || miss "$sdc does not hold $port at $value"
        done
    done
    echo "$folder: $ports ports, $cells cells, $lef_pins LEF pins, obstructed on $obstructed"
done

if [ $failed -gt 0 ]; then
    echo "VIEWS FAIL: $failed problems"
    exit 1
fi
echo "VIEWS PASS: $*"
