Clock tree and global route of the reworked queue
=================================================

These runs start from the placed database of 33a7212 (32 slots, eleven
macros), whose placement ended at -0.161 ns with ideal clocks. They ran
``make cts groute`` with ``flow/backend.mk`` on a copy of that database and
are cts-2a to cts-2d in the table of runs.

Tree
----

The tree is built in two sessions. ``cts.tcl`` builds the register trees of
``clk`` and ``pclk`` with the macros' clock pins taken off, and
``cts_macros.tcl`` hangs the macros on their own branch from the clock
root, splits the leaves that are too wide or too full, and keeps two sinks
free on every leaf of head control and of the spare flip-flops. With the
slot registers now placed together, only 81 leaves needed splitting (300 on
the old netlist), and 28 head control leaves were split. The largest leaf of
head control has 5 sinks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Latency, min to max (ns)
     - Mean (ns)
     - Skew (ns)
   * - clk
     - slow
     - 2.467 to 3.089
     - 2.706
     - 0.622
   * - clk
     - fast
     - 1.336 to 1.839
     - 1.515
     - 0.502
   * - pclk
     - slow
     - 0.574 to 0.591
     - 0.582
     - 0.018
   * - pclk
     - fast
     - 0.260 to 0.286
     - 0.272
     - 0.026

The worst clock-pin slew is 0.071 ns at slow, with no pin over 0.150 ns. The
tree holds 1,126 buffers of the tree builder, 109 added by the splits, 26
delay buffers and 367 dummy loads.

The macros' offset, as the mean clock arrival of each macro's own registers
less the arrival at its ``A_CLK``, and the smallest offset to any one of
them:

.. list-table::
   :header-rows: 1

   * - Macros
     - Offset at slow (ns)
     - Smallest at slow (ns)
     - Offset at fast (ns)
     - Smallest at fast (ns)
   * - Codeword buffers 0 to 2
     - 1.266 to 1.332
     - 1.028
     - 0.591 to 0.655
     - 0.439
   * - Reorder buffer 0 to 3 (east column)
     - 1.114 to 1.139
     - 0.959
     - 0.463 to 0.481
     - 0.378
   * - Reorder buffer 4 to 7 (west column)
     - 1.294 to 1.346
     - 1.103
     - 0.627 to 0.677
     - 0.460

Every macro is above the 0.758 ns (slow) and 0.321 ns (fast) that the plan
derives, and the offset at fast is 0.42 to 0.50 of that at slow. The
offset is larger than the planned 0.85 ns because the branch has no
clustering level and no clock gate. At these offsets the macro pins keep
4.305 ns of setup slack and the read path 1.407 ns, both at slow.

Timing repair
-------------

In cts-2a setup repair ran with ``scan_en`` free, as hold repair needs, and
stopped on the scan enable pins:

.. code-block:: text

   [INFO RSZ-0094] Found 4596 endpoints with setup violations.
       final |       9 |     124 |       87 |      0 |     0 |    +0.2% |   -0.932 |     -150.5 |    -1386.5 |   4194 | u_core_cfg.cfg_n\[0\]$_DFFE_PN1P_/SCE
   [WARNING RSZ-0062] Unable to repair all setup violations.

With ``scan_en`` free, its port delay of 65% of the core period reaches every
scan enable pin, a path that sign-off times only at the shift period. From
cts-2b on, setup is repaired with ``scan_en`` at 0 and hold with it free:

.. code-block:: text

   before repair: setup WNS -0.549 TNS -22.0 ns at slow, hold WNS -0.223 TNS -11.1 ns at fast
       final |      24 |      47 |       29 |      0 |    52 |    +0.0% |   -0.402 |     -154.3 |       -0.7 |      5 | u_rs_decoder.key_equation.scaled_evaluator\[46\]$_DFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 295 hold buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at slow (ns)
     - Setup TNS at slow (ns)
     - Hold WNS at fast (ns)
     - Hold buffers
   * - Placement (ideal clocks)
     - -0.161
     - -0.164
     - not timed
     -
   * - cts-2a, scan_en free in setup repair
     - -0.550
     - -22.0
     - 0.047
     - 295
   * - cts-2b, scan_en at 0 in setup repair
     - -0.402
     - -0.7
     - 0.051
     - 295

The five endpoints left all start at ``key_equation.delta[199]``. Its clock
comes 0.48 ns later than that of the capturing registers, through a branch
of the register tree with 0.219 pF of wire, and the data path is long
already inside the key-equation fence. Loop 1 keeps 2.129 ns and loop 2
2.315 ns. The worst macro input hold slack is 0.285 ns at slow and
0.055 ns at fast, with the hold margin of 0.05 ns.

Global route
------------

The first global route of cts-2b took the wider clock spacing off one clock
net at a time and repeated its 15 rip-up rounds after each. It was stopped
in the fourth cycle, after 12 minutes. The tree is now built with
``-apply_ndr none``, which changed no slack at placement. The route then
took four minutes and ended with overflow (cts-2c):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          145295         90309           62.16%             1 /  5 / 5150
   Metal3          261232        190160           72.79%             8 /  1 / 6740
   Metal4          364800        130739           35.84%             1 /  9 / 15290
   Metal5          381926        190996           50.01%             7 /  1 / 3775
   Total          1153253        602204           52.22%            17 / 16 / 30955

The overflow lies in four places: the north band above the west column of
the buffer block (x from about 480 to 960 um, where the key-equation fence
is), the channels between the pairs, the release strip at the east edge and
the top of the codeword column. The router's markers are pictured in
``5_1_grt_congestion.png``. Lower adjustments on Metal2 and Metal3 (0.3 in
place of 0.65 and 0.5, cts-2d) left 17,590 of overflow in the same places,
so the congestion is local to the floorplan and placement, not a matter of
the adjustments.

With global-route parasitics on the congested route, setup is -6.033 ns at
slow (from ``core_cfg.cfg_load`` to ``head_ctrl.retire``), hold -0.700 ns at
fast, and the clock skew 1.112 ns at slow, since detoured clock wires spread
the latencies. The offset of reorder macros 4 and 5 falls to 0.050 ns at
fast on these detours. These figures are not a basis for repair while the
route overflows.

What was not run
----------------

The stage stops on overflow by design, so no antenna repair, detailed
routing or extraction was run, and the database is kept as
``5_1_grt-overflow.odb``. Every figure above rests on placement or
global-route estimates of the wires. Sign-off was not run on these
databases. The macros' offsets come from their slow and fast Liberty views.
