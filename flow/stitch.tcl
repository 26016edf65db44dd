source flow/open.tcl
open_stage 8_place
set block [ord::get_db_block]

proc net_of {iterm prefix} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${prefix}_[[$iterm getInst] getId]"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc location {inst} {
    return [$inst getLocation]
}

# Drops the cells that drove a scan output before it was stitched (a tie and
# its buffer), once they drive nothing.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_unloaded $input }
    }
    odb::dbNet_destroy $net
}

# SCAN FLOPS BY DOMAIN
set domain {}
foreach clock {clk ring_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        if {[dict exists $domain $inst]} { error "[$inst getName] is clocked by both clocks" }
        dict set domain $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $domain $inst]} {
        error "scan flop [$inst getName] has no clock"
    }
}
set falling {}
foreach cell [all_registers -fall_clock {clk ring_clk}] { dict set falling [sta::sta_to_db_inst $cell] 1 }

# UNITS
# A flop whose output feeds only the data pin of another flop of its domain
# (a synchronizer stage, say) is shifted straight into that flop, so that its
# output gains no other load and no chain ends on it.
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal)_} [[$inst getMaster] getName]]
}

# The sinks of a net through placement buffers, and whether a port is among them.
proc net_loads {net} {
    set found {}
    set port 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} { set port 1 }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst]} { lappend found $iterm; continue }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return [list $found $port]
}

set next {}
set has_previous {}
dict for {inst clock} $domain {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    lassign [net_loads $net] sinks port
    if {[llength $sinks] != 1 || $port} continue
    set sink [lindex $sinks 0]
    set target [$sink getInst]
    if {[[$sink getMTerm] getName] ne "D" || ![dict exists $domain $target]} continue
    if {[dict get $domain $target] ne $clock || $target eq $inst || [dict exists $has_previous $target]} continue
    dict set next $inst $target
    dict set has_previous $target 1
}
set units {}
set visited {}
dict for {inst clock} $domain {
    if {[dict exists $has_previous $inst]} continue
    set unit {}
    for {set member $inst} {$member ne "" && ![dict exists $visited $member]} {set member [expr {[dict exists $next $member] ? [dict get $next $member] : ""}]} {
        lappend unit $member
        dict set visited $member 1
    }
    dict lappend units $clock $unit
}
dict for {inst clock} $domain {
    if {![dict exists $visited $inst]} { dict lappend units $clock [list $inst]; dict set visited $inst 1 }
}

# CHAINS
# Chains 0 to 6 take the core flops in seven vertical stripes of equal count,
# chain 7 the ring flops. Each chain starts from its scan input and takes the
# nearest unit next. Falling-edge units lead their chain.
proc order_units {units start} {
    global falling
    set lead {}
    set rest {}
    foreach unit $units {
        if {[dict exists $falling [lindex $unit 0]]} { lappend lead $unit } else { lappend rest $unit }
    }
    set ordered $lead
    lassign $start x y
    set points {}
    foreach unit $rest {
        lassign [location [lindex $unit 0]] ux uy
        lappend points [list $ux $uy $unit]
    }
    while {[llength $points]} {
        set best 0
        set best_distance inf
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        set unit [lindex $points $best 2]
        lappend ordered $unit
        lassign [location [lindex $unit end]] x y
        set points [lreplace $points $best $best]
    }
    return $ordered
}

proc pin_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core_units [lsort -integer -index 0 [lmap unit [dict get $units clk] { list [lindex [location [lindex $unit 0]] 0] $unit }]]
set per_chain [expr {int(ceil([llength $core_units] / double($scan_chains_clk)))}]
set chains {}
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    set stripe [lmap entry [lrange $core_units [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] { lindex $entry 1 }]
    dict set chains $chain [order_units $stripe [pin_location "scan_in\[$chain\]"]]
}
dict set chains $scan_chain_ring [order_units [dict get $units ring_clk] [pin_location "scan_in\[$scan_chain_ring\]"]]

# STITCHING
set scan_enable [port_net scan_en]
dict for {chain ordered} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set length 0
    foreach unit $ordered {
        foreach inst $unit {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $scan_enable
            set previous [net_of [$inst findITerm Q] scan_q]
            incr length
        }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_unloaded $old
    }
    $scan_out connect $previous
    puts "chain $chain: $length flops, [expr {$chain == $scan_chain_ring ? "ring_clk" : "clk"}]"
}

save_stage 9_stitch
