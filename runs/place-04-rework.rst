Placement of the reworked queue
===============================

These runs take the flow of the previous records through ``make -f
flow/flow.mk ci-flow`` on the queue as its authors restructured it for
timing, first at 48 slots and then at 32 slots, after the slot count was
set. The runs are place-04a to place-04d in the table of runs.

At 48 slots
-----------

The first full run stopped in the power grid, at the release strip (see the
power grid record). With that fixed, placement met timing at the slow
corner, and every check in ``ci-flow`` passed:

.. code-block:: text

   fence of 9407 instances, 121993 um2, at (10.1 1139.5) (579.0 1496.9) um
   before setup repair: WNS -3.583 ns, TNS -227.303 ns
   WNS -0.000 ns
   TNS -0.000 ns
   loop 1 worst slack 2.304 ns, u_dtu_checker.hdr_sid[3]$_DFFE_PN0P_/Q to u_rtxq_queue.u_slot_table.search_beyond$_DFFE_PN0P_/D
   loop 2 worst slack 1.581 ns, u_rtxq_queue.u_head_ctrl.head[3]$_DFFE_PN0P_/Q to u_rtxq_queue.u_slot_table.valid_bit[27]$_DFFE_PN0P_/D

The loop reports were rewritten for the restructured RTL. The search now
ends in registers (``found``, ``dtu_target`` and the ``search_*`` flags) one
compare past ``hdr_sid``, and the head's view of the table is kept in
registers (``slot_at_head``, ``releasable``). The old patterns matched only
scan paths into the table.

At 32 slots
-----------

At 32 slots the die is 1,945 x 1,297 um and the two columns of two pairs
leave 266 um west of the buffer block. The codeword column did not fit
beside the block (``MPL-0041``), so it now stands against the core edge,
and the key-equation fence moved from the north-west corner into the north
band, above the block's halo, where the band is 290 um tall. The row pieces
that the pair-back strips left beside the codeword column stopped the grid
generator once more, and pieces under 25 um are now dropped there too.

.. code-block:: text

   die 1944.96 x 1296.54 um, core 1924.80 x 1273.86 um, utilisation 53.0%
   reorder block 1589.0 x 675.0 um, channel 79.96 um
   fence of 9391 instances, 122064 um2, at (10.1 996.0) (713.4 1285.2) um
   before setup repair: WNS -4.623 ns, TNS -456.300 ns
   after setup repair: WNS -0.585 ns, TNS -2.214 ns
   32 chained rebuffer cells
   after the chains: WNS -0.222 ns, TNS -0.313 ns
   WNS -0.161 ns
   TNS -0.164 ns

The chain check removed 32 ``rebuffer`` cells that setup repair had strung
along side paths, and took the worst slack from -0.585 to -0.222 ns. The
worst path left is inside the key-equation solver, in its fence. A later
edit of ``head_ctrl`` and ``slot_table`` left the synthesized netlist
unchanged, and its rerun (place-04c) gave the same figures.

The next edit of ``head_ctrl``, ``rob_read``, ``rob_write`` and
``rtxq_queue`` (place-04d, 38,622 synthesized cells) met timing before
setup repair, and every unit kept positive slack:

.. code-block:: text

   before setup repair: WNS 0.214 ns, TNS 0.000 ns
   0 chained rebuffer cells
   WNS 0.255 ns
   TNS 0.000 ns
   utilisation 58.7%
   loop 1 worst slack 2.533 ns, u_dtu_checker.hdr_sid[6]$_DFFE_PN0P_/Q to u_rtxq_queue.u_slot_table.search_offset[11]$_DFFE_PN0P_/D
   loop 2 worst slack 3.132 ns, u_rtxq_queue.u_head_ctrl.head_plus_two[2]$_DFFE_PN0P_/Q to u_rtxq_queue.u_head_ctrl.head_plus_three[23]$_DFFE_PN0P_/D

.. list-table::
   :header-rows: 1

   * - Unit
     - WNS at 48 slots, place-04a (ns)
     - WNS at 32 slots, place-04b (ns)
     - WNS, place-04d (ns)
   * - ``u_rs_decoder``
     - -0.000
     - -0.161
     - 0.714
   * - ``u_dtu_checker``
     - 1.438
     - 0.736
     - 0.967
   * - ``u_slot_table``
     - 0.932
     - 1.187
     - 0.632
   * - ``u_head_ctrl``
     - 0.994
     - 0.363
     - 1.422
   * - ``u_rob_write``
     - 2.810
     - 1.640
     - 3.368
   * - ``u_rob_bank``
     - 0.397
     - 0.531
     - 0.748
   * - ``u_rob_read``
     - 0.507
     - 0.006
     - 0.555
   * - ``u_req_gen``
     - 1.619
     - 2.685
     - 3.115
   * - ``u_time_base``
     - 0.968
     - 0.942
     - 0.722
   * - ``u_apb_regs``
     - 4.283
     - 4.301
     - 4.582
   * - ``u_stat_counters``
     - 0.047
     - 0.047
     - 0.255
   * - ``u_core_cfg``
     - 0.674
     - 1.188
     - 2.419
   * - Loop 1
     - 2.304
     - 2.217
     - 2.533
   * - Loop 2
     - 1.581
     - 2.653
     - 3.132

Where the logic went
--------------------

At 32 slots the buffer block is 675 um tall and the bands north and south of
it are 290 um tall each. The decoder fills the north band from the west
edge, beside the APB slave and the counters. The status table fills the south
band, with ``req_gen`` at the south pins and ``head_ctrl`` at the table's
east end. The release logic stands in the east strip and the pair registers
in the channels.

The buffer block now runs from 266 um off the west edge to the release
strip, and the codeword column fills those 266 um. A net between the bands
crosses the block through the 20 um between its columns, the 9 um beside
the codeword column, the release strip, or what the macros leave free on
Metal2 to Metal4. A global route with five
congestion iterations, run only to read the congestion, overflowed mostly
on vertical Metal4 around the block:

.. list-table::
   :header-rows: 1

   * - Placement
     - Layer adjustments
     - Overflow after 5 iterations
     - Metal4 share
   * - 48 slots
     - the flow's (0.65, 0.5, 0.15, 0.15)
     - 19,363
     - 12,942
   * - 32 slots
     - the flow's
     - 29,093
     - 16,998
   * - 32 slots
     - 0.2 on every layer
     - 14,010
     - 7,484

Open
----

- The plan's floorplan is written for 48 slots and 12 macros. At 32 slots it
  leaves no west region, so the table cannot sit against the west side of
  the buffer block, and nets between the bands have almost no vertical
  path. A vertical corridor between the macro columns, or a different
  place for the codeword column, needs a decision in the plan.
- The key-equation solver missed by 0.161 ns in its fence in place-04b and
  kept 0.714 ns in place-04d. Its slack moves with each netlist.
- Congestion was only estimated with a shortened global route. The routing
  stage owns the full one.

Not checked
-----------

Slow corner, ideal clocks and placement parasitics only. Hold, the fast
corner and the shift mode were not timed at this stage.
