source flow/open.tcl
open_stage 10_repair

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set spine_master [[ord::get_db] findMaster $spine_buffer]
set tile [expr {round($clock_tile * $micron)}]

# CLOCK TREE
# A fishbone: a root buffer beside the clk pin drives one vertical trunk net
# up the die's centre line; a row driver on the trunk for each 300 um row and
# side drives one horizontal net along the row; a tap buffer in each 300 um
# tile drives the tile's sinks through the tree builder's leaves. Trunk and row
# nets carry buffers only: the global router keeps the clock layers (met3 to
# met5) only for a clock net with no register pin on it, and a leaf on a
# millimetre-long net put it on met1 and met2 with over 1 ns of wire delay
# (run T1). A clock gate whose registers spread wider than the span is cloned
# per tile, each clone beside its registers and fed by the tile's tap, so no
# gate sits at the root of a millimetre-wide group.

# MACRO KEEPOUT
set keepout [expr {round(($macro_halo + 2.0) * $micron)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}

proc clear_of_macros {x y} {
    global macro_boxes
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $exits] 0] -> x y
            set moved 1
        }
        if {!$moved} break
    }
    return [list $x $y]
}

proc add_buffer {name x y input {master ""}} {
    global block spine_master
    set master [expr {$master eq "" ? $spine_master : [[ord::get_db] findMaster $master]}]
    set inst [odb::dbInst_create $block $master $name]
    lassign [clear_of_macros $x $y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$input ne ""} { [$inst findITerm A] connect $input }
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] -> x y
    return [list $x $y]
}

proc centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [pin_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc is_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

# ROOT
set root_net [[$block findBTerm clk] getNet]
foreach bpin [[$block findBTerm clk] getBPins] {
    set box [$bpin getBBox]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set root_y [expr {[$box yMax] + round(10 * $micron)}]
}
proc tile_of {x y} {
    global tile root_x
    return [list [expr {int(double($y) / $tile)}] [expr {round(double($x - $root_x) / $tile)}]]
}

# CLOCK GATES
# A gate drives a compact cluster of at most clone_fanout registers within
# clone_span. A larger group is split in halves across its longer side until each part fits, and
# every part but the first gets a clone with the same enable and test enable,
# beside its registers. The gates' clock pins are sinks of the taps.
proc split_cluster {sinks fanout span} {
    global micron
    set xs [lmap sink $sinks { lindex [pin_xy $sink] 0 }]
    set ys [lmap sink $sinks { lindex [pin_xy $sink] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $fanout && max($width, $height) <= $span * $micron} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lsort -integer -index 0 [lmap sink $sinks { list [lindex [pin_xy $sink] $axis] $sink }]]
    set half [expr {[llength $keyed] / 2}]
    set low [lmap pair [lrange $keyed 0 [expr {$half - 1}]] { lindex $pair 1 }]
    set high [lmap pair [lrange $keyed $half end] { lindex $pair 1 }]
    return [concat [split_cluster $low $fanout $span] [split_cluster $high $fanout $span]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[is_gate $inst]} { lappend gates $inst }
}
set clones 0
foreach inst $gates {
    set gated [[$inst findITerm GCLK] getNet]
    set k 0
    foreach members [split_cluster [clock_sinks $gated] $clone_fanout $clone_span] {
        lassign [clear_of_macros {*}[centroid $members]] x y
        if {$k == 0} {
            $inst setLocation $x $y
        } else {
            set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_c$k]
            foreach iterm [$inst getITerms] {
                set name [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] || $name eq "CLK"} continue
                [$clone findITerm $name] connect [$iterm getNet]
            }
            [$clone findITerm CLK] connect $root_net
            set net [odb::dbNet_create $block [$inst getName]_c${k}_gclk]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach sink $members {
                $sink disconnect
                $sink connect $net
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr clones
        }
        incr k
    }
}
puts "clock gates: [llength $gates], clones added: $clones"

# TILES
set sinks {}
foreach sink [clock_sinks $root_net] {
    $sink disconnect
    lappend sinks $sink
}
set tiles [dict create]
foreach sink $sinks {
    dict lappend tiles [tile_of {*}[pin_xy $sink]] $sink
}

# LEAVES AND TAPS
# Gates and macro clock pins hang on a tap; other registers hang in compact
# clusters on leaf buffers, so every register is one stage below a tap, behind
# either a gate or a leaf buffer.
set tap_nets {}
set tap_inputs [dict create]
set leaf_count 0
foreach key [lsort -index 0 -integer [dict keys $tiles]] {
    lassign $key row column
    set tap_loads {}
    set macro_loads {}
    set registers {}
    foreach sink [dict get $tiles $key] {
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend macro_loads $sink
        } elseif {[is_gate $inst]} {
            lappend tap_loads $sink
        } else {
            lappend registers $sink
        }
    }
    set name ${row}_[string map {- m} $column]
    set k 0
    if {[llength $registers]} {
        foreach cluster [split_cluster $registers $clone_fanout $clone_span] {
            set leaf [add_buffer clk_leaf${name}_$k {*}[centroid $cluster] "" $leaf_buffer]
            foreach sink $cluster { $sink connect $leaf }
            lappend tap_loads [[[$leaf getFirstOutput] getInst] findITerm A]
            incr k
            incr leaf_count
        }
    }
    set side [expr {$column < 0 ? "w" : "e"}]
    set k 0
    # Without the tap level, the row drivers take the tile's gates, leaf
    # buffers and macro pins themselves: one stage less to every pin. On R5's
    # placement that took 35 roots on the port net and 1.1 ns row stages, and
    # the worst insertion rose from 3.293 to 3.823 ns (runs/r5_clock_trials.rst),
    # so the tap level stays.
    if {!$tap_level} {
        foreach load [concat $tap_loads $macro_loads] { dict lappend tap_inputs [list $row $side] $load }
        continue
    }
    # An SRAM clock pin loads its tap as several registers do: with eight
    # loads a tap, u_der1 and u_der2's clock pins read 168.7 ps at
    # tt_025C_1v80 against 150 ps (runs/r5_clock_trials.rst), so macro pins
    # take taps of their own, macro_tap_fanout pins each.
    set groups {}
    if {[llength $tap_loads]} { lappend groups {*}[split_cluster $tap_loads $tap_fanout $tap_span] }
    if {[llength $macro_loads]} { lappend groups {*}[split_cluster $macro_loads $macro_tap_fanout $tap_span] }
    foreach group_loads $groups {
        set tap [add_buffer clk_tap${name}_$k {*}[centroid $group_loads] ""]
        foreach load $group_loads { $load connect $tap }
        lappend tap_nets $tap
        dict lappend tap_inputs [list $row $side] [[[$tap getFirstOutput] getInst] findITerm A]
        incr k
    }
}

# ROOTS AND ROWS
# Each row has a root buffer of its own beside the pin, and the taps on each
# side hang on row drivers of at most row_fanout taps each, nearest the trunk
# first. A row driver never sits level with a macro row, where the channels
# between the macros are crowded, but just outside it.
proc row_driver_y {y} {
    global block micron
    set margin [expr {round(12 * $micron)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$y <= [$box yMin] - $margin || $y >= [$box yMax] + $margin} continue
        set below [expr {[$box yMin] - $margin}]
        set above [expr {[$box yMax] + $margin}]
        return [row_driver_y [expr {$y - $below < $above - $y && $below > 0 ? $below : $above}]]
    }
    return $y
}

# A root serves at most root_fanout row drivers: the root of row 5 drove 13
# (run R2).
set row_groups [dict create]
foreach key [lsort -index 0 -integer [dict keys $tap_inputs]] {
    lassign $key row side
    set inputs [lsort -integer -index 0 [lmap input [dict get $tap_inputs $key] {
        list [expr {abs([lindex [pin_xy $input] 0] - $root_x)}] $input
    }]]
    for {set first 0} {$first < [llength $inputs]} {incr first $row_fanout} {
        dict lappend row_groups $row [list $side[expr {$first / $row_fanout}] \
            [lmap pair [lrange $inputs $first [expr {$first + $row_fanout - 1}]] { lindex $pair 1 }]]
    }
}

set spine_nets {}
set root_count 0
set drivers 0
set repeaters 0
dict for {row groups} $row_groups {
    set row_y [row_driver_y [expr {round(($row + 0.5) * $tile)}]]
    for {set first 0} {$first < [llength $groups]} {incr first $root_fanout} {
        set part [expr {$first / $root_fanout}]
        set trunk [add_buffer clk_root${row}_$part $root_x $root_y $root_net]
        lappend spine_nets $trunk
        incr root_count
        # With trunk_hop set, a trunk longer than it gets repeaters on the
        # centre line, so that no clock buffer drives more than about trunk_hop
        # of wire: the root of row 6 drove 3.2 mm alone and its row driver saw
        # a 1.08 ns slew (run R2, runs/r2_clock_stages.rst). At 700 and 450 um
        # the worst insertion rose by 0.27 and 0.51 ns, since each stage costs
        # more than the wire it saves (runs/r5_clock_trials.rst), so it is off.
        set span [expr {abs($row_y - $root_y) / double($micron)}]
        set hops [expr {$trunk_hop > 0 ? int(ceil($span / $trunk_hop)) : 1}]
        for {set k 1} {$k < $hops} {incr k} {
            set y [expr {$root_y + round(($row_y - $root_y) * double($k) / $hops)}]
            set trunk [add_buffer clk_root${row}_${part}_r$k $root_x $y $trunk]
            lappend spine_nets $trunk
            incr repeaters
        }
        foreach group [lrange $groups $first [expr {$first + $root_fanout - 1}]] {
            lassign $group suffix loads
            set row_net [add_buffer clk_row$row$suffix $root_x $row_y $trunk]
            foreach load $loads { $load connect $row_net }
            if {$tap_level} { lappend spine_nets $row_net }
            incr drivers
        }
    }
}
puts "trunk: $root_count roots, $repeaters repeaters, $drivers row drivers, [llength $tap_nets] taps, $leaf_count leaf buffers, [llength $sinks] sinks"

# RING CLOCK
# ring_clk drives only the ring node's registers, through the tree builder.
# Its leaves take clusters of at most ring_cluster_size registers within
# ring_cluster_diameter (12 within 60 um; clk's gates and leaf buffers take
# clone_fanout, 6): clusters of 50 registers over 200 um gave a 193 ps
# clock-pin slew at tt_025C_1v80 (run R1).
set ring_net [[$block findBTerm ring_clk] getNet]
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -clk_nets [$ring_net getName] \
    -root_buf $spine_buffer -buf_list $leaf_buffers \
    -sink_clustering_enable -sink_clustering_size $ring_cluster_size -sink_clustering_max_diameter $ring_cluster_diameter \
    -dont_use_dummy_load -repair_clock_nets

# TRUNK CHECK
# Root and row nets must carry buffers only.
set leaves 0
foreach net $spine_nets {
    foreach sink [clock_sinks $net] {
        if {[string match *clkbuf* [[[$sink getInst] getMaster] getName]]} continue
        puts "leaf on spine net [$net getName]: [[$sink getInst] getName]"
        incr leaves
    }
}
if {$leaves} { error "$leaves register, gate or macro clock pins on root and row nets" }

# LEGALIZATION
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# PORT REGISTERS
# Registers on port paths must be clocked within 0.5 ns of the mean arrival,
# and the scan chains end near the root, early. Their gate or leaf buffer gets
# delay cells in front until it is no more than port_early ns ahead.
set_propagated_clock [all_clocks]
proc slow_arrival {pin} {
    set time ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} continue
        set arrival [expr {[$path arrival] * 1e9}]
        if {$time eq "" || $arrival > $time} { set time $arrival }
    }
    $paths finish
    return $time
}

set port_inputs [get_ports {s_axis_t* stamp* m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set port_outputs [get_ports {m_axis_tvalid m_axis_tlast m_axis_tdata* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set port_pins {}
foreach path [find_timing_paths -from $port_inputs -group_path_count 10000 -endpoint_path_count 1] {
    lappend port_pins [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "is_register_clock"]
}
foreach path [find_timing_paths -to $port_outputs -group_path_count 10000 -endpoint_path_count 1] {
    lappend port_pins [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] -filter "is_register_clock"]
}
set register_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock"] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend register_pins $pin }
}

set delayed 0
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set times {}
    foreach pin $register_pins {
        set time [slow_arrival $pin]
        if {$time ne ""} { lappend times $time }
    }
    puts "[llength $times] of [llength $register_pins] registers timed"
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early {}
    foreach pin $port_pins {
        set time [slow_arrival $pin]
        if {$time ne "" && $time < $mean - $port_early} {
            set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
            if {$driver ni $early} { lappend early $driver }
        }
    }
    puts [format "port registers, round %d: mean %.3f ns, %d drivers early" $round $mean [llength $early]]
    if {![llength $early]} break
    foreach driver $early {
        set input [$driver findITerm [expr {[is_gate $driver] ? "CLK" : "A"}]]
        set above [$input getNet]
        $input disconnect
        lassign [$driver getLocation] x y
        $input connect [add_buffer [$driver getName]_delay$round $x $y $above $delay_buffer]
        incr delayed
    }
    detailed_placement
}
puts "port delay cells: $delayed"

estimate_parasitics -placement
report_clock_latency
save_stage 11_cts
