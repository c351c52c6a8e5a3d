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

# Place timing-driven, keeping the buffers that the placer's repair inserts
global_placement -density $place_density -routability_driven -timing_driven

# Remove the fence again. The placer's own buffers join no group, and later
# repair must be free to put buffers beside their loads.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

save_stage 3_1_global
