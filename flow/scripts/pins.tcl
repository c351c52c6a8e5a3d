# Pin placement of rtxq

source [file join [file dirname [info script]] load.tcl]
open_stage 2_1_floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Ports whose names start with a prefix, in bus order
proc ports_named {args} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $found]
}

# Place a row of pins on one edge, centred on a point of that edge
proc place_row {edge centre names {pitch_tracks 0}} {
    global pin_layer_horizontal pin_layer_vertical pin_pitch_tracks pin_length
    global track_pitch_x track_pitch_y die_width die_height
    if {$pitch_tracks == 0} {
        set pitch_tracks $pin_pitch_tracks
    }
    if {$edge in {west east}} {
        set pitch [expr {$pitch_tracks * $track_pitch_y}]
        set layer $pin_layer_horizontal
        set size [list $pin_length 0.2]
    } else {
        set pitch [expr {$pitch_tracks * $track_pitch_x}]
        set layer $pin_layer_vertical
        set size [list 0.2 $pin_length]
    }
    set position [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        switch $edge {
            west {set location [list 0 $position]}
            east {set location [list $die_width $position]}
            south {set location [list $position 0]}
            north {set location [list $position $die_height]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    puts "[llength $names] pins on the $edge edge around [format %.1f $centre] um"
}

# Find the macro columns
set codeword_y1 0
foreach inst [instances_of $codeword_master] {
    set codeword_y1 [expr {max($codeword_y1, [microns [[$inst getBBox] yMax]])}]
}
set reorder_x0 $die_width
set reorder_y0 $die_height
set reorder_y1 0
foreach inst [instances_of $reorder_master] {
    set box [$inst getBBox]
    set reorder_x0 [expr {min($reorder_x0, [microns [$box xMin]])}]
    set reorder_y0 [expr {min($reorder_y0, [microns [$box yMin]])}]
    set reorder_y1 [expr {max($reorder_y1, [microns [$box yMax]])}]
}

# Deinterleaver on the west edge, above the codeword buffers
set names [ports_named dil_*]
place_row west [expr {$codeword_y1 + $macro_halo + [llength $names] * $pin_pitch_tracks * $track_pitch_y}] $names

# Bridge on the east edge, beside the release strip
place_row east [expr {($reorder_y0 + $reorder_y1) / 2.0}] [ports_named rel_*]

# Framer, test and core clock on the south edge, below the table logic
set names [concat [ports_named scan_in* scan_out* scan_en test_mode rst_n] clk [ports_named req_*]]
place_row south [expr {($reorder_x0 + $die_width) / 2.0}] $names

# APB on the north edge, over the strip west of the buffer block, closer
# together so that the row fits the strip
set names [concat pclk presetn [ports_named apb_*]]
set strip [expr {$reorder_x0 - $macro_halo - $core_margin}]
set pitch_tracks [expr {min($pin_pitch_tracks, int($strip / [llength $names] / $track_pitch_x))}]
place_row north [expr {$reorder_x0 / 2.0}] $names $pitch_tracks

# Every port must have been placed
set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

# Buffer every port that carries a signal at its pin. The clocks are left to
# the tree, and the scan ports are buffered once the chains are stitched.
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk} ||
        [string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT" && ![llength [$net getITerms]]} {
        continue
    }
    buffer_port $bterm $port_buffer
    incr buffered
}
puts "$buffered port buffers"

save_stage 2_2_pins
