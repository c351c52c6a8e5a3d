# Detailed routing of rtxq

source [file join [file dirname [info script]] load.tcl]
open_stage 5_1_grt
set block [ord::get_db_block]

# Fill the rows before routing, so that the router sees the fillers' rails.
# Decap cells break M1.b on this kit, so only plain fillers are used.
filler_placement $filler_cells
check_placement -verbose

# Route on Metal1 to Metal5 from the global route's guides
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
    -droute_end_iter $route_iterations -verbose 1

# Repair what antenna violations the route left with diodes, and route the
# changed nets again
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $report_dir/5_2_route_antennas_$round.txt]
    puts "antenna round $round: $violations nets in violation"
    if {$violations == 0} {
        break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    filler_placement $filler_cells
    detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
        -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $report_dir/5_2_route_antennas.txt

# Stop on what the router could not finish
set markers [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
    error "nets left unrouted"
}
puts "router violations $markers"
if {$markers > 0} {
    write_db $build_dir/5_2_route-violations.odb
    error "detailed routing left $markers violations, saved as 5_2_route-violations.odb"
}

save_stage 5_2_route
