# Port registers and hold repair of rtxq after the clock tree

source [file join [file dirname [info script]] corners.tcl]

# Read the SDC with the tree built, so that the clocks are propagated and the
# port delays count from the mean clock arrival
set ::clock_tree_built 1
open_corners 4_2_macros
set block [ord::get_db_block]
route_estimate 40

# Record the slack before repair in functional mode
set_case_analysis 0 [get_ports scan_en]
lassign [corner_slack slow max] setup_before setup_total_before
lassign [corner_slack fast min] hold_before hold_total_before
puts [format "before repair: setup WNS %.3f TNS %.1f ns at slow, hold WNS %.3f TNS %.1f ns at fast" \
    $setup_before $setup_total_before $hold_before $hold_total_before]
set cells_before [llength [$block getInsts]]

# Repair hold at both corners with a margin on the global route, which
# times the balanced clock as routed. Setup is left to the global-route
# stage, because the placement's estimate would time a clock that was not
# built. scan_en is free, so that the shift
# paths into the scan inputs are repaired too. The estimate's route may keep
# a few overflows in the gcells over a macro's pin row, which the
# global-route stage clears. Without -allow_congestion the incremental route
# stops the repair on them (GRT-0232).
unset_case_analysis [get_ports scan_en]
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin 0.05 -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]

# Legalize and route the changed nets again
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# Report the tree, the slack and the macro pins in functional mode
set_case_analysis 0 [get_ports scan_en]
report_clock_tree $report_dir/4_cts_clock.txt
set summary [open $report_dir/4_cts_summary.txt w]
foreach {corner side} {slow max fast max slow min fast min} {
    lassign [corner_slack $corner $side] worst total
    puts $summary [format "%-5s %-5s WNS %8.3f ns  TNS %10.1f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
}
puts $summary [format "before repair: setup WNS %.3f TNS %.1f ns at slow, hold WNS %.3f TNS %.1f ns at fast" \
    $setup_before $setup_total_before $hold_before $hold_total_before]
puts $summary "cells added by hold repair $hold_buffers"
puts $summary [format "placed instances %d, standard-cell area %.0f um2, utilisation %.1f%%" \
    [llength [$block getInsts]] [standard_cell_area] [expr {100.0 * [rsz::utilization]}]]
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"]
foreach corner {slow fast} {
    set path [lindex [find_timing_paths -to $macro_inputs -path_delay min -scenes $corner -group_path_count 1] 0]
    puts $summary [format "macro input hold at %s: slack %.3f ns at %s" $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
set path [lindex [find_timing_paths -to $macro_inputs -path_delay max -scenes slow -group_path_count 1] 0]
puts $summary [format "macro input setup at slow: slack %.3f ns at %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
set macro_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == output"]
set path [lindex [find_timing_paths -through $macro_outputs -path_delay max -scenes slow -group_path_count 1] 0]
puts $summary [format "macro read setup at slow: slack %.3f ns at %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
foreach {loop ends} $loop_paths {
    lassign $ends from to
    set path [lindex [find_timing_paths -from [get_cells -quiet $from] -to [get_cells -quiet $to] -path_delay max -group_path_count 1] 0]
    puts $summary [format "%s worst slack %.3f ns" $loop [get_property $path slack]]
}
close $summary
puts [exec cat $report_dir/4_cts_summary.txt]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/4_cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/4_cts_hold.txt
report_design_area

save_stage 4_cts
