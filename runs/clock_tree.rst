Clock tree spread and its hold cost
===================================

The own target check of run rel-1 read a ``clk`` insertion delay of 1.525 to
2.939 ns at slow over the 4,427 register sinks (1.414 ns of skew, 0.607 ns at
fast), against 0.019 ns on ``pclk``. These runs split that figure by part of
the tree, find which spread is intended and which is the tree's own, and
measure what it costs in hold delay cells. The plan's clock section gives the
resulting table.

Figures by part
---------------

``flow/scripts/clock_parts.tcl`` (``make clock-parts``) reads the final
database with its extracted parasitics at slow and fast, traces every clock
pin back to the port, and files it under the macro branch, the channel
trees, the ``pclk`` tree or the register tree. The register tree is split
further into sinks behind a clock gate (gated) and sinks without one (free),
and by the number of cells between the port and the sink. The port
registers are given on their own as well. On the released
database of run rel-1:

.. code-block:: text

   part                                            sinks  slow min/mean/max             skew  fast min/mean/max             skew
   channel trees                                     614    2.146/  2.205/  2.365 ns  0.219    0.835/  0.859/  0.922 ns  0.087
   macro branch                                       11    0.969/  1.075/  1.292 ns  0.323    0.362/  0.407/  0.502 ns  0.140
   pclk tree                                          98    0.504/  0.514/  0.523 ns  0.019    0.207/  0.217/  0.226 ns  0.018
   port registers                                    167    1.952/  2.385/  2.481 ns  0.529    0.809/  0.968/  1.031 ns  0.223
   register tree                                    3813    1.525/  2.151/  2.939 ns  1.414    0.639/  0.875/  1.246 ns  0.607
   register tree, free                              2469    2.154/  2.392/  2.939 ns  0.784    0.854/  0.966/  1.246 ns  0.392
   register tree, free, 13 cells from the port        11    2.154/  2.262/  2.712 ns  0.558    0.854/  0.916/  1.151 ns  0.297
   register tree, free, 14 cells from the port      2410    2.252/  2.390/  2.939 ns  0.686    0.898/  0.964/  1.246 ns  0.348
   register tree, free, 15 cells from the port        48    2.426/  2.529/  2.610 ns  0.184    0.964/  1.041/  1.109 ns  0.145
   register tree, gated                             1344    1.525/  1.708/  2.009 ns  0.484    0.639/  0.709/  0.841 ns  0.202
   register tree, gated,  6 cells from the port      456    1.525/  1.651/  1.765 ns  0.240    0.639/  0.688/  0.740 ns  0.101
   register tree, gated,  7 cells from the port      729    1.619/  1.716/  1.954 ns  0.335    0.679/  0.710/  0.822 ns  0.144
   register tree, gated,  8 cells from the port      124    1.729/  1.798/  1.964 ns  0.236    0.709/  0.752/  0.799 ns  0.090
   register tree, gated,  9 cells from the port       33    1.897/  1.951/  2.009 ns  0.112    0.775/  0.817/  0.841 ns  0.066
   register tree, gated, 10 cells from the port        2    1.962/  1.965/  1.967 ns  0.005    0.817/  0.818/  0.818 ns  0.001

The macro branch is early by design (the macro clock offset), and the
channel trees are brought to the register tree's mean by their chains, as
planned. The port registers are held within 0.5 ns of the mean by the
balancing in the flow. The 1.414 ns of skew is the register tree's own. It
has two parts:

- The 1,344 registers behind the 45 clock gates (32 slot gates, 12 counter
  gates and the snapshot gate) arrive 0.68 ns before the free ones at
  slow, and about 0.26 ns before them at fast.
- The free registers spread by 0.78 ns at slow from west to east. The
  decoder near the clock root arrives first, and the release block at the
  east end last (158 of its registers after 2.6 ns).

Cause
-----

The gated branches are early for two reasons that add up:

1. The tree builder treats each clock gate as a macro and hangs it a few
   levels below the root, and the branch below the gate starts as one net
   of 29 to 32 registers on the weak gate. The clock stage measures the
   register tree and builds the macro offset and the channel chains in that
   state. Its later step splits every such wide net into groups with a
   buffer each. Before it the gated and free means are both about 1.9 ns
   at slow (estimated wires). At 4_cts, after 0.26 ns of delay ahead of the
   register tree and the split, the gated mean is 1.83 ns and the free mean
   2.30 ns, so the split took about 0.3 ns out of the gated branches and
   the loads of the split copies added about 0.14 ns to the free ones.
2. The wire estimate of the placement does not see the routed clock. The
   table gives the gap between the free and the gated mean by the
   parasitics that the same script read:

   .. list-table::
      :header-rows: 1
      :widths: 46 27 27

      * - Parasitics (database of rel-1)
        - Gap at slow
        - Gap at fast
      * - Placement estimate (4_cts)
        - 0.416 ns
        - 0.020 ns
      * - Global-route estimate (5_1_grt, its guides)
        - 0.777 ns
        - 0.324 ns
      * - Extracted (6_final)
        - 0.684 ns
        - 0.257 ns

   The tree is balanced with the placement estimate, which sees almost no
   gap at fast. The global-route estimate comes near the extracted figures.
   The east trunk is also slower once routed, which widens the free spread
   from 0.40 ns (4_cts) to 0.78 ns at slow.

Hold cost
---------

The same script finds the worst hold path through each of the 587 hold
delay cells of the final database and files it by the parts that launch and
capture it:

.. code-block:: text

   587 hold delay cells, by launch and capture part
     gated register tree to free register tree         315
     free register tree to gated register tree          21
     port to free register tree                         15
     port to gated register tree                         1
     gated register tree to gated register tree         24
     free register tree to free register tree          141
     channel trees to free register tree                63
     channel trees to channel trees                      5
     no path                                             2
   569 of them on register paths of clk, by capture clock minus launch clock at fast
     -10.0 to  0.0 ns: 26
      0.0 to  0.1 ns: 23
      0.1 to  0.2 ns: 91
      0.2 to  0.3 ns: 198
      0.3 to  0.5 ns: 229
      0.5 to 10.0 ns: 2

More than half of the cells (315) sit on paths from a gated branch into the
free tree, and 520 of the 569 on register paths have a capture clock that is
more than 0.1 ns later than the launch clock at fast. The clock stage
inserted 191 of them (4_cts), the global-route stage 367 more once its
route-based estimate showed the skew (558 at 5_1_grt), and the two repair
rounds on the routed database the last 29.

Trials
------

Both trials start from the released 4_1_cts.odb of run rel-1 and stop at
4_cts, where they are judged with estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Trial
     - Change
     - Result at 4_cts
   * - clock-1a
     - ``clock_tree_synthesis -balance_levels``
     - 4_1_cts.odb and 4_cts.odb compare SAME with rel-1's. The option
       does not act on gates that the builder clusters as macros.
   * - clock-1b
     - Buffers (``sg13g2_buf_4``) ahead of each clock gate after the split,
       until its registers' mean meets the free mean at slow
     - 196 buffers. Register tree skew 0.750 to 0.536 ns at slow, but 0.263
       to 0.474 ns at fast, since the gated branches now arrive 0.21 ns after
       the free ones there. Hold cells at 4_cts 191 to 385, setup before
       repair -0.287 ns. Rejected.

Trial clock-1b balances on the wire estimate at slow, and the estimate does
not predict the routed gated branches at fast (cause 2), so it moved the hold
problem instead of removing it.

Fix
---

The fix is to balance the gated branches and the east trunk on routed
clock wires: split the wide gate nets before any balancing step, route the
clock nets globally, read their parasitics from that route
(``estimate_parasitics -global_routing``, which comes within 0.1 ns of the
extracted gap above), and set the delay ahead of each gate and the trunk
buffers from those figures, aiming at the fast corner, where hold is
decided. It changes the clock
stage and every stage after it, so it would move every figure of the
release. It is not made in release 1.1, whose database stays that of
release 1.0, and the spread and its hold cells stand as measured above.
