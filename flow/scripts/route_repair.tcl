# Timing repair of rtxq on the routed database

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reroute.tcl]

# Report setup at slow and hold at fast in functional mode, on one line
proc report_slack {label} {
    set_case_analysis 0 [get_ports scan_en]
    set line $label
    foreach {corner side} {slow max fast min} {
        lassign [corner_slack $corner $side] worst total
        append line [format "  %s %s WNS %.3f TNS %.1f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    }
    unset_case_analysis [get_ports scan_en]
    puts $line
    return $line
}

# Give each net that misses its slew limit with the extracted wires a
# stronger drive. Repair below sees no wire on a net that it has not changed
# (there are no estimated parasitics once routed) and so left these nets as
# they were (route-3b: 47 misses before its second round, 3 cells added;
# sign-off read 21 pins on 7 nets, driven by a sg13g2_buf_1 across 600 um,
# by logic gates over 200 to 400 um, and by a sg13g2_buf_8 over 826 um of
# wire). A buffer smaller than the strong one is sized up to it; a logic gate
# gets the strong buffer beside it, driving the whole net; a strong buffer
# with the loads far away gets a second one halfway to them.
proc strengthen_slow_nets {strong_buffer} {
    set block [ord::get_db_block]
    set changes {}
    dict for {name driver} [slow_nets $::slew_repair_share] {
        set cell [get_cells -of_objects $driver]
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set is_buffer [get_property $cell is_buffer]
        if {[$inst isDoNotTouch]} {
            lappend changes "$name: driver [$inst getName] is don't-touch, left as it is"
        } elseif {[[$inst getMaster] isBlock] || $is_buffer && $master in [list $strong_buffer sg13g2_buf_16]} {
            # Halfway between the driver and the mean of the loads
            set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
            lassign [$inst getLocation] x0 y0
            set xs 0.0
            set ys 0.0
            foreach load $loads {
                lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
                if {!$found} {
                    lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
                }
                set xs [expr {$xs + $x}]
                set ys [expr {$ys + $y}]
            }
            set n [llength $loads]
            set location [list [microns [expr {round(($x0 + $xs / $n) / 2)}]] [microns [expr {round(($y0 + $ys / $n) / 2)}]]]
            insert_buffer -buffer_cell $strong_buffer -load_pins $loads -location $location \
                -buffer_name slew_buffer -net_name slew_net
            lappend changes "$name: $strong_buffer halfway to its [llength $loads] loads at $location"
        } elseif {$is_buffer} {
            replace_cell $cell $strong_buffer
            lappend changes "$name: driver [$inst getName] $master sized to $strong_buffer"
        } else {
            set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $strong_buffer -load_pins $loads -location [list [microns $x] [microns $y]] \
                -buffer_name slew_buffer -net_name slew_net
            lappend changes "$name: $strong_buffer beside the driver [$inst getName] ($master)"
        }
    }
    return $changes
}

# Size up the overloaded clock buffers on the way from the clock source to a
# late port register that no leaf near the mean could take. On route-3b the
# register tree's east trunk drove 190 to 250 fF per sg13g2_buf_8 with 0.17
# to 0.21 ns transitions at slow, and the release block's port registers came
# 0.46 to 0.51 ns after the mean (limit 0.5). The tree builder's estimate had
# them within 0.25 ns. Returns the names of the buffers sized.
set trunk_slew 0.12
proc size_late_trunks {misses window} {
    global trunk_slew
    set sized [dict create]
    foreach entry $misses {
        lassign $entry pin offset
        if {$offset <= $window} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set buffer [$driver getInst]
            set master [[$buffer getMaster] getName]
            if {![string match sg13g2_buf_* $master]} {
                break
            }
            set output [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == output"]
            if {$master ne "sg13g2_buf_16" && [get_property $output slew_max_rise] > $trunk_slew} {
                dict set sized [$buffer getName] $master
            }
            set net [[$buffer findITerm A] getNet]
        }
    }
    dict for {name master} $sized {
        replace_cell [get_cells $name] sg13g2_buf_16
    }
    return $sized
}

# List the hold delay cells on paths that miss setup in functional mode.
# Hold repair after the tree puts its delay where setup then looked free,
# which can be the stem of a port's fanout: on route-3b a 0.64 ns delay cell
# right after rel_ready's port buffer sat on every path to the release skid
# registers, which then missed setup by 0.048 ns at sign-off, while without
# it only one of those registers missed hold, by 0.03 ns. Returns their names.
proc hold_cells_on_setup_misses {} {
    set_case_analysis 0 [get_ports scan_en]
    set names [dict create]
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne "" && [string match sg13g2_dlygate* [get_property $cell ref_name]]} {
                dict set names [get_full_name $cell] 1
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    return [dict keys $names]
}

# Hang a late port register that no leaf of its own branch could take on
# the nearest leaf with room within the window of the mean, on any branch of
# its clock behind the same gate or port, within the reach: a channel tree's
# leaf serves as well as the register tree's. The register stays where it
# is, so that an output register keeps its place by its port. On route-3f the
# release block's event register, at a channel end among the channel trees,
# stayed 0.55 ns late after its trunk was sized up, 26 um from a channel
# leaf 0.014 ns after the mean. Returns {register leaf distance old_leaf}
# for each move.
proc move_late_registers {misses mean window reach} {
    set block [ord::get_db_block]
    # Bring the arrivals up to date after the edits before this one; without
    # it route-3h found no leaf at all
    sta::worst_slack_cmd max
    set leaves [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set arrivals [clock_arrivals $pin]
        if {$net ne "NULL" && [dict exists $arrivals clk slow]} {
            dict lappend leaves [$net getName] [dict get $arrivals clk slow]
        }
    }
    set moves {}
    foreach entry $misses {
        lassign $entry pin offset
        if {$offset <= $window} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set source [clock_source $net]
        lassign [$inst getLocation] x y
        set best ""
        dict for {name times} $leaves {
            set leaf [$block findNet $name]
            set driver [$leaf getFirstOutput]
            if {$leaf eq $net || $driver eq "NULL" || [llength [$leaf getITerms]] - 1 >= 8 ||
                abs([tcl::mathop::+ 0.0 {*}$times] / [llength $times] - $mean) > $window ||
                [lindex [clock_source $leaf] 0] ne [lindex $source 0]} {
                continue
            }
            lassign [[$driver getInst] getLocation] lx ly
            set distance [microns [expr {abs($lx - $x) + abs($ly - $y)}]]
            if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
                set best [list $leaf $distance $lx $ly]
            }
        }
        if {$best eq ""} {
            continue
        }
        lassign $best leaf distance lx ly
        $iterm disconnect
        $iterm connect $leaf
        dict unset leaves [$leaf getName]
        lappend moves [list [$inst getName] [$leaf getName] $distance [$net getName]]
    }
    return $moves
}

# Gated branches of the register tree against its free sinks. The tree
# builder balances the sum of the slow and fast arrivals, and the extracted
# wires can leave one corner apart: on run rel-7 the gated sinks' mean came
# 0.121 ns before the free sinks' at slow and 0.021 ns at fast after
# routing, with the counters' gates the earliest (0.17 to 0.20 ns before the
# free mean). A gap over gated_gap_start at either corner delays the
# earliest gates one by one until the gap at slow is within gated_gap_aim.
# Each gate takes the element of port_clock_delays that brings its sinks'
# mean nearest the free mean at slow, timed in place, as long as its latest
# sink stays under the tree's latest: on rel-7's routed database a
# sg13g2_buf_2 on a gate's clock pin added about 0.07 ns, half of its delay
# at a port register.
set gated_gap_start 0.08
set gated_gap_aim 0.05
proc register_tree_gates {} {
    sta::worst_slack_cmd max
    set free {slow {} fast {}}
    set gates [dict create]
    set latest {slow 0.0 fast 0.0}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set cells [clock_path $net]
        if {[clock_part $cells clk] ne "register tree"} {
            continue
        }
        set arrivals [clock_arrivals $pin]
        if {![dict exists $arrivals clk slow] || ![dict exists $arrivals clk fast]} {
            continue
        }
        foreach corner {slow fast} {
            dict set latest $corner [expr {max([dict get $latest $corner], [dict get $arrivals clk $corner])}]
        }
        set gate ""
        foreach inst $cells {
            if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
                set gate $inst
                break
            }
        }
        if {$gate eq ""} {
            foreach corner {slow fast} {
                dict lappend free $corner [dict get $arrivals clk $corner]
            }
        } else {
            dict lappend gates [$gate getName] [list [dict get $arrivals clk slow] [dict get $arrivals clk fast] $pin]
        }
    }
    return [list $free $gates $latest]
}
proc gated_gaps {free gates} {
    set gaps {}
    foreach corner {slow fast} index {0 1} {
        set gated {}
        dict for {name sinks} $gates {
            lappend gated {*}[lmap sink $sinks {lindex $sink $index}]
        }
        dict set gaps $corner [expr {[mean [dict get $free $corner]] - [mean $gated]}]
    }
    return $gaps
}
# Mean and latest slow arrival of a gate's sinks, timed anew
proc gate_arrival {pins} {
    sta::worst_slack_cmd max
    set times [lmap pin $pins {dict get [clock_arrivals $pin] clk slow}]
    return [list [mean $times] [tcl::mathfunc::max {*}$times]]
}
proc gated_balance {} {
    set block [ord::get_db_block]
    lassign [register_tree_gates] free gates latest
    set gaps [gated_gaps $free $gates]
    set lines [list [format "free less gated register mean: %.3f ns at slow, %.3f ns at fast, %d gates" \
        [dict get $gaps slow] [dict get $gaps fast] [dict size $gates]]]
    if {[dict get $gaps slow] <= $::gated_gap_start && [dict get $gaps fast] <= $::gated_gap_start} {
        return [list $lines {}]
    }
    set free_mean [mean [dict get $free slow]]
    set tree_latest [dict get $latest slow]
    set order {}
    set total 0
    dict for {name sinks} $gates {
        lappend order [list $name [mean [lmap sink $sinks {lindex $sink 0}]] [lmap sink $sinks {lindex $sink 2}]]
        incr total [llength $sinks]
    }
    set masters [lmap {master delay} $::port_clock_delays {set master}]
    set gap [dict get $gaps slow]
    set touched {}
    foreach entry [lsort -real -index 1 $order] {
        lassign $entry name gate_mean pins
        if {$gap <= $::gated_gap_aim} {
            break
        }
        set offset [expr {$gate_mean - $free_mean}]
        set inst [$block findInst $name]
        set net [[$inst findITerm CLK] getNet]
        lassign [$inst getLocation] x y
        set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
        insert_buffer -buffer_cell [lindex $masters end] -load_pins [list $pin] \
            -location [list [microns $x] [microns $y]] -buffer_name gated_clock_delay -net_name gated_clock_net
        set new_net [[$inst findITerm CLK] getNet]
        $new_net setSigType CLOCK
        set element_inst [[$new_net getFirstOutput] getInst]
        set element [$element_inst getName]

        # Try each element in place and keep the one that comes nearest
        set best ""
        set best_error [expr {abs($offset)}]
        foreach master $masters {
            replace_cell [get_cells $element] $master
            lassign [gate_arrival $pins] mean_now latest_now
            set error [expr {abs($mean_now - $free_mean)}]
            if {$latest_now <= $tree_latest && $error < $best_error} {
                set best $master
                set best_error $error
                set best_mean $mean_now
            }
        }
        if {$best eq ""} {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $net
            odb::dbInst_destroy $element_inst
            odb::dbNet_destroy $new_net
            lappend lines [format "  %s %+.3f ns at slow: no element fits" $name $offset]
            continue
        }
        replace_cell [get_cells $element] $best
        lappend touched [$net getName] [$new_net getName]
        set gap [expr {$gap - ($best_mean - $gate_mean) * [llength $pins] / double($total)}]
        lappend lines [format "  %s %+.3f ns at slow: %s on its clock pin, %+.3f ns after" $name $offset $best [expr {$best_mean - $free_mean}]]
    }
    lassign [register_tree_gates] free gates latest
    set after [gated_gaps $free $gates]
    lappend lines [format "  after: %.3f ns at slow, %.3f ns at fast" [dict get $after slow] [dict get $after fast]]
    return [list $lines $touched]
}

# Channel trees against the register tree. The channel trees hang from the
# macro branch, whose trunk crosses the gap between the macro columns. When
# the gap is full, the global route can take a trunk net round the block, and
# the channels then end later than the tree's balancing saw. A channel whose
# latest sink comes after the register tree's latest at either corner gets
# smaller elements in its balancing chain, from the largest element on, as
# long as each macro of its pair keeps the planned clock offset.
proc channel_trees {} {
    set block [ord::get_db_block]
    set masters [lmap {master delay} $::port_clock_delays {set master}]
    set trees [dict create]
    foreach inst [$block getInsts] {
        if {![string match clkbuf_channel_*_root [$inst getName]]} {
            continue
        }
        set chain {}
        set net [[$inst findITerm A] getNet]
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set element [$driver getInst]
            if {[[$element getMaster] getName] ni $masters} {
                break
            }
            set chain [linsert $chain 0 $element]
            set net [[$element findITerm A] getNet]
        }
        set macros {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] in $::sram_masters} {
                lappend macros [$iterm getInst]
            }
        }
        dict set trees [$inst getName] [list $chain $macros {}]
    }
    foreach pin [sta::all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach inst [clock_path $net] {
            if {[dict exists $trees [$inst getName]]} {
                set entry [dict get $trees [$inst getName]]
                lset entry 2 [concat [lindex $entry 2] [list $pin]]
                dict set trees [$inst getName] $entry
                break
            }
        }
    }
    return $trees
}

# Latest arrival of a channel's sinks at each corner, less the register
# tree's, and the lowest clock offset of its macros at each corner
proc channel_state {pins macros tree_latest} {
    sta::worst_slack_cmd max
    set state {}
    foreach corner {slow fast} {
        set latest [tcl::mathfunc::max {*}[lmap pin $pins {dict get [clock_arrivals $pin] clk $corner}]]
        dict set state late $corner [expr {$latest - [dict get $tree_latest $corner]}]
        set lowest ""
        foreach macro $macros {
            set macro_cell [get_cells [$macro getName]]
            set clock [dict get [clock_arrivals [get_pins -of_objects $macro_cell -filter "lib_pin_name == A_CLK"]] clk $corner]
            set first [tcl::mathfunc::min {*}[lmap pin [macro_registers $macro_cell] {dict get [clock_arrivals $pin] clk $corner}]]
            set offset [expr {$first - $clock}]
            set lowest [expr {$lowest eq "" ? $offset : min($lowest, $offset)}]
        }
        dict set state offset $corner $lowest
    }
    return $state
}

proc channel_late {state} {
    return [expr {max([dict get $state late slow], [dict get $state late fast])}]
}

proc channel_offset_kept {state} {
    return [expr {[dict get $state offset slow] >= $::macro_clock_offset &&
        [dict get $state offset fast] >= $::macro_clock_offset_fast}]
}

proc channel_lateness {} {
    lassign [register_tree_gates] free gates tree_latest
    set worst -1.0
    dict for {name tree} [channel_trees] {
        lassign $tree chain macros pins
        set worst [expr {max($worst, [channel_late [channel_state $pins $macros $tree_latest]])}]
    }
    return $worst
}

proc channel_balance {} {
    lassign [register_tree_gates] free gates tree_latest
    set masters [lmap {master delay} $::port_clock_delays {set master}]
    set lines {}
    set touched {}
    dict for {name tree} [channel_trees] {
        lassign $tree chain macros pins
        set state [channel_state $pins $macros $tree_latest]
        lappend lines [format "channel %s: %d sinks, latest %+.3f ns at slow and %+.3f ns at fast against the register tree, macro offset %.3f and %.3f ns" \
            $name [llength $pins] [dict get $state late slow] [dict get $state late fast] \
            [dict get $state offset slow] [dict get $state offset fast]]
        set order [lsort -integer -index 1 [lmap element $chain {list $element [lsearch $masters [[$element getMaster] getName]]}]]
        foreach entry $order {
            if {[channel_late $state] <= 0.0} {
                break
            }
            lassign $entry element index
            set original [[$element getMaster] getName]
            set best ""
            foreach master [lrange $masters [expr {$index + 1}] end] {
                replace_cell [get_cells [$element getName]] $master
                set trial [channel_state $pins $macros $tree_latest]
                if {![channel_offset_kept $trial]} {
                    break
                }
                set best $master
                set state $trial
                if {[channel_late $state] <= 0.0} {
                    break
                }
            }
            if {$best eq ""} {
                replace_cell [get_cells [$element getName]] $original
                lappend lines "  [$element getName] stays $original, since the macro offset would not hold"
                break
            }
            replace_cell [get_cells [$element getName]] $best
            foreach iterm [$element getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
            lappend lines [format "  %s from %s to %s: latest %+.3f ns at slow and %+.3f ns at fast, macro offset %.3f and %.3f ns" \
                [$element getName] $original $best [dict get $state late slow] [dict get $state late fast] \
                [dict get $state offset slow] [dict get $state offset fast]]
        }
    }
    return [list $lines $touched]
}

# Open the routed stage with its extracted parasitics. They come from a
# session of their own, since extraction changes the wires that the router
# reads again.
set ::clock_tree_built 1
set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
open_corners $input $build_dir/$input.slow.spef $build_dir/$input.fast.spef
set block [ord::get_db_block]

# Measure the routed slack
set before [report_slack "routed:"]
set_case_analysis 0 [get_ports scan_en]
lassign [corner_slack slow max] setup_worst setup_total
unset_case_analysis [get_ports scan_en]
lassign [corner_slack fast min] hold_worst hold_total
lassign [corner_slack slow min] slow_hold_worst slow_hold_total

# Start the report
set report [open $report_dir/$output.txt w]
puts $report $before
set markers 0

# Count the slew and capacitance misses
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts $report "slew misses $slew_misses, capacitance misses $capacitance_misses"

# Compare the port registers of clk with the mean clock arrival. The
# extracted wires make a long leaf later than the estimate after the tree did
# (route-3b: a register by a channel end at +0.26 ns after the tree and +0.81
# ns routed).
lassign [port_clock_misses $port_clock_window] clock_mean clock_misses
puts $report [format "port registers of clk: mean arrival %.3f ns at slow, %d outside %.2f ns" \
    $clock_mean [llength $clock_misses] $port_clock_window]

# Measure the gated branches against the free sinks
lassign [register_tree_gates] free_sinks gate_sinks
set gated_gap [gated_gaps $free_sinks $gate_sinks]

# Measure the channel trees against the register tree
set channel_late [channel_lateness]
puts $report [format "channel trees: latest sink %+.3f ns against the register tree's latest" $channel_late]

# Repair only what the extracted wires miss, and keep every cell that repair
# does not touch where it is
if {$setup_worst < 0.0 || $hold_worst < 0.0 || $slow_hold_worst < 0.0 || $slew_misses > 0 || $capacitance_misses > 0 ||
    [llength $clock_misses] || [dict get $gated_gap slow] > $gated_gap_start || [dict get $gated_gap fast] > $gated_gap_start ||
    $channel_late > 0.0} {
    # Note every cell's place and master, then start the incremental route
    set placed [note_placement]
    remove_fillers
    global_route -start_incremental

    # Measure the trunks before any clock pin moves
    set late_trunk_misses [lmap entry $clock_misses {expr {[lindex $entry 1] > 0 ? $entry : [continue]}}]
    lassign [port_clock_balance $clock_misses $clock_mean $port_clock_window $port_clock_reach] lines clock_nets
    foreach line $lines {
        puts $report $line
    }

    # Delay the earliest gated branches
    lassign [gated_balance] lines gated_nets
    foreach line $lines {
        puts $report $line
    }
    lappend clock_nets {*}$gated_nets

    # Shorten the balancing chains of late channel trees
    lassign [channel_balance] lines channel_nets
    foreach line $lines {
        puts $report $line
    }
    lappend clock_nets {*}$channel_nets

    set still_late {}
    foreach entry $late_trunk_misses {
        if {[lsearch -exact $clock_nets [[[sta::sta_to_db_pin [lindex $entry 0]] getNet] getName]] < 0} {
            lappend still_late $entry
        }
    }

    # Hang the registers still late on leaves near the mean
    set moves [move_late_registers $still_late $clock_mean $port_clock_window $port_clock_reach]
    set moved_names {}
    foreach move $moves {
        lassign $move name leaf distance old_net
        puts $report [format "  %s hung on the leaf %s, %.0f um away" $name $leaf $distance]
        lappend clock_nets $leaf $old_net
        lappend moved_names $name
    }

    # Remove the clock cells whose registers all moved, and route their feeds again
    lassign [remove_unloaded_clock_cells] removed feeds
    foreach name $removed {
        puts $report "  clock cell $name left without a load, removed"
    }
    lappend clock_nets {*}$feeds

    # Size up the trunks of the registers left late
    set still_late [lmap entry $still_late {
        expr {[[[sta::sta_to_db_pin [lindex $entry 0]] getInst] getName] in $moved_names ? [continue] : $entry}
    }]
    set sized [size_late_trunks $still_late $port_clock_window]
    dict for {name master} $sized {
        puts $report "  clock buffer $name sized from $master to sg13g2_buf_16"
    }

    # Take the hold delay cells off the setup misses' paths; hold repair below
    # puts delay back where setup leaves room for it. Their nets are routed
    # again. This comes after the clock edits, which read the arrivals that
    # the removal would leave out of date.
    set hold_nets {}
    set hold_cells [hold_cells_on_setup_misses]
    foreach name $hold_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend hold_nets [[$iterm getNet] getName]
            }
        }
        puts $report "hold delay cell $name taken off a setup miss"
    }
    if {[llength $hold_cells]} {
        remove_buffers {*}$hold_cells
    }

    # Strengthen the slow nets
    set strengthened [strengthen_slow_nets $strong_buffer]
    puts $report "[llength $strengthened] nets strengthened for slew"
    foreach line $strengthened {
        puts $report "  $line"
    }

    # Repair slew, capacitance and setup
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $route_setup_margin -max_passes $setup_repair_passes -verbose
    unset_case_analysis [get_ports scan_en]

    # Hold the nets that the taken-off delay cells drove or read, so that hold
    # repair puts its delay on the branches that need it. Timed with no wire
    # there, the stem looked free for it again: on route-3e it took a 0.66 ns
    # cell right back and setup read -0.425 ns.
    set held_nets {}
    foreach name $hold_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    repair_timing -hold -hold_margin 0.03 -verbose
    foreach net $held_nets {
        $net setDoNotTouch 0
    }

    # Legalize the new and resized cells with every other cell locked
    legalize_changed_cells $placed

    # Take the wires off every net whose pins changed or moved
    set touched [touched_nets [cells_changed_since $placed] [concat $clock_nets $hold_nets]]
    destroy_wires $touched
    puts "[dict size $touched] nets to route again"
    set added [llength [lmap inst [$block getInsts] {expr {[dict exists $placed [$inst getName]] ? [continue] : $inst}}]]
    puts $report "[dict size $touched] nets routed again, $added cells added"

    # Route those nets again and repair their antennas, as after the first route
    set markers [route_again $output $report]
    puts $report "the repaired design is timed with extracted parasitics in the final stage"
} else {
    puts $report "no repair needed"
}
close $report
puts [exec cat $report_dir/$output.txt]

# Stop on what the router could not finish
check_routing $output $markers

save_stage $output
