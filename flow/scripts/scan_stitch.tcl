# Scan stitching of rtxq

source [file join [file dirname [info script]] load.tcl]
open_stage 3_2_spares
set block [ord::get_db_block]

# Sort the scan flip-flops by clock domain
set scan_masters [dict values $scan_twins]
set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $port]} {
        error "[$inst getName] is clocked from '$port', which has no scan chain"
    }
    dict lappend domains $port $inst
}

# Keep a flip-flop that feeds only the data input of the next one in its
# domain (a synchronizer stage) right ahead of it in the chain, so that no
# chain ends on a synchronizer's first stage
proc follower {inst domain_names} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        return ""
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain_names [$next getName]]} {
        return ""
    }
    return $next
}

# Order each domain's units along a serpentine over the die, then cut it into
# chains of equal length
set die [$block getDieArea]
set band [dbu 150.0]
set listing [open $build_dir/scan_chains.txt w]
set chain_index 0
dict for {port count} $scan_chains {
    set flops [dict get $domains $port]
    set names [dict create]
    foreach inst $flops {
        dict set names [$inst getName] $inst
    }
    set next_of [dict create]
    set has_leader [dict create]
    foreach inst $flops {
        set next [follower $inst $names]
        if {$next ne "" && ![dict exists $has_leader [$next getName]]} {
            dict set next_of [$inst getName] $next
            dict set has_leader [$next getName] 1
        }
    }
    set units {}
    foreach inst $flops {
        if {[dict exists $has_leader [$inst getName]]} {
            continue
        }
        set unit [list $inst]
        set current $inst
        while {[dict exists $next_of [$current getName]]} {
            set current [dict get $next_of [$current getName]]
            lappend unit $current
        }
        lassign [$inst getLocation] x y
        set row [expr {($y - [$die yMin]) / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend units [list $row $key $unit]
    }
    set units [lsort -integer -index 0 [lsort -integer -index 1 $units]]
    set members [tcl::mathop::+ {*}[lmap entry $units {llength [lindex $entry 2]}]]
    if {$members != [llength $flops]} {
        error "$port units hold $members of [llength $flops] flip-flops"
    }

    set total [llength $flops]
    set placed 0
    set chain {}
    set chains {}
    foreach entry $units {
        set unit [lindex $entry 2]
        set target [expr {double($total) * ([llength $chains] + 1) / $count}]
        if {[llength $chains] < $count - 1 && $placed + [llength $unit] / 2.0 > $target && [llength $chain]} {
            lappend chains $chain
            set chain {}
        }
        lappend chain {*}$unit
        incr placed [llength $unit]
    }
    lappend chains $chain

    # Stitch each chain from its scan input to its scan output
    foreach chain $chains {
        set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
        set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "no scan ports for chain $chain_index"
        }
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
            $scan_in connect $previous
        }
        foreach inst $chain {
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set previous [$q getNet]
        }

        # Drive the scan output through a gate on scan_en, which holds it at 0 in
        # functional mode as the interface states, and replace its tie
        set tied [$scan_out getNet]
        $scan_out disconnect
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$chain_index]
        set gated [odb::dbNet_create $block scan_out_gated_$chain_index]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect [port_net $scan_enable_port]
        [$gate findITerm X] connect $gated
        $gate setLocation {*}[[lindex $chain end] getLocation]
        $gate setPlacementStatus PLACED
        $scan_out connect $gated
        if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }

        # Buffer both scan ports at their pins
        foreach bterm [list $scan_in $scan_out] {
            [buffer_port $bterm $port_buffer] setPlacementStatus PLACED
        }

        puts $listing "chain $chain_index clock $port length [llength $chain] in [$scan_in getName] out [$scan_out getName]"
        foreach inst $chain {
            puts $listing "  [$inst getName]"
        }
        puts "chain $chain_index on $port: [llength $chain] flip-flops"
        incr chain_index
    }
}
close $listing

save_stage 3_3_stitch
