# Pins of every signal and clock net, for scripts/band_crossings.py.
# Usage: DB=run/final.odb OUT=nets.txt openroad -no_init -exit scripts/band_crossings.tcl
# Writes `macro NAME X0 Y0 X1 Y1` for each macro, then `net NAME TYPE` and one
# `pin ROLE INSTANCE X Y` line a pin (um; ROLE driver, load or port), the
# centre of the cell, or of the pin's shape on a macro.
read_db $::env(DB)
set block [ord::get_db_block]
proc um {value} { return [format %.2f [ord::dbu_to_microns $value]] }
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "macro [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $out "net [$net getName] [$net getSigType]"
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
        set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
        puts $out "pin $role [$inst getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        puts $out "pin port [$bterm getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
    }
}
close $out
