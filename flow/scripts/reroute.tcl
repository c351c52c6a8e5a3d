# Incremental reroute after repair on a routed database

# Map each net that misses its slew limit to its driver pin. Nets with more
# than one driver are left out.
proc slow_nets {{share 1.0}} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    if {$share < 1.0} {
        # Read the limit from the worst pin, and judge against its share
        utl::teeStringBegin
        report_check_types -max_slew
        set worst [utl::teeStringEnd]
        if {![regexp -line {^\S+\s+([0-9.e]+)\s+[-0-9.e]+\s+[-0-9.e]+ \((?:VIOLATED|MET)\)$} $worst -> limit]} {
            error "no slew limit found in the slew report"
        }
        set_max_transition [expr {$share * $limit}] [current_design]
        utl::teeStringBegin
        report_check_types -max_slew -violators
        set text [utl::teeStringEnd]
        set_max_transition $limit [current_design]
    }
    set nets [dict create]
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)$} $text] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "slew report names '$name', which is no pin"
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 1} {
            dict set nets [get_full_name $net] $driver
        }
    }
    return $nets
}

# Note the place and master of every cell
proc note_placement {} {
    set placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $placed
}

# Legalize with every noted cell of unchanged master locked, so that only new
# and resized cells move. Given a window in um, the fillers within it of each
# such cell are taken out first, for a caller that keeps the other fillers.
proc legalize_changed_cells {placed {filler_window ""}} {
    set block [ord::get_db_block]

    # Take out the fillers around the changed cells
    if {$filler_window ne ""} {
        set cells [lmap inst [$block getInsts] {
            set name [$inst getName]
            expr {![dict exists $placed $name] && [[$inst getMaster] getType] ne "CORE_SPACER" ||
                  [dict exists $placed $name] && [lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName] ? $inst : [continue]}
        }]
        set window [dbu $filler_window]
        set fillers_removed 0
        foreach inst $cells {
            lassign [$inst getLocation] x y
            foreach other [$block getInsts] {
                if {[[$other getMaster] getType] ne "CORE_SPACER"} {
                    continue
                }
                lassign [$other getLocation] other_x other_y
                if {abs($other_x - $x) < $window && abs($other_y - $y) < $window} {
                    odb::dbInst_destroy $other
                    incr fillers_removed
                }
            }
        }
        puts "$fillers_removed fillers removed around [llength $cells] cells"
    }

    # Lock the unchanged cells and legalize the rest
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
}

# List the cells that are new or whose place or master changed since noted
proc cells_changed_since {placed} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [dict get $placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Map the named nets and the signal nets of the cells to their objects
proc touched_nets {cells {names {}}} {
    set block [ord::get_db_block]
    set touched [dict create]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
        }
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}

# Take the wires off the nets
proc destroy_wires {nets} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Finish the incremental route, fill and route in detail, then repair
# antennas for up to antenna_rounds rounds. Extra arguments go to
# filler_placement. Returns the router's violation count.
proc route_again {output report args} {
    global report_dir filler_cells route_iterations antenna_rounds
    global_route -end_incremental
    filler_placement {*}$args $filler_cells
    detailed_route -output_drc $report_dir/${output}_drc.rpt -droute_end_iter $route_iterations -verbose 1
    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        set violations [check_antennas -report_file $report_dir/${output}_antennas_$round.txt]
        puts $report "antenna round $round: $violations nets in violation"
        if {$violations == 0} {
            break
        }
        remove_fillers
        repair_antennas sg13g2_antennanp -ratio_margin 10
        filler_placement {*}$args $filler_cells
        detailed_route -output_drc $report_dir/${output}_drc.rpt -droute_end_iter $route_iterations -verbose 1
    }
    set markers [drt::detailed_route_num_drvs]
    global_connect
    return $markers
}

# Stop on nets left unrouted or on router violations, which are saved for
# inspection
proc check_routing {output markers} {
    if {![design_is_routed]} {
        error "nets left unrouted"
    }
    if {$markers > 0} {
        write_db $::build_dir/$output-violations.odb
        error "detailed routing left $markers violations, saved as $output-violations.odb"
    }
}
