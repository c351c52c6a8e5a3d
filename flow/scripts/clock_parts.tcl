# Clock tree figures by part

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]

# Remove the last report, so that a failed run leaves none behind
set report_file $report_dir/${stage}_clock_parts.txt
file delete $report_file

# Choose the parasitics: extracted where the stage has SPEF, else estimated
# from the placement, unless CLOCK_PARASITICS names spef, placement or
# global_route
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : ""}]
if {$parasitics eq ""} {
    set parasitics [expr {[file exists $build_dir/$stage.slow.spef] ? "spef" : "placement"}]
}
switch $parasitics {
    spef {
        open_corners $stage $build_dir/$stage.slow.spef $build_dir/$stage.fast.spef
        set parasitics_used "extracted ($stage.slow.spef, $stage.fast.spef)"
    }
    placement {
        open_corners $stage
        estimate_parasitics -placement
        set parasitics_used "estimated from the placement"
    }
    global_route {
        open_corners $stage
        set block [ord::get_db_block]

        # Set up the router as the global-route stage does
        set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
        dict for {layer adjustment} $route_layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }

        # Take the global route that the database keeps, else the stage's
        # guides file, else route here. The database comes first because
        # the global-route stage writes its guides file ahead of its repair,
        # so the file misses the routes of the cells that repair added or
        # moved (501 pins on 5_1_grt of run rel-2, 12 of them clock pins).
        set routed_nets 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [llength [$net getGuides]]} {
                incr routed_nets
            }
        }
        set guides $build_dir/$stage.guide
        if {$routed_nets} {
            puts "== using the global route of $routed_nets nets kept in $stage.odb"
            set parasitics_used "estimated from the global route kept in $stage.odb"
        } elseif {[file exists $guides]} {
            puts "== reading the guides $guides"
            read_guides $guides
            set parasitics_used "estimated from the global route in $stage.guide"
        } else {
            # Cut the congestion rounds to 5, since only the clock wires
            # are judged here and the stage itself takes 40
            puts "== routing $stage globally"
            utl::teeStringBegin
            global_route -allow_congestion -congestion_iterations 5 -verbose
            set route_log [utl::teeStringEnd]
            if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
                error "no overflow total found in the global router's report"
            }
            set parasitics_used "estimated from a global route of this run, overflow $overflow"
        }
        corner_layer_rc
        estimate_parasitics -global_routing
    }
    default {
        error "CLOCK_PARASITICS is $parasitics, not spef, placement or global_route"
    }
}
puts "== parasitics $parasitics_used"
set block [ord::get_db_block]
set_case_analysis 0 [get_ports scan_en]
sta::worst_slack_cmd max

# Collect the arrival of every clock pin by part
puts "== collecting the clock arrivals"
set port_pins [dict create]
foreach pin [port_register_pins clk] {
    dict set port_pins [get_full_name $pin] 1
}
set arrivals [dict create]
set sinks {}
set register_sinks {}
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
    set gated [clock_gating $cells]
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
    if {$clock eq "clk" && [get_property [$pin instance] ref_name] ni $sram_masters} {
        lappend register_sinks [list $slow $fast]
    }
    dict set sink_parts [get_full_name [$pin instance]] [expr {$part eq "register tree" ? "$gated register tree" : $part}]
}

# Write one line per part with both corners
puts "== writing $report_file"
set report [open $report_file w]
puts $report "clock tree of $build_dir/$stage.odb by part, parasitics $parasitics_used"
puts $report ""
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

# Give the skew of clk over its register sinks, SRAM macros left out, and
# the gap between the free and the gated means of the register tree
foreach key {"register tree, free" "register tree, gated"} {
    if {![dict exists $arrivals $key]} {
        error "no sink found in the $key"
    }
}
if {![llength $register_sinks]} {
    error "no register sink of clk found"
}
puts $report ""
set line [format "clk skew over %d register sinks (register and channel trees):" [llength $register_sinks]]
set gap_line "free mean less gated mean of the register tree:"
foreach index {0 1} corner {slow fast} {
    set times [lmap entry $register_sinks {lindex $entry $index}]
    append line [format " %.3f ns at %s%s" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $corner [expr {$corner eq "slow" ? "," : ""}]]
    set free [mean [lmap entry [dict get $arrivals "register tree, free"] {lindex $entry $index}]]
    set gated [mean [lmap entry [dict get $arrivals "register tree, gated"] {lindex $entry $index}]]
    append gap_line [format " %.3f ns at %s%s" [expr {$free - $gated}] $corner [expr {$corner eq "slow" ? "," : ""}]]
}
puts $report $line
puts $report $gap_line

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
puts "== filing the hold delay cells"
lassign [hold_delay_cells] hold_cells clock_delay_cells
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
puts $report "[llength $hold_cells] hold delay cells, by launch and capture part ([llength $clock_delay_cells] delay cells on clock nets left out)"
dict for {pair count} $pairs {
    puts $report [format "  %-48s %4d" $pair $count]
}
puts $report "[llength $skews] of them on register paths of clk, by capture clock minus launch clock at fast"
foreach {low high} {-10 0 0 0.1 0.1 0.2 0.2 0.3 0.3 0.5 0.5 10} {
    set count [llength [lmap skew $skews {expr {$skew >= $low && $skew < $high ? $skew : [continue]}}]]
    puts $report [format "  %4.1f to %4.1f ns: %d" $low $high $count]
}

# Count the cells that drive clock nets, with their area, and the hold cells
# and all cells for comparison
set block [ord::get_db_block]
set kinds [dict create]
set clock_names [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$master isBlock] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    set driven_clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set driven_clock 1
        }
    }
    if {!$driven_clock || [$master isBlock]} {
        continue
    }
    set name [$master getName]
    set kind [expr {[string match sg13g2_slgcp_* $name] ? "clock gates" : [string match sg13g2_dlygate* $name] ? "delay cells" : [string match sg13g2_buf_* $name] ? "buffers" : "other"}]
    dict update kinds $kind entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count total
        set entry [list [incr count] [expr {$total + $area}]]
    }
    dict set clock_names [string map {\\ {}} [$inst getName]] 1
}
puts $report ""
puts $report "cells that drive clock nets, with their area"
set clock_area 0.0
dict for {kind entry} $kinds {
    lassign $entry count area
    puts $report [format "  %-12s %6d  %10.1f um2" $kind $count $area]
    set clock_area [expr {$clock_area + $area}]
}
puts $report [format "  %-12s %6d  %10.1f um2 of %.0f um2 of standard cells without fill" all [dict size $clock_names] $clock_area $cell_area]

# Sum the clock tree's power from an instance power table, where one is given
if {[info exists ::env(CLOCK_POWER)] && $::env(CLOCK_POWER) ne ""} {
    set table [open $::env(CLOCK_POWER)]
    set header [split [gets $table] \t]
    set name_column [lsearch $header instance]
    set total_column [lsearch $header total_w]
    if {$name_column < 0 || $total_column < 0} {
        error "$::env(CLOCK_POWER) has no instance or total_w column"
    }
    set clock_power 0.0
    set all_power 0.0
    set found 0
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        set power [lindex $fields $total_column]
        set all_power [expr {$all_power + $power}]
        if {[dict exists $clock_names [lindex $fields $name_column]]} {
            set clock_power [expr {$clock_power + $power}]
            incr found
        }
    }
    close $table
    if {$found != [dict size $clock_names]} {
        error "$::env(CLOCK_POWER) holds $found of the [dict size $clock_names] clock cells"
    }
    puts $report [format "clock tree power %.3f mW of %.3f mW, from %s" [expr {$clock_power * 1e3}] [expr {$all_power * 1e3}] $::env(CLOCK_POWER)]
}
close $report
puts [exec cat $report_file]
