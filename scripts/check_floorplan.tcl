source flow/settings.tcl
set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$run_dir/placed.odb"}]
foreach lib [dict get $corner_libs slow] { read_liberty $lib }
read_db $database
foreach file $sdc_files { read_sdc $file }
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# UTILIZATION AND OUTLINE
# The 44% target sizes the core at the floorplan, from the synthesized cells,
# taps and macros. Placement sizing and repair may add a few points on top.
proc utilization_of {block} {
    set core [$block getCoreArea]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
}
set placed [utilization_of $block]
set floorplan_file [file join [file dirname $database] 6_taps.odb]
set sized [odb::dbDatabase_create]
odb::read_db $sized $floorplan_file
set sized [utilization_of [[$sized getChip] getBlock]]

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {$core_width / $core_height}]
puts [format "core %.1f x %.1f um, aspect %.3f, utilization %.2f%% at the floorplan and %.2f%% placed" \
    $core_width $core_height $aspect [expr {100 * $sized}] [expr {100 * $placed}]]
if {abs($sized - $utilization) > $utilization_tolerance} {
    fail [format "floorplan utilization %.2f%% is not within %.1f points of %.0f%%" [expr {100 * $sized}] [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}]]
}
if {$placed > $utilization + $placed_growth} {
    fail [format "placed utilization %.2f%% is over %.0f%%" [expr {100 * $placed}] [expr {100 * ($utilization + $placed_growth)}]]
}
if {abs($aspect - $aspect_ratio) > $aspect_tolerance} {
    fail [format "aspect ratio %.3f is not within %.2f of %.2f" $aspect $aspect_tolerance $aspect_ratio]
}

# MACROS
proc find_macro {name} {
    set found [get_cells -hierarchical $name/u_sram]
    if {[llength $found] != 1} { return "" }
    return [sta::sta_to_db_inst $found]
}

proc pin_face {iterm} {
    set box [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [dict create \
        west [expr {$cx - [$box xMin]}] east [expr {[$box xMax] - $cx}] \
        south [expr {$cy - [$box yMin]}] north [expr {[$box yMax] - $cy}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

set data_face {replica north bank south fft south}
set minimum_gap {replica 150.0 bank 50.0 fft 50.0}
set macro_boxes {}
foreach {row names orientation} $macro_rows {
    set previous ""
    foreach name $names {
        set inst [find_macro $name]
        if {$inst eq ""} { fail "$name has no single SRAM"; continue }
        set box [box_um [$inst getBBox]]
        dict set macro_boxes $name $box
        lassign $box x0 y0 x1 y1
        if {[$inst getOrient] ne $orientation} { fail "$name is [$inst getOrient], not $orientation" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
        set face [pin_face [$inst findITerm {dout0[0]}]]
        if {$face ne [dict get $data_face $row]} { fail "$name port 0 data faces $face" }
        set grid_offset [expr {fmod($y1 - $sram_track_offset, $sram_track_grid)}]
        if {min($grid_offset, $sram_track_grid - $grid_offset) > 0.01} { fail "$name top edge $y1 is off the 6.9 um grid" }
        foreach edge [list [expr {$x0 - $core_x0}] [expr {$core_x1 - $x1}] [expr {$y0 - $core_y0}] [expr {$core_y1 - $y1}]] {
            if {$edge < 0} { fail "$name lies outside the core" }
            if {$edge > 0.001 && $edge < $tap_distance} { fail "$name leaves a strip of $edge um to the core edge" }
        }
        if {$previous ne ""} {
            set gap [expr {$x0 - [lindex [dict get $macro_boxes $previous] 2]}]
            if {$gap < [dict get $minimum_gap $row]} { fail "$previous to $name gap of $gap um" }
        }
        set previous $name
    }
}
set names [dict keys $macro_boxes]
foreach a $names {
    foreach b [lrange $names [expr {[lsearch $names $a] + 1}] end] {
        if {[overlaps [dict get $macro_boxes $a] [dict get $macro_boxes $b]]} { fail "$a overlaps $b" }
    }
}

# KEEP-OUTS
# Rows stop at each macro's halo, soft blockages cover every channel between
# macros of a row, and the correlator band stays within its density limit.
foreach row [$block getRows] {
    set row_box [box_um [$row getBBox]]
    dict for {name box} $macro_boxes {
        lassign $box x0 y0 x1 y1
        set halo_box [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
        if {[overlaps $row_box $halo_box]} { fail "row [$row getName] enters the halo of $name" }
    }
}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [box_um [$blockage getBBox]] }
}
foreach {row names orientation} $macro_rows {
    foreach left [lrange $names 0 end-1] right [lrange $names 1 end] {
        set x [expr {([lindex [dict get $macro_boxes $left] 2] + [lindex [dict get $macro_boxes $right] 0]) / 2}]
        foreach y [list [lindex [dict get $macro_boxes $left] 1] [lindex [dict get $macro_boxes $left] 3]] {
            set covered 0
            foreach box $soft { if {[overlaps $box [list $x $y [expr {$x + 0.01}] [expr {$y + 0.01}]]]} { set covered 1 } }
            if {!$covered} { fail "the channel mouth between $left and $right at y $y has no soft blockage" }
        }
    }
}
set band [list [lindex [dict get $macro_boxes u_rep] 0] [expr {[lindex [dict get $macro_boxes u_rep] 3] + $macro_halo}] \
    [lindex [dict get $macro_boxes u_der2] 2] [expr {[lindex [dict get $macro_boxes u_bb0e] 1] - $macro_halo}]]
lassign $band band_x0 band_y0 band_x1 band_y1
set band_cells 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    if {$x >= $band_x0 && $x < $band_x1 && $y >= $band_y0 && $y < $band_y1} {
        set master [$inst getMaster]
        set band_cells [expr {$band_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set band_density [expr {100.0 * $band_cells / (($band_x1 - $band_x0) * ($band_y1 - $band_y0))}]
puts [format "correlator band density %.1f%%" $band_density]
if {$band_density > $correlator_density + 5.0} { fail [format "correlator band density %.1f%% is over %.0f%%" $band_density $correlator_density] }

# PINS
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
dict for {side patterns} $pin_sides {
    foreach port [get_ports $patterns] {
        set bterm [$block findBTerm [get_full_name $port]]
        set boxes [lmap pin [$bterm getBPins] { box_um [$pin getBBox] }]
        if {![llength $boxes]} { fail "[$bterm getName] is not placed"; continue }
        lassign [lindex $boxes 0] x0 y0 x1 y1
        set on [switch $side {
            west  { expr {$x0 <= $die_x0} }
            east  { expr {$x1 >= $die_x1} }
            north { expr {$y1 >= $die_y1} }
            south { expr {$y0 <= $die_y0} }
        }]
        if {!$on} { fail "[$bterm getName] is not on the $side edge" }
    }
}

# ROUTING LAYERS AND POWER
set tech [[ord::get_db] getTech]
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set layer_range "[[$tech findRoutingLayer $min_layer] getName]-[[$tech findRoutingLayer $max_layer] getName]"
if {$layer_range ne $signal_layers || $signal_layers ne "met1-met5"} { fail "signal routing layers are $layer_range" }
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} { fail "no special net $net_name"; continue }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $power_layers} { fail "$net_name has a [$shape getWireShapeType] shape on $layer"; break }
        }
    }
    set edges {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                lassign [box_um $box] x0 y0 x1 y1
                if {$layer ne "met5"} { fail "$net_name pin on $layer" }
                if {$x0 <= $die_x0 && $x1 >= $die_x1} continue
                if {$x0 <= $die_x0} { dict incr edges west } elseif {$x1 >= $die_x1} { dict incr edges east } else { fail "$net_name pin off the east and west edges" }
            }
        }
    }
    if {![dict exists $edges west] || ![dict exists $edges east] || [dict get $edges west] != [dict get $edges east]} {
        fail "$net_name pins by edge: $edges"
    }
}

# SCAN CHAINS
# Chains 0 to 6 shift on clk and chain 7 on ring_clk. Every scan flop is on one
# chain, and no chain passes a flop whose only load is another flop's data pin
# (a synchronizer stage) to anything but that flop. Repair buffers on the way
# are followed.
set domain {}
foreach clock {clk ring_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        dict set domain [sta::sta_to_db_inst $cell] $clock
    }
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { dict set scan_flops $inst 0 }
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]
}

# The sinks and ports of a net, through buffers.
proc loads {net} {
    set found {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_buffer [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return [list $found $ports]
}

proc next_scan_flop {net} {
    foreach iterm [lindex [loads $net] 0] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    return ""
}

# A flop whose functional load is exactly one data pin of another scan flop.
proc stage_target {inst shift_target} {
    global scan_flops
    set functional [lmap iterm [lindex [loads [[$inst findITerm Q] getNet]] 0] {
        expr {[$iterm getInst] eq $shift_target && [[$iterm getMTerm] getName] eq "SCD" ? [continue] : $iterm}
    }]
    if {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D" \
            && [dict exists $scan_flops [[lindex $functional 0] getInst]]} {
        return [[lindex $functional 0] getInst]
    }
    return ""
}

set chains_total [expr {$scan_chains_clk + 1}]
for {set chain 0} {$chain < $chains_total} {incr chain} {
    set expected [expr {$chain == $scan_chain_ring ? "ring_clk" : "clk"}]
    set step [next_scan_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set last ""
    while {$step ne ""} {
        if {[dict get $scan_flops $step]} { fail "chain $chain loops at [$step getName]"; break }
        dict set scan_flops $step 1
        if {![dict exists $domain $step] || [dict get $domain $step] ne $expected} { fail "chain $chain holds [$step getName] off $expected" }
        if {$last ne ""} {
            set stage [stage_target $last $step]
            if {$stage ne "" && $stage ne $step} { fail "chain $chain leaves synchronizer stage [$last getName] for [$step getName]" }
        }
        set last $step
        set step [next_scan_flop [[$step findITerm Q] getNet]]
        incr length
    }
    if {$last eq "" || "scan_out\[$chain\]" ni [lindex [loads [[$last findITerm Q] getNet]] 1]} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    } elseif {[stage_target $last ""] ne ""} {
        fail "chain $chain ends on synchronizer stage [$last getName]"
    }
    puts "chain $chain: $length flops on $expected"
}
dict for {inst stitched} $scan_flops {
    if {!$stitched} { fail "scan flop [$inst getName] is on no chain" }
}

# SUPPLIES AND LEGALITY
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro [$inst getName] leaves the core"
        }
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            fail "macro [$inst getName] is not fixed"
        }
    }
}
if {[catch {check_placement} message]} {
    fail "check_placement: $message"
}

if {$failures} {
    puts "floorplan check: $failures failures in $database"
    exit 1
}
puts "floorplan check: pass ($database)"
