# Detailed placement and design repair of rtxq

source [file join [file dirname [info script]] load.tcl]
open_stage 3_3_stitch
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Mean x in um of the cells that share a signal net with an instance
proc connected_x {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                set sum [expr {$sum + [microns [lindex [[$other getInst] getLocation] 0]]}]
                incr count
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found bx by
            if {$found} {
                set sum [expr {$sum + [microns $bx]}]
                incr count
            }
        }
    }
    return [expr {$count ? $sum / $count : [microns [lindex [$inst getLocation] 0]]}]
}

# Move the registers of other units out of the channels, to the channel end
# on the side of the cells that they connect to. Legalization can put them
# there once the channel rows are back, and a channel register is clocked
# from the channel's own tree. On route-3b the nearer end put the release
# block's event register 900 um from the release port and its logic, on a
# leaf 0.81 ns after the mean clock arrival.
set moved 0
foreach channel [pair_channels] {
    lassign $channel lower upper x0 y0 x1 y1
    set own [dict create]
    foreach entry [pin_edge_cells [list $lower $upper]] {
        dict set own [[lindex $entry 0] getName] 1
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [dict exists $own [$inst getName]] ||
            [string match $channel_unit_pattern [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[microns $x] < $x0 || [microns $x] > $x1 || [microns $y] < $y0 || [microns $y] > $y1} {
            continue
        }
        set x [expr {[connected_x $inst] < ($x0 + $x1) / 2 ? $x0 - $macro_halo - [microns [$master getWidth]] : $x1 + $macro_halo}]
        $inst setLocation [dbu $x] $y
        incr moved
    }
}
puts "$moved registers of other units moved out of the channels"

# Legalize, repair slew, capacitance and fanout, and legalize again
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup in functional mode, with bounded effort. Case analysis holds
# scan_en at 0 here, because the flow leaves it free for the repairs above
# and the scan enable tree would otherwise be timed at the core period.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
puts [format "before setup repair: WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
repair_timing -setup -max_passes $setup_repair_passes
detailed_placement
estimate_parasitics -placement
puts [format "after setup repair: WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Remove chains of rebuffer cells, which repair_timing can string along a side
# path without closing it, and repair again without buffering. The names are
# passed on, since remove_buffers without names strips every buffer.
proc rebuffer_load {inst} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        return ""
    }
    set next [[lindex $loads 0] getInst]
    if {![string match rebuffer* [$next getName]]} {
        return ""
    }
    return $next
}
set chained [dict create]
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    set next [rebuffer_load $inst]
    if {$next ne ""} {
        dict set chained [$inst getName] 1
        dict set chained [$next getName] 1
    }
}
puts "[dict size $chained] chained rebuffer cells"
if {[dict size $chained]} {
    remove_buffers {*}[dict keys $chained]
    estimate_parasitics -placement
    repair_timing -setup -max_passes $setup_repair_passes -sequence unbuffer,sizeup,swap,clone
    detailed_placement
    estimate_parasitics -placement
    puts [format "after the chains: WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# Legalization and repair can push a pin-edge cell a few sites past the end
# of its channel, where the floorplan check fails it. Put each such cell on
# the free sites of its channel nearest to where it stands, after the last
# legalization of the stage.
proc free_spot {rows occupied width x y x0 x1} {
    set best ""
    foreach row $rows {
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set row_y [lindex [$row getOrigin] 1]
        set box [$row getBBox]
        set start [expr {max([$box xMin], $x0)}]
        set end [expr {min([$box xMax], $x1)}]
        set taken [lsort -integer -index 0 [dict get $occupied $row_y]]
        lappend taken [list $end $end]
        foreach interval $taken {
            lassign $interval taken_x0 taken_x1
            set low [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
            set high [expr {$origin + int(floor(double(min($taken_x0, $end) - $width - $origin) / $site)) * $site}]
            if {$high >= $low} {
                set spot [expr {$origin + int(round(double(min(max($x, $low), $high) - $origin) / $site)) * $site}]
                set spot [expr {min(max($spot, $low), $high)}]
                set cost [expr {abs($spot - $x) + abs($row_y - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row $spot]
                }
            }
            set start [expr {max($start, $taken_x1)}]
        }
    }
    return $best
}
set returned 0
foreach channel [pair_channels] {
    lassign $channel lower upper x0 y0 x1 y1
    set outside {}
    foreach entry [pin_edge_cells [list $lower $upper]] {
        set inst [lindex $entry 0]
        lassign [$inst getLocation] x y
        if {[microns $x] < $x0 || [microns $x] > $x1 || [microns $y] < $y0 || [microns $y] > $y1} {
            lappend outside $inst
        }
    }
    if {![llength $outside]} {
        continue
    }
    set rows [rows_between $y0 $y1]
    set occupied [dict create]
    foreach row $rows {
        dict set occupied [lindex [$row getOrigin] 1] {}
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] <= [dbu $x0] || [$box xMin] >= [dbu $x1] || [$box yMax] <= [dbu $y0] || [$box yMin] >= [dbu $y1]} {
            continue
        }
        foreach row_y [dict keys $occupied] {
            if {[$box yMin] <= $row_y && [$box yMax] > $row_y} {
                dict lappend occupied $row_y [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach inst $outside {
        lassign [$inst getLocation] x y
        set best [free_spot $rows $occupied [[$inst getMaster] getWidth] $x $y [dbu $x0] [dbu $x1]]
        if {$best eq ""} {
            error "no free site in the channel of [$lower getName] and [$upper getName] for [$inst getName]"
        }
        lassign $best cost row spot
        set row_y [lindex [$row getOrigin] 1]
        puts [format "%s returned to its channel from (%.2f %.2f) to (%.2f %.2f) um" [$inst getName] \
            [microns $x] [microns $y] [microns $spot] [microns $row_y]]
        $inst setOrient [$row getOrient]
        $inst setLocation $spot $row_y
        dict lappend occupied $row_y [list $spot [expr {$spot + [[$inst getMaster] getWidth]}]]
        incr returned
    }
}
puts "$returned pin-edge cells returned to their channels"

# Finish the placement
global_connect
optimize_mirroring
check_placement -verbose

# Report functional mode at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/3_place_setup.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $report_dir/3_place_endpoints.txt
set summary [open $report_dir/3_place_summary.txt w]
puts $summary [format "WNS %.3f ns" [sta::worst_slack -max]]
puts $summary [format "TNS %.3f ns" [sta::total_negative_slack -max]]
puts $summary [format "utilisation %.1f%%" [expr {100.0 * [rsz::utilization]}]]
puts $summary [format "instances %d" [llength [$block getInsts]]]
close $summary

# List the worst endpoints with their start points
set worst [open $report_dir/3_place_worst.txt w]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
    puts $worst [format "%8.3f  %s  ->  %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst

# Report the two single-cycle loops
file delete $report_dir/3_place_loops.txt
foreach {loop ends} $loop_paths {
    lassign $ends from to
    set starts [get_cells -quiet $from]
    set finishes [get_cells -quiet $to]
    if {![llength $starts] || ![llength $finishes]} {
        error "$loop: no registers match '$from' and '$to'"
    }
    set path [lindex [find_timing_paths -from $starts -to $finishes -path_delay max -group_path_count 1] 0]
    set line [format "%s worst slack %.3f ns, %s to %s" $loop [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    set loops [open $report_dir/3_place_summary.txt a]
    puts $loops $line
    close $loops
    set loops [open $report_dir/3_place_loops.txt a]
    puts $loops "== $line"
    close $loops
    report_checks -from $starts -to $finishes -format full -fields {slew cap fanout} -digits 3 >> $report_dir/3_place_loops.txt
}

# Summarize the worst slack by unit, from the endpoints' instance names
set units [open $report_dir/3_place_units.txt w]
puts $units [format "%-16s %10s %10s %8s  %s" unit "WNS (ns)" "TNS (ns)" failing "worst path"]
foreach {unit pattern} $unit_patterns {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        puts $units [format "%-16s no instance matches %s" $unit $pattern]
        continue
    }
    set failing [find_timing_paths -to $cells -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set path [lindex [find_timing_paths -to $cells -path_delay max -group_path_count 1 -sort_by_slack] 0]
    puts $units [format "%-16s %10.3f %10.3f %8d  %s -> %s" $unit [get_property $path slack] $tns [llength $failing] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $units
puts [exec cat $report_dir/3_place_summary.txt $report_dir/3_place_units.txt]

# Picture the placement without the supply grid
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/3_place.png

save_stage 3_place
