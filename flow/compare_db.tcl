# Database comparison

# Describe every instance by master, place, orientation and status, and every
# net by type, connections and the whole encoding of its wire, keyed by name
proc describe {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set objects [dict create]
    foreach inst [$block getInsts] {
        set text [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        dict set objects "instance [$inst getName]" $text
    }
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        set text [list [$net getSigType] [lsort $pins]]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set encoding {}
            for {set index 0} {$index < [$wire length]} {incr index} {
                lappend encoding [$wire getOpcode $index] [$wire getData $index]
            }
            lappend text wire [$wire count] $encoding
        }
        set shapes 0
        foreach swire [$net getSWires] {
            incr shapes [llength [$swire getWires]]
        }
        if {$shapes} {
            lappend text special $shapes
        }
        dict set objects "net [$net getName]" $text
    }
    odb::dbDatabase_destroy $db
    return $objects
}

# Read both databases
set first_path $::env(COMPARE_FIRST)
set second_path $::env(COMPARE_SECOND)
puts "reading $first_path"
set first [describe $first_path]
puts "reading $second_path"
set second [describe $second_path]

# Collect what differs
set differences {}
dict for {key text} $first {
    if {![dict exists $second $key]} {
        lappend differences "only in the first: $key"
    } elseif {[dict get $second $key] ne $text} {
        lappend differences "differs: $key\n    first:  [string range $text 0 300]\n    second: [string range [dict get $second $key] 0 300]"
    }
}
dict for {key text} $second {
    if {![dict exists $first $key]} {
        lappend differences "only in the second: $key"
    }
}

# Report the counts and the first differences
foreach kind {instance net} {
    set count_first [llength [lsearch -all [dict keys $first] "$kind *"]]
    set count_second [llength [lsearch -all [dict keys $second] "$kind *"]]
    puts "${kind}s: $count_first in the first, $count_second in the second"
}
foreach line [lrange $differences 0 19] {
    puts $line
}
if {[llength $differences]} {
    puts "compare: DIFFERENT ([llength $differences] objects differ)"
    exit 1
}
puts "compare: SAME"
