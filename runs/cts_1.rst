Clock tree on the netlist before the rework
===========================================

These runs built the first clock tree and global route on the placed
database of eb99c17, at 48 slots and before the loops were restructured.
Placement then stood at -16.056 ns, so the runs judged the tree and the
stage scripts rather than timing. They are cts-1a and cts-1b in the table of
runs.

Register tree
-------------

The tree builder's defaults for this kit (buffers every 100 um, leaves of 8)
gave a deep tree with 2,397 buffers. A buffer distance of 250 um took a
level of buffers out of every branch.

.. list-table::
   :header-rows: 1

   * - Buffer distance
     - clk latency at slow (ns)
     - Skew at slow (ns)
     - Clock buffers
   * - 100 um
     - 2.736 to 3.128
     - 0.392
     - 2,397
   * - 250 um
     - 2.093 to 2.550
     - 0.457
     - 1,808

The clock-pin slew was over the limit on the slot registers:

.. code-block:: text

   worst clock pin slew 0.325462 at u_rtxq_queue.u_slot_table.g_slot[11].arrival[9]$_DFFE_PN0P_/CLK, over 150 ps: 67
   [INFO CTS-0099]  Sinks 32
   [INFO CTS-0100]  Leaf buffers 0
   [INFO CTS-0101]  Average sink wire length 789.52 um

The tree builder clusters no net of fewer than 200 sinks, so each slot gate
got a bare H-tree whose leaves of four registers reached across the die
(one leaf ran from x = 353 to x = 1,483 um). It also clustered the 61 clock
gates four at a time within 1,569 um. The gates are now clustered within
100 um, and ``cts_macros.tcl`` splits every leaf wider than 250 um
(half-perimeter) by copying its buffer for each group of sinks. A first
version fed a copy of the gate tree's root buffer from the gate itself, and
the ``sg13g2_slgcp_1`` then drove 0.183 pF at a slew of 1.15 ns. Copies now
hang below the buffer where its own feed is a gate or a port. With a span
of 150 um the split added 627 buffers, and with 250 um it added 300 for the
same worst slew of 0.142 ns.

Macro branch
------------

The macros' clock pins are taken off the clock before the register tree is
built, and a second tree builder run in its own session hangs them on a
branch that starts beside the register tree's root. Two faults were met on
the way:

- A second ``clock_tree_synthesis`` in one session stops in
  characterization (``CTS-0065 Normalized values in the LUT should be in the
  range [1, 1023]``), so the branch is built by ``cts_macros.tcl`` on the
  saved tree.
- On a net that holds only macros the tree builder crashed while placing
  dummy loads (``cts::TritonCTS::placeDummyCell``), so the branch is built
  with ``-dont_use_dummy_load``.

The leaf split first also split the branch's leaves, and a copy with 0.6 ns
of feed wire cut the offset of macro 0 to 0.738 ns at slow and 0.230 ns at
fast. The branch is now left as the tree builder made it. The offsets, as the
mean clock arrival of each macro's own registers less the arrival at its
``A_CLK``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean offset (ns)
     - Smallest offset to one register (ns)
   * - Slow
     - 1.02 to 1.16
     - 0.873
   * - Fast
     - 0.46 to 0.56
     - 0.377

Timing repair
-------------

Reading the SDC again in the session that built the tree, after parasitics
had been estimated, crashed OpenSTA in its ``set_load``
(``sta::Sta::delaysInvalidFromFanin``). The repair therefore runs in a
session of its own, ``post_cts.tcl``, which reads the SDC once with the tree
built and before any parasitics, so that the port delays take their
reference register from the built tree.

In cts-1a the worst path group was not a clock domain's:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_rtxq_queue.u_slot_table.g_slot[46].sid[4]$_DFFE_PN0P_
   Path Group: asynchronous
   -1.557   slack (VIOLATED)

The stage scripts took the placement's habit of freeing ``scan_en`` and
``test_mode``. Freed, ``test_mode`` times the reset synchronizers' bypass,
from a port delay of 65% of the core period into every reset pin, which no
sign-off mode does. In cts-1b ``test_mode`` stays at 0 and only ``scan_en``
is freed, and the total negative slack fell to a fifth. The worst paths left
were the loops of the unrestructured RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at slow (ns)
     - Setup TNS at slow (ns)
     - Hold WNS at fast (ns)
     - Hold buffers
   * - Placement (ideal clocks)
     - -16.056
     - -20,106.4
     - not timed
     -
   * - cts-1a, test_mode free
     - -1.637
     - -11,863.6
     - 0.048
     - 310
   * - cts-1b, test_mode at 0
     - -1.632
     - -2,226.0
     - 0.048
     - 310

Global route
------------

The global route of cts-1b ran for 50 minutes, spent most of it taking
non-default rules off clock nets between rounds of 50 rip-up iterations, and
was stopped. A diagnostic route limited to 5 rounds ended with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          189287         89964           47.53%             0 /  3 / 2826
   Metal3          330743        165605           50.07%             4 /  1 / 239
   Metal4          468473        134140           28.63%             1 /  3 / 4634
   Metal5          558034        170184           30.50%             5 /  1 / 225
   Total          1546537        559893           36.20%            10 /  8 / 7924

Of the overflow 94% was vertical, in the channels of the buffer block, the
gap between its two columns and the release strip. The macros block Metal1
to Metal4, so vertical wiring can cross the block only there. The stage now
limits the router to 15 rounds. Nothing of these runs was routed in detail
or extracted, and the offsets rest on placement parasitics.
