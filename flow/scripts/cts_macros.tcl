# Macro clock branch and leaf repair of rtxq

source [file join [file dirname [info script]] corners.tcl]
open_corners 4_1_cts
set block [ord::get_db_block]

# Split the loads of a net into groups no wider than span (half-perimeter,
# um) and no larger than count, cutting at the median across the longer side
proc load_groups {loads span count} {
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span && [llength $loads] <= $count} {
        return [list $loads]
    }
    set keys [expr {$width >= $height ? $xs : $ys}]
    set order [lsort -real -indices $keys]
    set half [expr {[llength $loads] / 2}]
    set first [lmap index [lrange $order 0 [expr {$half - 1}]] {lindex $loads $index}]
    set second [lmap index [lrange $order $half end] {lindex $loads $index}]
    return [concat [load_groups $first $span $count] [load_groups $second $span $count]]
}

# Give every group of a clock net's loads but the one nearest the driving
# buffer a copy of that buffer, fed from the same net, so that the groups keep
# one buffer level and the same latency. Where that net comes from a clock
# gate or a port, which are too weak for more loads, every group gets a buffer
# of its own below the driver instead. A copy is placed at the centre of its
# group on a leaf, and beside the buffer higher in the tree.
proc split_clock_net {net span count leaf} {
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < 2} {
        return 0
    }

    # Group the loads. Registers on a trunk net, one that also feeds buffers,
    # get buffers of their own, since the trunk may run far from them.
    set buffers {}
    set sinks {}
    foreach iterm $loads {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers $iterm
        } else {
            lappend sinks $iterm
        }
    }
    if {[llength $buffers] && [llength $sinks]} {
        set groups [load_groups $buffers 1e9 $count]
        set kept [llength $groups]
        set groups [concat $groups [load_groups $sinks $span $count]]
    } else {
        set groups [load_groups $loads $span $count]
        set kept [llength $groups]
    }
    if {[llength $groups] == 1} {
        return 0
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        error "clock net [$net getName] needs splitting but is driven by [$buffer getName] ([$master getName])"
    }

    # Choose where the new buffers hang
    set feed [[$buffer findITerm A] getNet]
    set feed_loads 0
    set strong_feed 0
    foreach iterm [$feed getITerms] {
        if {[$iterm isInputSignal]} {
            incr feed_loads
        } elseif {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set strong_feed 1
        }
    }
    if {!$strong_feed || $feed_loads + [llength $groups] - 1 > 8} {
        set feed $net
    }

    # Find the centre of every group and the group nearest the buffer, which
    # stays on it
    lassign [$buffer getLocation] buffer_x buffer_y
    set nearest 0
    set best ""
    set centres {}
    foreach group $groups {
        set x 0
        set y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {[llength $centres] < $kept && ($best eq "" || $distance < $best)} {
            set best $distance
            set nearest [llength $centres]
        }
        lappend centres [list $x $y]
    }
    if {$feed eq $net} {
        set nearest -1
    }

    # Add the buffers and move the groups onto them
    set block [ord::get_db_block]
    set index -1
    set added 0
    foreach group $groups centre $centres {
        if {[incr index] == $nearest} {
            continue
        }
        set number [incr ::clock_split_count]
        set copy [odb::dbInst_create $block $master clkbuf_split_$number]
        set output [odb::dbNet_create $block clknet_split_$number]
        $output setSigType CLOCK
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        [$copy findITerm A] connect $feed
        [$copy findITerm X] connect $output
        if {$leaf} {
            $copy setLocation {*}$centre
        } else {
            $copy setLocation $buffer_x $buffer_y
        }
        $copy setPlacementStatus PLACED
        incr added
    }
    return $added
}

# Hang the macros on a branch of their own, which starts beside the root of
# the register tree and has no clock gate, so that the macros are clocked
# earlier than the registers that drive and capture them. The branch is laid
# by hand, because the channels open only at their ends and at the gap
# between the columns: a trunk climbs the gap with a repeater at least every
# trunk_step um, a buffer at each pair's A_CLK drives both macros, and each
# codeword buffer gets a buffer beside its A_CLK, fed along the band.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set port_net [[$block findBTerm clk] getNet]
set register_root [lindex [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
set macro_buffer_count 0

proc add_clock_buffer {name master feed x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    incr ::macro_buffer_count
    return $net
}

# Repeat a clock net along a horizontal then vertical path
proc repeat_along {feed prefix x0 y0 x1 y1} {
    global trunk_step trunk_buffer
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {int(ceil($length / $trunk_step))}]
    for {set i 1} {$i < $steps} {incr i} {
        set distance [expr {$length * $i / $steps}]
        if {$distance <= abs($x1 - $x0)} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - abs($x1 - $x0))}]
        }
        set feed [add_clock_buffer clkbuf_${prefix}_$i $trunk_buffer $feed $x $y]
    }
    return $feed
}

lassign [$register_root getLocation] root_x root_y
set root_x [microns $root_x]
set root_y [microns $root_y]
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] macro_clkbuf_root]
set macro_net [odb::dbNet_create $block macro_clk]
$macro_net setSigType CLOCK
[$macro_root findITerm A] connect $port_net
[$macro_root findITerm X] connect $macro_net
$macro_root setLocation [dbu $root_x] [dbu $root_y]
$macro_root setPlacementStatus PLACED

# Trunk up the gap between the macro columns, with a row buffer at each row
# of channels and a buffer at each pair's A_CLK
set west_edges [lsort -unique -real [lmap channel [pair_channels] {lindex $channel 2}]]
set east_edges [lsort -unique -real [lmap channel [pair_channels] {lindex $channel 4}]]
set gap_x [expr {([lindex $east_edges 0] + [lindex $west_edges end]) / 2.0}]
set rows [dict create]
foreach channel [pair_channels] {
    lassign $channel lower upper x0 y0 x1 y1
    dict lappend rows [format %.3f [expr {($y0 + $y1) / 2.0}]] $channel
}
set feed $macro_net
set from_x $root_x
set from_y $root_y
set row_index 0
foreach row_y [lsort -real [dict keys $rows]] {
    set feed [repeat_along $feed macro_trunk_$row_index $from_x $from_y $gap_x $row_y]
    set row_net [add_clock_buffer clkbuf_macro_row_$row_index $trunk_buffer $feed $gap_x $row_y]
    foreach channel [dict get $rows $row_y] {
        lassign $channel lower upper
        lassign [[$lower findITerm A_CLK] getAvgXY] found pin_x pin_y
        set pair_net [add_clock_buffer clkbuf_macro_pair_[$lower getName] $trunk_buffer $row_net [microns $pin_x] $row_y]
        foreach macro [list $lower $upper] {
            [$macro findITerm A_CLK] connect $pair_net
        }
    }
    set from_x $gap_x
    set from_y $row_y
    incr row_index
}

# Codeword buffers: along the band to the column, then a buffer beside each
# A_CLK
set codeword [instances_of $codeword_master]
set column_x [expr {max(0.0, [tcl::mathfunc::max {*}[lmap inst $codeword {microns [[$inst getBBox] xMax]}]]) + 2.0 * $macro_halo}]
set feed $macro_net
set from_x $root_x
set from_y $root_y
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $codeword] {
    lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
    set pin_y [expr {[microns $pin_y] + $macro_halo}]
    set feed [repeat_along $feed macro_column_[$inst getName] $from_x $from_y $column_x $pin_y]
    set tap [add_clock_buffer clkbuf_macro_tap_[$inst getName] $trunk_buffer $feed $column_x $pin_y]
    set leaf [add_clock_buffer clkbuf_macro_leaf_[$inst getName] $trunk_buffer $tap [microns $pin_x] $pin_y]
    [$inst findITerm A_CLK] connect $leaf
    set feed $tap
    set from_x $column_x
    set from_y $pin_y
}
foreach inst $macros {
    if {[[$inst findITerm A_CLK] getNet] eq "NULL"} {
        error "[$inst getName] is left off the macro branch"
    }
}
puts "macro branch of $macro_buffer_count buffers, trunk in the gap at x = [format %.1f $gap_x] um"

set clock_leaf_span 250.0

# Build a small tree over a list of clock loads, at most 8 loads a net and
# leaves no wider than span, and return the input pins left for the root
proc build_local_tree {loads span prefix} {
    set block [ord::get_db_block]
    set count 0
    while {[llength $loads] > 8} {
        set inputs {}
        foreach group [load_groups $loads $span 8] {
            set x 0
            set y 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] found load_x load_y
                incr x $load_x
                incr y $load_y
            }
            set name ${prefix}_[incr count]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::channel_buffer] clkbuf_$name]
            set net [odb::dbNet_create $block clknet_$name]
            $net setSigType CLOCK
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm X] connect $net
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend inputs [$buffer findITerm A]
        }
        set loads $inputs
        set span 1e9
    }
    return $loads
}

# Latest clock arrival at slow over a list of clock pins, in ns
proc latest_arrival {pins} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin $pins {
        lappend times [dict get [clock_arrivals $pin] clk slow]
    }
    return [tcl::mathfunc::max {*}$times]
}

# Mean clock arrival at slow over a list of clock pins, in ns
proc mean_arrival {pins} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin $pins {
        set arrivals [clock_arrivals $pin]
        if {[dict exists $arrivals clk slow]} {
            lappend times [dict get $arrivals clk slow]
        }
    }
    if {![llength $times]} {
        error "no clock arrival found at [llength $pins] pins"
    }
    return [mean $times]
}

# Clock the registers of each channel from the macro branch of its pair. A
# local tree in the channel and a chain of buffers ahead of it bring their
# mean arrival to that of the register tree, so the macros stay early
# against their own registers by the branch's offset.
set channel_trees {}
set index 0
foreach channel [pair_channels] {
    lassign $channel lower upper x0 y0 x1 y1
    set sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            lassign [$inst getLocation] x y
            if {[microns $x] >= $x0 && [microns $x] <= $x1 && [microns $y] >= $y0 && [microns $y] <= $y1} {
                lappend sinks $iterm
            }
        }
    }
    set feed [[$lower findITerm A_CLK] getNet]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $channel_buffer] clkbuf_channel_${index}_root]
    set root_net [odb::dbNet_create $block clknet_channel_${index}_root]
    $root_net setSigType CLOCK
    [$root findITerm A] connect $feed
    [$root findITerm X] connect $root_net
    lassign [[$lower findITerm A_CLK] getAvgXY] found pin_x pin_y
    set centre_y [dbu [expr {($y0 + $y1) / 2.0}]]
    $root setLocation $pin_x $centre_y
    $root setPlacementStatus PLACED
    foreach iterm [build_local_tree $sinks $clock_leaf_span channel_$index] {
        $iterm connect $root_net
    }
    lappend channel_trees [list $index $root $sinks $pin_x $centre_y]
    puts "channel $index: [llength $sinks] registers from [$feed getName]"
    incr index
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            error "[$inst getName] lies off every channel and has no clock"
        }
    }
}

# Balance each channel against the register tree with buffers ahead of its
# root, estimating the delay of one buffer from each round
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set channel_pins [dict create]
foreach tree $channel_trees {
    foreach iterm [lindex $tree 2] {
        dict set channel_pins [get_full_name [sta::find_pin [$iterm getName]]] 1
    }
}
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] ni $sram_masters && ![dict exists $channel_pins [get_full_name $pin]]} {
        lappend register_pins $pin
    }
}
set sample {}
for {set i 0} {$i < [llength $register_pins]} {incr i 20} {
    lappend sample [lindex $register_pins $i]
}
set target [mean_arrival $sample]
puts [format "register tree mean arrival at slow %.3f ns over %d registers" $target [llength $sample]]

# Delay the register tree behind the latest macro by the planned offset, with
# buffers between the clock port and the tree's root
set macro_pins [lmap inst $macros {sta::find_pin [[$inst findITerm A_CLK] getName]}]
set step 0.10
set chain 0
for {set round 0} {$round < 6} {incr round} {
    set offset [expr {$target - [latest_arrival $macro_pins]}]
    set missing [expr {$macro_clock_offset - $offset}]
    puts [format "macro clock offset at slow %.3f ns against %.3f ns" $offset $macro_clock_offset]
    if {$missing < $step / 2.0} {
        break
    }
    set added [expr {max(1, round($missing / $step))}]
    for {set i 0} {$i < $added} {incr i} {
        set feed [[$register_root findITerm A] getNet]
        set name register_delay_[incr chain]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $channel_delay_buffer] clkbuf_$name]
        set net [odb::dbNet_create $block clknet_$name]
        $net setSigType CLOCK
        [$register_root findITerm A] disconnect
        [$register_root findITerm A] connect $net
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[$register_root getLocation]
        $buffer setPlacementStatus PLACED
        set register_root $buffer
    }
    estimate_parasitics -placement
    set before $target
    set target [mean_arrival $sample]
    set step [expr {max(0.02, ($target - $before) / $added)}]
}
puts [format "%d buffers ahead of the register tree, mean arrival %.3f ns" $chain $target]
set step 0.10
foreach tree $channel_trees {
    lassign $tree index root sinks pin_x pin_y
    set pins [lmap iterm $sinks {sta::find_pin [$iterm getName]}]
    set chain 0
    for {set round 0} {$round < 6} {incr round} {
        set arrival [mean_arrival $pins]
        set missing [expr {$target - $arrival}]
        if {$missing < $step / 2.0} {
            break
        }
        set added [expr {max(1, round($missing / $step))}]
        for {set i 0} {$i < $added} {incr i} {
            set feed [[$root findITerm A] getNet]
            set name channel_${index}_delay_[incr chain]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $channel_delay_buffer] clkbuf_$name]
            set net [odb::dbNet_create $block clknet_$name]
            $net setSigType CLOCK
            [$root findITerm A] disconnect
            [$root findITerm A] connect $net
            [$buffer findITerm A] connect $feed
            [$buffer findITerm X] connect $net
            $buffer setLocation $pin_x $pin_y
            $buffer setPlacementStatus PLACED
            set root $buffer
        }
        estimate_parasitics -placement
        set step [expr {max(0.02, ([mean_arrival $pins] - $arrival) / $added)}]
    }
    puts [format "channel %d: %d buffers ahead of the root, mean arrival %.3f ns against %.3f ns" $index $chain \
        [mean_arrival $pins] $target]
}

# Split clock nets whose loads spread too far for the slew or exceed the
# fanout limit. CTS clusters no net of fewer than 200 sinks, so the slot and
# counter gates and pclk get leaves that reach across the die. The macro
# branch is left as built, since its leaves set the macro clock offset.
set clock_split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    set macro_leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [$master getName]]} {
            set leaf 1
        }
        if {[$master isBlock]} {
            set macro_leaf 1
        }
    }
    if {!$macro_leaf} {
        split_clock_net $net [expr {$leaf ? $clock_leaf_span : 1e9}] 8 $leaf
    }
}
puts "$clock_split_count buffers added to split wide or overloaded clock nets"

# Keep two sinks free on every leaf that clocks head control or a spare
# flip-flop, for the flip-flops of the late change
set head_leaves {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isSequential] && ([string match $spare_region_pattern $name] || [string match spare_* $name])} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} {
            dict set head_leaves [$net getName] $net
        }
    }
}
set before $clock_split_count
dict for {name net} $head_leaves {
    split_clock_net $net 1e9 6 1
}
puts "[dict size $head_leaves] head control leaves, [expr {$clock_split_count - $before}] split to keep two sinks free"

# Check the fanout limit on every clock net
set overloaded {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads > 8} {
        lappend overloaded "[$net getName] ($loads)"
    }
}
if {[llength $overloaded]} {
    error "clock nets over the fanout limit of 8: [join $overloaded {, }]"
}

# Legalize the new buffers
detailed_placement
check_placement -verbose

# Report the tree with propagated clocks
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $report_dir/4_2_macros_clock.txt

save_stage 4_2_macros
