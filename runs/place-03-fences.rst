Placement of the table and head logic
=====================================

The plan puts the status table, the search and allocation logic, ``head_ctrl``
and the read control against the west side of the buffer block at mid height,
the decoder at the west beside the codeword buffers, ``req_gen`` in the south
band and the APB slave and counters in the north band. The first placement put
the logic in two blobs in the north-west and south-west corners, and the
timing-driven placement of the previous record left the table in the
south-west quadrant and along the south band, with ``head_ctrl`` in the south
band about 0.9 mm east of the block's west side. The runs are place-03a to
place-03f in the table of runs.

The trials below placed the netlist from before the queue rework with
fences (exclusive regions of ``odb``) around groups found by instance name.
A group holds its registers and every gate whose register, macro and port
loads all belong to it, since the flat netlist names only registers. Every
fence was removed again before the spare cells, scan stitching and repair.

What the trials showed
----------------------

Global placement counts every placement blockage against each fence region.
The four blockages between the backs of the pairs added 142,394 um2 to a
fence that lay nowhere near them:

.. code-block:: text

   [INFO GPL-0014] Region name: queue_fence.
   [INFO GPL-0015] Region area:                372838.225 um^2
   [INFO GPL-0017] Fixed instances area:       142394.112 um^2
   [ERROR GPL-0301] Utilization 103.120 % exceeds 100%.

The floorplan therefore removes the rows in those strips instead of
blocking them.

The buffers that timing-driven placement inserts join no group. They are
placed outside every fence, so a fenced group loses them wherever its nets
stay inside. Timing-driven placement with its buffers discarded avoids that,
but loses what the previous record gained. The table does not fit the west
side of the block at mid height either. Its group holds about 224,000 um2 of
cells, about 0.36 mm2 at the placement density, while the strip between the
codeword column and the buffer block is 265 um wide.

.. list-table::
   :header-rows: 1

   * - Fences, and the placer's buffers
     - WNS after setup repair (ns)
     - Worst unit
   * - None, buffers kept
     - -0.002
     - loops
   * - Table strip, full height, and decoder strip west of it, buffers kept
     - -7.508
     - loops
   * - The same, buffers discarded
     - -0.903
     - table
   * - Codeword column moved north, table below it, buffers discarded
     - -2.165
     - table
   * - Decoder strip along the west edge only, buffers kept
     - -0.432
     - decoder
   * - Key-equation solver in the north-west corner only, buffers kept
     - -0.012
     - decoder
   * - Codeword column moved south, key-equation solver north-west
     - -0.001
     - decoder

Fix
---

Only the key-equation solver is fenced. It is the largest part of the
decoder (about 122,000 um2 of cells, against about 360 port bits) and uses
no macro, so it needs no place beside the codeword column. The fence runs
from the west core edge to the buffer block's halo, with its height set by
the group's area at a density of 0.60. With the north-west corner taken, the syndrome and Chien logic sit beside the
codeword column and the DTU checker and ``rob_write`` at mid height against
the buffer block. The table fills the west side of the block's lower half
and the south band below it, with ``head_ctrl`` and ``req_gen`` beside the
south pins. Moving the codeword column south lifted the table a little, but
took the syndrome and Chien logic away from the codeword buffers, so the
column stays where the plan has it. At 32 slots the fence moved into the
north band, as the record of the reworked queue explains.

Open
----

The table is not at mid height. Fencing it there costs its timing-driven
buffers, and it does not fit. A smaller table, or a wider west region, would
let it move up.

Not checked
-----------

Slow corner, ideal clocks and placement parasitics only. Congestion was
read from the global placer's estimate and not routed for these trials.
