# ELECTRICAL ROUND
# Sourced by flow/polish.tcl in the second sign-off round only
# (flow/polish2.tcl sets `polish_electrical`), after that round's timing
# repair and before its legalization and reroute, on the extraction of the
# first round's result. Each repair here answers a cause that run R14's
# sign-off named:
# - Nets read over `electrical_slew` at the slow corner (R14: ten nets of 300
#   to 585 um, nine behind buf_4 and buf_6 repeaters and one behind a
#   nand2_1, 1.0 to 1.56 ns against 1 ns). The driver takes the smallest drive
#   of its own function that brings the slew, scaled by the drive ratio, under
#   `electrical_target`. A logic cell or register with no such size gets a
#   buffer at its pin, which then drives the wire, where the net is over the
#   constraint's own bar (`electrical_limit`); a buffer with none is left.
# - Macro outputs over their capacitance limit (R14: five SRAM data-out pins,
#   28.8 to 36.4 fF against 27.56 fF, whose nets reach their first cell along
#   the macro's edge): a buffer at the pin; and those near it (below).
# - Register clock pins hung on a clock tree's branch net (a net that also
#   drives clock buffers) farther than `branch_reach` from its driver (R14:
#   u_ring_node/ring_out_data[0], 318 um from clkbuf_1_1__f_ring_clk, 169.5 ps
#   at tt against 150 ps): the pin moves to the nearest leaf buffer of that
#   net, when that buffer is nearer than the driver.
# Every change keeps the logic function; the changed cells' nets lose their
# wires and are routed again by flow/polish.tcl.
# The ECO sign-off round (flow/eco_polish.tcl) sources this file too, with
# `electrical_own` holding the names of the overflow stage's cells: there
# only nets that those cells drive are repaired, and no clock pin moves,
# since every other cell and the clock tree are frozen.

set block [ord::get_db_block]
set only_own [info exists electrical_own]
# New buffers are named with this prefix and a count (the ECO round sets its own).
if {![info exists electrical_prefix]} { set electrical_prefix electrical_buf }

proc electrical_distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The worst slew, in ns, of a net's loads (at the slow corner, the worst).
proc electrical_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} { error "electrical: no single timing pin for $name" }
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value eq "" || ![string is double -strict $value]} {
                error "electrical: no $property on [get_full_name $pin]"
            }
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}

# A buffer placed at the driver's pin takes over every load of the net.
proc electrical_buffer_at {net driver master_name name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "electrical: no master $master_name" }
    if {[llength [$net getBTerms]]} { error "electrical: [$net getName] reaches a port; no buffer placed" }
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    lassign [$driver getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set moved 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $output
        incr moved
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    return $moved
}

# The smallest drive of the same function at least `ratio` times the
# present one, or "" where the library has none (no dont-use cells).
proc electrical_upsize {master_name ratio} {
    if {![regexp {^(.*)_([0-9]+)$} $master_name -> base drive]} { return "" }
    set best ""
    set best_drive 0
    foreach cell [get_lib_cells -quiet ${base}_*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> size]} continue
        if {[get_property $cell dont_use]} continue
        if {$size <= $drive || $size < $drive * $ratio} continue
        if {$best eq "" || $size < $best_drive} { set best $name; set best_drive $size }
    }
    return $best
}

# 1. SLEW AND CAPACITANCE
# The violators are read against `electrical_slew`, under the constraint's
# 1 ns; the constraints are then read again, after the parasitics as in
# flow/polish.tcl.
set_max_transition $electrical_slew [current_design]
set nets [violating_nets]
foreach file $sdc_files { read_sdc $file }
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set sized 0
set buffered 0
set count 0
foreach name $nets {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq ""} { error "electrical: no driver on $name" }
    set inst [$driver getInst]
    if {$only_own && ![dict exists $electrical_own [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    # Macro outputs are taken in the second part.
    if {[[$inst getMaster] isBlock]} continue
    set slew [electrical_net_slew $net]
    set ratio [expr {$slew / $electrical_target}]
    set larger [expr {$ratio > 1.0 ? [electrical_upsize $master $ratio] : ""}]
    if {$larger ne ""} {
        if {![$inst swapMaster [[ord::get_db] findMaster $larger]]} { error "electrical: [$inst getName] does not take $larger" }
        puts [format "electrical: %s at %.3f ns: %s %s -> %s" $name $slew [$inst getName] $master $larger]
        incr sized
    } elseif {$slew > $electrical_limit && ![string match *buf* $master]} {
        set moved [electrical_buffer_at $net $driver $electrical_buffer ${electrical_prefix}_$count]
        puts [format "electrical: %s at %.3f ns: no larger %s; buffer %s_%d before %d loads" $name $slew $master $electrical_prefix $count $moved]
        incr count
        incr buffered
    } else {
        puts [format "electrical: %s at %.3f ns: %s left as it is" $name $slew $master]
    }
}

# 2. MACRO OUTPUTS NEAR THEIR CAPACITANCE LIMIT
# The flow's limit check let R15's u_der1/u_sram/dout0[22] pass at 27.98 fF,
# which the sign-off read over the kit's 27.56 fF from the same extraction.
# So every SRAM output whose net reads over `electrical_macro_load` (fF) at
# the slow corner, over the limit or near it, gets a buffer at its pin, where its setup slack keeps
# `electrical_macro_slack` for the buffer's delay.
set scene [sta::find_scene slow]
foreach inst [expr {$only_own ? {} : [$block getInsts]}] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} { error "electrical: no single timing pin for $name" }
        set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]
        if {$load <= $electrical_macro_load} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $electrical_macro_slack} {
            puts [format "electrical: %s at %.2f fF left with %.3f ns of setup slack" $name $load $slack]
            continue
        }
        set moved [electrical_buffer_at $net $iterm $electrical_buffer ${electrical_prefix}_$count]
        puts [format "electrical: %s at %.2f fF takes buffer %s_%d before %d loads" $name $load $electrical_prefix $count $moved]
        incr count
        incr buffered
    }
}

# 3. CLOCK PINS ON BRANCH NETS
set moved_clock 0
foreach net [expr {$only_own ? {} : [$block getNets]}] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set master [[$iterm getInst] getMaster]
        if {[string match *clkbuf* [$master getName]]} {
            lappend leaves [$iterm getInst]
        } elseif {[$master isSequential] && [$iterm isClocked]} {
            lappend registers $iterm
        }
    }
    if {![llength $leaves]} continue
    foreach iterm $registers {
        set reach [electrical_distance $iterm $driver]
        if {$reach <= $branch_reach} continue
        set nearest ""
        set nearest_reach $reach
        foreach leaf $leaves {
            set output [$leaf findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set d [electrical_distance $iterm $output]
            if {$d < $nearest_reach} { set nearest $output; set nearest_reach $d }
        }
        if {$nearest eq ""} continue
        $iterm disconnect
        $iterm connect [$nearest getNet]
        incr moved_clock
        puts [format "electrical: clock pin %s/%s moves from %s (%.0f um) to %s (%.0f um)" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $reach \
            [[$nearest getNet] getName] $nearest_reach]
    }
}
puts "electrical: $sized drivers sized up, $buffered buffers added, $moved_clock clock pins moved"
