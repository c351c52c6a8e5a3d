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

Release 1.2: a tree balanced on its global route
------------------------------------------------

The clock stage was rebuilt along the fix above (*Receive queue plan*,
Clocks, resets and modes, gives the ten steps). Four trials started from
release 1.1's 4_1_cts.odb and were judged on the global route with ``make
clock-parts CLOCK_PARASITICS=global_route`` at 4_2_macros or 5_1_grt, before
any detailed routing.

The first reading on the route showed a cause that runs/clock_tree.rst had
not named. The 250 or so registers of the east logic below macro pair 0/1
arrived up to 1.48 ns at fast, against about 1.0 ns for the rest of the free
tree. The tree builder had put six of their branch buffers over the macros,
and the legalizer moved them into the channel between the pair's macros,
whose wires leave only at its ends. Their nets carried 0.15 to 0.22 pF and
each hop took 0.14 to 0.23 ns at fast instead of about 0.06 ns. Moving the
13 builder buffers that sat in a channel to the middle of their loads, out
of every channel and macro, brought the latest free register from 1.48 to
0.95 ns at fast before any balancing.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Trial
     - Change
     - Result on the global route
   * - clock-2a
     - Buffers moved out of the channels, split before measuring, every
       branch delayed to the latest register at fast (three rounds)
     - Register tree 0.889/0.935/1.000 ns at fast, but 1.952/2.140/2.349 ns
       at slow, with the gated mean 0.09 ns before the free one there. 460
       delay cells. Rejected, since balancing one corner left the other
       near its limit.
   * - clock-2b
     - As clock-2a, measured on twice the fast arrival plus the slow one,
       two rounds, then through 4_cts and 5_1_grt
     - clk skew 0.353 ns at slow and 0.191 ns at fast, free less gated
       -0.032 and -0.067 ns, 32 hold cells at 5_1_grt against 558 in
       release 1.1, setup -0.002 ns after the stage's repair. 298 delay
       cells. The macro clock offset at slow came out at 0.761 ns against
       0.85 ns, because the step found no cell small enough.
   * - clock-2c
     - As clock-2b, with the route of 40 rounds that the global-route
       stage uses, carried to the final database
     - Extracted, on the final database: clk skew 0.494 ns at slow and
       0.198 ns at fast, free less gated 0.065 and 0.005 ns, 21 hold cells,
       setup +0.081 ns in the flow's final report. The route read the
       skew at 0.398 and 0.179 ns, so extraction added 0.10 ns at slow,
       mostly on long nets of the gate tree (``clkbuf_1_0_0_clk`` drives
       seven loads across the die).
   * - clock-2d
     - Offset set at every macro at both corners after the channel step,
       setup repair after the tree left to the global-route stage (review
       rows R4-1 and R4-3)
     - clk skew 0.400 ns at slow and 0.169 ns at fast, free less gated
       0.068 and -0.012 ns, 9 hold cells at 5_1_grt, setup 0.000 ns after
       the stage's repair, 345 delay cells. The offset was 0.175 ns short
       at fast at the codeword buffer 2 before the correction.

Trial clock-2d's scripts are commit ``abcaeb4``, which run rel-3 built from
a clean checkout.

Run rel-3 built the tree of clock-2d from a clean checkout (its 5_1_grt
database has the same 39,307 instances and summary as clock-2d's) and gave,
on the final database with extracted parasitics (``make signoff``):

.. code-block:: text

   part                                            sinks  slow min/mean/max             skew  fast min/mean/max             skew
   channel trees                                     595    2.078/  2.202/  2.322 ns  0.244    0.811/  0.864/  0.916 ns  0.105
   macro branch                                       11    0.949/  1.023/  1.231 ns  0.282    0.356/  0.386/  0.477 ns  0.120
   pclk tree                                          98    0.510/  0.520/  0.527 ns  0.016    0.209/  0.219/  0.225 ns  0.016
   port registers                                    167    2.197/  2.348/  2.394 ns  0.197    0.891/  0.930/  0.947 ns  0.056
   register tree                                    3832    2.069/  2.273/  2.530 ns  0.461    0.829/  0.906/  1.006 ns  0.176
   register tree, free                              2488    2.181/  2.301/  2.502 ns  0.322    0.856/  0.911/  0.983 ns  0.127
   register tree, gated                             1344    2.069/  2.222/  2.530 ns  0.461    0.829/  0.899/  1.006 ns  0.176

   clk skew over 4427 register sinks (register and channel trees): 0.461 ns at slow, 0.195 ns at fast
   free mean less gated mean of the register tree: 0.080 ns at slow, 0.012 ns at fast

   24 hold delay cells, by launch and capture part (103 delay cells on clock nets left out)
     gated register tree to free register tree           5
     free register tree to gated register tree           7
     gated register tree to gated register tree          1
     port to free register tree                         11

   cells that drive clock nets, with their area
     buffers        1485     42444.3 um2
     clock gates      45      1388.0 um2
     delay cells     103      1498.7 um2
     all            1633     45331.0 um2 of 651972 um2 of standard cells without fill
   clock tree power 14.326 mW of 38.739 mW, from build/signoff/rtxq/power/instances.tsv

Every clock row of the own target check passes: skew 0.461 ns against 0.50
ns at slow and 0.195 ns against 0.25 ns at fast, a gap of 0.080 and 0.012 ns
against 0.10 ns, and 24 hold delay cells against 290. The slow skew and the
slow gap keep the least margin (0.039 and 0.020 ns). On the route, clock-2d
read 0.400 and 0.169 ns, so extraction added 0.06 ns at slow. The latest
sinks are gated slot registers (``g_slot[29].arrival[14]`` at 2.530 ns),
whose gate sits on the long nets of the gate tree. Loop 2's clock cost rose
from 0.090 to 0.116 ns against its budget of 0.120 ns.

The route's estimate takes the platform's nominal wire capacitance at both
corners, while extraction for sign-off takes it 12% higher at slow and 12%
lower at fast. The estimate therefore sees the wire-heavy branches early at
slow and late at fast. Trial clock-2e, below, gives the estimate the same
corner factors.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Trial
     - Change
     - Result on the final database, extracted
   * - clock-2e
     - The route's estimate takes the wire capacitance 1.12 times nominal
       at slow and 0.88 times at fast, the balancing measure weighs both
       corners alike (fast plus slow) with a tolerance of 0.18 ns, carried
       to the final database
     - clk skew 0.360 ns at slow and 0.158 ns at fast, free less gated
       0.038 and -0.009 ns, 20 hold cells, 287 balancing cells (1,575 clock
       cells, 44,767 um2), setup +0.056 ns and hold +0.034 ns in the flow's
       final report

Trial clock-2e takes 0.10 ns off the slow skew and halves the slow gap of
rel-3, with fewer clock cells, for 0.03 ns of setup in the flow's report.
It came too late for release 1.2, whose sign-off needs a whole run of its
own from a clean checkout, and it is not in this release. Its sign-off, the
ECO on its database and a record of their figures are still to be run.

Loop 1's clock cost in the revision
-----------------------------------

Run rel-3 signed ``rtxq`` off on every check but its record of figures
(the excepted endpoints went from 9,578 to 9,582 with the new netlist), and
its own targets passed. The revision ``rtxq_eco`` built on that database
failed one own target:

.. code-block:: text

   == loop 1
     12 start registers
     1409 end registers
     worst path u_dtu_checker.hdr_sid[2]$_DFFE_PN0P_/Q to u_rtxq_queue.u_slot_table.valid_bit[7]$_DFFE_PN0P_/D
     loop 1 worst setup slack at slow                     1.406 ns                   >= 0.250         PASS
     launch clock 2.542 ns, capture clock 2.203 ns, reconvergence credit 0.154 ns
     loop 1 clock cost at slow                            0.186 ns                   <= 0.120         FAIL

In ``rtxq`` the worst path of loop 1 starts at ``hdr_sid[1]``, launched at
2.388 ns, and the cost is 0.043 ns. The ECO's compare loads the identifier
registers, which made ``hdr_sid[2]`` the worst launch, and that register
sat on a leaf 0.154 ns later than ``hdr_sid[1]``'s. The balanced tree
brings every branch up to the latest register within its tolerance, so a
loop's ends can differ by up to the skew, and nothing kept the loop's
start registers ahead of its end registers as the old tree had by chance
(release 1.1's revision read -0.176 ns).

The clock stage now moves each start register of a loop that is not also
one of its end registers, and that is clocked after the mean of the end
registers at slow, to a leaf of the same clock and gate that is not later
than that mean, or else onto the net above its own leaf. For loop 1 these
are the 12 ``hdr_sid`` registers. Loop 2's start registers are all among
its end registers, so none moves. On release 1.1's 4_1_cts with the
scripts of clock-2e, all 10 late identifier registers moved, to leaves
0.003 to 0.046 ns before the end registers' mean of 2.387 ns (trial
clock-2f). Port register balancing moved into the clock stage with it,
since hold repair on the global route stopped on EST-0104 when the same
session had changed clock nets before it.

Run rel-4, a clean build of the recorded figures of rel-3, was stopped once
this was found, because it would have repeated the failure.

Run dev-b
---------

Run dev-b is ``make signoff`` in a clean clone of commit ``8f380f5`` (the
scripts of clock-2e and clock-2f) with an empty build folder. The own
targets of ``rtxq`` pass, 0 of 48 rows failing:

.. code-block:: text

   part                                            sinks  slow min/mean/max             skew  fast min/mean/max             skew
   channel trees                                     595    2.084/  2.214/  2.353 ns  0.269    0.813/  0.868/  0.925 ns  0.112
   macro branch                                       11    0.963/  1.037/  1.260 ns  0.297    0.361/  0.391/  0.485 ns  0.125
   port registers                                    167    2.229/  2.381/  2.423 ns  0.194    0.906/  0.941/  0.959 ns  0.054
   register tree                                    3832    2.156/  2.317/  2.546 ns  0.390    0.880/  0.923/  0.995 ns  0.115
   register tree, free                              2488    2.240/  2.342/  2.546 ns  0.306    0.880/  0.924/  0.994 ns  0.114
   register tree, gated                             1344    2.156/  2.271/  2.436 ns  0.280    0.881/  0.921/  0.995 ns  0.114

   clk skew over 4427 register sinks (register and channel trees): 0.462 ns at slow, 0.182 ns at fast
   free mean less gated mean of the register tree: 0.072 ns at slow, 0.003 ns at fast

     loop 1 clock cost at slow                            0.044 ns                   <= 0.120         PASS
     loop 2 clock cost at slow                            0.091 ns                   <= 0.120         PASS

The register tree itself spreads 0.390 ns at slow, against 0.336 ns in
clock-2e, and the channel trees end 0.10 ns before its mean, which sets the
low end of the 0.462 ns. On the route the clock stage had put the four
channel trees at or above the register tree's mean (2.93 to 3.09 ns of fast
plus slow against 2.95 ns), so the route reads the macro branch and the
channel trees slower than extraction does. That bias is not corrected in
this build. Setup
is +0.135 ns (``rel_ready`` to ``rel_data[24]``) and hold +0.032 ns at
fast, with 38 hold delay cells and 1,575 clock cells.

Sign-off of ``rtxq`` failed only its record of figures, since the excepted
endpoints went from the 9,582 recorded from rel-3 back to 9,578, the count
of release 1.1. The figures were recorded again from this build.

The revision built on dev-b's database met loop 1's clock cost (0.045 ns)
but missed loop 2's: 0.141 ns, and 0.139 ns once the ECO took the spares
clocked nearest loop 2's registers (eco-3). The worst path of loop 2 ran
from ``skip_ready`` (2.461 ns late at slow) into the spare flip-flop that
forms ``head_wait`` (2.183 ns early). The ECO script of that run matched
only 5 of loop 2's registers, and its reading that every spare sat within
5 ps of the others was wrong. Counted over all 233 registers (mean 2.405 ns
on the placement's estimate), the bank splits into spares at 2.353 ns and
at 2.441 ns, and the ECO takes ``spare_sdfrbpq_1_1`` (2.441 ns, 2.563 ns
late once extracted). Loop 2's worst path is then the wait register's own
loop, with no clock cost::

     worst path spare_sdfrbpq_1_1/Q to spare_sdfrbpq_1_1/D
     loop 2 worst setup slack at slow                     1.380 ns                   >= 0.741         PASS
     launch clock 2.564 ns, capture clock 2.320 ns, reconvergence credit 0.244 ns
     loop 2 clock cost at slow                            0.000 ns                   <= 0.120         PASS

So the clock stage of ``rtxq`` did not need to change. That run (eco-4) also
showed a branch of three clock cells without loads in ``rtxq``
(``clkbuf_split_146`` and the delay buffers ``clkdly_balance_31`` and
``clkdly_balance_202``), already load-less in ``4_2_macros``. The ECO's
sweep of dead cells removed it, and the revision's frozen placement check
failed. The ECO now keeps every cell that drives a clock net (eco-5). The
branch stays in ``rtxq`` and draws 0.018 mW of its 38.80 mW (sign-off's
instance power, dev-b).

Run rel-5
---------

Run rel-5 is the release run of 1.2: ``make signoff`` and ``make release``
in a clean clone of commit ``b55dee4`` with an empty build folder. Every
database of ``rtxq`` from ``2_1_floorplan`` to ``6_final`` and of ``rtxq_eco``
from ``eco_1_patch`` to ``6_final`` compares SAME with dev-b's
(``flow/compare_db.tcl``), and ``make clock-parts`` read the same figures::

   clk skew over 4427 register sinks (register and channel trees): 0.462 ns at slow, 0.182 ns at fast
   free mean less gated mean of the register tree: 0.072 ns at slow, 0.003 ns at fast
   38 hold delay cells, by launch and capture part (96 delay cells on clock nets left out)
   clock tree power 14.388 mW of 38.796 mW, from build/signoff/rtxq/power/instances.tsv
