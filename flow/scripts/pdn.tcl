# Power grid of rtxq

source [file join [file dirname [info script]] load.tcl]
open_stage 2_3_scan
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with the block's supply pins on TopMetal1. The Metal5 stripes run
# halfway between two rails and join TopMetal1 where they cross it. Laid over
# a rail they get no via to it, since the grid generator joins only crossing
# shapes, and they cut the rail's via stacks to TopMetal1. Halfway, a 2 um
# stripe keeps 0.9 um from the centre of either rail.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_stripe_pitch [expr {$core_stripe_rows * $row_height}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_stripe_width -pitch $core_stripe_pitch \
    -spacing [expr {$row_height - $core_stripe_width}] -offset [expr {$row_height / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_stripe_width -pitch $top_stripe_pitch \
    -spacing [expr {$top_stripe_pitch / 2.0 - $top_stripe_width}] -offset [expr {$top_stripe_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid: Metal5 stripes across the SRAMs' upright Metal4 supply pins. The
# offset keeps every VDD stripe clear of the ends of the VDD! and VDDARRAY!
# pins in both orientations, where a stripe would get no via.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_stripe_width -pitch $macro_stripe_pitch -offset $macro_stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that each supply is one connected grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Count the grid's shapes and vias by layer
set report [open $report_dir/2_4_pdn.txt w]
foreach net {VDD VSS} {
    set shapes [dict create]
    set vias [dict create]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [[$via getBottomLayer] getName]
                dict incr vias $layer
            } else {
                dict incr shapes [format "%s %.2f um" [[$box getTechLayer] getName] [microns [expr {min([$box getDX], [$box getDY])}]]]
            }
        }
    }
    dict for {shape count} $shapes {
        puts $report [format "%-4s %-24s %6d shapes" $net $shape $count]
    }
    dict for {layer count} $vias {
        puts $report [format "%-4s vias from %-15s %6d" $net $layer $count]
    }
}
close $report

save_stage 2_4_pdn
