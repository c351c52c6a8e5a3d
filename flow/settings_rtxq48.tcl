# Flow settings of rtxq48

# Start from the settings of rtxq
source [file join [file dirname [info script]] settings.tcl]

# Design
set design_name rtxq48

# Floorplan. The outline comes from the derivative's synthesis: 555,448 um2
# of cells without ABC buffers and 1,202,548 um2 of macros at 53% need a core
# of 3,316,973 um2, given by 392 rows and 4,664 sites, with a 3:2 die.
set die_area {0.0 0.0 2258.88 1504.44}
set die_area_goal 3470000.0
set core_area {10.08 11.34 2248.8 1493.1}

# Open the gap between the buffer columns to a 250 um logic corridor, where
# the table, head and write logic sit beside the channel ends of all six
# pairs and vertical routes reach the upper pairs (run r48-1 overflowed with
# 40 um). The release strip keeps rtxq's 70 um, since the placer puts the
# read-data multiplexer in the corridor. This leaves 112 um between the
# codeword column and macro 6 for the decoder's nets between the band and
# the west strip. At 32 um they were routed millimetres round (run r48-3b).
set column_spacing 250.0

# Lower the buffer block to 993 um, so that the band below it is 480 um high
# and holds the whole codeword column. With the block at 1,092 um the
# column's top macro reached 77 um above the band beside macro 6, and the
# decoder's nets between the band and the west strip were routed over the
# lowest macros (run r48-2). The channels keep 15 rows, and the pairs of a
# column stand only their halos apart.
set pair_channel 80.0
set pair_spacing 20.0

# Keep the macro pin rows clear of the global router's 7.2 um cells
set gcell_size 7.2

# Clock tree. Rebuild the register tree's upper levels for each part of the
# core around the buffer block and repeat every clock net over 300 um. The
# tree builder's nets reached across the block, and the global route took
# some of them round it or through the passage beside the codeword column,
# so that a route read the west strip 1 ns late (run c48-2) and the channel
# trees up to 0.25 ns late (run c48-4).
set register_regions 1
set clock_net_reach 300.0

# Balance on the placement's estimate, which gives the same figure on every
# run, in three rounds. A chain stops short of the latest register, and a
# channel tree's chain ends at the nearest cell to the mean (run c48-5).
set balance_parasitics placement
set balance_rounds 3
set balance_fill 1.0
set channel_fill 0.5

# Give the registers of both loops, the clock gates' slot registers aside, a
# tree of their own. On the register tree they spread over 760 um of the
# table and parted at its root, and the derate on 1.4 ns of unshared clock
# path cost loop 2 0.14 ns (run r48-3d).
set loop_tree_patterns {
    *u_head_ctrl.head* *u_head_ctrl.retire* *u_head_ctrl.skip_ready* *u_head_ctrl.read_current*
    *u_slot_table.slot_at_* *u_slot_table.releasable* *u_slot_table.next_releasable* *u_slot_table.valid_bit*
    *u_rob_read.read_macro* *u_rob_read.read_base* spare_sdfrbpq_1_*
    *u_dtu_checker.hdr_sid* *u_slot_table.found* *u_slot_table.dtu_target* *u_slot_table.search_*
}

# Leave loop 1's start registers to the placer. rtxq48's loop 1 meets its
# reach without the hold, and its layout is kept.
set place_loop_starts 0
