# Macro clock branch and leaf repair of rtxq

source [file join [file dirname [info script]] corners.tcl]
open_corners 4_1_cts
set block [ord::get_db_block]

# Split loads into groups no wider than span (half-perimeter, um) and no
# larger than count, cutting at the median across the longer side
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

# Mean location of a group of pins, in dbu
proc group_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Create a buffer and the clock net that it will drive
proc create_clock_buffer {master_name name net_name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    return [list $buffer $net]
}

# Add a buffer of the macro branch at x and y in um and return its net
proc add_clock_buffer {name master_name feed x y} {
    lassign [create_clock_buffer $master_name $name [string map {clkbuf_ clknet_} $name]] buffer net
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

# Insert a delay buffer ahead of a tree root, at x and y in dbu
proc add_delay_buffer {root name x y} {
    set feed [[$root findITerm A] getNet]
    lassign [create_clock_buffer $::channel_delay_buffer clkbuf_$name clknet_$name] buffer net
    [$root findITerm A] disconnect
    [$root findITerm A] connect $net
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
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

# Split a clock net into groups of loads, each on a copy of its buffer. The
# copies share the buffer's feed, so that every group keeps the same latency,
# unless that feed comes from a clock gate or a port, which are too weak for
# more loads, or would pass 8 loads. Then the copies hang below the buffer.
proc split_clock_net {net span count leaf} {
    # Find the driver and the loads
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < 2} {
        return
    }

    # Group the loads. Registers on a trunk net are grouped apart from its
    # buffers, because the trunk may run far from them.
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
        return
    }
    set buffer [$driver getInst]
    set master_name [[$buffer getMaster] getName]
    if {![string match sg13g2_buf_* $master_name]} {
        error "clock net [$net getName] needs splitting but is driven by [$buffer getName] ($master_name)"
    }

    # Choose the feed of the copies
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

    # Leave the group nearest the buffer on it (on a trunk, a group of
    # buffers), unless the copies hang below it
    lassign [$buffer getLocation] buffer_x buffer_y
    set centres [lmap group $groups {group_centre $group}]
    set nearest -1
    if {$feed ne $net} {
        set best ""
        for {set i 0} {$i < $kept} {incr i} {
            lassign [lindex $centres $i] x y
            set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $i
            }
        }
    }

    # Move the other groups onto copies, placed at the group on a leaf and
    # beside the buffer higher up
    set index -1
    foreach group $groups centre $centres {
        if {[incr index] == $nearest} {
            continue
        }
        set number [incr ::clock_split_count]
        lassign [create_clock_buffer $master_name clkbuf_split_$number clknet_split_$number] copy output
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
    }
}

# Start the macro branch beside the register tree's root. It has no clock
# gate, so the macros are clocked ahead of the registers that drive and
# capture them. It is laid by hand, because the channels open only at their
# ends and at the gap between the macro columns.
set port_net [[$block findBTerm clk] getNet]
set register_root [lindex [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
lassign [$register_root getLocation] root_x root_y
set root_x [microns $root_x]
set root_y [microns $root_y]
lassign [create_clock_buffer sg13g2_buf_16 macro_clkbuf_root macro_clk] macro_root macro_net
[$macro_root findITerm A] connect $port_net
[$macro_root findITerm X] connect $macro_net
$macro_root setLocation [dbu $root_x] [dbu $root_y]
$macro_root setPlacementStatus PLACED
set macro_buffer_count 0

# Find the gap between the columns and the rows of channels
set channels [pair_channels]
set west_edges [lsort -unique -real [lmap channel $channels {lindex $channel 2}]]
set east_edges [lsort -unique -real [lmap channel $channels {lindex $channel 4}]]
set gap_x [expr {([lindex $east_edges 0] + [lindex $west_edges end]) / 2.0}]
set rows [dict create]
foreach channel $channels {
    lassign $channel lower upper x0 y0 x1 y1
    dict lappend rows [format %.3f [expr {($y0 + $y1) / 2.0}]] $channel
}

# Climb the gap, with a row buffer at each row and a pair buffer at each A_CLK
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

# Run along the codeword band to the column, with a tap there and a leaf
# buffer beside each A_CLK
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

# Check that every macro is on the branch
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    if {[[$inst findITerm A_CLK] getNet] eq "NULL"} {
        error "[$inst getName] is left off the macro branch"
    }
}
puts "macro branch of $macro_buffer_count buffers, trunk in the gap at x = [format %.1f $gap_x] um"

# Collect the registers that the register tree left unclocked
set unclocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        lassign [$inst getLocation] x y
        lappend unclocked [list $iterm [microns $x] [microns $y]]
    }
}

# Clock the registers of each channel from its pair buffer, through a root
# at the channel's centre and a local tree of at most 8 loads a net
set clock_leaf_span 250.0
set channel_trees {}
set index 0
foreach channel $channels {
    lassign $channel lower upper x0 y0 x1 y1
    set sinks {}
    foreach entry $unclocked {
        lassign $entry iterm x y
        if {[$iterm getNet] eq "NULL" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend sinks $iterm
        }
    }

    # Add the root
    set feed [[$lower findITerm A_CLK] getNet]
    lassign [create_clock_buffer $channel_buffer clkbuf_channel_${index}_root clknet_channel_${index}_root] root root_net
    [$root findITerm A] connect $feed
    [$root findITerm X] connect $root_net
    lassign [[$lower findITerm A_CLK] getAvgXY] found pin_x pin_y
    set centre_y [dbu [expr {($y0 + $y1) / 2.0}]]
    $root setLocation $pin_x $centre_y
    $root setPlacementStatus PLACED

    # Build the tree level by level, leaves no wider than the span
    set loads $sinks
    set span $clock_leaf_span
    set count 0
    while {[llength $loads] > 8} {
        set inputs {}
        foreach group [load_groups $loads $span 8] {
            set name channel_${index}_[incr count]
            lassign [create_clock_buffer $channel_buffer clkbuf_$name clknet_$name] buffer net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm X] connect $net
            $buffer setLocation {*}[group_centre $group]
            $buffer setPlacementStatus PLACED
            lappend inputs [$buffer findITerm A]
        }
        set loads $inputs
        set span 1e9
    }
    foreach iterm $loads {
        $iterm connect $root_net
    }
    lappend channel_trees [list $index $root $sinks $pin_x $centre_y]
    puts "channel $index: [llength $sinks] registers from [$feed getName]"
    incr index
}

# Check that no register is left unclocked
foreach entry $unclocked {
    set iterm [lindex $entry 0]
    if {[$iterm getNet] eq "NULL"} {
        error "[[$iterm getInst] getName] lies off every channel and has no clock"
    }
}

# Measure the register tree over every 20th register outside the channels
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
# buffers ahead of its root. Each round takes the delay of one buffer from the
# round before.
set macro_pins [lmap inst $macros {sta::find_pin [[$inst findITerm A_CLK] getName]}]
set step 0.10
set chain 0
for {set round 0} {$round < 6} {incr round} {
    sta::worst_slack_cmd max
    set latest [tcl::mathfunc::max {*}[lmap pin $macro_pins {dict get [clock_arrivals $pin] clk slow}]]
    set offset [expr {$target - $latest}]
    set missing [expr {$macro_clock_offset - $offset}]
    puts [format "macro clock offset at slow %.3f ns against %.3f ns" $offset $macro_clock_offset]
    if {$missing < $step / 2.0} {
        break
    }
    set added [expr {max(1, round($missing / $step))}]
    for {set i 0} {$i < $added} {incr i} {
        set register_root [add_delay_buffer $register_root register_delay_[incr chain] {*}[$register_root getLocation]]
    }
    estimate_parasitics -placement
    set before $target
    set target [mean_arrival $sample]
    set step [expr {max(0.02, ($target - $before) / $added)}]
}
puts [format "%d buffers ahead of the register tree, mean arrival %.3f ns" $chain $target]

# Bring each channel's mean arrival to the register tree's with buffers ahead
# of its root, so the macros stay early against their own registers. The
# step carries over from one channel to the next.
set step 0.10
foreach tree $channel_trees {
    lassign $tree index root sinks pin_x pin_y
    set pins [lmap iterm $sinks {sta::find_pin [$iterm getName]}]
    set chain 0
    set arrival [mean_arrival $pins]
    for {set round 0} {$round < 6} {incr round} {
        set missing [expr {$target - $arrival}]
        if {$missing < $step / 2.0} {
            break
        }
        set added [expr {max(1, round($missing / $step))}]
        for {set i 0} {$i < $added} {incr i} {
            set root [add_delay_buffer $root channel_${index}_delay_[incr chain] $pin_x $pin_y]
        }
        estimate_parasitics -placement
        set before $arrival
        set arrival [mean_arrival $pins]
        set step [expr {max(0.02, ($arrival - $before) / $added)}]
    }
    puts [format "channel %d: %d buffers ahead of the root, mean arrival %.3f ns against %.3f ns" $index $chain $arrival $target]
}

# Split clock nets whose loads spread too far for the slew or pass the fanout
# limit. The tree builder clusters no net of fewer than 200 sinks, so the slot
# and counter gates and pclk get leaves that reach across the die. Nets on
# macro pins are left as built, because they set the macro clock offset.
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

# Keep two sinks free on every leaf of head control or a spare flip-flop, for
# the flip-flops of the late change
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
