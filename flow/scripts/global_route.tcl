# Global routing of rtxq

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_corners 4_cts
set block [ord::get_db_block]

# Route signals and clocks on Metal2 to Metal5, with less of Metal2 and Metal3
# offered to the router so that detailed routing does not crowd them
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route, keeping the congestion report. Overflow is allowed here so that it
# can be reported and pictured, and the stage fails on it further down. The
# rip-up rounds are limited to 40, since each takes over a minute with heavy
# overflow and the overflow is reported either way.
utl::teeStringBegin
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -congestion_iterations 40 -allow_congestion -verbose
set route_log [utl::teeStringEnd]
set overflow 0
if {[regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
    puts "global route overflow $overflow"
} else {
    error "no overflow total found in the global router's report"
}

# Time with global-route parasitics in functional mode
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_clock_tree $report_dir/5_1_grt_clock.txt
set summary [open $report_dir/5_1_grt_summary.txt w]
foreach {corner side} {slow max fast max slow min fast min} {
    lassign [corner_slack $corner $side] worst total
    puts $summary [format "%-5s %-5s WNS %8.3f ns  TNS %10.1f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
}
puts $summary "global route overflow $overflow"
puts $summary [format "placed instances %d, standard-cell area %.0f um2, utilisation %.1f%%" \
    [llength [$block getInsts]] [standard_cell_area] [expr {100.0 * [rsz::utilization]}]]
foreach {loop ends} $loop_paths {
    lassign $ends from to
    set path [lindex [find_timing_paths -from [get_cells -quiet $from] -to [get_cells -quiet $to] -path_delay max -group_path_count 1] 0]
    puts $summary [format "%s worst slack %.3f ns" $loop [get_property $path slack]]
}
close $summary
puts [exec cat $report_dir/5_1_grt_summary.txt]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/5_1_grt_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/5_1_grt_hold.txt
report_design_area

# Picture the overflow as the router's congestion markers. The GUI runs off
# screen, and its congestion heat map stays empty outside an interactive
# session.
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "gui::set_display_controls {Nets/*} visible false
gui::set_display_controls {Instances/StdCells/*} visible false
gui::select_marker_category {Global route}
save_image -width 1600 $report_dir/5_1_grt_congestion.png" false

# Keep an overflowing result apart, since detailed routing must not start
# from it. Antennas are repaired only on a route without overflow, because
# every round of repair reroutes the nets it changes and the congested
# routes will change anyway.
write_guides $build_dir/5_1_grt.guide
if {$overflow > 0} {
    write_db $build_dir/5_1_grt-overflow.odb
    error "global route left an overflow of $overflow, saved as 5_1_grt-overflow.odb without antenna repair"
}

# Repair slew, capacitance, setup and hold with global-route parasitics and
# reroute the nets that changed. Slew and capacitance keep a margin of 20%,
# since sign-off times the slow corner with 12% more wire capacitance. Setup is repaired with scan_en at 0 and hold with it free, as
# after the tree. This comes ahead of the antenna repair, since repair after
# it stopped on an inconsistent parasitics state (EST-0104).
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports scan_en]

# Repair the rel_ready paths against one port clock window of extra input
# delay. They fan out to about 100 skid and output registers, and repair
# after routing acts only on misses while it may still move a capture
# register anywhere in the window (rel-5: +0.135 ns at sign-off, the
# block's worst, with sg13g2_buf_1 trees from global placement).
set rel_ready_delay [expr {0.65 * $core_period}]
set_input_delay {*}$core_clock -max [expr {$rel_ready_delay + $port_clock_window}] [get_ports rel_ready]
repair_timing -setup -max_passes $setup_repair_passes -verbose
set_input_delay {*}$core_clock -max $rel_ready_delay [get_ports rel_ready]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_repair.rpt
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set summary [open $report_dir/5_1_grt_summary.txt a]
foreach {corner side} {slow max fast min} {
    lassign [corner_slack $corner $side] worst total
    puts $summary [format "after repair: %-5s %-5s WNS %8.3f ns  TNS %10.1f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
}
puts $summary [format "after repair: placed instances %d" [llength [$block getInsts]]]
close $summary
unset_case_analysis [get_ports scan_en]

# Repair antennas with diodes, which reroutes the nets it changes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $report_dir/5_1_grt_antennas.txt
estimate_parasitics -global_routing
lassign [corner_slack slow max] worst total
puts [format "after antenna repair: setup WNS %.3f TNS %.1f ns at slow" $worst $total]
lassign [corner_slack fast min] worst total
puts [format "after antenna repair: hold WNS %.3f TNS %.1f ns at fast" $worst $total]

save_stage 5_1_grt
