# ECO of rtxq on its routed database

source [file join [file dirname [info script]] .. flow scripts load.tcl]
source [file join [file dirname [info script]] .. flow scripts reroute.tcl]

# Open the routed database
set start_db $::env(ECO_START)
puts "== opening $start_db"
read_libraries
read_db $start_db
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONE)

# Note every cell's place and master
set placed [note_placement]

# Start the incremental route
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Define the netlist helpers
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc signal_loads {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

# Escape the brackets of Verilog names as the database does
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Connect a pin to another net and note both nets for rerouting
set touched [dict create]
proc move_pin {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

# Collect the spare cells
set spare_cells {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spare_cells $inst
    }
}
puts "[llength $spare_cells] spare cells and ties"

# Put the spare flip-flops first, the one clocked nearest the mean of loop
# 2's registers first. The wait decision both closes and launches loop 2, so
# its clock should sit with the loop's other registers. On run dev-b the
# earliest spare (clocked 0.28 ns before skip_ready) cost loop 2 0.141 ns of
# clock against the budget's 0.120 ns. Clock wires are estimated from the
# placement.
proc clock_arrival {inst} {
    set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*(clock prop)*" [$path tag]]} {
            set latest [expr {$latest eq "" ? [$path arrival] : max($latest, [$path arrival])}]
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "no clock arrives at [$inst getName]"
    }
    return $latest
}

estimate_parasitics -placement
sta::worst_slack_cmd max
lassign [dict get $loop_paths "loop 2"] loop_starts loop_ends
set loop_times [dict create]
foreach cell [get_cells -quiet [concat $loop_starts $loop_ends]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
        dict set loop_times [$inst getName] [clock_arrival $inst]
    }
}
set loop_times [dict values $loop_times]
if {![llength $loop_times]} {
    error "no register of loop 2 found"
}
set loop_mean [expr {[tcl::mathop::+ 0.0 {*}$loop_times] / [llength $loop_times]}]
puts [format "loop 2: %d registers, mean clock arrival %.3f ns" [llength $loop_times] [expr {$loop_mean * 1e9}]]
set spare_flops {}
set spare_others {}
foreach inst $spare_cells {
    if {[[$inst getMaster] isSequential]} {
        lappend spare_flops [list [expr {abs([clock_arrival $inst] - $loop_mean)}] $inst]
    } else {
        lappend spare_others $inst
    }
}
set spare_cells [concat [lmap entry [lsort -real -index 0 $spare_flops] {lindex $entry 1}] $spare_others]

# Take the first free spare of a master, within reach of a place if one is
# given, and release its inputs from their ties
set spares_taken [dict create]
proc take_spare {master_name {x ""} {y ""} {reach 0}} {
    global spare_cells spares_taken
    foreach inst $spare_cells {
        set master [$inst getMaster]
        if {[$master getName] ne $master_name || [dict exists $spares_taken [$inst getName]]} {
            continue
        }
        if {$x ne ""} {
            lassign [$inst getLocation] spare_x spare_y
            if {abs($spare_x - $x) + abs($spare_y - $y) > $reach} {
                continue
            }
        }
        if {![$master isSequential] && [[output_of $inst] getNet] ne "NULL"} {
            continue
        }
        dict set spares_taken [$inst getName] 1
        if {![$master isSequential]} {
            unset_dont_touch [get_cells [$inst getName]]
        }
        return $inst
    }
    return ""
}

# Take the spare flip-flops for the new registers
set flop_map [dict create]
set reused {}
foreach entry $eco_flops {
    lassign $entry name master pins
    set scan_master [dict get $scan_twins $master]
    set spare [take_spare $scan_master]
    if {$spare eq ""} {
        error "no spare $scan_master is left for $name"
    }
    dict set flop_map $name $spare
    lappend reused $spare
    puts "register $name on spare [$spare getName], clock at [format %.3f [expr {[clock_arrival $spare] * 1e9}]] ns"
}

# Find the output net of a register by instance name, else by net name
proc register_net {flop net_name} {
    global block flop_map
    if {[dict exists $flop_map $flop]} {
        return [[[dict get $flop_map $flop] findITerm Q] getNet]
    }
    set inst [$block findInst [odb_name $flop]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
        return [[$inst findITerm Q] getNet]
    }
    set net [$block findNet [odb_name $net_name]]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                return $net
            }
        }
    }
    error "register $flop ($net_name) is not in the database"
}

# Find or create the net of one connection in the cone file
set eco_nets [dict create]
proc eco_net {kind args} {
    global block eco_nets
    set name [lindex $args 0]
    switch $kind {
        net {
            if {![dict exists $eco_nets $name]} {
                set new_name [odb_name [expr {[string match _*_ $name] ? "eco_net$name" : $name}]]
                if {[$block findNet $new_name] ne "NULL"} {
                    error "net $new_name is in the database already"
                }
                dict set eco_nets $name [odb::dbNet_create $block $new_name]
            }
            return [dict get $eco_nets $name]
        }
        register {
            return [register_net {*}$args]
        }
        existing {
            set net [$block findNet [odb_name $name]]
            if {$net eq "NULL"} {
                error "net $name is not in the database"
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "port $name is not in the database"
            }
            return [$bterm getNet]
        }
        default {
            error "connection $kind $args is not handled"
        }
    }
}

# List the copies of a signal, breadth first through its buffer tree, as
# {net depth driver}
proc signal_copies {net} {
    set copies {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current depth
        set driver ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set next [[output_of [$iterm getInst]] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {$depth + 1}]]
                }
            }
        }
        lappend copies [list $current $depth $driver]
    }
    return $copies
}

# List the places that the existing signals of a cell pull it to, each the
# signal's driver or, given a reference place, its copy nearest to that
proc connection_points {pins {reference ""}} {
    set points {}
    foreach {pin connection} $pins {
        if {[lindex $connection 0] ni {register existing}} {
            continue
        }
        set places {}
        foreach copy [signal_copies [eco_net {*}$connection]] {
            set driver [lindex $copy 2]
            if {$driver ne ""} {
                lappend places [$driver getLocation]
            }
        }
        if {![llength $places]} {
            continue
        }
        if {$reference eq ""} {
            lappend points [lindex $places 0]
            continue
        }
        lassign $reference reference_x reference_y
        set nearest ""
        foreach place $places {
            lassign $place x y
            set distance [expr {abs($x - $reference_x) + abs($y - $reference_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $place
                set nearest_distance $distance
            }
        }
        lappend points $nearest
    }
    return $points
}

# List the functional loads of a register output. Scan paths stay on the
# register.
proc functional_loads {net} {
    return [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" &&
              ![string match scan_out_gate_* [[$iterm getInst] getName]] ? $iterm : [continue]}
    }]
}

# Gather the fixed pulls on each new cell: the loads that move to a gated
# net, the taken spare flip-flops on their nets and the drivers of the
# existing signals. On route-3b the centre of the fixed pulls and the spare
# bank alone put the identifier compare by the spares, up to 400 um from the
# skip registers that it gates, and loop 2 missed by 0.075 ns.
set net_points [dict create]
foreach {flop root} $eco_substitutions {
    foreach iterm [functional_loads [register_net $flop ""]] {
        dict lappend net_points $root [[$iterm getInst] getLocation]
    }
}
foreach entry $eco_flops {
    lassign $entry name master pins
    set location [[dict get $flop_map $name] getLocation]
    foreach {pin connection} $pins {
        if {[lindex $connection 0] eq "net"} {
            dict lappend net_points [lindex $connection 1] $location
        }
    }
}
set net_cells [dict create]
set fixed [dict create]
foreach entry $eco_cells {
    lassign $entry name master pins
    foreach {pin connection} $pins {
        if {[lindex $connection 0] eq "net"} {
            dict lappend net_cells [lindex $connection 1] $name
        }
    }
    dict set fixed $name [connection_points $pins]
}

# Place each new cell at the mean of its pulls, the other new cells on its
# nets included, in twelve passes. The second and third rounds take for each
# existing signal the copy nearest to the last place, because on route-3i
# the driver of cfg_active, 1,300 um west of head control, pulled the
# new logic half way there.
set positions [dict create]
for {set round 0} {$round < 3} {incr round} {
    if {$round > 0} {
        foreach entry $eco_cells {
            lassign $entry name master pins
            if {[dict exists $positions $name]} {
                dict set fixed $name [connection_points $pins [dict get $positions $name]]
            }
        }
    }
    for {set pass 0} {$pass < 12} {incr pass} {
        foreach entry $eco_cells {
            lassign $entry name master pins
            set points [dict get $fixed $name]
            foreach {pin connection} $pins {
                if {[lindex $connection 0] ne "net"} {
                    continue
                }
                set net [lindex $connection 1]
                if {[dict exists $net_points $net]} {
                    lappend points {*}[dict get $net_points $net]
                }
                foreach other [dict get $net_cells $net] {
                    if {$other ne $name && [dict exists $positions $other]} {
                        lappend points [dict get $positions $other]
                    }
                }
            }
            if {[llength $points]} {
                set x [expr {round([tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
                set y [expr {round([tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
                dict set positions $name [list $x $y]
            }
        }
    }
}

# Create the cells, on a spare of the master within reach of the place where
# one is left
set spare_reach 100.0
set cells [dict create]
set added {}
foreach entry $eco_cells {
    lassign $entry name master pins
    if {![dict exists $positions $name]} {
        error "no connection places $name"
    }
    lassign [dict get $positions $name] x y
    set inst [take_spare $master $x $y [dbu $spare_reach]]
    if {$inst ne ""} {
        lappend reused $inst
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] "eco[regsub -all {[^0-9A-Za-z]+} $name _]"]
        if {$inst eq "NULL"} {
            error "cannot create a $master for $name"
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend added $inst
    }
    dict set cells $name [list $inst $pins]
}
puts "[llength $added] cells added, [llength $reused] spare cells taken"

# Pick the copy of a signal that a new load joins. Of the copies below the
# fanout limit it is the one whose signal arrives first at slow, with the
# wires estimated from the placement and wire_delay ns per um to the load. A
# leaf of a buffer tree arrives nanoseconds late, and on route-3i the copy of
# cfg_active behind the fewest buffers lay 1,000 um from the new logic, which
# missed by 0.59 ns through that wire. A reset pin takes the nearest copy,
# because the root of the reset tree is far away and its slew would miss.
set fanout_limit 8
set wire_delay 0.0006
set split_buffers 0
proc nearest_copy {net x y order} {
    global block db added split_buffers
    set best ""
    set shallowest ""
    foreach copy [signal_copies $net] {
        lassign $copy current depth driver
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$shallowest eq "" || $depth < $shallowest_depth ||
            $depth == $shallowest_depth && $distance < $shallowest_distance} {
            set shallowest $current
            set shallowest_depth $depth
            set shallowest_distance $distance
        }
        if {[signal_loads $current] >= $::fanout_limit} {
            continue
        }
        if {$order eq "distance"} {
            set cost $distance
        } else {
            set pin [get_pins [$driver getName]/[[[output_of $driver] getMTerm] getName]]
            set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            set cost [expr {$arrival + [microns $distance] * $::wire_delay}]
        }
        if {$best eq "" || $cost < $best_cost || $cost == $best_cost && $depth < $best_depth} {
            set best $current
            set best_cost $cost
            set best_depth $depth
        }
    }
    if {$best ne ""} {
        return $best
    }

    # Every copy is at the fanout limit: put a buffer at the new load on the
    # shallowest copy and move that copy's nearest load onto it, so the
    # buffer's net takes the new load. On route-3i the decoder's first-byte
    # flag had no copy with a free load.
    set nearest ""
    foreach iterm [$shallowest getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $iterm
            set nearest_distance $distance
        }
    }
    set name eco_split_[incr split_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    set out [odb::dbNet_create $block ${name}_net]
    move_pin [$buffer findITerm A] $shallowest
    move_pin [$buffer findITerm X] $out
    move_pin $nearest $out
    puts "  [[$nearest getInst] getName] moves behind $name, since every copy of [$shallowest getName] is at the fanout limit"
    return $out
}

# Connect a new cell, an existing signal at its best copy. The clock pin of
# a spare flip-flop stays on its leaf.
proc connect_cell {inst pins} {
    lassign [$inst getLocation] x y
    foreach {pin connection} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $pin"
        }
        set kind [lindex $connection 0]
        if {$kind eq "port" && [lindex $connection 1] eq "clk"} {
            continue
        }
        set net [eco_net {*}$connection]
        if {$kind in {register existing} && [$iterm isInputSignal]} {
            set net [nearest_copy $net $x $y [expr {$pin in {RESET_B SET_B} ? "distance" : "arrival"}]]
        }
        if {[$iterm getNet] ne $net} {
            move_pin $iterm $net
        }
    }
}

# Connect the new registers and name their outputs
foreach entry $eco_flops {
    lassign $entry name master pins
    set spare [dict get $flop_map $name]
    connect_cell $spare $pins
    set wanted [odb_name [lindex [dict get $pins Q] 2]]
    if {[$block findNet $wanted] eq "NULL"} {
        [[$spare findITerm Q] getNet] rename $wanted
    }
}

# Connect the new logic
dict for {name entry} $cells {
    lassign $entry inst pins
    connect_cell $inst $pins
}

# Move the loads of each replaced register output to its gated net
set cone_insts [lmap entry [dict values $cells] {lindex $entry 0}]
set moved_loads 0
foreach {flop root} $eco_substitutions {
    set net [register_net $flop ""]
    set target [eco_net net $root]
    foreach iterm [functional_loads $net] {
        set inst [$iterm getInst]
        if {$inst in $cone_insts} {
            continue
        }
        move_pin $iterm $target
        incr moved_loads
        puts "  [$inst getName]/[[$iterm getMTerm] getName] moves from [$net getName] to [$target getName]"
    }
}
puts "$moved_loads loads moved to the gated nets"

# Remove the cells that drive nothing any more, until none is left. The ties
# of the taken spares go too. Clock cells stay even without loads, because
# the ECO keeps the clock tree as built (on run dev-b the sweep took a
# load-less branch of three clock buffers that the clock stage of rtxq had
# left, and the frozen placement check failed).
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || ![dict exists $placed $name] ||
            [string match spare_* $name] && ![string match spare_tie_* $name]} {
            continue
        }
        set output_nets {}
        set live 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            lappend output_nets $iterm $net
            if {[signal_loads $net] || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} {
                set live 1
            }
        }
        if {$live || ![llength $output_nets]} {
            continue
        }
        foreach {iterm net} $output_nets {
            $iterm disconnect
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
        lappend removed $name
        odb::dbInst_destroy $inst
        set sweeping 1
    }
}
puts "[llength $removed] dead cells removed: $removed"

# Buffer each new net over the fanout limit, one buffer for each group of
# loads in the order of their x place. Synthesis had buffered these nets and
# the cone leaves the buffers out (on route-3i the header search of the next
# cycle selects twelve bits).
set fanout_buffers 0
dict for {name net} $touched {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched $name
        continue
    }
    set load_count [signal_loads $net]
    if {$load_count <= $fanout_limit} {
        continue
    }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$driver eq "" || ($driver ni $added && $driver ni $reused) || $load_count > $fanout_limit * $fanout_limit} {
        error "net $name has $load_count loads, over the limit of $fanout_limit"
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [list [lindex [[$iterm getInst] getLocation] 0] $iterm] : [continue]}}]
    set loads [lmap entry [lsort -integer -index 0 $loads] {lindex $entry 1}]
    for {set first 0} {$first < [llength $loads]} {incr first $fanout_limit} {
        set group [lrange $loads $first [expr {$first + $fanout_limit - 1}]]
        set xs [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]
        set ys [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]
        set buffer_name eco_fanout_[incr fanout_buffers]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $buffer_name]
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        set out [odb::dbNet_create $block ${buffer_name}_net]
        dict set touched [$out getName] $out
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $out
        }
    }
    puts "  net $name: $load_count loads behind [expr {($load_count + $fanout_limit - 1) / $fanout_limit}] buffers"
}
global_connect

# Split the new four-input gates into three two-input gates, because no size
# of the four-input cells is fast enough at the slow corner for loop 2
set split_rules {
    nand4 {nand2 nand2 or2 Y X}
    nor4 {nor2 nor2 and2 Y X}
    and4 {nand2 nand2 nor2 X Y}
    or4 {nor2 nor2 nand2 X Y}
}
set split 0
foreach inst $added {
    if {![regexp {^sg13g2_([a-z0-9]+)_[0-9]+$} [[$inst getMaster] getName] -> function] ||
        ![dict exists $split_rules $function]} {
        continue
    }
    lassign [dict get $split_rules $function] first second last output last_output
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set inputs [lmap pin {A B C D} {[$inst findITerm $pin] getNet}]
    set output_net [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst
    set left [odb::dbNet_create $block ${name}_left]
    set right [odb::dbNet_create $block ${name}_right]
    set parts [list \
        a $first [list A [lindex $inputs 0] B [lindex $inputs 1] Y $left] \
        b $second [list A [lindex $inputs 2] B [lindex $inputs 3] Y $right] \
        c $last [list A $left B $right $last_output $output_net]]
    foreach {part function pins} $parts {
        set part_inst [odb::dbInst_create $block [$db findMaster sg13g2_${function}_1] ${name}_$part]
        $part_inst setLocation $x $y
        $part_inst setPlacementStatus PLACED
        foreach {pin net} $pins {
            move_pin [$part_inst findITerm $pin] $net
        }
    }
    incr split
}
puts "$split four-input gates split"

# Legalize the new cells, so that sizing sees their real wires. The fillers
# are taken out only around them.
set filler_window 12.0
legalize_changed_cells $placed $filler_window

# Hold every cell and net of the start database for sizing, apart from the
# taken spares and the touched nets, so repair can only size the new cells
# and buffer the touched nets
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held $net
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch [expr {[dict exists $placed [$inst getName]] && $inst ni $reused || [[$inst getMaster] isSequential]}]
}
foreach net [$block getNets] {
    $net setDoNotTouch [expr {![dict exists $touched [$net getName]] || [$net getSigType] eq "CLOCK"}]
}
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 3

# Set false for sizing the endpoints within the margin that no new or taken
# cell reaches. On route-3b repair spent all its passes on the release
# port's paths, which no ECO cell can change, and left the compare in loop 2
# at its first sizes.
set sizing_margin 1.4
set new_nets [lmap name [dict keys $touched] {expr {[$block findNet $name] ne "NULL" ? [get_nets $name] : [continue]}}]
set new_outputs [get_pins -of_objects [get_cells [lmap inst [cells_changed_since $placed] {$inst getName}]] -filter "direction == output"]
set reached [dict create]
foreach pin [get_fanout -from $new_outputs -endpoints_only -flat] {
    dict set reached [get_full_name $pin] 1
}
set elsewhere {}
foreach path [find_timing_paths -path_delay max -slack_max $sizing_margin -group_path_count 5000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {![dict exists $reached [get_full_name $endpoint]]} {
        lappend elsewhere $endpoint
    }
}
puts "[dict size $reached] endpoints reached from the new cells, [llength $elsewhere] other endpoints within the margin set false for sizing"
if {[llength $elsewhere]} {
    set_false_path -to $elsewhere
}

# Size the new logic at the slow corner
repair_timing -setup -setup_margin $sizing_margin -max_passes 2000 -verbose
report_checks -path_delay max -through $new_nets -format full -digits 3 -fields {cap fanout}

# Restore the dont_touch flags
unset_case_analysis [get_ports scan_en]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach object $held {
    $object setDoNotTouch 1
}

# Collect the cells that repair added or resized, and their nets. Repair can
# remove a buffer, so the touched nets are looked up again by name.
set added [cells_changed_since $placed]
set touched [touched_nets $added [dict keys $touched]]
puts "[llength $added] cells added or resized in all"

# Legalize the changed cells again and fill the rows
legalize_changed_cells $placed $filler_window
filler_placement -prefix ECO_FILLER_ $filler_cells
check_placement -verbose
write_db $build_dir/eco_1_patch.odb

# Take the wires off every net whose pins changed or moved
destroy_wires $touched
puts "[dict size $touched] nets to route again"

# Route those nets again and repair their antennas. The rows are full
# already, so the router's filling adds nothing.
set markers [route_again eco_route stdout -prefix ECO_FILLER_]
puts "router violations $markers"

# Stop on what the router could not finish
check_routing eco_route $markers

# Save for extraction and the repair on extracted wires
save_stage eco_1_route
