# Power grid of rtxq

source [file join [file dirname [info script]] load.tcl]
open_stage 2_3_scan

# Connect every supply pin
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with the block's supply pins on TopMetal1. Metal5 stripes over the
# cell rows would run along the rails and cut the rails' via stacks to
# TopMetal1, so Metal5 carries supply over the macros only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_stripe_width -pitch $top_stripe_pitch -offset [expr {$top_stripe_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid: Metal5 stripes across the SRAMs' upright Metal4 supply pins. The
# offset keeps every VDD stripe clear of the ends of the VDD! and VDDARRAY!
# pins in both orientations, where a stripe would get no via.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_stripe_width -pitch $macro_stripe_pitch -offset $macro_stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
save_stage 2_4_pdn
