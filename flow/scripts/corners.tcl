# Two-corner set-up of the stages after placement

source [file join [file dirname [info script]] load.tcl]

# Read the slow and fast views of the cells and macros, the database, the
# parasitics of a routed stage where given, and the constraints. The SDC is
# read once a session and ahead of estimated parasitics, because its set_load
# crashes OpenSTA once parasitics have been estimated. Extracted parasitics
# come first: the port budgets count from the register nearest the mean clock
# arrival, which the SDC picks when it is read, and on route-3b a choice made
# from unextracted clock wires was 0.058 ns earlier than sign-off's and hid a
# setup miss at rel_ready. With constraints 0 the caller reads them later.
proc open_corners {name {slow_spef ""} {fast_spef ""} {constraints 1}} {
    global platform_dir sram_dir sram_masters
    puts "== opening $name at the slow and fast corners"
    define_corners slow fast
    read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $sram_masters {
        read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
        read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
    }
    read_db $::build_dir/$name.odb
    if {$slow_spef ne ""} {
        read_spef -corner slow $slow_spef
        read_spef -corner fast $fast_spef
    }
    if {$constraints} {
        read_constraints
    }
    source $platform_dir/setRC.tcl

    # Free scan_en, so that repair sees the shift paths, but keep test_mode at
    # 0. Freed, it times the reset bypass from the test_mode and rst_n pins
    # into every reset pin at the core period, which no sign-off mode does.
    if {$constraints} {
        unset_case_analysis [get_ports scan_en]
    }
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Rising clock arrival at a pin as {clock {corner ns}}, midway between the
# early and the late arrival
proc clock_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                dict set found $clock $corner [concat [expr {[dict exists $found $clock $corner] ? [dict get $found $clock $corner] : {}}] [$path arrival]]
            }
        }
        $paths finish
    }
    set arrivals {}
    dict for {clock corners} $found {
        dict for {corner times} $corners {
            set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
            dict set arrivals $clock $corner [expr {$middle * 1e9}]
        }
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Clock pins of the registers that launch into or capture from a macro
proc macro_registers {macro} {
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set cells [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
        [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
    set clock_pins {}
    foreach cell $cells {
        if {[get_property $cell ref_name] in $::sram_masters} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                lappend clock_pins $pin
            }
        }
    }
    return $clock_pins
}

# Tabulate the tree: latency and skew per clock and corner, clock-pin slew,
# and the offset of every macro's clock against its own registers
proc report_clock_tree {file_name} {
    global sram_masters

    # Bring the arrivals up to date
    sta::worst_slack_cmd max
    set report [open $file_name w]
    set latencies {}
    set latest {}
    set worst_slew 0.0
    set slow_pins 0
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in $sram_masters} {
            continue
        }
        dict for {clock corners} [clock_arrivals $pin] {
            dict for {corner time} $corners {
                dict lappend latencies "$clock $corner" $time
                if {$corner eq "slow" && (![dict exists $latest $clock] || $time > [lindex [dict get $latest $clock] 0])} {
                    dict set latest $clock [list $time [get_full_name $pin]]
                }
            }
        }
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [get_full_name $pin]
        }
        if {$slew > 0.150} {
            incr slow_pins
        }
    }
    puts $report [format "%-6s %-6s %6s %8s %8s %8s %8s" clock corner sinks min mean max skew]
    foreach key [lsort [dict keys $latencies]] {
        set times [dict get $latencies $key]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $report [format "%-6s %-6s %6d %8.3f %8.3f %8.3f %8.3f" {*}$key [llength $times] $low [mean $times] $high [expr {$high - $low}]]
    }
    dict for {clock entry} $latest {
        puts $report [format "latest %s sink at slow %.3f ns (%s)" $clock {*}$entry]
    }
    puts $report ""
    puts $report [format "worst clock-pin slew at slow %.3f ns (%s), %d pins over 0.150 ns" $worst_slew $worst_slew_pin $slow_pins]
    puts $report ""
    puts $report [format "%-58s %-6s %8s %8s %8s %8s" macro corner clock registers offset lowest]
    foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
        set name [get_full_name $inst]
        set macro_clock [clock_arrivals [get_pins -of_objects $inst -filter "name == A_CLK"]]
        set registers {}
        foreach pin [macro_registers $inst] {
            dict for {corner time} [dict get [clock_arrivals $pin] clk] {
                dict lappend registers $corner $time
            }
        }
        foreach corner {slow fast} {
            set at_macro [dict get $macro_clock clk $corner]
            set times [dict get $registers $corner]
            puts $report [format "%-58s %-6s %8.3f %8.3f %8.3f %8.3f" $name $corner $at_macro [mean $times] \
                [expr {[mean $times] - $at_macro}] [expr {[tcl::mathfunc::min {*}$times] - $at_macro}]]
        }
    }
    close $report
    puts [exec cat $file_name]
}

# Worst setup and hold slack and total negative slack at one corner, in ns
proc corner_slack {corner side} {
    set worst [expr {[sta::worst_slack_scene $corner $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_scene_cmd $corner $side] * 1e9}]
    return [list $worst $total]
}

# Standard-cell area in um2, macros left out
proc standard_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

# The clock pins of the port registers of a clock: the registers that an input
# port reaches and those that reach an output port. The clocks, the resets and
# the test controls, which reach every register, are left out.
proc port_register_pins {clock} {
    set skip {clk pclk rst_n presetn scan_en test_mode}
    set cells {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] ni $skip} {
            lappend cells {*}[get_fanout -from $port -endpoints_only -only_cells -flat]
        }
    }
    foreach port [get_ports -filter "direction == output"] {
        lappend cells {*}[get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    set pins [dict create]
    foreach cell $cells {
        set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
        if {[llength $pin] == 1 && [get_property $cell ref_name] ni $::sram_masters &&
            [dict exists [clock_arrivals $pin] $clock]} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
}

# The clock source behind a clock net and the first buffer below it: the
# first driver on the way back that is no buffer (a clock gate, or the clock
# port's net), and the top buffer, which tells the register tree from the
# macro branch
proc clock_source {net} {
    set top ""
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list [$net getName] $top]
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [list [$inst getName] $top]
        }
        set top [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
}

# The mean register arrival of clk at slow, and the port registers of clk
# whose arrival lies further than the window from it, as {pin offset}
proc port_clock_misses {window} {
    set mean [mean_clock_arrival clk slow]
    set misses {}
    foreach pin [port_register_pins clk] {
        set offset [expr {[dict get [clock_arrivals $pin] clk slow] - $mean}]
        if {abs($offset) > $window} {
            lappend misses [list $pin $offset]
        }
    }
    return [list $mean $misses]
}

# Bring port registers nearer the mean clock arrival, since the port budgets
# count from it. The tree builder balances gated branches against the free
# one coarsely, and a leaf far from its parent is late: on route-3b the
# scan-chain heads in a slot's and a counter's gated branch came 0.53 and
# 0.43 ns early, and a register beside a channel end 0.81 ns late (limit
# 0.5). An early register gets a buffer on its clock pin; a late one moves to
# the nearest leaf of its own clock source within the reach that is within
# half the window of the mean and has room under the fanout limit of 8, or
# else to the leaf there nearest the mean if that gains 0.1 ns (route-3d:
# the event register stayed 0.54 ns late with no leaf near the mean). Returns the lines of a
# report and the names of the clock nets whose pins changed.
proc port_clock_balance {misses mean window reach} {
    set block [ord::get_db_block]
    set lines {}
    set touched {}
    set leaves [dict create]
    set kept {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set arrivals [clock_arrivals $pin]
        if {$net ne "NULL" && [dict exists $arrivals clk slow]} {
            dict lappend leaves [$net getName] [dict get $arrivals clk slow]
        }

        # Keep the leaves of head control and spare registers for the late change
        set name [[$iterm getInst] getName]
        if {$net ne "NULL" && ([string match $::spare_region_pattern $name] || [string match spare_* $name])} {
            lappend kept [$net getName]
        }
    }
    foreach name $kept {
        dict unset leaves $name
    }
    foreach entry $misses {
        lassign $entry pin offset
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        lassign [$inst getLocation] x y
        if {$offset < 0} {
            # Take the delay element that brings the register nearest the mean
            set cell $::port_clock_buffer
            set error [expr {abs($offset)}]
            dict for {master delay} $::port_clock_delays {
                if {abs($offset + $delay) < $error} {
                    set cell $master
                    set error [expr {abs($offset + $delay)}]
                }
            }
            lappend touched [$net getName]
            insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -location [list [microns $x] [microns $y]] -buffer_name port_clock_delay -net_name port_clock_net
            [$iterm getNet] setSigType CLOCK
            lappend lines [format "  %s %+.3f ns: %s on its clock pin" [$inst getName] $offset $cell]
            continue
        }
        set source [clock_source $net]
        set best ""
        set nearest_off ""
        dict for {name times} $leaves {
            set leaf [$block findNet $name]
            set driver [$leaf getFirstOutput]
            if {$leaf eq $net || $driver eq "NULL" || [llength [$leaf getITerms]] - 1 >= 8 ||
                [clock_source $leaf] ne $source} {
                continue
            }
            lassign [[$driver getInst] getLocation] lx ly
            set distance [microns [expr {abs($lx - $x) + abs($ly - $y)}]]
            set leaf_off [expr {abs([tcl::mathop::+ 0.0 {*}$times] / [llength $times] - $mean)}]
            if {$distance > $reach} {
                continue
            }
            # The nearest leaf within half the window of the mean, else the
            # leaf nearest the mean if it gains at least 0.1 ns
            if {$leaf_off <= $window / 2} {
                if {$best eq "" || [lindex $best 2] > $window / 2 || $distance < [lindex $best 1]} {
                    set best [list $leaf $distance $leaf_off]
                }
            } elseif {$leaf_off < abs($offset) - 0.1 && ($best eq "" || [lindex $best 2] > $window / 2 && $leaf_off < [lindex $best 2])} {
                set best [list $leaf $distance $leaf_off]
            }
        }
        if {$best eq ""} {
            lappend lines [format "  %s %+.3f ns: no leaf near the mean within %.0f um" [$inst getName] $offset $reach]
            continue
        }
        lassign $best leaf distance leaf_off
        lappend touched [$net getName] [$leaf getName]
        $iterm disconnect
        $iterm connect $leaf
        dict unset leaves [$leaf getName]
        lappend lines [format "  %s %+.3f ns: moved to %s, %.0f um away, %.3f ns from the mean" [$inst getName] $offset [$leaf getName] $distance $leaf_off]
    }
    return [list $lines $touched]
}

# Input and output pin of a cell that can stand in a clock tree
proc clock_cell_pins {inst} {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master_name]} {
        return {CLK GCLK}
    }
    if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
        return {A X}
    }
    return {}
}

# Whether a clock cell on a clock net drives no pin and no port
proc unloaded_clock_cell {inst} {
    set pins [clock_cell_pins $inst]
    if {![llength $pins]} {
        return 0
    }
    lassign $pins input output
    set feed [[$inst findITerm $input] getNet]
    if {$feed eq "NULL" || [$feed getSigType] ne "CLOCK"} {
        return 0
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return [expr {[llength [$net getBTerms]] == 0}]
}

# Remove the clock cells left without a load, and every cell above them that
# then drives nothing. The port and loop steps move registers between leaves
# and can empty a leaf together with the delay that balancing put ahead of it
# (rel-5: clkbuf_split_146 and two delay cells). Returns the names of the
# cells removed and of the nets that lost a load.
proc remove_unloaded_clock_cells {} {
    set block [ord::get_db_block]
    set unloaded [lmap inst [$block getInsts] {expr {[unloaded_clock_cell $inst] ? $inst : [continue]}}]
    set removed {}
    set feeds {}
    while {[llength $unloaded]} {
        set unloaded [lassign $unloaded inst]
        lassign [clock_cell_pins $inst] input output
        set feed [[$inst findITerm $input] getNet]
        set net [[$inst findITerm $output] getNet]
        lappend removed [$inst getName]
        lappend feeds [$feed getName]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        set driver [$feed getFirstOutput]
        if {$driver ne "NULL" && [unloaded_clock_cell [$driver getInst]]} {
            lappend unloaded [$driver getInst]
        }
    }
    set feeds [lmap name [lsort -unique $feeds] {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]
    return [list $removed $feeds]
}

# Whether a name matches any of the patterns
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Whether a clock net lies below the root of the loop tree, from which a
# register is moved only to another of its leaves
proc on_loop_tree {net} {
    return [expr {"clkbuf_loop_root" in [lmap cell [clock_path $net] {$cell getName}]}]
}

# Trace a clock net back to its port, as a list of the cells passed
proc clock_path {net} {
    set cells {}
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        lappend cells $inst
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $cells
}

# Name the part of the tree that a path of cells belongs to
proc clock_part {cells clock} {
    set names [lmap inst $cells {$inst getName}]
    if {$clock eq "pclk"} {
        return "pclk tree"
    }
    if {[lsearch -glob $names clkbuf_channel_*] >= 0} {
        return "channel trees"
    }
    if {[lsearch -glob $names macro_clkbuf_root] >= 0} {
        return "macro branch"
    }
    return "register tree"
}

# Tell a path of clock cells behind a clock gate from a free one
proc clock_gating {cells} {
    set masters [lmap inst $cells {[$inst getMaster] getName}]
    return [expr {[lsearch -glob $masters sg13g2_slgcp_*] >= 0 ? "gated" : "free"}]
}

# The hold delay cells, as {hold_cells clock_delay_cells}. The clock tree may
# balance its branches with the same delay cells, so a delay cell that
# drives a clock net is counted apart. A missing delay master fails, so that
# a renamed library never reads as no hold cells.
proc hold_delay_cells {} {
    set masters 0
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[string match sg13g2_dlygate* [$master getName]]} {
                incr masters
            }
        }
    }
    if {!$masters} {
        error "no sg13g2_dlygate master in the libraries"
    }
    set hold_cells {}
    set clock_cells {}
    foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *] {
        set output [sta::sta_to_db_pin [get_pins -of_objects $cell -filter "direction == output"]]
        set net [$output getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend clock_cells $cell
        } else {
            lappend hold_cells $cell
        }
    }
    return [list $hold_cells $clock_cells]
}

# Route every net globally and time with its parasitics. Incremental repair
# on the route needs one without overflow, so more rounds.
proc route_estimate {rounds} {
    global signal_layers layer_adjustments
    set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
    dict for {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -congestion_iterations $rounds
    corner_layer_rc
    estimate_parasitics -global_routing
}

# Scale the platform's wire capacitance by 1.12 at slow and 0.88 at fast, as
# the extraction for sign-off does, so that estimates from the global route
# see the same corners
proc corner_layer_rc {} {
    set file [open $::platform_dir/setRC.tcl]
    set layers 0
    foreach line [split [read $file] \n] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            foreach {corner factor} {slow 1.12 fast 0.88} {
                set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
            }
            incr layers
        }
    }
    close $file
    if {$layers != 5} {
        error "found $layers layers in the platform's setRC.tcl, not 5"
    }
}

# Move each loop's start registers that are clocked after the mean of its
# end registers at slow onto a leaf of the same clock and gate that is not
# later than that mean. A start register that is not also an end register
# sets the launch side of the loop's clock cost alone. Returns the lines of
# a report.
proc loop_start_balance {starts ends reach} {
    set block [ord::get_db_block]
    set end_names [dict create]
    set end_times {}
    foreach cell [get_cells -quiet $ends] {
        set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
        if {$pin eq ""} {
            continue
        }
        dict set end_names [get_full_name $cell] 1
        set arrivals [clock_arrivals $pin]
        if {[dict exists $arrivals clk slow]} {
            lappend end_times [dict get $arrivals clk slow]
        }
    }
    if {![llength $end_times]} {
        error "no end register of $ends has a clock"
    }
    set target [mean $end_times]

    # Collect the leaves by the clock gate above them, with their mean arrival
    set leaves [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set arrivals [clock_arrivals $pin]
        if {$net eq "NULL" || ![dict exists $arrivals clk slow]} {
            continue
        }
        set name [[$iterm getInst] getName]
        if {[string match $::spare_region_pattern $name] || [string match spare_* $name]} {
            dict set leaves [$net getName] reserved 1
        }
        dict lappend leaves [$net getName] times [dict get $arrivals clk slow]
    }

    set lines [list [format "  end registers' mean arrival at slow %.3f ns" $target]]
    foreach cell [get_cells -quiet $starts] {
        if {[dict exists $end_names [get_full_name $cell]]} {
            continue
        }
        set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
        if {$pin eq ""} {
            continue
        }
        set arrival [dict get [clock_arrivals $pin] clk slow]
        if {$arrival <= $target} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set gate [clock_gating [clock_path $net]]
        set on_loop_tree [on_loop_tree $net]
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        dict for {name leaf} $leaves {
            set leaf_net [$block findNet $name]
            set driver [$leaf_net getFirstOutput]
            if {$leaf_net eq $net || $driver eq "NULL" || [dict exists $leaf reserved] ||
                [llength [$leaf_net getITerms]] - 1 >= 8 || [clock_gating [clock_path $leaf_net]] ne $gate ||
                [lindex [clock_path $leaf_net] end] ne [lindex [clock_path $net] end] ||
                [on_loop_tree $leaf_net] != $on_loop_tree} {
                continue
            }
            set times [dict get $leaf times]
            set leaf_time [mean $times]
            lassign [[$driver getInst] getLocation] lx ly
            set distance [microns [expr {abs($lx - $x) + abs($ly - $y)}]]
            if {$leaf_time > $target || $distance > $reach} {
                continue
            }
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $leaf_net $distance $leaf_time]
            }
        }
        # Else hang it on the net above its own leaf, one buffer earlier
        if {$best eq ""} {
            set leaf_driver [[$net getFirstOutput] getInst]
            set parent [[$leaf_driver findITerm A] getNet]
            if {[string match sg13g2_buf_* [[$leaf_driver getMaster] getName]] && $parent ne "NULL" && [$parent getFirstOutput] ne "NULL"
                && [llength [$parent getITerms]] - 1 < 8 && [on_loop_tree $parent] == $on_loop_tree} {
                $iterm disconnect
                $iterm connect $parent
                lappend lines [format "  %s %+.3f ns: moved to %s above its leaf" [get_full_name $cell] [expr {$arrival - $target}] [$parent getName]]
            } else {
                lappend lines [format "  %s %+.3f ns: no leaf at or before the mean within %.0f um, and no room above its leaf" \
                    [get_full_name $cell] [expr {$arrival - $target}] $reach]
            }
            continue
        }
        lassign $best leaf_net distance leaf_time
        $iterm disconnect
        $iterm connect $leaf_net
        dict lappend leaves [$leaf_net getName] times $leaf_time
        lappend lines [format "  %s %+.3f ns: moved to %s, %.0f um away, %+.3f ns from the mean" [get_full_name $cell] [expr {$arrival - $target}] \
            [$leaf_net getName] $distance [expr {$leaf_time - $target}]]
    }
    return $lines
}

