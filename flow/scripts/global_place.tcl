# Global placement of rtxq

source [file join [file dirname [info script]] load.tcl]
open_stage 2_4_pdn
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Routing layers for the congestion estimate
set_routing_layers -signal [join $signal_layers -]
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Buffer the high-fanout nets by gain before placement, so that the placer
# places the trees. Repair after placement alone strings sg13g2_buf_1 chains
# across the die on these nets.
repair_design -pre_placement

# Place each pair's pin-edge registers and their gates in the middle rows of
# its channel, each at the pins it serves. The placer otherwise puts some of
# them in the next channel, and their read data then runs round the macros.
proc middle_rows {cells y0 y1 length} {
    set width 0
    foreach entry $cells {
        incr width [[[lindex $entry 0] getMaster] getWidth]
    }
    set rows [rows_between $y0 $y1]
    set heights [lsort -unique -integer [lmap row $rows {lindex [$row getOrigin] 1}]]
    set count [expr {min([llength $heights], int(ceil($width / ($::pin_edge_fill * [dbu $length]))))}]
    set first [expr {([llength $heights] - $count) / 2}]
    set kept [lrange $heights $first [expr {$first + $count - 1}]]
    return [lmap row $rows {expr {[lindex [$row getOrigin] 1] in $kept ? $row : [continue]}}]
}

set pinned 0
set channels [pair_channels]
foreach channel $channels {
    lassign $channel lower upper x0 y0 x1 y1
    set cells [pin_edge_cells [list $lower $upper]]
    set rows [middle_rows $cells $y0 $y1 [expr {$x1 - $x0}]]
    set width [tcl::mathop::+ {*}[lmap entry $cells {microns [[[lindex $entry 0] getMaster] getWidth]}]]
    puts [format "%s and %s: %d pin-edge cells, %.0f um of row, in %d rows" [$lower getName] [$upper getName] \
        [llength $cells] $width [llength $rows]]
    pack_cells $cells $rows $x0 $x1
    incr pinned [llength $cells]
}

# Place the codeword buffers' own registers in the rows just above their
# pins. Registers that serve all three, such as the write data, are left to
# the placer.
set codeword_cells [dict create]
set served [dict create]
foreach inst [instances_of $codeword_master] {
    dict set codeword_cells $inst [pin_edge_cells [list $inst]]
    foreach entry [dict get $codeword_cells $inst] {
        dict incr served [[lindex $entry 0] getName]
    }
}
dict for {inst cells} $codeword_cells {
    set cells [lmap entry $cells {expr {[dict get $served [[lindex $entry 0] getName]] == 1 ? $entry : [continue]}}]
    set box [$inst getBBox]
    set y0 [expr {[microns [$box yMax]] + $macro_halo}]
    pack_cells $cells [middle_rows $cells $y0 [expr {$y0 + $codeword_spacing - 2.0 * $macro_halo}] \
        [microns [$box getDX]]] [microns [$box xMin]] [microns [$box xMax]]
    incr pinned [llength $cells]
}
puts "$pinned pin-edge cells placed at their pins"

# Keep every other cell out of the channels while the placer runs, by taking
# their rows away until it is done
set saved_rows [lmap row [$block getRows] {
    list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing]
}]
foreach channel $channels {
    lassign $channel lower upper x0 y0 x1 y1
    remove_rows [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# Find the fence members: the registers that match, and every gate whose
# register, macro and port loads all match
set member [dict create]
set member_nets {}
set outside_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
        continue
    }
    set matched 0
    foreach pattern $fence_patterns {
        if {[string match $pattern [$inst getName]]} {
            set matched 1
        }
    }
    if {$matched} {
        dict set member [$inst getName] $inst
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            if {$matched} {
                lappend member_nets [$iterm getNet]
            } else {
                lappend outside_nets [$iterm getNet]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        lappend outside_nets [$bterm getNet]
    }
}

# Walk back through the gates from each set of loads
proc gates_behind {nets} {
    set found [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock] || [dict exists $found [$inst getName]]} {
                    continue
                }
                dict set found [$inst getName] $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}
set outside [gates_behind $outside_nets]
dict for {name inst} [gates_behind $member_nets] {
    if {![dict exists $outside $name]} {
        dict set member $name $inst
    }
}
set member_area 0.0
dict for {name inst} $member {
    set master [$inst getMaster]
    set member_area [expr {$member_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Fence the key-equation solver into the band below the buffer block, east of
# the codeword column, leaving the syndrome and Chien logic room beside the
# column and the table and head logic the band's east part
set core [$block getCoreArea]
set fence_y0 [microns [$core yMin]]
set fence_y1 [microns [$core yMax]]
foreach inst [instances_of $reorder_master] {
    set fence_y1 [expr {min($fence_y1, [microns [[$inst getBBox] yMin]] - $macro_halo)}]
}
set fence_x0 [microns [$core xMin]]
foreach inst [instances_of $codeword_master] {
    set fence_x0 [expr {max($fence_x0, [microns [[$inst getBBox] xMax]] + $macro_halo + $fence_offset)}]
}
set fence_x1 [expr {$fence_x0 + $member_area / $fence_density / ($fence_y1 - $fence_y0)}]
if {$fence_x1 > [microns [$core xMax]]} {
    error "the key-equation solver does not fit the band at a density of $fence_density"
}
puts [format "fence of %d instances, %.0f um2, at (%.1f %.1f) (%.1f %.1f) um" [dict size $member] $member_area \
    $fence_x0 $fence_y0 $fence_x1 $fence_y1]
set region [odb::dbRegion_create $block key_equation]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $fence_x0] [dbu $fence_y0] [dbu $fence_x1] [dbu $fence_y1]
set group [odb::dbGroup_create $region key_equation]
dict for {name inst} $member {
    $group addInst $inst
}

# Hold loop 1's start registers at the slot comparators while the placer
# runs. Loop 1 has slack at placement, so timing-driven placement gives its
# nets no weight and can leave each hdr_sid register far from the
# comparators that its buffer tree feeds. A quick placement shows where the
# comparators fall.

# Tell a buffer by its one input and its master
proc is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    return [expr {$inputs == 1 && [string match *buf* [$master getName]]}]
}

# Find the gates and registers behind a net, through its buffers
proc first_gates {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend gates {*}[first_gates [$output getNet]]
                }
            }
        } else {
            lappend gates $inst
        }
    }
    return $gates
}

if {$place_loop_starts} {
    global_placement -density $place_density

    # Hold each register at the middle of the gates that its bit reaches
    set loop_starts [lindex [dict get $loop_paths "loop 1"] 0]
    set held 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set matched 0
        foreach pattern $loop_starts {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        set gates [first_gates [[$inst findITerm Q] getNet]]
        if {![llength $gates]} {
            error "loop 1 start register $name drives no gate"
        }
        set sx 0.0
        set sy 0.0
        foreach gate $gates {
            lassign [$gate getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set x [expr {int($sx / [llength $gates])}]
        set y [expr {int($sy / [llength $gates])}]
        lassign [$inst getLocation] old_x old_y
        puts [format "%s: %d gates, held at (%.1f %.1f) um, quick placement (%.1f %.1f) um" $name [llength $gates] \
            [microns $x] [microns $y] [microns $old_x] [microns $old_y]]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr held
    }
    if {!$held} {
        error "no loop 1 start register matches [join $loop_starts]"
    }
}

# Place timing-driven, keeping the buffers that the placer's repair inserts
global_placement -density $place_density -routability_driven -timing_driven

# Remove the fence again. The placer's own buffers join no group, and later
# repair must be free to put buffers beside their loads.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Give the channels their rows back, and let legalization and repair move
# the fixed cells, loop 1's start registers among them, again
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
foreach entry $saved_rows {
    lassign $entry name site x y orient count spacing
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

save_stage 3_1_global
