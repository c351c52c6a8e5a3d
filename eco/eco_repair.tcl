# Timing repair of the revision rtxq_eco on its routed database

source [file join [file dirname [info script]] .. flow scripts corners.tcl]
source [file join [file dirname [info script]] .. flow scripts reroute.tcl]

# Open the edited database with its extracted parasitics
set ::clock_tree_built 1
set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
set start_db $::env(ECO_START)
open_corners $input $build_dir/$input.slow.spef $build_dir/$input.fast.spef
set block [ord::get_db_block]

# Name the cells of rtxq's database
set start_names [dict create]
set start_odb [odb::dbDatabase_create]
odb::read_db $start_odb $start_db
foreach inst [[[$start_odb getChip] getBlock] getInsts] {
    dict set start_names [$inst getName] 1
}
odb::dbDatabase_destroy $start_odb

# Collect the revision's own cells: new ones and taken spares
set own {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![[$inst getMaster] isBlock] &&
        (![dict exists $start_names $name] || [string match spare_* $name])} {
        lappend own $inst
    }
}
puts "[llength $own] cells of the revision"

# Find the endpoints that the revision's cells reach, and set the others
# within the margin false for this session, so that repair works on these
# paths. Loop 2 keeps 10% of the period (0.741 ns) in the revision, and the
# margin leaves 0.06 ns for the difference between one extraction and the
# next.
set eco_setup_margin 0.80
set_case_analysis 0 [get_ports scan_en]
set own_outputs [get_pins -of_objects [get_cells [lmap inst $own {$inst getName}]] -filter "direction == output"]
set reached [dict create]
foreach pin [get_fanout -from $own_outputs -endpoints_only -flat] {
    dict set reached [get_full_name $pin] 1
}
set elsewhere {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $eco_setup_margin -group_path_count 5000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {![dict exists $reached [get_full_name $endpoint]]} {
        lappend elsewhere $endpoint
    }
}
puts "[dict size $reached] endpoints reached from the revision's cells, [llength $elsewhere] others within the margin set false here"
if {[llength $elsewhere]} {
    set_false_path -to $elsewhere
}

# Measure the revision's slack and start the report
lassign [corner_slack slow max] before_worst before_total
set report [open $report_dir/$output.txt w]
puts $report [format "extracted: worst slack %.3f ns at slow on the revision's paths" $before_worst]

# Note every cell's place and master without the fillers, then start the
# incremental route
remove_fillers
set placed [note_placement]
global_route -start_incremental

# Hold every other cell and net, so that every cell of rtxq's database keeps
# its master and place, the spare cells apart
set own_names [dict create]
foreach inst $own {
    dict set own_names [$inst getName] 1
}
set own_nets [dict create]
foreach inst $own {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set own_nets [$net getName] 1
        }
    }
}
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $own_names [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $own_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

# Size the revision's cells with the extracted wires. The ECO stage sized
# them with wires estimated from the placement, which read loop 2 about 0.7
# ns better than the extracted wires did on route-3b (+1.0 ns estimated,
# +0.335 ns routed). Buffer removal crashed on a routed database in
# estimateSlewsAfterBufferRemoval (signal 11, route-3b trial). On route-3i
# with the registered wait, buffering stopped with RSZ-0074 on a net of rtxq
# that had gained a load (its global route no longer reached all of its pins
# after the incremental route of the ECO stage), and a pin swap with ODB-0372
# on an input held with dont_touch. Nets of the revision that miss the slew
# limit get buffers below.
set eco_repair_passes 2000
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_repair_passes \
    -skip_buffer_removal -skip_buffering -skip_pin_swap -skip_gate_cloning -verbose

# Give each of the revision's nets that misses the slew limit with the
# extracted wires a buffer halfway from its driver to its loads and one
# beside the driver. On route-3i the new gate feeding the taken spare
# flip-flop by the spare bank drove it with a 1.82 ns transition, and
# repair_design sees no wire on such a net. Nets are taken from the share of
# the limit that the routed repair of rtxq uses, since the reroute and its
# antenna diodes load them further: on release run rel-7 a taken spare
# sg13g2_a21oi_1 reached two new gates 190 um away and read 0.776 ns at
# sign-off, after the repair had passed it.
set own_slow_nets [dict create]
dict for {name driver} [slow_nets $::slew_repair_share] {
    if {[dict exists $own_names [[[sta::sta_to_db_pin $driver] getInst] getName]]} {
        dict set own_slow_nets $name [get_nets -of_objects $driver]
    }
}
dict for {name net} $own_slow_nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x0 y0
    set xs 0.0
    set ys 0.0
    foreach load $loads {
        lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set n [llength $loads]
    set location [list [microns [expr {round(($x0 + $xs / $n) / 2)}]] [microns [expr {round(($y0 + $ys / $n) / 2)}]]]

    # Release the held loads for the insertion alone. The buffer moves only
    # their input pin, and insert_buffer refuses a held load (RSZ-3006 on
    # run dev-b, where a taken spare fed the next scan input of its chain).
    set released {}
    foreach load $loads {
        set inst [[sta::sta_to_db_pin $load] getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend released $inst
        }
    }
    insert_buffer -buffer_cell $strong_buffer -load_pins $loads -location $location -buffer_name eco_slew_buffer -net_name eco_slew_net

    # Add one beside the driver as well, which a small gate needs for the
    # first half (route-3i trial: a sg13g2_nor3_1 still drove the halfway
    # buffer with a 1.14 ns transition)
    set halfway [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    insert_buffer -buffer_cell $strong_buffer -load_pins $halfway -location [list [microns $x0] [microns $y0]] \
        -buffer_name eco_slew_buffer -net_name eco_slew_net
    foreach inst $released {
        $inst setDoNotTouch 1
    }
    puts $report "net $name misses the slew limit: $strong_buffer beside its driver and halfway to its $n loads at $location"
}

# Give a net of rtxq that gained loads of the revision, and whose transition
# now comes within 0.1 ns of the limit, a buffer beside its driver for those
# loads alone. On route-3i the register retire, a sg13g2_sdfrbpq_1, reached
# two taken spares 330 um away, and its 8 pins read 0.78 ns at sign-off.
set fed_slew_limit 0.65
set fed_nets [dict create]
foreach inst $own {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [dict exists $own_names [[$driver getInst] getName]]} {
            continue
        }
        dict lappend fed_nets [$net getName] $iterm
    }
}
dict for {name iterms} $fed_nets {
    set net [[lindex $iterms 0] getNet]
    set driver [$net getFirstOutput]
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[get_property $driver_pin slew_max] <= $fed_slew_limit} {
        continue
    }
    set loads [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lassign [[$driver getInst] getLocation] x0 y0
    insert_buffer -buffer_cell $strong_buffer -load_pins $loads -location [list [microns $x0] [microns $y0]] \
        -buffer_name eco_fed_buffer -net_name eco_fed_net
    puts $report "net $name of rtxq at [format %.3f [get_property $driver_pin slew_max]] ns: $strong_buffer beside its driver for [llength $loads] loads of the revision"
}

# Repair hold in both modes, then release the held cells and nets
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03 -verbose
foreach object $held {
    $object setDoNotTouch 0
}

# Legalize the new and resized cells with every other cell locked
legalize_changed_cells $placed

# Take the wires off every net whose pins changed or moved
set changed [cells_changed_since $placed]
foreach inst $changed {
    puts $report "changed: [$inst getName] [[$inst getMaster] getName]"
}
set touched [touched_nets $changed]
destroy_wires $touched
puts $report "[dict size $touched] nets routed again"

# Route those nets again and repair their antennas
set markers [route_again $output $report -prefix ECO_FILLER_]
close $report
puts [exec cat $report_dir/$output.txt]

# Stop on what the router could not finish
check_routing $output $markers

save_stage $output
