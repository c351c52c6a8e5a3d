# Detailed placement and design repair of rtxq

source [file join [file dirname [info script]] load.tcl]
open_stage 3_3_stitch

# Legalize, repair slew, capacitance and fanout, and legalize again
detailed_placement
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Report functional mode at the slow corner with ideal clocks
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/3_place_setup.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $report_dir/3_place_endpoints.txt
set summary [open $report_dir/3_place_summary.txt w]
puts $summary [format "WNS %.3f ns" [sta::worst_slack -max]]
puts $summary [format "TNS %.3f ns" [sta::total_negative_slack -max]]
puts $summary [format "utilisation %.1f%%" [expr {100.0 * [rsz::utilization]}]]
close $summary

# List the worst endpoints with their start points
set worst [open $report_dir/3_place_worst.txt w]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
    puts $worst [format "%8.3f  %s  ->  %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst

# Report the two single-cycle loops
foreach {loop ends} $loop_paths {
    lassign $ends from to
    set starts [get_cells -quiet $from]
    set finishes [get_cells -quiet $to]
    if {![llength $starts] || ![llength $finishes]} {
        puts "$loop: no registers match '$from' and '$to'"
        continue
    }
    set path [lindex [find_timing_paths -from $starts -to $finishes -path_delay max -group_path_count 1] 0]
    set line [format "%s worst slack %.3f ns, %s to %s" $loop [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    set loops [open $report_dir/3_place_summary.txt a]
    puts $loops $line
    close $loops
    report_checks -from $starts -to $finishes -format full -digits 3 >> $report_dir/3_place_loops.txt
}
puts [exec cat $report_dir/3_place_summary.txt]

# Picture the placement without the supply grid
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/3_place.png

save_stage 3_place
