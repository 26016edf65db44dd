set run_dir [expr {[info exists ::env(FLOW_RUN)] ? $::env(FLOW_RUN) : "build/flow"}]
read_db $run_dir/7_power.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]

# MET5 STRAP ENDS
# Every met5 strap that reaches both the west and the east edge gets a feed
# point at each end, on the strap's centre line.
foreach net_name {VPWR VGND} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
            foreach x [list [$box xMin] [$box xMax]] {
                set inset [expr {$x == [$die xMin] ? 0.8 : -0.8}]
                lappend points [format {["met5", %.3f, %.3f]} [expr {$x / $micron + $inset}] $y]
            }
        }
    }
    if {![llength $points]} {
        puts stderr "no met5 strap of $net_name reaches both edges"
        exit 1
    }
    puts "sources.$net_name = \["
    foreach point $points { puts "    $point," }
    puts "\]"
}
