# Design checks of the placed rtxq

source [file join [file dirname [info script]] load.tcl]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
open_stage $stage
set block [ord::get_db_block]
set failures {}

# Every endpoint constrained. The resets have no input delay on purpose, since
# they are bounded by set_max_delay, so that one check is left out.
puts "== constrained endpoints"
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [string trim [utl::teeStringEnd]]
if {$text ne ""} {
    lappend failures "check_setup reports:\n$text"
}

# Legal cells
puts "== placement"
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# Legal macros: inside the core, on the manufacturing grid and apart
puts "== macros"
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}
puts "[llength $macros] macros checked"

# Every supply pin on its net, and each supply net a connected grid
puts "== supplies"
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$unconnected < 10} {
                lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr unconnected
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins unconnected in all"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "DESIGN CHECKS FAILED"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "design checks passed"
