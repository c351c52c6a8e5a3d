# Flow settings of rtxq

# Design
set design_name rtxq

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set reorder_master RM_IHPSG13_1P_256x64_c2_bm_bist
set codeword_master RM_IHPSG13_1P_256x16_c2_bm_bist
set sram_masters [list $reorder_master $codeword_master]
set site_name CoreSite

# Cells that repair must not use, as listed by the platform
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Floorplan. The outline was sized at RTL freeze for a 3:2 die at 53%
# starting utilisation, with the core margins rounded up to whole sites and
# rows.
set core_utilisation 0.53
set die_aspect 1.5
set core_margin 10.0
set die_area {0.0 0.0 1946.88 1296.54}
set die_area_goal 2525000.0
set core_area {10.08 11.34 1936.8 1285.2}
set macro_halo 10.0
set pair_channel 100.0
set pair_spacing 40.0
set column_spacing 40.0
set release_strip 70.0
set codeword_spacing 50.0

# Put the codeword column against the west core edge
set codeword_edge_offset 0.0

# Size of the global router's cells, against which the floorplan keeps every
# macro pin row in a cell that reaches past the macro edge. 0 leaves the
# macros where the track grid puts them.
set gcell_size 0.0

# Drop row pieces shorter than this, such as the strip between the core edge
# and the codeword column. The TopMetal1 stripes miss the rails of one supply
# there, and the grid generator stops on them.
set min_row_length 25.0

# Routing
set signal_layers {Metal2 Metal5}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# The global route of the placed design offers the router 0.05 more of Metal2
# and 0.1 more of Metal3 than the estimates of placement and the clock stage.
# The crossing between the top codeword buffer and the west reorder column
# carries the decoder's nets to the key-equation fence, and it overflowed by
# one track in 16 gcells with the estimate's values.
set route_layer_adjustments {Metal2 0.6 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Clock tree: the planned macro clock offset at slow and at fast, and the
# buffers of the macro branch and the channel trees
set macro_clock_offset 0.85
set macro_clock_offset_fast 0.40
# Port registers of clk are brought to within this window of the mean
# arrival at slow after the tree is built (sign-off's limit is 0.5 ns), by a
# buffer on the clock pin or by a move to a leaf within the reach in um
set port_clock_window 0.25
set port_clock_reach 200.0
set port_clock_buffer sg13g2_buf_2
# Delay elements for the clock pin of an early port register after routing,
# with their delay in ns at slow when driving one clock pin. One
# sg13g2_buf_2 a round left the release port's registers 0.38 ns early on
# the routed database of run dev-c.
set port_clock_delays {sg13g2_dlygate4sd3_1 0.66 sg13g2_dlygate4sd2_1 0.40 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.14}
# Share of the SDC's slew limit from which a routed net is strengthened. The
# antenna diodes that the reroute adds load a long net further (dev-c: a
# sg13g2_buf_1 net over 500 um read 1.48 ns at sign-off once three diodes
# joined it).
set slew_repair_share 0.85
set trunk_step 300.0
set trunk_buffer sg13g2_buf_8
set channel_buffer sg13g2_buf_8

# Balancing of the clock tree: the parasitics on which it is timed
# (global_route or placement), the rounds, the sum of the fast and slow
# arrivals within which a branch is left alone, and the share of a delay
# cell that must still be missing before it is added to a chain, for the
# register tree and for the channel trees. At 0.7 a chain can end up to 0.3
# of its last cell past its target.
set balance_parasitics global_route
set balance_rounds 2
set balance_tolerance 0.18
set balance_fill 0.7
set channel_fill 0.7

# Shape of the register tree: its upper levels rebuilt for each part of the
# core around the buffer block (0 keeps the tree builder's levels), clock
# nets repeated where their loads lie further than this from the driver in
# um (0 for none), and the registers that get a tree of their own so that a
# loop's launch and capture clocks share all but its last levels
set register_regions 0
set clock_net_reach 0
set loop_tree_patterns {}

# Detailed routing and fill
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set antenna_rounds 3

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_pitch_tracks 8
set pin_length 1.0
set port_buffer sg13g2_buf_2

# Power grid. At this TopMetal1 pitch any 55 um of the core holds a stripe
# of each supply, so both cross the 60 um rows of the release strip.
set rail_width 0.44
set top_stripe_width 2.2
set top_stripe_pitch 50.4
set macro_stripe_width 2.0
set macro_stripe_pitch 30.0
set macro_stripe_offset 9.0
set core_stripe_width 2.0
set core_stripe_rows 8

# Placement
set place_density 0.62
set pin_edge_fill 0.5
set channel_unit_pattern *u_rob_bank.*
set fence_patterns {*u_rs_decoder.key_equation.*}
set fence_density 0.50
set fence_offset 100.0
set setup_repair_passes 200
# Setup margin of the repairs on the routed database, and the buffer that
# drives a net whose slew misses the limit with the extracted wires
set route_setup_margin 0.02
set strong_buffer sg13g2_buf_8

# Hold loop 1's start registers at the slot comparators during global
# placement (flow/scripts/global_place.tcl)
set place_loop_starts 1

# Loop reports: start and end registers by name. Loop 1 runs from the
# searched identifier to the search and table registers, loop 2 from the head
# and the table's view of it to the head, the retire and skip registers, the
# valid bits and the read-slot registers.
set loop_paths {
    "loop 1" {{*u_dtu_checker.hdr_sid*} {*u_slot_table.found* *u_slot_table.dtu_target* *u_slot_table.search_* *u_slot_table.g_slot* *u_slot_table.valid_bit*}}
    "loop 2" {{*u_head_ctrl.head* *u_slot_table.slot_at_* *u_slot_table.releasable* *u_slot_table.next_releasable*} {*u_head_ctrl.head* *u_head_ctrl.retire* *u_head_ctrl.skip_ready* *u_slot_table.valid_bit* *u_slot_table.slot_at_* *u_slot_table.releasable* *u_slot_table.next_releasable* *u_rob_read.read_macro* *u_rob_read.read_base*}}
}

# Unit report: endpoints by instance name
set unit_patterns {
    u_rs_decoder *u_rs_decoder.*
    u_dtu_checker *u_dtu_checker.*
    u_slot_table *u_rtxq_queue.u_slot_table.*
    u_head_ctrl *u_rtxq_queue.u_head_ctrl.*
    u_rob_write *u_rtxq_queue.u_rob_write.*
    u_rob_bank *u_rtxq_queue.u_rob_bank.*
    u_rob_read *u_rtxq_queue.u_rob_read.*
    u_req_gen *u_rtxq_queue.u_req_gen.*
    u_time_base *u_rtxq_queue.u_time_base.*
    u_apb_regs *u_apb_regs.*
    u_stat_counters *u_stat_counters.*
    u_core_cfg *u_core_cfg.*
}

# Scan
set scan_enable_port scan_en
set scan_chains {clk 7 pclk 1}
set scan_out_gate sg13g2_and2_1
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Spare cells
set spare_region_pattern *head_ctrl*
# The bank stands by the decision registers that the late change gates, the
# retire and skip decisions and the read flag. Centred on all of head
# control, whose head and count registers sit 450 um east of them, the bank
# put the taken wait register that far from the skip gates, and loop 2's
# paths through it reached 1,874 um (revision built on run dev-d).
set spare_centre_patterns {*u_head_ctrl.retire* *u_head_ctrl.skip_ready* *u_head_ctrl.read_current*}
set spare_logic {
    sg13g2_nand2_1 8
    sg13g2_nor2_1 8
    sg13g2_a21oi_1 6
    sg13g2_mux2_1 6
    sg13g2_inv_1 4
}
set spare_flop_master sg13g2_sdfrbpq_1
set spare_flop_count 8
