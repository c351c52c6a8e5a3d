First routed design and sign-off runs
=====================================

These runs take the placement of route-1e through detailed routing, timing
repair on the routed database, the final database and the GDS, and judge the
result with ``signoff run signoff/rtxq.toml`` in full, both modes and every
corner. They are route-2a to route-2c in the table of runs. Each sign-off ran
on a copy of the final files (``-D build=...``) so that the flow could go on.

route-2a: first route and sign-off so1
--------------------------------------

Detailed routing ended with no violation, after one round of antenna repair
(4 nets, 5 diodes). One round of repair on the routed database, with
parasitics extracted at the nominal capacitance, left setup at -0.149 ns and
hold at -0.030 ns in the flow's own timing. Sign-off (build/signoff/so1)
failed seven checks:

.. code-block:: text

   FAIL  structure    fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": apb_addr[0], apb_addr[1], apb_wdata[21], ...
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 801 pins over; worst u_rtxq_queue.u_rob_bank.capture[9]$_DFF_PN0_/D 3.49 ns (at most 0.75)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.58124 ns (at least 0), u_rtxq_queue.u_rob_bank.capture[191]$_DFF_PN0_/Q to u_rtxq_queue.u_rob_read.fifo_data[255]$_DFFE_PN0P_/D; 29 of 9765 endpoints miss
   FAIL  gatesim      fail final/test=workload: ... BENCH FAIL scan_out 0x02 in functional mode
   ERROR power, ir    the workload test=workload fails on the final netlist: BENCH FAIL scan_out 0x02 in functional mode
   ERROR record       runs/signoff.csv has no row for rtxq

DRC, LVS, routing, antennas, the grid, crossings, equivalence, coverage and
mutants passed. The causes and fixes:

- The interface states that ``scan_out`` is 0 in functional mode, but the
  stitching drove each port straight from the chain's last flip-flop. Each
  scan output is now an AND of the chain's end and ``scan_en``.
- The unread APB inputs are the two byte-address bits and the write-data bits
  above 20, which the register map ignores. They are listed with that reason.
- Sign-off times the slow corner with 12% more wire capacitance than the kit's
  nominal rules, and the fast one with 12% less ("IHP_rcx_patterns.rules is
  nominal only"). The flow now extracts those two sets of parasitics for its
  own repair and reports.
- The slew misses are on nets whose loads lie on both sides of a macro, whose
  wires run round it. The flow ran no ``repair_design`` after placement, and
  ``repair_design`` at global route and after routing now keeps a margin of
  20% on slew and capacitance.

route-2b: repair with sign-off's corners, sign-off so2
------------------------------------------------------

With the above, two rounds of repair on the routed database read:

.. code-block:: text

   routed:  slow setup WNS -1.856 TNS -2.0 ns  fast hold WNS -0.081 TNS -0.2 ns
   slew misses 374, capacitance misses 8
   249 nets routed again
   routed:  slow setup WNS 0.136 TNS 0.0 ns  fast hold WNS -0.033 TNS -0.1 ns
   slew misses 137, capacitance misses 9

Sign-off (build/signoff/so2) then passed 28 checks, slack among them (setup
+0.136 ns, hold +0.015 ns), and failed three:

.. code-block:: text

   FAIL  antenna      fail nets: 8 nets break an antenna rule: net15627 on Metal3 at scan_out_gate_5/B (ratio 236.89, at most 200.00), ...
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 112 pins over; worst u_rtxq_queue.u_rob_bank.pin_address[0]$_DFFE_PN0P_/SCE 2.752 ns (at most 0.75)
                      fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_rs_decoder.buffers.buffer[0].memory.macro/A_DOUT[7] 110.3 fF (at most 64)
   ERROR record       runs/signoff.csv has no row for rtxq

The antenna misses are on nets that the repair rounds routed again without an
antenna check. The worst slew came from a scan-enable buffer that the
placer's gain buffering had given loads in two channels:

.. code-block:: text

   net net4143 loads 9
     pin_address[14] .. pin_address[0]   x 1443 to 1488 um, y 748 to 790 um (lower east channel)
     g_pair[3].upper_selected, g_pair[3].data_in[9]   x 496 to 620 um, y 1111 um (upper west channel)
     gain4143 sg13g2_buf_8 (driver)   x 938 um, y 1111 um

Global-route repair had not seen it, because ``scan_en`` was still held at 0
by case analysis from the report above it, and a constant net gets no repair.
The macros' ``A_CLK`` pins also read up to 1.19 ns of slew (limit 0.60 ns)
behind the macro branch's two long levels.

route-2c: macro branch by hand
------------------------------

``cts_macros.tcl`` now lays the macro branch itself: a trunk from beside the
register root up the gap between the columns, with a ``sg13g2_buf_8`` at least
every 300 um, a row buffer at each row of channels, a buffer at each pair's
``A_CLK`` for both macros and the channel tree, and a tap and a leaf buffer
for each codeword buffer. The register tree is delayed behind the latest
macro, not the mean, so every macro keeps the planned offset at slow:

.. code-block:: text

   macro branch of 17 buffers, trunk in the gap at x = 1061.8 um
   macro clock offset at slow 0.450 ns against 0.850 ns
   macro clock offset at slow 0.864 ns against 0.850 ns
   5 buffers ahead of the register tree, mean arrival 2.157 ns

Global-route repair now runs with ``scan_en`` free, and found 238 slew and 9
capacitance misses with the 20% margin. Each repair round after routing ends
with its own antenna check and repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at slow (ns)
     - Hold WNS at fast (ns)
     - Slew misses at slow
     - Antenna nets
     - Sign-off
   * - route-2a (so1)
     - -0.581
     - 0.021
     - 801
     - 0
     - 7 checks failed
   * - route-2b (so2)
     - 0.136
     - 0.015
     - 112
     - 8
     - 3 checks failed
   * - route-2c (sign-off rtxq)
     - -1.374
     - 0.037
     - 74
     - 0
     - 3 checks failed

Sign-off of route-2c (build/signoff/rtxq, ``--record``) passed 27 checks,
DRC, LVS, antennas, hold, power (37.2 mW) and IR drop (0.17%) among them:

.. code-block:: text

   FAIL  electrical   fail slew/func/slow_1p08V_125C: 74 pins over; worst place11276/A 3.141 ns (at most 0.75), _42278_/B2 2.136 ns (at most 0.75)
                      fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_rs_decoder.buffers.buffer[0].memory.macro/A_DOUT[10] 79.9 fF (at most 64)
                      fail port_buffers: 167 ports meet logic with no buffer or pad between: apb_addr[10], apb_addr[11], ...
   FAIL  slack        fail setup/func/slow_1p08V_125C: -1.3744 ns (at least 0), u_rtxq_queue.u_rob_bank.g_macro[0].u_sram.macro/A_DOUT[22] to u_rtxq_queue.u_rob_bank.capture[22]$_DFF_PN0_/D; 2 of 9764 endpoints miss
   FAIL  clocks       fail port_skew/func/slow_1p08V_125C/clk: 0.5291 ns (at most 0.5), u_rtxq_queue.u_slot_table.g_slot[14].arrival[9]$_DFFE_PN0P_/CLK at 1.631, mean 2.16
   SIGNOFF FAIL rtxq (not signed off): 27 passed; failed: slack, clocks, electrical

The worst path, from the flow's final report:

.. code-block:: text

   1.256 ^ u_rtxq_queue.u_rob_bank.g_macro[0].u_sram.macro/A_CLK
   6.729 ^ .../A_DOUT[22]
   6.925 ^ _66096_/X (sg13g2_mux2_1)
   8.444 ^ wire15644/X (sg13g2_buf_1)      0.172 pF, slew 1.085 ns
  10.033 ^ wire15643/X (sg13g2_buf_1)      0.192 pF, slew 1.208 ns
  10.116 ^ u_rtxq_queue.u_rob_bank.capture[22]$_DFF_PN0_/D  (clocked in the channel of g_macro[2])
  -1.374   slack (VIOLATED)

A repair step that moved such capture registers into their own channel on the
routed database stopped with GRT-0703 (no routing segment at a pin) and was
taken out again; moving every pin-edge register after global placement
(route-1f) overflowed the channels by 699. Both are untried fixes, together
with port buffers and a region-aware split of the nets whose loads straddle a
macro.
