Clock tree and global route of the reworked queue
=================================================

These runs start from the placed database of 33a7212 (32 slots, eleven
macros), whose placement ended at -0.161 ns with ideal clocks. They ran
``make cts groute`` with ``flow/backend.mk`` on a copy of that database and
are cts-2a to cts-2e in the table of runs. The figures below are those of
cts-2e, the last run, unless a run is named.

Tree
----

The tree is built in two sessions. ``cts.tcl`` builds the register trees of
``clk`` and ``pclk`` with the macros' clock pins taken off, and
``cts_macros.tcl`` hangs the macros on their own branch from the clock
root, splits the leaves that are too wide or too full, and keeps two sinks
free on every leaf of head control and of the spare flip-flops. With the
slot registers now placed together, 82 leaves needed a split (300 on the
old netlist), and 23 head control leaves were split. The largest leaf of
head control has 6 sinks.

In cts-2d the tree builder's dummy loads were left out. The skew at slow
fell from 0.622 to 0.540 ns and the tree lost 367 cells, but one register
hung on a trunk net 400 um from its buffer and its clock-pin slew rose from
0.071 to 0.146 ns at slow. Registers on a trunk net now get a buffer of
their own (cts-2e).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Latency, min to max (ns)
     - Mean (ns)
     - Skew (ns)
   * - clk
     - slow
     - 2.476 to 3.026
     - 2.707
     - 0.550
   * - clk
     - fast
     - 1.342 to 1.801
     - 1.522
     - 0.458
   * - pclk
     - slow
     - 0.573 to 0.591
     - 0.581
     - 0.018
   * - pclk
     - fast
     - 0.259 to 0.285
     - 0.271
     - 0.026

The worst clock-pin slew is 0.071 ns at slow, with no pin over 0.150 ns. The
tree holds 1,126 buffers of the tree builder, 105 added by the splits and 26
delay buffers.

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
     - 1.229 to 1.317
     - 0.990
     - 0.579 to 0.652
     - 0.430
   * - Reorder buffer 0 to 3 (east column)
     - 1.126 to 1.138
     - 0.970
     - 0.471 to 0.480
     - 0.378
   * - Reorder buffer 4 to 7 (west column)
     - 1.264 to 1.354
     - 1.097
     - 0.612 to 0.686
     - 0.457

Every macro is above the 0.758 ns (slow) and 0.321 ns (fast) that the plan
derives, and the offset at fast is 0.42 to 0.51 of that at slow. The
offset is larger than the planned 0.85 ns because the branch has no
clustering level and no clock gate. At these offsets the macro pins keep
4.357 ns of setup slack and the read path 1.422 ns, both at slow.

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
cts-2b on, setup is repaired with ``scan_en`` at 0 and hold with it free.
In cts-2e:

.. code-block:: text

   before repair: setup WNS -0.564 TNS -26.5 ns at slow, hold WNS -0.224 TNS -10.3 ns at fast
   cells added by setup repair 5, by hold repair 323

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
   * - cts-2d, no dummy loads
     - -0.364
     - -0.6
     - 0.050
     - 269
   * - cts-2e, registers off the trunk nets
     - -0.415
     - -0.8
     - 0.050
     - 323

The endpoints left all start in ``key_equation.delta``. In cts-2b the clock
of ``delta[199]`` came 0.48 ns later than that of the capturing registers,
through a branch with 0.219 pF of wire, and the data path is long already
inside the key-equation fence. The spread of 0.05 ns between cts-2b, 2d and
2e is within what setup repair varies from run to run. Loop 1 keeps
2.179 ns and loop 2 2.296 ns. The worst macro input hold slack is 0.298 ns
at slow and 0.056 ns at fast, with the hold margin of 0.05 ns.

Global route
------------

The first global route of cts-2b took the wider clock spacing off one clock
net at a time and repeated its 15 rip-up rounds after each. It was stopped
in the fourth cycle, after 12 minutes. The tree is built with
``-apply_ndr none`` from cts-2c on, which changed no slack at placement. The
route then takes four minutes and ends with overflow. In cts-2e:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          145295         89145           61.35%             1 /  5 / 4749
   Metal3          261232        189463           72.53%             7 /  1 / 6637
   Metal4          364800        130822           35.86%             1 /  8 / 15636
   Metal5          381926        190590           49.90%             7 /  1 / 3956
   global route overflow 30978

The overflow lies in four places: the north band above the west column of
the buffer block (x from about 480 to 960 um, where the key-equation fence
is), the channels between the pairs, the release strip at the east edge and
the top of the codeword column. ``5_1_grt_congestion.png`` pictures the
router's markers. Lower adjustments on Metal2 and Metal3 (0.3 in place of
0.65 and 0.5, on the database of cts-2c) left 17,590 of overflow in the
same places, so the congestion is local to the floorplan and placement, not
a matter of the adjustments.

With global-route parasitics on the congested route, setup is -8.749 ns at
slow, hold -0.532 ns at fast, and the clock skew 1.022 ns at slow, since
detoured clock wires spread the latencies. The smallest macro offset at fast
falls to 0.068 ns (reorder macros 4 and 5) on these detours. These figures
are not a basis for repair while the route overflows.

What was not run
----------------

The stage stops on overflow by design, so no antenna repair, detailed
routing or extraction was run, and the database is kept as
``5_1_grt-overflow.odb``. Every figure above rests on placement or
global-route estimates of the wires. Sign-off was not run on these
databases. The macros' offsets come from their slow and fast Liberty views.
