# Spare cells of rtxq

source [file join [file dirname [info script]] load.tcl]
open_stage 3_1_global
set block [ord::get_db_block]
set db [ord::get_db]

# Find the registers that the bank serves by name
set head {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getMaster] isSequential]} {
        foreach pattern $spare_centre_patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend head $inst
                break
            }
        }
    }
}
if {![llength $head]} {
    error "no register under $spare_centre_patterns for the spare cells"
}
set x_sum 0
set y_sum 0
foreach inst $head {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
}
set centre_x [expr {$x_sum / [llength $head]}]
set centre_y [expr {$y_sum / [llength $head]}]
puts [format "spare bank: %d registers around (%.1f, %.1f) um" [llength $head] [microns $centre_x] [microns $centre_y]]

# List the spares, flip-flops first
set spares {}
for {set i 0} {$i < $spare_flop_count} {incr i} {
    lappend spares $spare_flop_master
}
dict for {master count} $spare_logic {
    for {set i 0} {$i < $count} {incr i} {
        lappend spares $master
    }
}

# Create them on a square grid centred on the head control logic, for the
# detailed placer to legalize
set columns [expr {int(ceil(sqrt([llength $spares])))}]
set step [dbu 12.0]
set first_x [expr {$centre_x - ($columns - 1) * $step / 2}]
set first_y [expr {$centre_y - ($columns - 1) * $step / 2}]
set created {}
set index 0
foreach master_name $spares {
    set master [$db findMaster $master_name]
    set kind [regsub {^sg13g2_} $master_name {}]
    set inst [odb::dbInst_create $block $master spare_${kind}_$index]
    $inst setLocation [expr {$first_x + ($index % $columns) * $step}] [expr {$first_y + ($index / $columns) * $step}]
    $inst setPlacementStatus PLACED
    lappend created $inst
    incr index
}

# Tie the inputs, eight to a tie cell. A flip-flop gets its clock, its scan
# enable and an inactive reset, and its scan input comes with the stitching.
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set tie_pins {low {} high {}}
foreach inst $created {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        switch [[$iterm getMTerm] getName] {
            CLK {$iterm connect $clock_net}
            SCE {$iterm connect $enable_net}
            SCD {}
            RESET_B {dict lappend tie_pins high $iterm}
            default {dict lappend tie_pins low $iterm}
        }
    }
}
set ties 0
dict for {level pins} $tie_pins {
    set master [$db findMaster [expr {$level eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]]
    set output [expr {$level eq "low" ? "L_LO" : "L_HI"}]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
        set group [lrange $pins $first [expr {$first + 7}]]
        set tie [odb::dbInst_create $block $master spare_tie_$ties]
        set net [odb::dbNet_create $block spare_tie_${ties}_out]
        [$tie findITerm $output] connect $net
        lassign [[[lindex $group 0] getInst] getLocation] x y
        $tie setLocation $x [expr {$y + [dbu 4.0]}]
        $tie setPlacementStatus PLACED
        foreach iterm $group {
            $iterm connect $net
        }
        incr ties
    }
}
puts "[llength $created] spare cells and $ties tie cells"

# Connect the new cells' supply pins, ahead of dont_touch, which global_connect
# respects
global_connect

# Keep the logic spares from being removed or resized. The flip-flops stay
# free, since a dont_touch flip-flop stops the clock tree builder.
foreach inst $created {
    if {![[$inst getMaster] isSequential]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

save_stage 3_2_spares
