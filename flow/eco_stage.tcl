source flow/open.tcl
source flow/route_procs.tcl
source flow/local_repair.tcl
set eco_dir $run_dir/eco
open_stage $eco_input

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# NETLIST OF THE DATABASE
# Tap, fill and diode cells carry no logic and are left out.
set dump $eco_dir/${eco_stage}_database.txt
set out [open $dump w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $out [join [list T [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE BLOCK}} continue
    set fields [list I [$inst getName] [$master getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend fields [[$iterm getMTerm] getName] [expr {[$iterm isOutputSignal] ? "o" : "i"}] [$net getName]
    }
    if {[llength $fields] > 3} { puts $out [join $fields \t] }
}
close $out

# FUNCTIONAL PATCH
# The scan outputs, which the RTL ties low, are not compared. scan_en and
# test_mode stay free: held at 0, the reset synchronizer's output matched the
# test-mode reset bypass, and a new flop took its reset from the synchronizer,
# which scan shift then toggled.
set patch_file $eco_dir/${eco_stage}.patch
puts [exec python3 flow/eco_patch.py --stage $eco_stage \
    --liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib \
    --database $dump --synthesis $eco_netlist --out $patch_file --ignore scan_out* \
    --base $::env(FLOW_RUN)/base_flat.json]

# STATE BEFORE THE PATCH
proc signature {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName]:[$net getName] }
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] {*}[lsort $pins]]
}

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [signature $inst]
}

# INCREMENTAL ROUTE
# The rerouted nets' guides are judged at the tracks' full capacity. With the
# 20% adjustment of the base's global route, the guides around the rounding
# patch came out congested on R4's database and the detailed router refused
# them (DRT-0352).
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers 0
global_route -start_incremental

# APPLY
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: net $name not found" }
    return $net
}
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: cell $name not found" }
    return $inst
}

set added {}
set flops {}
set released {}
set orphaned {}
set in [open $patch_file]
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    set fields [lassign $fields kind]
    switch $kind {
        net {
            odb::dbNet_create $block [lindex $fields 0]
        }
        cell - flop {
            lassign $fields name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco: no master $master_name" }
            set inst [odb::dbInst_create $block $master $name]
            lappend added $inst
            if {$kind eq "flop"} { lappend flops [list $inst [lrange $fields 2 end]] }
        }
        connect {
            lassign $fields name pin net
            [[find_inst $name] findITerm $pin] connect [find_net $net]
        }
        rewire {
            lassign $fields name pin net
            set iterm [[find_inst $name] findITerm $pin]
            if {[$iterm getNet] ne "NULL"} { lappend orphaned [$iterm getNet] }
            $iterm disconnect
            $iterm connect [find_net $net]
        }
        release {
            lassign $fields name pin
            set iterm [[find_inst $name] findITerm $pin]
            $iterm disconnect
            lappend released [find_inst $name]
        }
        redrive {
            lassign $fields name pin net
            set target [find_net $net]
            set temporary [[[find_inst $name] findITerm $pin] getNet]
            foreach iterm [$temporary getITerms] {
                $iterm disconnect
                $iterm connect $target
            }
            odb::dbNet_destroy $temporary
        }
        default { error "eco: unknown patch line $line" }
    }
}
close $in

# DEAD LOGIC
# A cell whose outputs reach nothing but antenna diodes is removed, then the
# cells that fed it, and so on. Registers, macros and clock cells stay.
proc is_diode {iterm} {
    return [string match *__diode_* [[[$iterm getInst] getMaster] getName]]
}
proc loaded {net} {
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode $iterm]} { return 1 }
    }
    return 0
}
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    if {[regexp {__(s?e?df|dlx|dlr|s?dlclkp|clkbuf|conb)} [$master getName]] && ![string match *__conb_* [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [loaded [$iterm getNet]]} { return 0 }
    }
    return 1
}

set candidates $released
foreach net $orphaned {
    if {![loaded $net]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend candidates [$iterm getInst] }
        }
    }
}
# Removed cells are only cut loose here and destroyed after routing: the
# antenna repair crashed (signal 11 in setDiodeLoc) on a database whose cells
# and diodes had been destroyed inside the incremental route.
set removed {}
while {[llength $candidates]} {
    set candidates [lassign $candidates inst]
    if {[lsearch -exact $removed $inst] >= 0 || ![removable $inst]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[is_diode $load]} {
                    lappend removed [$load getInst]
                    $load disconnect
                }
            }
        } else {
            lappend inputs $net
        }
        $iterm disconnect
    }
    lappend removed $inst
    foreach net $inputs {
        if {[loaded $net]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend candidates [$iterm getInst] }
        }
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed by the sweep"
foreach inst $removed { puts "eco: removed [$inst getName]" }

# PLACEMENT
# Each new cell starts at the mean of the placed cells it connects to, and
# the detailed placer moves it to the nearest free sites.
proc neighbours_centre {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed $neighbour]} continue
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return "" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { dict set placed $inst 1 }
}
set pending $added
for {set pass 0} {$pass < 10 && [llength $pending]} {incr pass} {
    set still {}
    foreach inst $pending {
        set centre [neighbours_centre $inst $placed]
        if {$centre eq ""} { lappend still $inst; continue }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
    set pending $still
}
if {[llength $pending]} { error "eco: [llength $pending] new cells connect to no placed cell" }

# CLOCK LEAVES
# A new flop takes the leaf or gate clone of the registers that share its
# clock in the new netlist: the nearest one that has room within the tree's
# fanout, else the nearest. It is then drawn to within half a cluster of that
# leaf's registers.
proc sinks_centre {net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    return [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}] $count]
}
foreach entry $flops {
    lassign $entry flop siblings
    lassign [$flop getLocation] flop_x flop_y
    set best ""
    foreach sibling $siblings {
        set net [[[find_inst $sibling] findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        lassign [sinks_centre $net] x y count
        set distance [expr {hypot($x - $flop_x, $y - $flop_y)}]
        set full [expr {$count >= $clone_fanout}]
        if {$best eq "" || $full < [lindex $best 0] || ($full == [lindex $best 0] && $distance < [lindex $best 1])} {
            set best [list $full $distance $net $x $y]
        }
    }
    if {$best eq ""} { error "eco: no clock leaf for [$flop getName]" }
    lassign $best full distance net x y
    [$flop findITerm CLK] connect $net
    set reach [expr {$clone_span * $micron / 2}]
    if {$distance > $reach} {
        set scale [expr {$reach / $distance}]
        $flop setLocation [expr {round($x + ($flop_x - $x) * $scale)}] [expr {round($y + ($flop_y - $y) * $scale)}]
    }
    puts "eco: [$flop getName] clocked by [$net getName] ([expr {$count + 1}] sinks[expr {$full ? ", over the fanout" : ""}])"
}

# LEGALIZATION
# Cells that were there are locked, so only the new ones move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# SCAN CHAINS
# Chains are traced from their scan inputs as the flow stitched them. A new
# flop, once legalized, goes in after the nearest chain flop whose output
# feeds the next flop's scan input directly, on a chain of its clock, and the
# chain record grows.
proc is_buffer {inst} {
    return [regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]
}
proc next_flops {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            }
        }
    }
    return $found
}

set record [dict create]
set in [open $chain_record]
while {[gets $in line] >= 0} {
    if {[regexp {^chain (\d+): (\d+) flops, (\S+)} $line -> chain length clock]} {
        dict set record $chain [list $length $clock]
    }
}
close $in
if {[dict size $record] != $scan_chains_clk + 1} { error "eco: $chain_record holds [dict size $record] chains" }

set chain_of [dict create]
dict for {chain entry} $record {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next [next_flops $net]
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        if {[dict exists $chain_of $flop]} { error "eco: chain $chain loops at [$flop getName]" }
        dict set chain_of $flop $chain
        set net [[$flop findITerm Q] getNet]
    }
}

foreach entry $flops {
    lassign $entry flop
    lassign [$flop getLocation] flop_x flop_y
    set best ""
    dict for {previous chain} $chain_of {
        if {$chain == $scan_chain_ring} continue
        set net [[$previous findITerm Q] getNet]
        set follower ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { set follower [$iterm getInst] }
        }
        if {$follower eq "" || ![dict exists $chain_of $follower]} continue
        lassign [$previous getLocation] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $previous $follower $chain] }
    }
    if {$best eq ""} { error "eco: no place in a chain for [$flop getName]" }
    lassign $best distance previous follower chain
    [$flop findITerm SCD] connect [[$previous findITerm Q] getNet]
    [$flop findITerm SCE] connect [[$previous findITerm SCE] getNet]
    set scan_in [$follower findITerm SCD]
    $scan_in disconnect
    $scan_in connect [[$flop findITerm Q] getNet]
    dict set chain_of $flop $chain
    lassign [dict get $record $chain] length clock
    dict set record $chain [list [expr {$length + 1}] $clock]
    puts "eco: [$flop getName] in chain $chain between [$previous getName] and [$follower getName]"
}
dict for {chain entry} $record {
    lassign $entry length clock
    puts "chain $chain: $length flops, $clock"
}

# LOCAL REPAIR
# The patch's cells come sized by synthesis and placed at their neighbours'
# mean, with no repair: in run E4 the OR of the correlator's wrap flags ran on
# unbuffered long nets (u_correlator/overflow_cell1/Y 214 fF) and the new flop
# u_correlator/wrapped missed setup by 6.9 ns. Only the stage's own cells and
# the nets among them change; existing cells stay as they are, and a far
# existing driver gets a buffer beside it for the new loads
# (flow/local_repair.tcl).
set_dont_use [get_lib_cells $eco_dont_use]
set new_cells [added_instances $before]
set isolated [isolate_far_loads $new_cells $local_reach $local_buffer ${eco_stage}_iso]
set new_cells [added_instances $before]
repair_local $new_cells 1
set repaired [added_instances $before]
puts "eco: [llength $isolated] isolation buffers, [expr {[llength $repaired] - [llength $new_cells]}] cells from the local repair, [llength $repaired] added in all"
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# TOUCHED NETS
# A net is touched when a cell on it is new, moved or rewired, or was removed.
set touched [dict create]
set after [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set after $name 1
    set now [signature $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    set pins [lrange $now 3 end]
    if {[dict exists $before $name]} { lappend pins {*}[lrange [dict get $before $name] 3 end] }
    foreach pin $pins { dict set touched [join [lrange [split $pin :] 1 end] :] 1 }
}
dict for {name old} $before {
    if {[dict exists $after $name]} continue
    foreach pin [lrange $old 3 end] { dict set touched [join [lrange [split $pin :] 1 end] :] 1 }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental -resistance_aware -allow_congestion
clear_congested_guides

# ROUTE
set_thread_count $threads
detailed_route -droute_end_iter $route_iterations -output_drc $eco_dir/${eco_stage}_drc.rpt -verbose 1

# ANTENNAS
# Diode rounds stop once a round leaves as many nets over the ratio as the one
# before: the base revision's own leftovers are not the stage's to repair, and
# each round costs a detailed route.
antenna_rounds 3 $eco_dir/${eco_stage}_drc.rpt
check_antennas -report_file $eco_dir/${eco_stage}_antenna.rpt
route_clean $eco_dir/${eco_stage}_drc.rpt 2

# REMOVED CELLS
foreach inst $removed { odb::dbInst_destroy $inst }
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# FILLER
# The padding is dropped first: a few tie cells of the base placement abut
# their neighbours, and the placement check would hold them against it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $fill_masters
global_connect
check_placement -verbose

# OUTPUTS
save_stage $eco_output
write_def $run_dir/$eco_output.def
write_verilog $run_dir/$eco_output.v
