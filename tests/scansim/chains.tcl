read_db $::env(SCANSIM_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
    return [regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|probe_p|probec_p)_\d+$} [[$inst getMaster] getName]]
}

# Loads of a net seen through placement buffers: scan data pins and scan outputs.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            }
        }
    }
    return $found
}

# CHAIN TRACE
set report [open $::env(SCANSIM_CHAINS) w]
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set seen {}
    set end ""
    while {$end eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "chain $chain: [llength $loads] scan loads after $length flops"
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {[dict exists $seen $target]} { error "chain $chain: loop at [$target getName]" }
        dict set seen $target 1
        incr length
        set net [[$target findITerm Q] getNet]
    }
    incr stitched $length
    puts $report "$chain $length $end"
    puts "chain $chain: $length flops to $end"
}
close $report

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
if {$scan_flops != $stitched} { error "$stitched of $scan_flops scan flops are on a chain" }

write_verilog $::env(SCANSIM_NETLIST)
