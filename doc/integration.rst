Integration notes
=================

The receive queue ``rtxq`` is delivered as a hard block for the chip. It
contains 11 SRAM macros (32 slots) and about 38,700 placed standard cells on
a die of 1946.88 by 1296.54 um, the outline fixed at RTL freeze. Signals are
routed on Metal1 to Metal5 and the power grid reaches TopMetal1.
TopMetal2 is free over the whole block. The ports, registers and cycle rules
are specified in *Receive queue interface*.

Pins
----

Each interface has its own edge, facing the unit that it connects to. Signal
pins are on Metal4 at the north and south edges and on Metal3 at the west and
east edges. The buffer macros fill the north edge east of about x = 258 um,
so the APB pins stand over the strip west of them, six tracks apart.

.. list-table::
   :header-rows: 1
   :widths: 10 60 10 20

   * - Edge
     - Pins
     - Count
     - Clock
   * - West
     - ``dil_valid``, ``dil_data[7:0]``, ``dil_cw_start``, ``dil_dtu_start``
     - 11
     - ``clk``
   * - East
     - ``rel_valid``, ``rel_ready``, ``rel_data[31:0]``, ``rel_keep[3:0]``,
       ``rel_first``, ``rel_last``, ``rel_sid[11:0]``
     - 52
     - ``clk``
   * - South
     - ``req_sym``, ``req_valid``, ``req_base[11:0]``, ``req_map[31:0]``
     - 46
     - ``clk``
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 20
     -
   * - North
     - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[11:0]``,
       ``apb_wdata[31:0]``, ``apb_rdata[31:0]``, ``apb_ready``,
       ``apb_slverr``
     - 81
     - ``pclk``
   * - North
     - ``pclk``, ``presetn``
     - 2
     -

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Notes
   * - ``clk``
     - 135 MHz (7.407 ns)
     - 25 MHz (40 ns)
     - Core. Enters at the south edge.
   * - ``pclk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - APB. Enters at the north edge.

``clk`` and ``pclk`` are asynchronous, and you need no phase relation between
them. Every crossing inside the block goes through two-stage synchronizers
and carries its own bound in the block's SDC, so the chip can declare the two
clocks as asynchronous groups. The Liberty model carries each
clock's insertion delay to the port registers.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, asserted asynchronously and released inside the block after two
rising edges of their own clock. You can assert either one alone. What each
does alone is stated in *Receive queue interface* (Resets), together with the
minimum length of each reset. With both clocks at their functional
frequencies the time bound given there is the longer one. In mode ``shift``
four cycles of the 25 MHz clocks (160 ns) are longer and therefore set the
minimum. With ``test_mode`` at 1 the synchronizers pass both resets straight
through, so the tester controls them directly.

Port budgets
------------

The block is timed with the budgets below, counted from the mean clock
arrival at its port registers, with an ``sg13g2_buf_4`` driving each input and
10 fF on each output. The chip must keep its own paths to and from these pins
within the stated share of the period. The release port has the largest share
because the bridge sits across the die, beyond the AFE interface.

.. list-table::
   :header-rows: 1
   :widths: 30 12 29 29

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``dil_``, west
     - ``clk``
     - 40%, 2.963 ns
     -
   * - ``rel_``, east
     - ``clk``
     - 65%, 4.815 ns
     - 65%, 4.815 ns
   * - ``req_``, south
     - ``clk``
     - 45%, 3.333 ns
     - 50%, 3.704 ns
   * - ``apb_``, north
     - ``pclk``
     - 50%, 10.000 ns
     - 50%, 10.000 ns
   * - Clock, reset and test pins, mode ``func``
     - ``clk``, ``pclk``
     - 65% of their clock
     - 65% of their clock
   * - Every port, mode ``shift``
     - ``clk``, ``pclk``
     - 65%, 26.000 ns
     - 65%, 26.000 ns

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1
stripes. Connect them from the chip's TopMetal2 grid, which may run anywhere
over the block. The macros' array supply is tied to ``VDD`` inside the block,
so the block has a single supply. The static IR drop inside the block is held
to 3% on each rail, from the TopMetal1 pins to the cells at the power of the
workload run. The chip's own grid drop adds to this, so the chip's budget for
its grid is its total limit less these 3%.

Scan
----

The block has eight scan chains, each from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``pclk``. In shift mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz at most.
The clock gates are held open by ``scan_en``. In functional mode both pins are
0 and ``scan_out`` is 0. You can read the chain lengths from the netlist. The
macros are not in the chains, and their BIST ports are tied inactive inside
the block, so the memories cannot be tested through the block's pins.

Hand-off views
--------------

The Makefile builds these views for each revision from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - Content
   * - GDS
     - Full layout with the macros, Metal1 to TopMetal1
   * - LEF
     - Abstract with the outline, the pins and the obstructions on Metal1 to
       TopMetal1
   * - Liberty
     - Timing model of the ports at the slow and the fast corner
   * - Netlist
     - Gate-level Verilog with the scan chains stitched
   * - SPEF
     - Parasitics of the routed block at the slow and the fast corner
   * - SDC
     - Constraints for the modes ``func`` and ``shift``

Revisions
---------

Two revisions ship, and both are signed off against the same limits.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Revision
     - Behaviour
   * - ``rtxq``
     - The frozen design. When the head DTU is missing and a later good DTU
       has passed its delay bound, the head is skipped.
   * - ``rtxq_eco``
     - The same block after one functional ECO on its routed database. When
       a retransmitted copy of the head DTU is arriving at that point, the
       head waits for the copy's verdict instead of being skipped.

The ECO changes at most 250 cells around ``head_ctrl`` and leaves the
outline, the pins, the macros, the clock tree and the power grid as they are,
so you can swap one revision for the other without changing the chip's
floorplan. The registers are the same in both, so software cannot tell them
apart. The choice waits for the approval of the operator whose central-office
equipment retransmits late.
