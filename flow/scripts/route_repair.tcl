# Timing repair of rtxq on the routed database

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
open_corners $input
set block [ord::get_db_block]

# Time with parasitics extracted from the routed wires in a session of its
# own, since extraction changes the wires that the router reads again
read_spef -corner slow $build_dir/$input.slow.spef
read_spef -corner fast $build_dir/$input.fast.spef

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

set before [report_slack "routed:"]
set_case_analysis 0 [get_ports scan_en]
lassign [corner_slack slow max] setup_worst setup_total
unset_case_analysis [get_ports scan_en]
lassign [corner_slack fast min] hold_worst hold_total
lassign [corner_slack slow min] slow_hold_worst slow_hold_total

# Repair only what the extracted wires miss, and keep every cell that repair
# does not touch where it is
set report [open $report_dir/$output.txt w]
puts $report $before
set markers 0

set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts $report "slew misses $slew_misses, capacitance misses $capacitance_misses"
if {$setup_worst < 0.0 || $hold_worst < 0.0 || $slow_hold_worst < 0.0 || $slew_misses > 0 || $capacitance_misses > 0} {
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    remove_fillers
    global_route -start_incremental

    repair_design -slew_margin 20 -cap_margin 20 -verbose
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -max_passes $setup_repair_passes -verbose
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 0.03 -verbose

    # Let only new and resized cells move in legalisation
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Take the wires off every net whose pins changed or moved, then route
    # those nets again
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [dict get $placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "[dict size $touched] nets to route again"
    set added [llength [lmap inst [$block getInsts] {expr {[dict exists $placed [$inst getName]] ? [continue] : $inst}}]]
    puts $report "[dict size $touched] nets routed again, $added cells added"
    global_route -end_incremental
    filler_placement $filler_cells
    detailed_route -output_drc $report_dir/${output}_drc.rpt -droute_end_iter $route_iterations -verbose 1

    # Repair the antennas of the rerouted nets, as after the first route
    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        set violations [check_antennas -report_file $report_dir/${output}_antennas_$round.txt]
        puts $report "antenna round $round: $violations nets in violation"
        if {$violations == 0} {
            break
        }
        remove_fillers
        repair_antennas sg13g2_antennanp -ratio_margin 10
        filler_placement $filler_cells
        detailed_route -output_drc $report_dir/${output}_drc.rpt -droute_end_iter $route_iterations -verbose 1
    }
    set markers [drt::detailed_route_num_drvs]
    global_connect
    puts $report "the repaired design is timed with extracted parasitics in the final stage"
} else {
    puts $report "no repair needed"
}
close $report
puts [exec cat $report_dir/$output.txt]

# Stop on what the router could not finish
if {![design_is_routed]} {
    error "nets left unrouted"
}
if {$markers > 0} {
    write_db $build_dir/$output-violations.odb
    error "detailed routing left $markers violations, saved as $output-violations.odb"
}

save_stage $output
