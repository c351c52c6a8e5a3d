Floorplan for routing and local channel clocks
==============================================

These runs start from the 32-slot netlist of place-04d and ran ``make groute``
on the floorplans below. They are route-1a to route-1d in the table of runs.
The figures come from each run's ``4_cts_summary.txt``,
``5_1_grt_summary.txt`` and logs, with 8 threads, except route-1b and route-1c,
which ran side by side with 7.

Buffer block against the north edge
-----------------------------------

In cts-2e the buffer block stood at mid height across nearly the whole die,
so the logic lay in a north and a south band joined only by the gaps west and
east of the block and the 20 um between its columns. The SRAM's LEF blocks
Metal3 over the whole macro and leaves no Metal4 track that crosses it, so
nothing routes across the block. In route-1a the block stands against the
north core edge and the release strip, and the codeword column against the
west edge from the south edge up, so the logic has one band below the block
and a strip west of it. The APB pins moved to the north edge over that strip,
at 6 tracks apart so that the row fits. The key-equation fence moved into the
band, 100 um east of the codeword column, at a density of 0.50.

.. code-block:: text

   route-1a  Metal4  363992  93814  25.77%  1 / 1 / 760
             Total  1150109  438055  38.09%  5 / 2 / 888
   global route overflow 888

The overflow fell from 30,978 to 888, all of it where the router tried to
cross the macros of the lower pairs. Setup after the tree was +0.012 ns at
slow and hold +0.027 ns at fast, but with global-route parasitics setup fell
to -0.732 ns and hold to -0.852 ns. The tree builder had split the die's
registers by halves across the channels, so a branch served registers in
both channels of a column:

.. code-block:: text

   clkbuf_4_13_0_clk_regs at (1323, 793) drives four buffers at y = 1099
   clkbuf_6_52_0_clk_regs at (1277, 1099) drives buffers at y = 793 and 1107
   [INFO GRT-0237] Net clknet_6_52_0_clk_regs global route wire length: 1965.60um

The half-perimeter of that net is about 390 um, so its route ran five times
as long around the macros. 734 registers sat in the channels: the pairs'
data-in, capture and pin registers, and also part of the prefetch FIFO and
both reset synchronizer stages.

Channel registers clocked from the macro branch
-----------------------------------------------

From route-1b on, ``cts.tcl`` takes the registers inside each pair's channel
off the register tree before it is built, and ``cts_macros.tcl`` clocks them
from their pair's leaf of the macro branch through a local tree (at most 8
loads a net, leaves at most 250 um wide) and a chain of ``sg13g2_buf_4``
that brings their mean arrival at slow to the register tree's. The register
tree is then delayed behind the macro branch with buffers at its root, so
that the macros keep the planned offset of 0.85 ns against the registers.

route-1b also fenced the pairs' own logic (1,977 cells) into the channels. The
placer reached its iteration limit (GPL-1010) with both fences, and with the
channel fence alone it inflated the cells by 45.65% for routability and
missed setup by 0.546 ns after the tree (route-1c). route-1d keeps only the
key-equation fence, and the channel registers are found by place. Its global
route had no overflow:

.. code-block:: text

   Metal2          145710         75604           51.89%             0 /  0 /  0
   Metal3          260295        139777           53.70%             0 /  0 /  0
   Metal4          364163         87288           23.97%             0 /  0 /  0
   Metal5          379543        118186           31.14%             0 /  0 /  0
   Total          1149711        420855           36.61%             0 /  0 /  0

route-1d took 767 registers off the tree and hung them on four local trees.
The offset chain came from the first version of this run, which had none, and
for which the macros stood only 0.35 ns ahead of their registers. With the
chain (route-1e), ``4_2_macros.log`` reads:

.. code-block:: text

   register tree mean arrival at slow 1.780 ns over 188 registers
   macro clock offset at slow 0.710 ns against 0.850 ns
   macro clock offset at slow 0.815 ns against 0.850 ns
   1 buffers ahead of the register tree, mean arrival 1.863 ns
   channel 0: 1 buffers ahead of the root, mean arrival 1.896 ns against 1.863 ns
   channel 2: 2 buffers ahead of the root, mean arrival 1.837 ns against 1.863 ns

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Setup WNS at slow after the tree (ns)
     - Hold WNS at fast after the tree (ns)
     - Setup WNS at slow, global route (ns)
   * - cts-2e, block across the die
     - 30,978
     - -0.415
     - 0.050
     - -8.749
   * - route-1a, block at the north edge
     - 888
     - 0.012
     - 0.027
     - -0.732
   * - route-1c, channel fence, no key-equation fence
     - not routed
     - -0.546
     - 0.046
     - not routed
   * - route-1d, channel registers on local trees
     - 0
     - 0.063
     - 0.038
     - -1.285
   * - route-1e, with the register tree offset
     - 0
     - 0.063
     - 0.050
     - -2.617 before repair

Repair at global route
----------------------

In route-1e the global route's parasitics gave -2.617 ns (TNS -846.7 ns),
which repair at the global route cleared to +0.006 ns in about a minute.
Antenna repair then rerouted nets, and one read-data net of pair 0 ran round
the macros to its capture register in the next channel:

.. code-block:: text

   after antenna repair: setup WNS -0.943 TNS -2.2 ns at slow
   -0.943 u_rtxq_queue.u_rob_bank.g_macro[0].u_sram.macro/A_DOUT[6] -> u_rtxq_queue.u_rob_bank.capture[6]$_DFF_PN0_/D
        2    0.442    1.714    8.240 ^ _66115_/X (sg13g2_mux2_1)

Timing repair now follows the antenna repair, in one incremental route.

What was not run
----------------

The channel fence was given up without finding why the placer failed to
converge with two fence regions. Some of the registers in the channels are
still not the pairs' own (the reset synchronizer among them), and they are
clocked from the channel trees. No design review was held on the new
floorplan; the plan's floorplan section was rewritten from these runs.
