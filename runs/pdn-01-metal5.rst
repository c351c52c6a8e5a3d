Power grid: Metal5 over the core
================================

The plan's grid has Metal1 rails, horizontal Metal5 stripes and vertical
TopMetal1 stripes over the whole core, with Metal5 also crossing the SRAMs'
Metal4 supply pins. The grid that the flow started with had Metal5 over the
macros only, because core stripes on Metal5 had stopped the grid generator.
The runs are pdn-01a to pdn-01d in the table of runs.

Cause
-----

Metal5 and Metal1 both run horizontally. Stripes laid over rails of their
own net, with a ``Metal1 Metal5`` connection, got no via to the rails, since
the grid generator joins only shapes that cross. They also removed the via
stacks from those rails to TopMetal1, which pass through Metal5, so the
rails under every stripe were left unconnected:

.. code-block:: text

   [DEBUG PDN-Via] Removing 1658 vias due to obstructions.
   [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (2232.0000, 26.6800) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Stripes off the rails cut the same stacks when they came within about
0.3 um of a rail (1,582 vias removed for 1.6 um stripes placed 0.29 um from
a rail).

Fix
---

The Metal5 stripes run halfway between two rails, 2.0 um wide, one pair
every 8 rows (30.24 um), so they take 13% of Metal5 over the cell rows.
They join TopMetal1 where they cross it, and every rail keeps its own stack
to TopMetal1. Halfway, a 2.0 um stripe keeps 0.9 um from the centre of either
rail, and 2.6 um stripes passed too.

Narrow row pieces then stopped the generator three times, because the
TopMetal1 stripes did not reach the rails of both supplies in them:

- the 20 um strip between the west core edge and the codeword column, which
  the floorplan now drops (``cut_rows -row_min_width 25``),
- the 60 um rows of the release strip, after the queue rework changed the
  die width and moved the TopMetal1 stripes. The TopMetal1 pitch went from
  75.6 um to 50.4 um with even spacing, so any 55 um of the core holds a
  stripe of each supply, and
- at 32 slots, the 18 um pieces that the removal of the rows between the
  pair backs left west of the buffer block. Row pieces under 25 um are now
  dropped there too.

``pdn.tcl`` now runs ``check_power_grid`` on both nets and writes a count of
the grid's shapes and vias to ``reports/2_4_pdn.txt``:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - Grid
     - Metal5 over the cell rows
     - TopMetal1 pitch (um)
     - Result
   * - As taken over
     - none
     - 75.6
     - connected
   * - Stripes over same-net rails
     - 2.0 um every 30.24 um
     - 75.6
     - PDN-0179, 79 channels
   * - Stripes halfway between rails
     - 2.0 um every 30.24 um
     - 75.6
     - connected (netlist before the rework)
   * - The same, reworked netlist
     - 2.0 um every 30.24 um
     - 75.6
     - PDN-0179 in the release strip
   * - The same, TopMetal1 at 50.4 um
     - 2.0 um every 30.24 um
     - 50.4
     - connected
   * - 32 slots, short pieces west of the block dropped
     - 2.0 um every 30.24 um
     - 50.4
     - connected

Nothing is drawn on TopMetal2, and the supply pins are on TopMetal1.

Not checked
-----------

Static IR drop was not analysed. It needs the workload's power, and
``signoff`` judges it on the routed design.
