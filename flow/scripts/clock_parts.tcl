# Clock tree figures by part

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
if {[file exists $build_dir/$stage.slow.spef]} {
    open_corners $stage $build_dir/$stage.slow.spef $build_dir/$stage.fast.spef
} else {
    open_corners $stage
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set_case_analysis 0 [get_ports scan_en]
sta::worst_slack_cmd max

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

# Collect the arrival of every clock pin by part
set port_pins [dict create]
foreach pin [port_register_pins clk] {
    dict set port_pins [get_full_name $pin] 1
}
set arrivals [dict create]
set sinks {}
set sink_parts [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set times [clock_arrivals $pin]
    if {$net eq "NULL" || ![dict size $times]} {
        continue
    }
    set clock [lindex [dict keys $times] 0]
    set cells [clock_path $net]
    set part [clock_part $cells $clock]
    set masters [lmap inst $cells {[$inst getMaster] getName}]
    set gated [expr {[lsearch -glob $masters sg13g2_slgcp_*] >= 0 ? "gated" : "free"}]
    set depth [llength $cells]
    set slow [dict get $times $clock slow]
    set fast [dict get $times $clock fast]
    set name [get_full_name $pin]
    dict lappend arrivals "$part" [list $slow $fast]
    if {$part eq "register tree"} {
        dict lappend arrivals "register tree, $gated" [list $slow $fast]
        dict lappend arrivals [format "register tree, %s, %2d cells from the port" $gated $depth] [list $slow $fast]
    }
    if {[dict exists $port_pins $name]} {
        dict lappend arrivals "port registers" [list $slow $fast]
    }
    lappend sinks [list $slow $fast $part $gated $depth $name]
    dict set sink_parts [get_full_name [$pin instance]] [expr {$part eq "register tree" ? "$gated register tree" : $part}]
}

# Write one line per part with both corners
set report_file $report_dir/${stage}_clock_parts.txt
set report [open $report_file w]
puts $report [format "%-46s %6s  %-27s %6s  %-27s %6s" part sinks "slow min/mean/max" skew "fast min/mean/max" skew]
foreach key [lsort [dict keys $arrivals]] {
    set entries [dict get $arrivals $key]
    set line [format "%-46s %6d" $key [llength $entries]]
    foreach index {0 1} {
        set times [lmap entry $entries {lindex $entry $index}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        append line [format "  %7.3f/%7.3f/%7.3f ns %6.3f" $low [mean $times] $high [expr {$high - $low}]]
    }
    puts $report $line
}

# List the earliest and latest register sinks of clk
set clock_sinks [lmap entry $sinks {expr {[lindex $entry 2] eq "pclk tree" ? [continue] : $entry}}]
set ordered [lsort -real -index 0 $clock_sinks]
puts $report ""
puts $report "earliest and latest sinks of clk at slow (slow, fast, part, gate, depth, pin)"
foreach entry [concat [lrange $ordered 0 4] [lrange $ordered end-4 end]] {
    puts $report [format "  %6.3f %6.3f  %-14s %-5s %2d  %s" {*}$entry]
}

# Count the hold delay cells by the parts that launch and capture the path
# through them, and by the clock skew of that path at fast
set hold_cells [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *]
set skews {}
set pairs [dict create]
foreach cell $hold_cells {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set path [lindex [find_timing_paths -through $input -path_delay min -scenes fast -group_path_count 1] 0]
    if {$path eq ""} {
        dict incr pairs "no path"
        continue
    }
    set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    set end_cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    set start_part [expr {$start_cell ne "" && [dict exists $sink_parts [get_full_name $start_cell]] ? [dict get $sink_parts [get_full_name $start_cell]] : "port"}]
    set end_part [expr {$end_cell ne "" && [dict exists $sink_parts [get_full_name $end_cell]] ? [dict get $sink_parts [get_full_name $end_cell]] : "port"}]
    dict incr pairs "$start_part to $end_part"
    if {$start_part eq "port" || $end_part eq "port"} {
        continue
    }
    set start_arrivals [clock_arrivals [get_pins -of_objects $start_cell -filter "is_register_clock"]]
    set end_arrivals [clock_arrivals [get_pins -of_objects $end_cell -filter "is_register_clock"]]
    if {[dict exists $start_arrivals clk fast] && [dict exists $end_arrivals clk fast]} {
        lappend skews [expr {[dict get $end_arrivals clk fast] - [dict get $start_arrivals clk fast]}]
    }
}
puts $report ""
puts $report "[llength $hold_cells] hold delay cells, by launch and capture part"
dict for {pair count} $pairs {
    puts $report [format "  %-48s %4d" $pair $count]
}
puts $report "[llength $skews] of them on register paths of clk, by capture clock minus launch clock at fast"
foreach {low high} {-10 0 0 0.1 0.1 0.2 0.2 0.3 0.3 0.5 0.5 10} {
    set count [llength [lmap skew $skews {expr {$skew >= $low && $skew < $high ? $skew : [continue]}}]]
    puts $report [format "  %4.1f to %4.1f ns: %d" $low $high $count]
}
close $report
puts [exec cat $report_file]
