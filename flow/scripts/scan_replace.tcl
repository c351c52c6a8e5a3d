# Scan replacement of rtxq

source [file join [file dirname [info script]] load.tcl]
open_stage 2_2_pins
set block [ord::get_db_block]

# Swap every flip-flop for its scan twin. This must come before the power
# grid, since scan_replace crashes on this kit once the grid is built.
scan_replace

# Every flip-flop must now be a scan flip-flop
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
        lappend plain [$inst getName]
    } elseif {$master in [dict values $scan_twins]} {
        lappend scan_flops $inst
    }
}
if {[llength $plain]} {
    error "[llength $plain] flip-flops have no scan twin: [lrange $plain 0 9]"
}
puts "[llength $scan_flops] scan flip-flops"

# Tie every scan enable to the scan_en port, behind its port buffer
set enable_net [port_net $scan_enable_port]
foreach inst $scan_flops {
    [$inst findITerm SCE] connect $enable_net
}

save_stage 2_3_scan
