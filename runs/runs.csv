run,date,commit or working state,stage reached,WNS_ns,TNS_ns,hold_ns,overflow,drc,cell_area_um2,placed_cells,note
place-01,2026-12-24,"eb99c17, RTL before rework",3_place,-16.056,-20106.4,n/a,not routed,n/a,651600,39798,flow as taken over: repair_design only; buf_1 chains
place-01a,2026-12-24,trial on eb99c17 netlist,3_place,-8.730,-11839.1,n/a,not routed,n/a,672800,41041,0.75 ns transition limit and platform dont_use
place-01b,2026-12-24,trial on eb99c17 netlist,3_place,-5.114,-6618.7,n/a,not routed,n/a,721800,41572,+ gain buffering after global placement
place-01c,2026-12-24,trial on eb99c17 netlist,3_place,-2.062,-1804.1,n/a,not routed,n/a,728300,41584,+ setup repair of the worst endpoint
place-02a,2026-12-24,trial on eb99c17 netlist,3_place,-3.959,-3805.3,n/a,not routed,n/a,741400,42368,gain buffering before wirelength-driven placement
place-02b,2026-12-24,trial on eb99c17 netlist,3_place,-4.906,-5651.6,n/a,not routed,n/a,721800,41524,timing-driven placement with its buffers discarded; before setup repair
place-02c,2026-12-24,trial on eb99c17 netlist,3_place,-3.799,-4432.7,n/a,not routed,n/a,731600,46698,timing-driven placement with its buffers kept; before setup repair
place-02d,2026-12-24,trial on eb99c17 netlist,3_place,-0.002,-0.0,n/a,not routed,n/a,705500,42784,gain buffering then timing-driven placement; setup repair in functional mode
place-03a,2026-12-24,trial on eb99c17 netlist,3_place,-7.508,-9399.0,n/a,not routed,n/a,842700,50028,fences on table and decoder with placer buffers kept
place-03b,2026-12-24,trial on eb99c17 netlist,3_place,-0.903,-53.4,n/a,not routed,n/a,744700,42562,fences on table and decoder with placer buffers discarded
place-03c,2026-12-24,trial on eb99c17 netlist,3_place,-2.165,-449.8,n/a,not routed,n/a,731600,41793,codeword column north; fences on table and decoder
place-03d,2026-12-24,trial on eb99c17 netlist,3_place,-0.432,-2.7,n/a,not routed,n/a,708700,43380,decoder fence along the west edge only
place-03e,2026-12-24,trial on eb99c17 netlist,3_place,-0.012,-0.0,n/a,not routed,n/a,715300,42898,key-equation fence in the north-west corner; kept
place-03f,2026-12-24,trial on eb99c17 netlist,3_place,-0.001,-0.0,n/a,not routed,n/a,712000,42783,codeword column south with key-equation fence
pdn-01a,2026-12-24,trial on eb99c17 netlist,2_4_pdn,n/a,n/a,n/a,not routed,n/a,n/a,n/a,Metal5 stripes over same-net rails: PDN-0179 with 79 channels
pdn-01b,2026-12-24,trial on eb99c17 netlist,2_4_pdn,n/a,n/a,n/a,not routed,n/a,n/a,n/a,Metal5 stripes halfway between rails and the codeword strip's rows dropped: connected
pdn-01c,2026-12-24,trial on the reworked netlist,2_4_pdn,n/a,n/a,n/a,not routed,n/a,n/a,n/a,release strip rows missed by TopMetal1 at 75.6 um: PDN-0179; 50.4 um pitch connected
pdn-01d,2026-12-24,33a7212 (32 slots),2_4_pdn,n/a,n/a,n/a,not routed,n/a,n/a,n/a,18 um row pieces west of the buffer block: PDN-0179; pieces under 25 um dropped: connected
place-04a,2026-12-24,08135a7 with the queue rework uncommitted (48 slots),3_place,-0.000,-0.000,n/a,19363 after a 5-iteration global route,n/a,742100,44505,reworked queue; loop reports follow its registers; ci-flow passed
place-04b,2026-12-24,33a7212 (32 slots),3_place,-0.161,-0.164,n/a,29093 after a 5-iteration global route,n/a,627600,37781,codeword column at the core edge; key-equation fence in the north band; 32 rebuffer cells removed; ci-flow passed
place-04c,2026-12-24,33a7212 with later RTL edits (32 slots),3_place,-0.161,-0.164,n/a,not routed,n/a,627600,37781,same netlist as place-04b; rerun on changed RTL; ci-flow passed
place-04d,2026-12-24,33a7212 with later RTL edits to head_ctrl rob_read rob_write and rtxq_queue (32 slots),3_place,0.255,0.000,n/a,not routed,n/a,610400,37182,38622 synthesized cells; met before setup repair (0.214 ns); ci-flow passed
cts-1a,2026-12-24,"eb99c17 netlist, 48 slots",4_cts,-1.637,-11863.6,0.048,not routed,n/a,729300,42537,test_mode free in repair: reset bypass timed into every reset pin
cts-1b,2026-12-24,"eb99c17 netlist, 48 slots",5_1_grt (overflow),-1.632,-2226.0,0.048,7924 (5 rounds),n/a,726550,42534,test_mode at 0; route stopped in clock NDR relaxation; 5-round diagnostic
cts-2a,2026-12-24,33a7212 (32 slots),4_cts,-0.550,-22.0,0.047,not routed,n/a,679750,39794,scan_en free in setup repair
cts-2b,2026-12-24,33a7212 (32 slots),4_cts,-0.402,-0.7,0.051,not routed (stopped),n/a,676408,39721,scan_en at 0 in setup repair; route stopped in clock NDR relaxation
cts-2c,2026-12-24,33a7212 (32 slots),5_1_grt (overflow),-0.402,-0.7,0.051,30955,n/a,676408,39721,no clock NDR; GR parasitics -6.033 setup -0.700 hold; adjustments 0.3 on Metal2-3 left 17590
cts-2d,2026-12-24,33a7212 (32 slots),4_cts,-0.364,-0.6,0.050,not routed,n/a,671188,39304,no dummy loads; one trunk register at 0.146 ns clock slew
cts-2e,2026-12-24,33a7212 (32 slots),5_1_grt (overflow),-0.415,-0.8,0.050,30978,n/a,672890,39378,registers off trunk nets; GR parasitics -8.749 setup -0.532 hold
route-1a,2026-12-24,"fa9d029 scripts before the channel trees (block at the north edge, one die-wide tree)",5_1_grt (overflow),-0.732,-10.5,-0.852,888,n/a,654271,38719,after-tree setup 0.012 hold 0.027; clock nets five times their span around the macros
route-1b,2026-12-24,"fa9d029 with channel and key-equation fences",3_1_global (not converged),n/a,n/a,n/a,not routed,n/a,n/a,n/a,GPL-1010 at 5888 iterations with two fence regions
route-1c,2026-12-24,"fa9d029 with the channel fence only",4_cts,-0.546,-14.6,0.046,not routed,n/a,667543,39693,placer inflated cells 45.65% for routability
route-1d,2026-12-24,"fa9d029 without the register tree offset",5_1_grt,-1.285,-12.3,-0.295,0,n/a,647011,38466,key-equation fence only; channel registers on local trees; macros 0.35 ns ahead of their registers
route-1e,2026-12-24,fa9d029 and later stage edits,5_1_grt,-0.943,-2.2,0.037,0,n/a,645538,38372,register tree delayed to a 0.815 ns macro offset; repair at global route 0.006 then antenna reroute of one read-data net
route-1f,2026-12-24,ee5bc1a scripts with every pin-edge register moved to its pin after global placement,5_1_grt (overflow),n/a,n/a,0.045,699,n/a,643874,38277,channels overflowed at the pins; move dropped
route-2a,2026-12-24,route-1e and later stage edits,6_final (signoff so1),-0.581,-8.41,0.021,0,0,646160,38435,7 sign-off checks failed: scan_out not gated; 801 slew misses; nominal extraction
route-2b,2026-12-24,route-2a with gated scan outputs and corner extraction,6_final (signoff so2),0.136,0.0,0.015,0,0,651899,38691,28 checks pass; antenna 8 nets; 112 slew misses
route-2c,2026-12-24,ee5bc1a (macro branch by hand),6_final (signoff rtxq),-1.374,-1.563,0.037,0,0,653104,38743,27 checks pass; slack 2 endpoints; electrical; port skew 0.529
route-3a,2026-12-24,"working state of e996abd (pin-edge placement, 100 um channels, port buffers), without the port-net renaming",6_final (signoff rtxq-3a),0.263,0.0,0.033,0,0,646329,39485,"setup met in sign-off; netlist drove 130 outputs from two nets (structure, equiv, gatesim failed); 26 slew pins; port skew 0.568"
route-3b,2026-12-24,"f7e5279 flow, from route-3a's stitched placement",6_final (signoff rtxq),-0.048,-0.400,0.037,0,0,646329,39578,"sign-off setup -0.048 at 19 rel_ready endpoints; 21 slew pins; port skew 0.808 at the moved register; loop 2 clock 0.123"
route-3c,2026-12-24,76d6cf1 flow from the floorplan on,5_3_repair (stopped),n/a,n/a,n/a,0,n/a,n/a,n/a,"port-clock buffers and their nets shared a name; the SPEF reader took 8 nets' nodes for pins (STA-1652); stopped"
route-3d,2026-12-24,"8b4f121 flow from the detailed placement on",6_final (signoff rtxq-3d),-0.188,-5.8,0.036,0,0,657910,n/a,"sign-off: electrical passes (0 slew pins), port skew 0.539 ns at one register, setup -0.188 ns at 61 rel_ready endpoints (a delay cell on the port's stem)"
route-3e,2026-12-24,"7e2a128 flow, from route-3d's detailed route",6_final,-0.425,-23.6,0.044,0,0,n/a,n/a,"delay cell taken off the stem, but hold repair put it back there"
route-3f,2026-12-24,"a959acd flow, from route-3d's detailed placement",6_final (signoff rtxq-3f),0.240,0.0,0.037,0,0,657780,n/a,"sign-off: slack and electrical pass; port skew 0.547 ns at the event register (1 of 167)"
route-3g,2026-12-24,"1de924b flow, from route-3f's detailed route",6_final,0.240,0.0,0.037,0,0,n/a,n/a,"no leaf found for the event register (same result as route-3f)"
route-3h,2026-12-24,"9dc0d4a flow, from route-3g's detailed route",6_final,0.240,0.0,0.037,0,0,n/a,n/a,"leaf search read out-of-date arrivals and found none (same result as route-3f)"
route-3i,2026-12-24,"950d5a3 flow, from route-3h's detailed route",6_final (signoff rtxq),0.134,0.0,0.038,0,0,658050,n/a,"SIGNOFF PASS; event register and 16 release registers hung on channel leaves near the mean; own targets 45 of 45"
rel-1,2026-12-24,"773c103, clean clone, make signoff",6_final (signoff rtxq and rtxq_eco),0.152,0.0,0.042,0,0,658050,n/a,"SIGNOFF PASS rtxq 31 (equal to route-3i: same slack, hold and power); old ECO: targets 4 of 45 failed, SIGNOFF PASS 32; rtxq release bars SIGNOFF PASS"
eco-5a,2026-12-24,"registered wait, D inputs of hdr_sid read as they are",eco_1_route,-0.214,n/a,n/a,0,0,n/a,n/a,"head_wait D missed with extracted wires: hdr_sid D arrives about 7.0 ns behind a hold cell and the enable tree"
eco-5b,2026-12-24,"four compares with the late selects last",eco_cone,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"abandoned: synthesis restructured the kept compares, 177 cone cells, one compare tied low"
eco-5c,2026-12-24,"registered wait, next identifier copied from registers",6_final (signoff rtxq_eco),0.151,0.0,0.042,0,0,659390,n/a,"targets 45 of 45 (loop 2 +0.916 ns, clock cost 0.000); 158 cells added; first try failed slew on the register retire (0.78 ns), fixed by a buffer beside its driver"
dev-a,2026-12-25,"f1ff13c with the port loads on signal ports only (6349504)",6_final and views,0.152,0.0,0.042,0,0,658050,n/a,"every stage from the floorplan compares SAME with rel-1; netlist, timing models and LEF byte-identical; SDC views lose the two supply loads"
rewrite-1,2026-12-25,"cts_macros.tcl of 294af69 on rel-1's 4_1_cts.odb",4_2_macros,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"compare SAME, database byte-identical, same clock report"
rewrite-2,2026-12-25,"eco/eco.tcl of 4a513b8 on rel-1's 6_final.odb and cones",eco_1_route,n/a,n/a,n/a,0,0,n/a,n/a,"eco_1_patch and eco_1_route compare SAME, DEF byte-identical"
rewrite-3,2026-12-25,"route_repair.tcl and reroute.tcl of 99c28ac on rel-1's 5_2_route",5_3_repair,n/a,n/a,n/a,0,0,n/a,n/a,"compare SAME, same report"
rewrite-4,2026-12-25,"route_repair.tcl and reroute.tcl of 99c28ac on rel-1's 5_3_repair",5_4_repair,n/a,n/a,n/a,0,0,n/a,n/a,"compare SAME, same report"
rewrite-5,2026-12-25,"eco_repair.tcl and reroute.tcl of 99c28ac on rel-1's eco_1_route",5_4_repair (rtxq_eco),n/a,n/a,n/a,0,0,n/a,n/a,"compare SAME, same report"
rewrite-6,2026-12-25,"working state on e86fc3d: eco/eco.tcl on the shared legalization and antenna rounds of reroute.tcl, rel-2's 6_final.odb and cones",eco_1_route,n/a,n/a,n/a,0,0,n/a,n/a,"eco_1_patch and eco_1_route compare SAME, DEF byte-identical; eco.tcl 801 to 724 lines, reroute.tcl 128 to 157"
rewrite-7,2026-12-25,"working state on e86fc3d: eco_repair.tcl with the extended reroute.tcl on rel-2's eco_1_route",5_4_repair (rtxq_eco),n/a,n/a,n/a,0,0,n/a,n/a,"compare SAME, same report"
rewrite-8,2026-12-25,"working state on e86fc3d: route_repair.tcl with the extended reroute.tcl on rel-2's 5_3_repair",5_4_repair,n/a,n/a,n/a,0,0,n/a,n/a,"compare SAME, same report"
clock-1a,2026-12-25,"rel-1's 3_place with clock_tree_synthesis -balance_levels",4_cts,0.121,0.0,0.050,not routed,n/a,n/a,n/a,"4_1_cts and 4_cts compare SAME with rel-1; the option has no effect on this tree"
clock-1b,2026-12-25,"rel-1's 4_1_cts with delay buffers ahead of the 45 clock gates",4_cts,0.049,0.0,0.051,not routed,n/a,n/a,n/a,"196 buffers; skew at slow 0.750 to 0.536 ns but at fast 0.263 to 0.474 ns; 385 hold cells against 191; rejected"
clock-1c,2026-12-25,"reading only: rel-1's 5_1_grt with estimate_parasitics -global_routing",5_1_grt,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"gated branches 0.777 ns before the free ones at slow and 0.324 ns at fast (extracted 0.684 and 0.257, placement estimate 0.416 and 0.020)"
rel-2,2026-12-25,"0615130, clean clone, make signoff then make release",6_final (signoff rtxq and rtxq_eco; release bars),0.152,0.0,0.042,0,0,658050,39726,"every stage compares SAME with rel-1; SIGNOFF PASS rtxq 31 and rtxq_eco 32; hand-off read back clean; --release PASS for both; 2 h 3 min plus 27 min 31 s"
clock-2a,2026-12-25,"working state after 145f25c: rel-2's 4_1_cts, branches balanced at fast on the global route",4_2_macros,n/a,n/a,n/a,not routed,n/a,n/a,n/a,"13 builder buffers moved out of the channels; register tree on the route 0.889/0.935/1.000 ns at fast and 1.952/2.140/2.349 ns at slow; gated mean 0.09 ns before the free one at slow; 460 delay cells in three rounds; superseded by weighing both corners"
clock-2b,2026-12-25,"working state: as clock-2a, balanced on twice fast plus slow in two rounds, route of 10 rounds",5_1_grt,-0.002,0.0,0.051,0,n/a,n/a,39276,"on the route at 5_1_grt: clk skew 0.353/0.191 ns, free less gated -0.032/-0.067 ns, 32 hold cells (rel-2 558); 298 delay cells; macro offset at slow 0.761 ns short of 0.85 ns with no cell placed"
clock-2c,2026-12-25,"working state: as clock-2b with the route of 40 rounds, offset at slow against the register mean",6_final,0.081,0.0,0.032,0,0,651983,n/a,"flow final report; extracted clk skew 0.494/0.198 ns, free less gated 0.065/0.005 ns, 21 hold cells, 1,630 clock cells; route read 0.398/0.179 ns"
clock-2d,2026-12-25,"working state before abcaeb4: offset per macro at both corners after the channel step, no setup repair after the tree, route of 40 rounds",5_1_grt,0.000,0.0,0.057,0,n/a,n/a,39307,"on the route at 5_1_grt: clk skew 0.400/0.169 ns, free less gated 0.068/-0.012 ns, 9 hold cells; 345 delay cells; offset 0.175 ns short at fast before the correction"
rel-3,2026-12-25,"fde8597, clean clone, make signoff",6_final (signoff rtxq and rtxq_eco),0.084,0.0,0.031,0,0,651972,n/a,"own targets pass (clk skew 0.461/0.195 ns, gap 0.080/0.012 ns, 24 hold cells); rtxq SIGNOFF FAIL on record alone (excepted endpoints 9,582 against 9,578 recorded); 38.739 mW, clock tree 14.326 mW"
clock-2e,2026-12-25,"working state after fde8597: route estimate with the wire capacitance of each corner (1.12 slow, 0.88 fast), balanced on fast plus slow with a tolerance of 0.18 ns",6_final,0.056,0.0,0.034,0,0,651497,n/a,"flow final report; extracted clk skew 0.360/0.158 ns, free less gated 0.038/-0.009 ns, 20 hold cells, 287 balancing cells, 1,575 clock cells; not in release 1.2"
rel-4,2026-12-25,"949a097 (fde8597 with rel-3's recorded figures), clean clone, make signoff",3_1_global (stopped),n/a,n/a,n/a,n/a,n/a,n/a,n/a,"stopped in placement once rel-3's revision was found to fail its loop 1 clock cost, which this build would have repeated"
clock-2f,2026-12-25,"working state before 8f380f5: clock-2e with loop start registers moved to early leaves, port balancing in the clock stage",5_1_grt,0.001,0.0,0.054,0,n/a,n/a,39284,"10 hdr_sid registers moved to leaves 0.003 to 0.046 ns before the loop 1 end registers' mean of 2.387 ns at slow; 38 hold cells at 4_cts"
dev-b,2026-12-25,"8f380f5, clean clone, make signoff",6_final (signoff rtxq and rtxq_eco),0.135,0.0,0.032,0,0,651658,39404,"own targets of rtxq pass (clk skew 0.462/0.182 ns, gap 0.072/0.003 ns, 38 hold cells, loop 1 clock cost 0.044 ns); rtxq SIGNOFF FAIL on record alone (excepted endpoints 9,578 against 9,582 recorded from rel-3); 38.796 mW, clock tree 14.388 mW"
dev-b eco,2026-12-25,"8f380f5, dev-b's build: the ECO stage on dev-b's rtxq",eco repair (stopped),n/a,n/a,n/a,n/a,n/a,n/a,n/a,"repair stopped with RSZ-3006: insert_buffer refused a held scan input on the net of the taken spare that forms head_wait (slew 0.76 ns); fixed in 54c8ccb"
dev-b eco-2,2026-12-25,"54c8ccb in dev-b's checkout: make signoff-eco",6_final (rtxq_eco),n/a,n/a,n/a,0,n/a,n/a,n/a,"155 cells added; own targets fail on loop 2 clock cost 0.141 ns (skip_ready launched at 2.462 ns late, spare_sdfrbpq_1_5 captured at 2.182 ns early); loop 1 clock cost 0.045 ns"
dev-b eco-3,2026-12-25,"7dadc6d in dev-b's checkout: make signoff-eco",6_final (rtxq_eco),n/a,n/a,n/a,0,n/a,n/a,n/a,"152 cells added; spares 1_3 and 1_4 taken (all spares within 5 ps on the placement's estimate); own targets fail on loop 2 clock cost 0.139 ns (skip_ready 2.461 ns late, spare_sdfrbpq_1_4 2.183 ns early)"
dev-b eco-4,2026-12-25,"b2d995b in dev-b's checkout: make signoff-eco",6_final (rtxq_eco; sign-off stopped),n/a,n/a,n/a,0,n/a,n/a,n/a,"the ECO counted 233 registers of loop 2 (mean 2.405 ns on the estimate; 7dadc6d had matched 5, and eco-3's reading that every spare lay within 5 ps was wrong: the estimate puts them at 2.353 and 2.441 ns) and took spare_sdfrbpq_1_1 for head_wait; own targets 0 of 48 fail, loop 2 clock cost 0.000 ns; the dead-cell sweep removed clkbuf_split_146 and two delay buffers, a clock branch without loads left by rtxq's clock stage, and sign-off failed frozen placement; fixed in 085e38b"
dev-b eco-5,2026-12-25,"085e38b in dev-b's checkout: make signoff-eco, then signoff run --record",6_final (signoff rtxq_eco),0.135,0.0,0.031,0,0,653024,n/a,"155 cells added, one spare tie removed; own targets 0 of 48 fail (loop 1 +1.259 ns, clock cost 0.050 ns; loop 2 +1.380 ns, clock cost 0.000 ns); sign-off passed every check but record (rel-3's figures), then SIGNOFF PASS with --record (31 checks); 38.833 mW"
rel-5,2026-12-25,"b55dee4, clean clone, make signoff then make release",6_final (signoff rtxq and rtxq_eco; release bars),0.135,0.0,0.032,0,0,651658,39404,"every database compares SAME with dev-b's (rtxq from 2_1_floorplan, rtxq_eco from eco_1_patch); SIGNOFF PASS rtxq 31 and rtxq_eco 32; own targets 0 of 48 failing on each; hand-off read back clean; --release PASS for both; 1 h 38 min 39 s plus 20 min 39 s; release 1.2"
synth-32,2026-12-25,"b185c1e, ORFS synthesis with the flow settings of rtxq at the default 32 slots, read back in OpenROAD as the floorplan stage counts it, and a hierarchical Yosys synthesis on the slow Liberty",1_synth,n/a,n/a,n/a,not routed,n/a,536188,n/a,"38,633 cells with 11 macros (1,365,973 um2); 38,622 standard cells, 30,614 (470,946 um2) without ABC buffers, as rel-5's netlist; 4,517 flip-flops; hierarchical 28,259 logic cells, 482,032 um2, slot_table 7,276"
synth-48,2026-12-25,"b185c1e, ORFS synthesis with the flow settings of rtxq and DESIGN_NAME=rtxq48 VERILOG_DEFINES='-D RTXQ_SLOTS=48 -D RTXQ_TOP=rtxq48', read back as synth-32, and a hierarchical Yosys synthesis",1_synth,n/a,n/a,n/a,not routed,n/a,630408,n/a,"44,830 cells with 15 macros (1,832,907 um2); 44,815 standard cells, 35,549 (555,448 um2) without ABC buffers; 5,503 flip-flops; hierarchical 32,345 logic cells, 565,750 um2, slot_table 10,355"
r48-1,2026-12-25,"7daff3e, make rtxq48-place and rtxq48-groute; a global route of 4_1_cts on its own",4_2_macros (stopped at EST-0104),0.039,0.000,n/a,4743,n/a,n/a,44945,"40 um between the buffer columns as in rtxq; placement loops +2.096/+2.611 ns; the route of the register tree overflowed 4,743 (Metal2 689, Metal3 1,726, Metal4 654, Metal5 1,674) in the gap and at the block's west end; clock wires up to 7.5 ns at slow; 4_2_macros balanced to 12.718 ns (fast + slow), added 746 delay cells and stopped on EST-0104"
r48-2,2026-12-25,"847238a, make rtxq48-place; a global route of 3_place on its own (20 rounds)",3_place,0.067,0.000,n/a,2137,n/a,724804,44740,"300 um corridor and 100 um release strip; utilisation 58.1%; loops +1.960/+2.326 ns; overflow Metal2 765, Metal3 320, Metal4 672, Metal5 380, of it 1,135 vertical at capacity 0 over macros 6 and 0 from decoder nets between the band and the west strip, past the codeword column's top; 5.86 m of wire; its clock stage in the same build balanced the register tree to a mean of 4.989 ns at slow"
r48-3a,2026-12-25,"settings as cfcdbf9, make rtxq48-place; a global route of 3_place on its own (20 rounds)",3_place,0.041,0.000,n/a,78,n/a,n/a,44222,"block 993 um high (80 um channels, pairs 20 um apart), band 480 um; loops +1.728/+2.735 ns; 77 of the overflow at capacity 0 in the routing cells that hold the pin rows of macros 0 and 6 and of the top codeword buffer; 4.53 m of wire"
r48-3b,2026-12-25,"settings as 232ac6b, make rtxq48-groute",5_1_grt,-1.823,-29.1,0.051,0,n/a,789422,47199,"pin rows kept clear of the 7.2 um routing cells; placement WNS +0.030 ns, loops +1.990/+2.489 ns, overflow 2 on the placement; only 32 um between the codeword column and macro 6, decoder nets routed up to 3.9 mm, placement -4.873 ns with global-route parasitics; register tree balanced to 5.917 ns (fast + slow), mean 4.055 ns at slow; figures after the global-route repair"
r48-3c,2026-12-25,"settings as 203d5b9, make rtxq48-groute",5_1_grt,0.001,0.0,0.055,0,n/a,782188,46832,"corridor 250 um and release strip 70 um, so 112 um between the codeword column and macro 6; placement WNS +0.030 ns, loops +1.958/+3.128 ns, overflow 0 on the placement; register tree mean 2.413 ns at slow, skew 0.333/0.200 ns at slow/fast after the clock stage; a fresh global route of the repaired database read -0.302 ns setup and -0.150 ns hold"
r48-3d,2026-12-26,"203d5b9, make rtxq48-groute FLOW_THREADS=8 BACKEND_THREADS=4",5_1_grt,0.001,0.0,0.055,0,n/a,782188,46832,"r48-3c repeated from the committed settings with the same reports; floorplan and design checks pass; own targets on 4_cts miss 4 of 58 rows: clk skew 0.508 ns at slow and 0.318 ns at fast, loop 1 reach 1,748 um, loop 2 clock cost 0.272 ns"
r48-4,2026-12-26,"1380d4d, r48-3d's databases to 5_1_grt, then make rtxq48-final BACKEND_THREADS=4 and make signoff-rtxq48",6_final (sign-off),0.137,0.0,0.033,0,0,783971,46924,"detailed route 0 violations in 1,496 s; repair rounds from setup +0.098 and hold -0.168 ns to +0.139 and +0.033 ns; sign-off 30 of 31 checks pass, record fails (none recorded); own targets miss 3 of 58: clk skew 0.583 ns slow and 0.269 ns fast, loop 2 clock cost 0.376 ns; loop 1 +1.578 ns (cost 0.061, reach 1,663 um), loop 2 +2.152 ns; 45.63 mW at workload, IR 0.108%; scan shift failed to compile (bench named rtxq), passes after 6c33d4b"
cmp-32,2026-12-26,"35f2c2e, make place RTXQ_BUILD=<scratch> FLOW_THREADS=8, then flow/compare_db.tcl against rel-5",3_place,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"rtxq at the commit that adds rtxq48: every database from 2_1_floorplan to 3_place compares SAME with rel-5's; ORFS synthesis equals rel-5's 1_synth.v without source attributes (e6a39d4)"
fix-a,2026-12-26,"49b26c1 and 37121fc on rel-5's 4_1_cts.odb, 4 threads, to 6_final; signoff --only timing",6_final (timing only),0.1286,0.0,0.0299,0,n/a,n/a,n/a,"rtxq: no clock cell without a load at any stage (3 in rel-5); clk skew 0.402 ns slow, 0.163 ns fast; rel_ready worst +0.1286 ns"
fix-ab,2026-12-26,"fix-a plus fe630d4 from the same 4_cts, to 6_final; signoff --only timing",6_final (timing only),0.2177,0.0,0.0257,0,n/a,n/a,n/a,"rtxq: rel_ready +0.3305 ns (rel_data[9]), worst setup now the key-equation solver; clk skew 0.378 ns slow, 0.156 ns fast; global route overflow 0; not signed off in full, ECO not rerun"
c48-1,2026-12-26,"3411e36 with chains that stop short and 3 balancing rounds (working state), clock stage on r48-3d's placement",4_cts,-3.131,-105.5,0.052,n/a,n/a,776449,46606,"balanced on the global route; own targets at 4_cts: clk skew 0.484/0.329 ns, loop 1 clock cost 0.125 ns, loop 2 0.120 ns, 96 hold cells, 607 balancing cells; the clock stage's route read the skew at 0.324 ns at slow"
c48-2,2026-12-26,"working state: loop registers on a tree of their own below the free tree's root, balanced on the global route",4_2_macros (4_cts stopped),n/a,n/a,n/a,n/a,n/a,n/a,n/a,"the first route read the foot of the west strip at 3.09 ns at slow against a mean of 2.03 ns, and the tree was balanced to 4.643 ns of fast plus slow; stopped in hold repair"
c48-3,2026-12-26,"working state: register tree rebuilt by part of the core, loop 2's registers on a loop tree, balanced on the global route",4_cts,-3.140,-102.4,0.051,n/a,n/a,781638,47111,"own targets at 4_cts: clk skew 0.357/0.255 ns, 286 hold cells, loop 2 clock cost 0.122 ns, loop 1 0.224 ns (hdr_sid and the valid bits parted at the new root); 907 balancing cells"
c48-4,2026-12-26,"working state: as c48-3 with loop 1's free registers on the loop tree, hung below the band's root",4_cts,-2.468,-62.2,0.055,n/a,n/a,775787,46683,"own targets at 4_cts: clk skew 0.509/0.340 ns (channel trees 0.1 to 0.25 ns early on the estimate), 13 hold cells, loop 2 clock cost 0.036 ns, loop 1 0.128 ns (the loop-start step moved the 12 hdr_sid off the loop tree)"
c48-5,2026-12-26,"working state: as c48-4 balanced on the placement's estimate, clock nets over 300 um repeated",4_cts,-1.664,-68.9,0.050,n/a,n/a,782351,47059,"own targets at 4_cts: clk skew 0.254/0.097 ns, 29 hold cells, loop 1 clock cost 0.046 ns, loop 2 0.125 ns; mean insertion delay 2.820 ns at slow; a fresh global route read the skew at 0.388/0.177 ns"
c48-6,2026-12-26,"working state: as c48-5 with the gate leaves on trees of their own, a loop tree of sg13g2_buf_16 left unrepeated and channel chains to the nearest cell",4_cts,-1.356,-62.5,0.051,n/a,n/a,784514,47049,"own targets at 4_cts: clk skew 0.240/0.127 ns, 22 hold cells, mean insertion delay 2.557 ns at slow, loop 1 clock cost 0.052 ns, loop 2 0.189 ns (loop tree spread over 0.17 ns at slow by head-control splits and chains below its root)"
c48-7,2026-12-26,"working state: as c48-6 with loop tree leaves of at most 6 and delay only ahead of its root",4_cts,-3.103,-62.6,0.054,n/a,n/a,786744,47065,"own targets at 4_cts: clk skew 0.240/0.127 ns, 17 hold cells, loop 1 clock cost 0.095 ns, loop 2 0.018 ns, loop tree within 0.058 ns at slow; 928 balancing cells"
c48-8,2026-12-26,"dce053a, make rtxq48-cts, rtxq48-targets and rtxq48-groute BACKEND_THREADS=4 on r48-3d's placement",5_1_grt,0.002,0.0,0.053,0,n/a,792238,47360,"own targets at 4_cts miss 1 of 58 (loop 1 reach 1,731 um, a placement figure): clk skew 0.240/0.127 ns (0.352/0.156 ns on a fresh global route), free less gated 0.010/-0.009 ns, 17 hold cells, loop 1 clock cost 0.095 ns, loop 2 0.018 ns, lowest macro offsets 1.223/0.527 ns; 2,823 cells on clock nets against 2,164; the global-route stage read the skew at 0.333/0.160 ns on its route; setup and hold after its repair"
cts-32,2026-12-26,"c5fcfa0, make cts BACKEND_THREADS=4 on run cmp-32's placement",4_cts,-1.053,-39.5,0.050,n/a,n/a,n/a,n/a,"rtxq with the fixes of fix-a and fix-ab and the clock settings of rtxq48 (off for rtxq) merged: 4_1_cts compares SAME with rel-5's, balancing adds the same 168 and 109 delay cells as rel-5, the three load-less clock cells are removed, 4_cts summary equals fix-a's"
c48-9,2026-12-26,"c5fcfa0, make rtxq48-cts BACKEND_THREADS=4 on r48-3d's placement, then make rtxq48-targets TARGETS_STAGE=4_cts",4_cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"c48-8 repeated on the merged commit: clk skew 0.240 ns slow, 0.127 ns fast; loop 1 clock cost 0.095 ns, loop 2 0.018 ns; own targets 1 of 58 rows fail (loop 1 reach 1,731 um against 1,700 um)"
dev-c,2026-12-26,"a0e3928 RTL with the flow of 5738949 (post_cts.tcl, global-route layer adjustments and eco.tcl copied in), make signoff-rtxq at FLOW_THREADS=8 and BACKEND_THREADS=4",6_final (signoff rtxq),0.014,0.0,0.019,0,0,656443,39844,"first 5_1 route left 16 overflows with Metal2 0.65/Metal3 0.5 (crossing at the top codeword buffer); 0 with 0.6/0.4; own targets 2 of 48 fail (clk skew 0.569/0.278 ns: release port registers 0.38 ns early); sign-off: 9 pins over the slew limit on one sg13g2_buf_1 net, bench sync run fails on the old testbench model, fault patch no longer applies; 40.38 mW"
dev-c48,2026-12-26,"a0e3928 RTL, make signoff-rtxq48 at FLOW_THREADS=8 and BACKEND_THREADS=4 (global route with Metal2 0.65/Metal3 0.5)",6_final (signoff rtxq48),0.085,0.0,0.035,0,0,797195,47646,"own targets 2 of 58 fail: loop 1 clock cost 0.164 ns, loop 2 reach 1,734 um; clk skew 0.324/0.120 ns and loop 2 clock cost 0.024 ns pass; sign-off: 32 pins over the slew limit, bench sync run fails on the old testbench model; 48.29 mW, IR 0.072%"
eco-6,2026-12-26,"5738949, make signoff-eco on dev-c's rtxq",6_final (rtxq_eco),n/a,n/a,n/a,0,n/a,n/a,n/a,"169 cells added or moved (limit 250); own targets 3 of 48 fail: clk skew 0.572/0.278 ns (inherited) and loop 2 reach 1,874 um (worst path from spare_sdfrbpq_1_4, start and end registers 310 um apart)"
dev-d,2026-12-26,"5874419, make signoff-rtxq from dev-c's 5_2_route (stamps of unchanged stages refreshed by hand)",6_final (signoff rtxq),0.056,0.0,0.019,0,0,657085,39774,"early port registers get the delay element that fits, routed nets strengthened from 85% of the slew limit: own targets 0 of 48 fail (clk skew 0.381/0.195 ns, 163 hold delay cells); every physical and timing check passes; bench, coverage, mutants and gatesim fail on the old testbench's sync run and faults on the old fault patch; 40.29 mW of which clock 15.53, IR 0.096%"
eco-7,2026-12-26,"5874419, make signoff-eco on dev-d's rtxq",6_final (rtxq_eco),n/a,n/a,n/a,0,n/a,n/a,n/a,"167 cells added (limit 250), supply shapes unchanged; own targets 1 of 48 fail: loop 2 reach 1,703 um (skip_ready_copy[4] to next_releasable) against 1,700; loop 2 slack +1.464 ns, clock cost -0.010 ns"
rel-7,2026-12-26,"ce2ac12, make signoff in a clean clone with an empty build folder (8 threads through placement, 4 after)",6_final (signoff rtxq; rtxq_eco),0.028,0.0,0.040,0,0,652993,39600,"spare bank centred on head control's retire and skip registers; rtxq own targets 1 of 48 fail: free less gated register mean 0.125 ns at slow (0.022 ns at fast; 0.121 ns on 5_2_route already); SIGNOFF OPEN rtxq (record only), 39.70 mW of which clock 14.95; revision: 162 cells added, loop 2 +1.820 ns reach 1,456 um (1,703 um on eco-7), own targets fail on the inherited gap (0.121 ns), SIGNOFF FAIL on electrical: 3 pins at 0.776 ns on the net of a taken spare sg13g2_a21oi_1 to two new gates 160 to 190 um away"
rel-7-48,2026-12-26,"ce2ac12, make signoff (rtxq48 beside rtxq in the same run)",6_final (signoff rtxq48),0.107,0.0,0.048,0,0,797432,47622,"own targets 2 of 58 fail: loop 1 clock cost 0.161 ns, loop 2 reach 1,734 um; SIGNOFF OPEN rtxq48: electrical (9 pins over the slew limit on one net with five antenna diodes, worst 1.292 ns) and record; 48.37 mW, IR 0.081%"
g7b,2026-12-26,"first form of the gated-branch step (element chosen by the port delay table, not timed in place) in make of rel-7's rtxq from its 5_2_route",5_3_repair,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"20 gates took sg13g2_buf_2; the gap read 0.081 ns at slow after the step, since a sg13g2_buf_2 on a gate's clock pin added about 0.07 ns, not the table's 0.14 ns; the second repair round stopped (STA-0341) because the script was edited while it ran, so the step was changed to time each element in place (run g7)"
g7,2026-12-26,"7263bb1 gated-branch step alone (route_repair.tcl procedures) on rel-7's 5_2_route with its parasitics, timed in place",5_2_route (no routing),n/a,n/a,n/a,n/a,n/a,n/a,n/a,"free less gated register mean 0.121 to 0.052 ns at slow, 0.021 to -0.008 ns at fast; 11 counter gates took sg13g2_dlygate4sd1_1, 9 slot gates sg13g2_buf_2; 17 s"
rel-8,2026-12-26,"7263bb1 then 1eca604, make signoff on rel-7's rtxq and rtxq48 folders copied to a new build folder (content stamps redid from 5_3_repair on)",6_final (signoff rtxq; rtxq_eco),0.028,0.0,0.039,0,0,653237,39620,"gated-branch step: 11 counter gates sg13g2_dlygate4sd1_1, 9 slot gates sg13g2_buf_2, free less gated 0.050/-0.008 ns, clk skew 0.447/0.226 ns; rtxq own targets 0 of 48 fail, SIGNOFF OPEN (record only), 39.78 mW of which clock 15.02, IR 0.088%; revision: 184 cells added (16 nets strengthened from 85% of the slew limit), loop 2 +1.789 ns reach 1,456 um, own targets 0 of 48 fail, SIGNOFF OPEN (record only), 39.83 mW; both recorded (f681954, dc5e0b6), release 1.3"
rel-8-48,2026-12-26,"7263bb1, make signoff (rtxq48 beside rtxq, from its 5_3_repair on)",6_final (signoff rtxq48),0.107,0.0,0.048,0,0,797432,47622,"same setup, hold, power and placed cells as rel-7-48: own targets 2 of 58 fail (loop 1 clock cost 0.161 ns, loop 2 reach 1,734 um); SIGNOFF OPEN rtxq48 on electrical (9 pins, worst 1.292 ns on net22320) and record; 48.37 mW, IR 0.081%"
rel-9,2026-12-27,"8f00bc4 (testbench of 48ac733 pulled before any bench ran), clean clone, empty build folder, make signoff",6_final (signoff rtxq; rtxq_eco),0.278,0.0,0.040,0,0,654648,39674,"rtxq RTL to GDS 80 min; gated-branch step did not act (free less gated 0.050 ns after routing); clk skew 0.432/0.138 ns, gap 0.047/0.020 ns, 14 hold delay cells; own targets 1 of 48 fail (loop 1 reach 1,796 um); SIGNOFF FAIL on record alone, 38.41 mW of which clock 13.60, IR 0.088%; revision: 179 cells added, loop 2 +2.047 ns reach 1,305 um, own targets 1 of 48 fail (same loop 1 path), SIGNOFF FAIL on record alone, 38.45 mW; both recorded, release 1.4; make signoff 3 h 0 min"
rel-9-48,2026-12-27,"8f00bc4, make signoff (rtxq48 beside rtxq)",6_final (signoff rtxq48),0.038,0.0,0.051,0,0,809326,48422,"own targets 1 of 58 fail (loop 1 clock cost 0.150 ns); loop 2 reach 1,407 um met; SIGNOFF FAIL on electrical only because its pending row found nothing failing (0 pins over), record open; 49.76 mW, IR 0.080%"
rel-10,2026-12-27,"2100259, clean clone, empty build folder, make signoff",6_final (signoff rtxq; rtxq_eco),0.406,0.0,0.034,0,0,654937,39739,"placement returns pin-edge cells pushed out of their channel (one gate moved); rtxq RTL to GDS 83 min; clk skew 0.415/0.226 ns, gap 0.015/0.005 ns, 27 hold delay cells; own targets 1 of 48 fail (loop 1 reach 1,796 um, slack +0.982 ns); SIGNOFF PASS (record of rel-9 within 2%), 38.54 mW of which clock 13.71, IR 0.089%; revision: 179 cells added, loop 2 +2.080 ns reach 1,512 um, own targets 1 of 48 fail (same loop 1 path), SIGNOFF PASS, 38.57 mW; both recorded, release 1.5; make signoff 3 h 17 min beside other runs"
rel-10-48,2026-12-27,"2100259, make signoff (rtxq48 beside rtxq)",6_final (signoff rtxq48),0.025,0.0,0.057,0,0,809808,48463,"own targets 1 of 58 fail (loop 1 clock cost 0.138 ns); SIGNOFF FAIL on electrical (2 pins over the slew limit at slow on wire22718's net, 1.124/1.129 ns), record open; 49.79 mW, IR 0.081%"
compare-10,2026-12-27,"flow/compare_db.tcl on rel-9 and rel-10 3_place databases of rtxq and rtxq48",3_place,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"rtxq: 1 instance differs (_46478_, returned to its channel); rtxq48: 3 differ (_61023_ returned, _61059_ and _61077_ mirrored); instance and net counts equal"
loop1-a,2026-12-27,"142f439 with odb net weights 4 and 12 on loop 1's 1,060 nets, from rel-10's 2_4_pdn",3_place,0.168,0.000,n/a,not routed,n/a,n/a,37888,"placement identical to rel-10's, so the placer does not read odb net weights; worst paths of the 109 loop 1 endpoints on the placement estimate: longest 2,058 um, 17 over 1,700 um"
loop1-b,2026-12-27,"142f439 with set_max_delay 4.0 ns on loop 1 during global placement, from rel-10's 2_4_pdn",3_place,0.007,0.000,n/a,not routed,n/a,n/a,37861,"loop 1 endpoints' worst paths: longest 1,633 um, none over 1,700 um; hdr_sid registers at x 1,199 to 1,353 um; WNS at placement fell from 0.168 to 0.007 ns; not taken"
loop1-e1,2026-12-27,"142f439 with the hdr_sid registers moved to their comparators after global placement, from rel-10's 2_4_pdn",3_place,0.168,0.000,n/a,not routed,n/a,n/a,37949,"incremental global placement skips a fully placed design (GPL-0156), so the buffer trees stayed; loop 1 +1.696 ns at placement; not taken"
loop1-e2,2026-12-27,"86f6dca's placement (quick placement, then hdr_sid held at its comparators), from rel-10's 2_4_pdn",5_1_grt,-0.082,-0.1,-0.027,0,n/a,652743,39702,"3_place: loop 1 endpoints' worst paths longest 1,115 um, none over 1,700 um, WNS 0.141 ns; 4_cts on the estimate: loop 1 +2.105 ns, clock cost -0.001 ns, reach 857 um, loop 2 clock cost 0.152 ns (rel-10 0.072 ns on the same estimate); 5_1_grt after repair: counter_snapshot[31] -0.043 ns left by setup repair, hold -0.022 ns at the scan input of data_in[0] in pair 0 (rel-10 0.000 and +0.053 ns)"
rel-11,2026-12-27,"86f6dca, clean clone, empty build folder, make signoff (stopped after rtxq's sign-off)",6_final (signoff rtxq),0.213,0.0,0.025,0,0,660670,39892,"loop 1 +1.726 ns, reach 966 um, clock cost -0.128 ns; own targets 2 of 48 fail: clk skew 0.734 ns at slow and 0.310 ns at fast, every channel register 0.3 to 0.5 ns after the register tree, since the global route took the macro branch's trunk net into the lower row 1,983 um round the block (325 um between its pins); SIGNOFF FAIL on the record alone (29 passed), 39.90 mW; rtxq48 reproduced rel-10 through 5_2_route; stopped for the routed repair's channel step"
chan-1,2026-12-27,"0de4fac's routed repair on rel-11's 5_2_route (repair and final stages redone)",6_final,n/a,n/a,n/a,0,n/a,n/a,n/a,"channel chains shortened: clkdly_balance_286 and 288 sd3 to sd1, 287 and 289 sd2 to sd1; own targets 0 of 48 fail: clk skew 0.413 / 0.163 ns, macro offset lowest 1.030 / 0.404 ns, loop 1 reach 966 um, loop 2 clock cost 0.086 ns; its 6_final compares SAME with rel-12's"
rel-12,2026-12-27,"0de4fac, clean clone, empty build folder, make signoff",6_final (signoff rtxq; rtxq_eco),0.254,0.0,0.025,0,0,660578,39883,"loop 1 +1.726 ns, reach 966 um, clock cost -0.128 ns; loop 2 +2.574 ns, clock cost 0.086 ns; clk skew 0.413/0.163 ns, gap 0.037/-0.015 ns, 69 hold delay cells; own targets 0 of 48 fail; SIGNOFF FAIL on the record alone (29 passed), 39.90 mW of which clock 14.79, IR 0.107%; revision: 197 cells added or moved, loop 1 reach 915 um, loop 2 +2.088 ns reach 965 um, own targets 0 of 48 fail, SIGNOFF FAIL on the record alone (30 passed), 39.95 mW; both recorded (d4adbb0); make signoff 2 h 44 min; make release not run"
rel-12-48,2026-12-27,"0de4fac, make signoff (rtxq48 beside rtxq)",6_final (signoff rtxq48),0.025,0.0,0.057,0,0,809808,48463,"every database from 3_place to 6_final SAME as rel-10's, own target table identical: 1 of 58 fail (loop 1 clock cost 0.138 ns); SIGNOFF OPEN (28 passed; electrical and record open in signoff/pending)"
