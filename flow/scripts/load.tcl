# Stage set-up shared by the flow scripts

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
source $project_dir/flow/settings.tcl
set build_dir [expr {[info exists ::env(RTXQ_BUILD)] ? $::env(RTXQ_BUILD) : "build/rtxq"}]
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set stage_start [clock milliseconds]

proc read_libraries {} {
    global platform_dir sram_dir sram_masters
    read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master $sram_masters {
        read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
    }
}

# Read the SDC and stop on any STA warning, so that a constraint that matches
# nothing fails the stage instead of scrolling past in the log.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::project_dir/constraints/func.sdc
    set text [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $text]
    if {[llength $warnings]} {
        error "constraints read with warnings:\n[join $warnings \n]"
    }
}

proc open_stage {name} {
    puts "== opening $name"
    read_libraries
    read_db $::build_dir/$name.odb
    read_constraints
    source $::platform_dir/setRC.tcl
    release_test_inputs
}

# Leave scan_en and test_mode free in the flow, so that repair also sees the
# scan enable and reset bypass nets, which case analysis would hold constant
proc release_test_inputs {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

proc save_stage {name} {
    puts "== saving $name"
    write_db $::build_dir/$name.odb
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    puts [format "%s took %.0f s" $name $seconds]
    set log [open $::report_dir/run_times.txt a]
    puts $log [format "%-16s %8.0f s" $name $seconds]
    close $log
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Trace a clock pin back to its port through clock gates and buffers
proc clock_port {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs [lmap pin [[$driver getInst] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        set clock_input [lsearch -inline -exact [lmap pin $inputs {[$pin getMTerm] getName}] CLK]
        if {$clock_input ne ""} {
            set iterm [[$driver getInst] findITerm CLK]
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}

# The input pins and ports that a net reaches through buffers
proc loads_through_buffers {net} {
    set pins {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend pins $iterm
            }
        }
    }
    return [list $pins $ports]
}

# The channel of every pair, between the pin edges less the halos, as
# {lower_macro upper_macro x0 y0 x1 y1} in um
proc pair_channels {} {
    global reorder_master macro_halo
    set macros [instances_of $reorder_master]
    set channels {}
    foreach lower $macros {
        if {[$lower getOrient] ne "MX"} {
            continue
        }
        set box [$lower getBBox]
        set upper ""
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other getOrient] eq "R0" && [$other_box xMin] == [$box xMin] && [$other_box yMin] > [$box yMax] &&
                ($upper eq "" || [$other_box yMin] < [[$upper getBBox] yMin])} {
                set upper $other
            }
        }
        if {$upper eq ""} {
            error "[$lower getName] has no macro facing it"
        }
        lappend channels [list $lower $upper [microns [$box xMin]] [expr {[microns [$box yMax]] + $macro_halo}] \
            [microns [$box xMax]] [expr {[microns [[$upper getBBox] yMin]] - $macro_halo}]]
    }
    return $channels
}
