source flow/open.tcl
open_stage 10_repair

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set spine_master [[ord::get_db] findMaster $spine_buffer]
set tile [expr {round($clock_tile * $micron)}]

# MACRO KEEPOUT
set keepout [expr {round(($macro_halo + 2.0) * $micron)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}

set trunk [dict create]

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

proc add_spine_buffer {name x y input} {
    global block spine_master
    set inst [odb::dbInst_create $block $spine_master $name]
    lassign [clear_of_macros $x $y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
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

# Trunk node k sits k steps up the spine from the origin and is fed by node
# k - 1, and node 0 by the origin's net, so that no clock net runs much more
# than a millimetre and the port and the gates see only local loads.
proc trunk_node {prefix net origin_x origin_y k direction} {
    global trunk trunk_step micron
    if {![dict exists $trunk $prefix,$k]} {
        if {$k == 0} {
            set feed $net
        } else {
            set feed [trunk_node $prefix $net $origin_x $origin_y [expr {$k - 1}] $direction]
        }
        set y [expr {$origin_y + $direction * round($k * $trunk_step * $micron)}]
        dict set trunk $prefix,$k [add_spine_buffer ${prefix}_trunk$k $origin_x $y $feed]
    }
    return [dict get $trunk $prefix,$k]
}

# Each row of tiles gets a driver for every few columns on each side, whose net
# runs along the row to a tap buffer in every tile. A row beyond the reach of
# the origin has its drivers on the spine, fed by the trunk node below it,
# because one net up the spine and along the row had over 1 ns of wire delay
# at global route. The taps get their leaves from the tree builder. Sinks
# listed in keep stay on the net.
proc build_spine {net prefix origin_x origin_y {keep {}}} {
    global tile micron columns_per_driver riser_reach trunk trunk_step
    set sinks {}
    foreach sink [clock_sinks $net] {
        if {$sink in $keep} continue
        $sink disconnect
        lappend sinks $sink
    }

    set tiles [dict create]
    foreach sink $sinks {
        lassign [pin_xy $sink] x y
        set column [expr {round(double($x - $origin_x) / $tile)}]
        set row [expr {int(double($y) / $tile)}]
        dict lappend tiles [list $row $column] $sink
    }

    set rows [dict create]
    set taps {}
    foreach key [lsort -index 0 -integer [dict keys $tiles]] {
        lassign $key row column
        set side [expr {$column < 0 ? "w" : "e"}]
        set group $row$side[expr {abs($column) / $columns_per_driver}]
        if {![dict exists $rows $group]} {
            set row_y [expr {round(($row + 0.5) * $tile)}]
            set rise [expr {abs($row_y - $origin_y) / double($micron)}]
            if {$rise > $riser_reach} {
                set feed [trunk_node $prefix $net $origin_x $origin_y [expr {max(1, int($rise / $trunk_step))}] \
                    [expr {$row_y > $origin_y ? 1 : -1}]]
                dict set rows $group [add_spine_buffer ${prefix}_row$group $origin_x $row_y $feed]
            } else {
                dict set rows $group [add_spine_buffer ${prefix}_row$group $origin_x $origin_y $net]
            }
        }
        set row_net [dict get $rows $group]

        # Gates on the row net
        # A clock gate skips the tap, so that its own leaves start one stage earlier.
        set members {}
        foreach sink [dict get $tiles $key] {
            if {[string match *dlclkp* [[[$sink getInst] getMaster] getName]]} {
                $sink connect $row_net
            } else {
                lappend members $sink
            }
        }
        if {![llength $members]} continue

        # Tap at the member nearest the centroid
        set sum_x 0
        set sum_y 0
        foreach sink $members {
            lassign [pin_xy $sink] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $members]}]
        set centre_y [expr {$sum_y / [llength $members]}]
        set best ""
        foreach sink $members {
            lassign [pin_xy $sink] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                lassign [list $x $y] tap_x tap_y
            }
        }
        set tap [add_spine_buffer ${prefix}_tap${row}_[string map {- m} $column] $tap_x $tap_y $row_net]
        foreach sink $members { $sink connect $tap }
        lappend taps $tap
    }
    puts "spine $prefix: [dict size [dict filter $trunk key $prefix,*]] trunk nodes, [dict size $rows] row buffers, [llength $taps] taps, [llength $sinks] sinks"
    return $taps
}

# CLOCK GATES
# A gate whose sinks spread wider than the span sits at the root and drives a
# spine of its own. A smaller gated net gets its leaves from the tree builder.
set root_net [[$block findBTerm clk] getNet]
foreach bpin [[$block findBTerm clk] getBPins] {
    set box [$bpin getBBox]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set root_y [expr {[$box yMax] + round(10 * $micron)}]
}

set spine_gates {}
set leaf_nets {}
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach sink [clock_sinks $gated] {
        lassign [pin_xy $sink] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $micron}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
    if {max($width, $height) > $gated_spine_span} {
        lassign [clear_of_macros $root_x $root_y] x y
        $inst setLocation $x $y
        lappend spine_gates $inst
    } else {
        lappend leaf_nets $gated
    }
}

# ROOT SPINE
set gate_pins [lmap inst $spine_gates { $inst findITerm CLK }]
set tap_nets [build_spine $root_net clk $root_x $root_y $gate_pins]

# GATED SPINES
foreach inst $spine_gates {
    set gated [[$inst findITerm GCLK] getNet]
    set prefix [lindex [split [$inst getName] /] 0]
    lassign [pin_xy [$inst findITerm GCLK]] x y
    lappend tap_nets {*}[build_spine $gated $prefix $x $y]
}

# RING CLOCK
lappend leaf_nets [[$block findBTerm ring_clk] getNet]

# LEAVES
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -clk_nets [join [lmap net [concat $tap_nets $leaf_nets] { $net getName }]] \
    -root_buf $spine_buffer -buf_list $leaf_buffers \
    -sink_clustering_enable -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_cluster_diameter \
    -dont_use_dummy_load -repair_clock_nets

# BYPASS
# The tree builder puts a root buffer under every net it is given, so a tap
# that drives only that buffer is taken out, and so is every branch buffer
# with few loads, from the root down, whose loads then hang on the net above.
# Each saves a stage of 0.3 to 0.8 ns at the slow corner.
proc bypass {inst} {
    set above [[$inst findITerm A] getNet]
    set below [[$inst findITerm X] getNet]
    set loads [clock_sinks $below]
    foreach load $loads { $load disconnect }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
    foreach load $loads { $load connect $above }
}

set bypassed 0
foreach net $tap_nets {
    set loads [clock_sinks $net]
    if {[llength $loads] == 1 && [string match clkbuf_0_* [[[lindex $loads 0] getInst] getName]]} {
        bypass [[$net getFirstOutput] getInst]
        incr bypassed
    }
}
foreach level {0 1 2 3 4 5} {
    foreach inst [$block getInsts] {
        if {![string match clkbuf_${level}_* [$inst getName]]} continue
        if {[llength [clock_sinks [[$inst findITerm X] getNet]]] > $branch_bypass_fanout} continue
        bypass $inst
        incr bypassed
    }
}
puts "buffers bypassed: $bypassed"

# LEGALIZATION
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
save_stage 11_cts
