# Flow settings of rtxq

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set reorder_master RM_IHPSG13_1P_256x64_c2_bm_bist
set codeword_master RM_IHPSG13_1P_256x16_c2_bm_bist
set sram_masters [list $reorder_master $codeword_master]
set site_name CoreSite

# Floorplan
set core_utilisation 0.53
set die_aspect 1.5
set core_margin 10.0
set macro_halo 10.0
set pair_channel 80.0
set pair_spacing 40.0
set column_spacing 20.0
set release_strip 70.0
set codeword_spacing 50.0
set codeword_edge_offset 30.0

# Routing
set signal_layers {Metal2 Metal5}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_pitch_tracks 8
set pin_length 1.0

# Power grid
set rail_width 0.44
set top_stripe_width 2.2
set top_stripe_pitch 75.6
set macro_stripe_width 2.0
set macro_stripe_pitch 30.0
set macro_stripe_offset 9.0

# Placement
set place_density 0.62
set timing_driven_placement 0

# Loop reports: start and end registers by name
set loop_paths {
    "loop 1" {{*u_dtu_checker.hdr_sid*} {*u_slot_table.g_slot* *u_slot_table.slot_valid* *u_slot_table.dtu_slot* *u_rob_write.target_slot*}}
    "loop 2" {{*u_head_ctrl.head*} {*u_head_ctrl.head* *u_slot_table.slot_valid* *u_rob_read.read_slot*}}
}

# Scan
set scan_enable_port scan_en
set scan_chains {clk 7 pclk 1}
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Spare cells
set spare_region_pattern *head_ctrl*
set spare_logic {
    sg13g2_nand2_1 8
    sg13g2_nor2_1 8
    sg13g2_a21oi_1 6
    sg13g2_mux2_1 6
    sg13g2_inv_1 4
}
set spare_flop_master sg13g2_sdfrbpq_1
set spare_flop_count 8

# Overrides from the make command line, as a list of name and value pairs
if {[info exists ::env(RTXQ_SETTINGS)]} {
    foreach {name value} $::env(RTXQ_SETTINGS) {
        puts "Setting $name overridden to $value"
        set $name $value
    }
}
