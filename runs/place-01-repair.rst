Placement repair: buffer chains
===============================

The placement stage that the flow started with ran ``repair_design`` alone
after detailed placement. On the netlist from before the queue rework (42,222
synthesized cells) it ended at a worst slack of -16.06 ns at the slow corner,
and both loops were about 12 ns short. The runs are place-01 to place-01c in
the table of runs.

.. code-block:: text

   WNS -16.056 ns
   TNS -20106.415 ns
   loop 1 worst slack -12.142 ns, u_dtu_checker.hdr_sid[8]$_DFFE_PN0P_/Q to u_rtxq_queue.u_slot_table.g_slot[19].sid[4]$_DFFE_PN0P_/D
   loop 2 worst slack -12.009 ns, u_rtxq_queue.u_head_ctrl.head[3]$_DFFE_PN0P_/Q to u_rtxq_queue.u_rob_read.read_slot[46]$_DFFE_PN0P_/D

Cause
-----

More than half of each loop path was buffers. The fanout limit of 8 made
``repair_design`` split every high-fanout net into a chain of
``sg13g2_buf_1`` cells, each driving seven loads and the next buffer, and
nothing limited the slew. The kit's Liberty gives 2.507 ns as the maximum
transition, which is only the last point of its tables, and a
``sg13g2_buf_1`` may drive 0.3 pF under it. The path to loop 1 shows the
pattern:

.. code-block:: text

   4    0.140    0.878    0.736    1.329 ^ fanout2736/X (sg13g2_buf_1)
   4    0.194    1.228    1.153    2.892 ^ fanout2160/X (sg13g2_buf_1)
   6    0.187    1.182    1.327    4.219 ^ fanout2039/X (sg13g2_buf_1)

The flow's own scripts also set no ``dont_use`` list, and no setup repair
ran at all.

Fix
---

Each change was tried on the same global placement and kept.

- Both SDC files limit transitions to 0.75 ns, about a tenth of the core
  period, and the sign-off configuration holds them to it
  (``max_slew_ns``). A limit of 0.5 ns added 1,900 buffers and gained
  nothing.
- The scripts apply the platform's ``dont_use`` list before every repair.
- ``repair_design -pre_placement`` buffers the high-fanout nets by gain. It
  builds trees of ``sg13g2_buf_2`` to ``sg13g2_buf_8`` cells in place of the
  chains. The next record moves it ahead of global placement.
- ``repair_timing -setup`` runs after ``repair_design`` with at most 200
  passes. It runs with ``scan_en`` and ``test_mode`` held at 0. With them
  free, 10,783 endpoints failed, most of them scan enables timed at the core
  period, and the repair spent its passes there.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Loop 1 (ns)
     - Loop 2 (ns)
   * - ``repair_design`` only, as taken over
     - -16.056
     - -20106
     - -12.142
     - -12.009
   * - 0.75 ns transition limit and ``dont_use``
     - -8.730
     - -11839
     - -8.730
     - -8.607
   * - Gain buffering after global placement
     - -5.114
     - -6619
     - -5.114
     - -3.178
   * - Setup repair of the worst endpoint, 100 passes
     - -2.062
     - -1804
     - -2.057
     - -1.106

Not checked
-----------

These trials ran at the slow corner with ideal clocks and placement
parasitics only. Hold and the fast corner were not looked at. The trials
used the netlist from before the queue rework.
