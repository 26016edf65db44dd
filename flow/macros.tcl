source flow/open.tcl
open_stage 3_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_xc [expr {($core_x0 + $core_x1) / 2.0}]

proc find_macro {name} {
    set found [get_cells -hierarchical $name/u_sram]
    if {[llength $found] != 1} { error "no single SRAM under $name" }
    return [sta::sta_to_db_inst $found]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# The router's grid favours SRAM top edges just above a 6.9 um line.
proc on_track_grid {top direction} {
    global sram_track_grid sram_track_offset
    set steps [expr {($top - $sram_track_offset) / $sram_track_grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * $sram_track_grid + $sram_track_offset}]
}

# Places one row of macros centred on the core, left to right, with its bottom
# edge at or above the given height, and returns the row's top edge.
proc place_row {names orientation gap bottom direction} {
    global core_xc macro_boxes
    set insts [lmap name $names { find_macro $name }]
    lassign [macro_size [lindex $insts 0]] width height
    set top [on_track_grid [expr {$bottom + $height}] $direction]
    set bottom [expr {$top - $height}]
    set row_width [expr {[llength $insts] * $width + ([llength $insts] - 1) * $gap}]
    set x [expr {round(($core_xc - $row_width / 2.0) / 0.46) * 0.46}]
    foreach inst $insts name $names {
        place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
        dict set macro_boxes $name [list $x $bottom [expr {$x + $width}] $top]
        set x [expr {$x + $width + $gap}]
    }
    return $top
}

# ROWS, SOUTH TO NORTH
set macro_boxes {}
set replica_top [place_row {u_rep u_der1 u_der2} MX $replica_gap [expr {$core_y0 + $south_strip}] up]
set bank_top [place_row {u_bb0e u_bb1e u_bb0o u_bb1o} R0 $bank_channel [expr {$replica_top + $correlator_band}] up]
lassign [macro_size [find_macro u_fftw]] fft_width fft_height
set fft_top [place_row {u_fftw u_ref} R0 $fft_channel [expr {$core_y1 - $north_strip - $fft_height}] down]
set coarse_band [expr {$fft_top - $fft_height - $bank_top}]
puts [format "correlator band %.1f um, coarse band %.1f um" [expr {$bank_top - 416.54 - $replica_top}] $coarse_band]
if {$coarse_band < $coarse_band_min} { error "coarse band of $coarse_band um is below $coarse_band_min um" }
dict for {name box} $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 || $x1 > $core_x1 || $y0 < $core_y0 || $y1 > $core_y1} { error "$name lies outside the core" }
}

# PIN FACES
# Each port's address comes from the face that holds most of its pins, read
# from the placed LEF pins.
proc pin_face {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [dict create \
        west [expr {$cx - [$box xMin]}] east [expr {[$box xMax] - $cx}] \
        south [expr {$cy - [$box yMin]}] north [expr {[$box yMax] - $cy}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

set address_faces {}
dict for {name box} $macro_boxes {
    set inst [find_macro $name]
    foreach port {addr0 addr1} {
        set faces {}
        foreach iterm [$inst getITerms] {
            if {![string match "$port\\\[*" [[$iterm getMTerm] getName]]} continue
            dict lappend faces [pin_face $iterm] $iterm
        }
        set counts [dict map {face iterms} $faces { llength $iterms }]
        set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        puts "$name $port: [dict get $counts $main] pins on the $main face, $counts"
        dict for {face iterms} $faces { dict set address_faces $name $port $face $iterms }
    }
}

# SOFT BLOCKAGES
# Channels between macros of a row carry the read buses and the side pins, so
# the placer keeps out of them and of their mouths, and leaves buffer sites free
# beside every address pin.
proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setSoft
}

foreach {row names orientation} $macro_rows {
    foreach left [lrange $names 0 end-1] right [lrange $names 1 end] {
        lassign [dict get $macro_boxes $left] -> y0 x0 y1
        lassign [dict get $macro_boxes $right] x1
        soft_blockage $x0 [expr {$y0 - $channel_mouth}] $x1 [expr {$y1 + $channel_mouth}]
    }
}

set address_keepout 10.0
dict for {name ports} $address_faces {
    dict for {port faces} $ports {
        dict for {face iterms} $faces {
            set xs {}
            set ys {}
            foreach iterm $iterms {
                set pin [$iterm getBBox]
                lappend xs [ord::dbu_to_microns [$pin xMin]] [ord::dbu_to_microns [$pin xMax]]
                lappend ys [ord::dbu_to_microns [$pin yMin]] [ord::dbu_to_microns [$pin yMax]]
            }
            set x0 [expr {[tcl::mathfunc::min {*}$xs] - $address_keepout}]
            set x1 [expr {[tcl::mathfunc::max {*}$xs] + $address_keepout}]
            set y0 [expr {[tcl::mathfunc::min {*}$ys] - $address_keepout}]
            set y1 [expr {[tcl::mathfunc::max {*}$ys] + $address_keepout}]
            lassign [dict get $macro_boxes $name] mx0 my0 mx1 my1
            switch $face {
                west  { set x1 $mx0 }
                east  { set x0 $mx1 }
                south { set y1 $my0 }
                north { set y0 $my1 }
            }
            soft_blockage $x0 $y0 $x1 $y1
        }
    }
}

save_stage 4_macros
