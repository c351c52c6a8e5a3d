Timing-driven global placement
==============================

With the repairs of the previous record the loops were still 2 ns short, and
the paths crossed the die in long wires. Global placement ran wirelength-
driven only, since timing-driven mode had once failed with scan flip-flops on
this kit. The runs are place-02a to place-02d in the table of runs.

Trials
------

All trials placed the netlist from before the queue rework from the same
power grid database, and ran the same repairs afterwards.

.. list-table::
   :header-rows: 1

   * - Global placement
     - WNS after ``repair_design`` (ns)
     - WNS after setup repair (ns)
     - TNS after setup repair (ns)
   * - Wirelength-driven, gain buffering after it
     - -5.114
     - -2.062
     - -1804
   * - Gain buffering before it, wirelength-driven
     - -5.770
     - -3.959
     - -3805
   * - Timing-driven, its repair buffers discarded, gain buffering after it
     - -4.906
     -
     -
   * - Timing-driven, its repair buffers kept, gain buffering after it
     - -3.799
     -
     -
   * - Gain buffering before it, timing-driven, buffers kept
     - -1.095
     - -0.002
     - 0.0

Timing-driven placement ran without a failure. What it gains comes from the
buffers that its own ``repair_design`` inserts when the overflow passes 0.63,
and that the placer then places. With them discarded it is no better than
wirelength-driven placement. The gain buffering ahead of it gives that repair
balanced trees to start from, which is what closes the rest:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0107] Timing-driven: repair_design delta area: -9151.477 um^2 (-1.24%)
   after_design WNS -1.095 TNS -252.9 util 0.583 insts 42796
   after_timing WNS -0.002 TNS -0.0 util 0.584 insts 42799

Setup repair then took 10 s, against 200 s after wirelength-driven
placement. Global placement took about 2 minutes, against 50 s before.

Fix
---

``global_place.tcl`` runs ``repair_design -pre_placement`` and then
``global_placement -timing_driven`` with the placer's buffers kept (the
default). This placement put the status table in the south-west corner and
along the south band, and the next record deals with that.

Not checked
-----------

Slow corner, ideal clocks and placement parasitics only.
