Integration notes
=================

The receive queue ``rtxq`` is delivered as a hard block for the chip. In run
rel-12 it contains 11 SRAM macros (32 slots) and 39,883 placed standard cells,
fill cells aside, on a die of 1946.88 by 1296.54 um, the outline fixed at RTL
freeze. Signals are routed on Metal1 to Metal5 and the power grid reaches
TopMetal1. TopMetal2 is free over the whole block. The ports, registers and
cycle rules are specified in *Receive queue interface*.

A derivative, ``rtxq48``, is the same RTL built at 48 slots with 15 SRAM
macros, on a larger outline and under the cell name ``rtxq48``. The rules in
these notes hold for both cells. The figures are those of ``rtxq`` unless
``rtxq48`` is named, and the section Derivative rtxq48 gives the figures of
``rtxq48`` and what differs.

Pins
----

Each interface has its own edge, facing the unit that it connects to. Every
signal pin is a 0.2 by 1.0 um rectangle at the die edge, on Metal4 at the
north and south edges and on Metal3 at the west and east edges. The table
gives the positions of run rel-12, read from its final database (x along
the north and south edges, y along the west and east edges, in um from the
lower left corner of the die).

.. list-table::
   :header-rows: 1
   :widths: 9 42 8 9 18 14

   * - Edge
     - Pins
     - Count
     - Layer
     - Span (um)
     - Pitch (um)
   * - West
     - ``dil_valid``, ``dil_data[7:0]``, ``dil_cw_start``, ``dil_dtu_start``
     - 11
     - Metal3
     - y 498.12 to 531.72
     - 3.36
   * - East
     - ``rel_valid``, ``rel_ready``, ``rel_data[31:0]``, ``rel_keep[3:0]``,
       ``rel_first``, ``rel_last``, ``rel_sid[11:0]``
     - 52
     - Metal3
     - y 842.10 to 1013.46
     - 3.36
   * - South
     - ``rst_n``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``,
       ``test_mode``, ``clk`` (x 1050.24), ``req_sym``, ``req_valid``,
       ``req_base[11:0]``, ``req_map[31:0]``
     - 66
     - Metal4
     - x 977.28 to 1226.88
     - 3.84
   * - North
     - ``pclk`` (x 30.24), ``presetn``, ``apb_sel``, ``apb_enable``,
       ``apb_write``, ``apb_addr[11:0]``, ``apb_wdata[31:0]``,
       ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - 83
     - Metal4
     - x 30.24 to 227.04
     - 2.40

The buffer macros fill the north edge east of x = 257.28 um, so the APB
pins stand closer together over the strip west of them. The LEF abstract
gives the exact shape of every pin.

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
does alone is stated in *Receive queue interface* (Resets). Each reset must
be held low for at least 80 ns and for at least four cycles of each clock
that is running. With both clocks at their functional frequencies the 80 ns
bound is the longer one (four ``pclk`` cycles are also 80 ns). In mode
``shift`` four cycles of the 25 MHz clocks (160 ns) are longer and therefore
set the minimum. With ``test_mode`` at 1 the synchronizers pass both resets
straight through, so the tester controls them directly.

Port budgets
------------

The block is timed with the budgets below, counted from the mean clock
arrival at all of its registers of that clock, with an ``sg13g2_buf_4``
driving each input and 10 fF on each output. The chip must keep its own
paths to and from these pins within the stated share of the period. The
release port has the largest share because the bridge sits across the die,
beyond the AFE interface.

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
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, mode ``func``
     - ``clk``, ``pclk`` (chain 7)
     - 65%, 4.815 ns (``clk``), 13.000 ns (``pclk``)
     - 65%, 4.815 ns (``clk``), 13.000 ns (``pclk``)
   * - Every other port, mode ``shift``
     - ``clk``, ``pclk``
     - 65%, 26.000 ns
     - 65%, 26.000 ns

The resets ``rst_n`` and ``presetn`` have no input delay, because they are
asserted asynchronously. Each is bounded instead by a maximum delay of one
``clk`` period from its pin (7.407 ns in mode ``func``, 40 ns in mode
``shift``), without clock latency and without a hold check.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the
vertical TopMetal1 stripes of its grid, 2.2 um wide, running the full height
of the die. In the final database of run rel-12 each supply has 38 stripes at a
pitch of 50.4 um, and the two alternate 25.2 um apart: ``VSS`` from x = 21.58
um to 1886.38 um and ``VDD`` from x = 46.78 um to 1911.58 um (left edges).
Connect them from the chip's TopMetal2 grid through TopVia2 wherever it
crosses them. TopMetal2 is free over the whole block. The LEF abstract blocks
Metal1 to TopMetal1 over the whole die, so the chip must route no signal
through the block below TopMetal2. The macros' array supply is tied to ``VDD``
inside the block.

The static IR drop inside the block is held to 3% on each rail, from the
TopMetal1 pins to the cells, at the power of the workload run. Sign-off of run
rel-12 read 0.086% (1.04 mV) on ``VDD`` and 0.107% (1.28 mV) on ``VSS`` at
39.90 mW (typical corner), with ideal supplies on the TopMetal1 pins. The
chip's own grid drop adds to this, so the chip's budget for its grid is its
total limit less these 3%.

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

``make handoff`` copies the views of each revision into
``build/handoff/rtxq`` and ``build/handoff/rtxq_eco``, with a
``manifest.txt`` of their SHA-256 sums. Both revisions keep the cell name
``rtxq``, so you take one folder or the other. The same target also copies
the views of ``rtxq48`` into ``build/handoff/rtxq48`` under that cell's name
(see Derivative rtxq48).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``rtxq.gds``
     - Full layout with the macros, Metal1 to TopMetal1
   * - ``rtxq.lef``
     - Abstract with the outline, the pins, the supply stripes and
       obstructions over the whole die on Metal1 to TopMetal1
   * - ``rtxq_slow.lib``, ``rtxq_typ.lib``, ``rtxq_fast.lib``
     - Timing models of the signal ports at the slow, typical and fast
       corners, each written in an OpenROAD session of its own from the
       routed database and its extracted parasitics. The supply pins are in
       the abstract only
   * - ``rtxq.v``
     - Gate-level Verilog with the scan chains stitched
   * - ``rtxq_slow.spef``, ``rtxq_typ.spef``, ``rtxq_fast.spef``
     - Parasitics of the routed block, with the capacitance 12% above the
       kit's nominal rules at slow and 12% below at fast
   * - ``rtxq_func.sdc``, ``rtxq_shift.sdc``
     - Constraints of each mode as plain SDC, written from the final database
       at the slow corner

After the copy, ``make handoff`` reads every view back in a fresh OpenROAD
session, as you would: the abstract with the kit's technology LEF, each
timing model against the abstract's pins, the netlist linked with the kit's
cells and SRAMs, and the SDC of each mode on the netlist with the SPEF of
each corner, followed by ``check_setup``. Any warning, error or name that
matches nothing fails the target. The logs are in
``build/handoff/logs/rtxq`` and ``build/handoff/logs/rtxq_eco``. The SPEF
files have no parasitics for the drivers without a load, which the read-back
lists but does not count as faults. In run rel-12 these are 45 in ``rtxq``
(13 unread APB input bits and 32 spare-cell outputs) and 34 in
``rtxq_eco``, whose ECO uses some of the spare cells (the same 13
input bits and 21 spare-cell outputs).

The SDC files are written by OpenSTA from the constraints in
``constraints/``, so the budgets are plain numbers and need nothing from the
project. Each port delay refers to the clock pin of the register of its
clock whose arrival is nearest the mean (``-reference_pin``), so the files
serve for flat timing with the netlist and the parasitics. Values are in ns
and pF, the units of the kit's Liberty. For run rel-12 they equal the
constraints that sign-off timed at the slow corner, apart from the unit of
``set_load``. This holds for both revisions, each against its own sign-off.

Note that the reference registers are those chosen at the slow corner.
Sign-off chooses them again at each corner, and at fast it takes another
register for each clock. The table compares the worst hold slack at fast
of sign-off with that of the hand-off files of run rel-12, timed with the
netlist, the fast SPEF and the SDC of each mode in OpenROAD.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Worst hold slack at fast
     - ``rtxq``
     - ``rtxq_eco``
   * - Port path, sign-off
     - +0.040 ns
     - +0.041 ns
   * - Port path, hand-off files
     - +0.027 ns
     - +0.021 ns
   * - Block, sign-off
     - +0.025 ns
     - +0.025 ns
   * - Block, hand-off files
     - +0.027 ns
     - +0.021 ns

Every port-path figure lies on the path from ``dil_data[5]`` to its input
register in the syndrome unit
(``u_rs_decoder.syndrome_unit.input_data[5]``), in both modes. With the
files, that port path is also the worst hold path of both revisions. At
sign-off the worst hold of both lies between two registers of the slot
table, from ``u_slot_table.g_slot[2].arrival[10]`` to the scan input of
``u_slot_table.g_slot[28].arrival[9]`` (mode ``shift``). With the files as
they are, both revisions read the port path lower than sign-off does. If you
time the block at fast, use these files as they are, which is the more
pessimistic reading of the port paths, or move the reference pins to the
registers nearest the mean arrival at fast.

The timing models give the ports' setup, hold and clock-to-output times
with the clock insertion delay included, and leave out the input drivers,
because your own drivers take their place. The clock check of the sign-off
of run rel-12 measured a mean clock arrival over the registers of 2.462 ns
(``clk``) and 0.554 ns (``pclk``) at slow, 1.542 ns and 0.352 ns at typical,
and 1.020 ns and 0.237 ns at fast, the same in both modes.

Figures that rest on the SRAM models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs are timed and powered only through the kit's Liberty models of
``RM_IHPSG13_1P_256x64_c2_bm_bist`` and
``RM_IHPSG13_1P_256x16_c2_bm_bist`` (slow, typical and fast, revision
1.0.4). DRC and LVS treat them as black boxes. The following figures of run
rel-12 therefore rest on those models and are estimates to that extent:

- the read paths from ``A_DOUT`` to the capture registers, with a worst
  setup slack of +2.181 ns at slow,
- the hold of the macro inputs (worst +0.457 ns at slow and +0.153 ns at
  fast) and the macro clock offset (lowest 1.030 ns at slow, at
  ``g_macro[6]``, and 0.404 ns at fast, at ``g_macro[6]``),
- the macros' 3.39 mW of the 39.90 mW workload power.

The worst setup slack of the block in run rel-12, +0.254 ns at slow, lies on
the path from ``rel_ready`` to the output register of ``rel_keep[3]`` in the
release port (``u_rob_read.rel_keep[3]``). No macro is on that path, so it
does not rest on the SRAM models.

No port of the block reaches a macro without a register in between, so the
timing models of the block's ports do not depend on the SRAM models.

Fast corner of the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~

The kit ships the SRAM models at 1.08 V and 125 °C, 1.20 V and 25 °C, and
1.32 V and -55 °C, but not at -40 °C. The block's fast corner is the cells'
1.32 V and -40 °C, so at that corner the macros are timed with their -55 °C
model. Cold transistors are faster, so the macros' clock-to-output and hold
times at -55 °C may be somewhat shorter than at -40 °C. The figures of run
rel-12 that depend on it are the hold slack of the macro inputs at fast
(worst +0.153 ns), the macro clock offset at fast (lowest 0.404 ns) and the
hold of the read paths from ``A_DOUT`` at fast (worst +1.152 ns). The worst
hold slack of the block at fast (+0.025 ns, between two registers of the
slot table, from ``u_slot_table.g_slot[2].arrival[10]`` to the scan input of
``u_slot_table.g_slot[28].arrival[9]``) has no macro on its path. The timing
model ``rtxq_fast.lib`` does not depend on it, since no port reaches a macro
without a register in between. If your fast corner is -40 °C, allow for the
difference on these figures, or time the block with a -40 °C model of the
macros where you have one.

Revisions
---------

Two revisions ship, and both are judged against the same limits. The
changed rule is stated in *Receive queue interface* (Revision rtxq_eco).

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

The figures in these notes are those of run rel-12: ``make signoff`` from
an empty build folder in a clean clone of commit ``0de4fac``. ``make
release`` has not run on that build yet. The hand-off files named below are
the views in the build folder, which ``make handoff`` copies, read in place,
and their read-back has not run. The views of
``rtxq_eco`` come from its own build folder, in which the ECO was applied
to the final database of ``rtxq`` of the same run, and its pins, outline,
macros and grid are those of ``rtxq``. Its setup, hold and power below are
from its sign-off, its macro offsets and insertion delays from its own
targets table.

Each revision passed the project's own scripts, its own targets among them,
and every sign-off check of ``make signoff`` but the record, which compares
the main figures with the project's run table and failed because they moved.
The release bars (``--release``) have not run on the recorded figures yet,
so neither revision is signed off. Loop 1 reaches 965.9 um along its worst path in
``rtxq`` and 914.8 um in ``rtxq_eco``, where 1,700 um is allowed, and keeps
+1.726 and +1.709 ns of setup slack.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``rtxq``, run rel-12
     - ``rtxq_eco``, run rel-12
   * - Worst setup slack at slow
     - +0.254 ns
     - +0.254 ns
   * - Worst hold slack (fast)
     - +0.025 ns
     - +0.025 ns
   * - Workload power (typical)
     - 39.90 mW
     - 39.95 mW
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.086%, 0.107%
     - 0.086%, 0.107%
   * - Macros' share of the workload power
     - 3.39 mW
     - 3.39 mW
   * - Mean ``clk`` arrival over the registers at slow, typical and fast
     - 2.462 ns, 1.542 ns, 1.020 ns
     - 2.463 ns, 1.542 ns, 1.020 ns
   * - Lowest macro clock offset at slow and fast
     - 1.030 ns, 0.404 ns
     - 1.030 ns, 0.404 ns
   * - Mean ``clk`` insertion delay at slow and fast, all 4462 sinks
     - 2.462 ns, 0.992 ns
     - 2.463 ns, 0.992 ns
   * - Mean ``pclk`` insertion delay at slow and fast, all 149 sinks
     - 0.554 ns, 0.232 ns
     - 0.554 ns, 0.232 ns

The clock tree of ``rtxq_eco`` is that of ``rtxq``, with the two spare
flip-flops that the ECO takes, each on its existing leaf. Its insertion
delays by part of the tree, measured with the same clock-parts script on the
final database of each revision in run rel-12, are within 0.003 ns of those
of ``rtxq`` for each part's mean, and within 0.004 ns for its earliest and
latest sinks. It has the same 69 hold delay cells and the same 1,643 clock
cells.

The ECO changes at most 250 cells around ``head_ctrl`` and leaves the
outline, the pins, the macros, the clock tree and the power grid as they are,
so you can swap one revision for the other without changing the chip's
floorplan. The registers are the same in both, so software cannot tell them
apart. The choice waits for the approval of the operator whose central-office
equipment retransmits late.

Derivative rtxq48
-----------------

``rtxq48`` is the RTL of ``rtxq`` built with the defines ``RTXQ_SLOTS=48``
and ``RTXQ48``. It has 48 slots, twelve 256x64 reorder-buffer macros and the
three 256x16 codeword buffers. It carries the frozen function of ``rtxq``.
The late change of ``rtxq_eco`` is not taken on it, and a missing head is
skipped as in ``rtxq``. Its clocks, resets, port budgets, pin shapes and
layers, supply, obstructions and free TopMetal2 are as described above for
``rtxq``. The eight scan chains keep their ports and clocks. In run rel-12
chains 0 to 6 hold 780 or 781 flip-flops, against 637 or 638 in ``rtxq``,
and chain 7 holds 149, as in ``rtxq``.

At its ports the cell differs from ``rtxq`` in two points. The request
bitmap is 48 bits wide (``req_map[47:0]``), so the south edge carries 82
pins instead of 66. The field SLOTS of the register ``ID`` (0x014) reads 48
(0x30) where ``rtxq`` reads 32, so software can tell the two cells apart.
The window of 48 identifiers and the other figures that follow from the slot
count are given in *Receive queue interface*.

The figures of ``rtxq48`` come from run rel-12, which built it from the same
commit and in the same build as ``rtxq`` (``make signoff-rtxq48`` within
``make signoff``). The cell is not signed off. Sign-off reads OPEN, because every check
passes but two, the electrical check and the record, and both are listed as
pending misses of the project. One net, from ``wire22718`` to
``place19899``, is over the slew limit at slow (1.129 ns where 0.75 ns is
allowed), and the figures of ``rtxq48`` are not recorded yet. Its own
targets fail as well, since loop 1 misses its clock target (see Clocks of
rtxq48).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rtxq``, run rel-12
     - ``rtxq48``, run rel-12
   * - Slots, SRAM macros
     - 32, 11
     - 48, 15
   * - Die
     - 1946.88 x 1296.54 um (2,524,208 um2)
     - 2258.88 x 1504.44 um (3,398,349 um2)
   * - Core corners
     - (10.08, 11.34) and (1936.80, 1285.20) um
     - (10.08, 11.34) and (2248.80, 1493.10) um
   * - Placed standard cells, fill cells aside
     - 39,883
     - 48,463
   * - Worst setup slack at slow
     - +0.254 ns
     - +0.025 ns
   * - Worst hold slack (fast)
     - +0.025 ns
     - +0.057 ns
   * - Workload power (typical), of which the clock tree and the macros
     - 39.90 mW, 14.79 mW, 3.39 mW
     - 49.79 mW, 20.83 mW, 3.56 mW
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.086% (1.04 mV), 0.107% (1.28 mV)
     - 0.066% (0.79 mV), 0.081% (0.97 mV)
   * - Mean ``clk`` arrival over the registers at slow, typical and fast
     - 2.462 ns, 1.542 ns, 1.020 ns
     - 2.591 ns, 1.611 ns, 1.061 ns
   * - Mean ``pclk`` arrival over the registers at slow, typical and fast
     - 0.554 ns, 0.352 ns, 0.237 ns
     - 0.710 ns, 0.450 ns, 0.302 ns

The outline of ``rtxq48`` keeps the ratio of 3:2, and its derivation is
given in *Receive queue plan* (Derivative rtxq48, Size and outline). The
starting utilization of its final database is 53.31%. The slack, power and
IR figures come from the sign-off of run rel-12, and the mean arrivals from
its clock check, the same in both modes.

Pins of rtxq48
~~~~~~~~~~~~~~

The pins keep the edges, layers, shapes and order of those of ``rtxq`` and
stand at other positions. The table gives them as read from the abstract of
run rel-12, which agrees with its final database, as pin centres in um from
the lower left corner of the die. Along each edge the pins follow in the
order listed, from the lower left, and pin k of an edge (k from 0) lies at
the start of its span plus k times the pitch.

.. list-table::
   :header-rows: 1
   :widths: 9 47 8 20 16

   * - Edge
     - Pins, in order
     - Count
     - Span (um)
     - Pitch (um)
   * - West
     - ``dil_cw_start``, ``dil_data[0]`` to ``dil_data[7]``,
       ``dil_dtu_start``, ``dil_valid``
     - 11
     - y 498.54 to 532.14
     - 3.36
   * - East
     - ``rel_data[0]`` to ``rel_data[31]``, ``rel_first``, ``rel_keep[0]``
       to ``rel_keep[3]``, ``rel_last``, ``rel_ready``, ``rel_sid[0]`` to
       ``rel_sid[11]``, ``rel_valid``
     - 52
     - y 910.56 to 1081.92
     - 3.36
   * - South
     - ``rst_n``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``, ``test_mode``, ``clk``
       (x 1226.40), ``req_base[0]`` to ``req_base[11]``, ``req_map[0]`` to
       ``req_map[47]``, ``req_sym``, ``req_valid``
     - 82
     - x 1153.44 to 1464.48
     - 3.84
   * - North
     - ``pclk`` (x 22.08), ``presetn``, ``apb_addr[0]`` to
       ``apb_addr[11]``, ``apb_enable``, ``apb_rdata[0]`` to
       ``apb_rdata[31]``, ``apb_ready``, ``apb_sel``, ``apb_slverr``,
       ``apb_wdata[0]`` to ``apb_wdata[31]``, ``apb_write``
     - 83
     - x 22.08 to 336.96
     - 3.84

The rows are placed by the rules of ``rtxq``. The ``dil_`` row stands just
above the codeword buffers, and the ``rel_`` row is centred on the height of
the buffer block. The south row is centred between the west side of the
block and the east edge of the die, and the APB row on the strip west of the
block. That strip is 359.04 um wide in ``rtxq48`` against 257.28 um in
``rtxq``. The APB pins therefore keep the usual pitch of 3.84 um instead of
the 2.40 um of ``rtxq``.

Macro placement of rtxq48
~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the lower left corner and the orientation of every macro
in the final database of run rel-12. ``g_macro[k]`` stands for
``u_rtxq_queue.u_rob_bank.g_macro[k].u_sram.macro``
(``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48 by 118.78 um) and
``buffer[k]`` for ``u_rs_decoder.buffers.buffer[k].memory.macro``
(``RM_IHPSG13_1P_256x16_c2_bm_bist``, 236.8 by 118.78 um).

.. list-table::
   :header-rows: 1
   :widths: 24 28 16 16 16

   * - Macro
     - Place
     - x (um)
     - y (um)
     - Orientation
   * - ``buffer[0]``
     - West edge of the core
     - 10.08
     - 11.55
     - MX
   * - ``buffer[1]``
     - West edge of the core
     - 10.08
     - 180.39
     - MX
   * - ``buffer[2]``
     - West edge of the core
     - 10.08
     - 349.65
     - MX
   * - ``g_macro[6]``
     - West column, pair 1
     - 359.04
     - 499.17
     - MX
   * - ``g_macro[7]``
     - West column, pair 1
     - 359.04
     - 697.91
     - R0
   * - ``g_macro[8]``
     - West column, pair 2
     - 359.04
     - 837.69
     - MX
   * - ``g_macro[9]``
     - West column, pair 2
     - 359.04
     - 1036.43
     - R0
   * - ``g_macro[10]``
     - West column, pair 3
     - 359.04
     - 1175.37
     - MX
   * - ``g_macro[11]``
     - West column, pair 3
     - 359.04
     - 1374.11
     - R0
   * - ``g_macro[0]``
     - East column, pair 1
     - 1393.92
     - 499.17
     - MX
   * - ``g_macro[1]``
     - East column, pair 1
     - 1393.92
     - 697.91
     - R0
   * - ``g_macro[2]``
     - East column, pair 2
     - 1393.92
     - 837.69
     - MX
   * - ``g_macro[3]``
     - East column, pair 2
     - 1393.92
     - 1036.43
     - R0
   * - ``g_macro[4]``
     - East column, pair 3
     - 1393.92
     - 1175.37
     - MX
   * - ``g_macro[5]``
     - East column, pair 3
     - 1393.92
     - 1374.11
     - R0

The reorder-buffer macros stand in two columns of three pairs, from y =
499.17 um up to the north edge of the core. The lower macro of each pair is
mirrored (MX), and its pin edge faces that of the upper one across a channel
of 79.96 um. The pairs of a column are about 20 um apart (21.00 and 20.16
um). The columns are 250.40 um apart, and the east column ends 70.40 um
short of the east edge of the core. The codeword buffers stand at the west
edge of the core from its south edge up, about 50 um apart.

Power grid of rtxq48
~~~~~~~~~~~~~~~~~~~~

The grid is laid by the script of ``rtxq`` on the larger die. In the final
database of run rel-12 ``VSS`` has 45 TopMetal1 stripes from x = 21.58 um to
2239.18 um and ``VDD`` has 44 from x = 46.78 um to 2213.98 um (left edges).
They are 2.2 um wide, 50.4 um apart for each supply and run the full height
of the die, and you connect them from TopMetal2 as for ``rtxq``. Sign-off
computed the IR drop in the table above with ideal supplies on these
stripes, at the 49.79 mW of the workload run. As for ``rtxq``, the chip's
budget for its grid is its total limit less the block's 3%.

Clocks of rtxq48
~~~~~~~~~~~~~~~~

The tree of ``rtxq48`` is built by the clock stage of ``rtxq``. The table
gives its insertion delays by part in run rel-12, in ns from the clock pin.
They come from the report of the tree by part (``make clock-parts``) that
``make signoff-rtxq48`` writes after the sign-off, on the extracted
parasitics of the final database. The clock tree takes 20.83 mW of the
49.79 mW of the workload run.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 10 20 10

   * - Part
     - Sinks
     - Slow, min/mean/max
     - Skew
     - Fast, min/mean/max
     - Skew
   * - Register tree
     - 4,574
     - 2.489/2.596/2.727
     - 0.237
     - 0.987/1.043/1.094
     - 0.107
   * - Register tree, free registers
     - 2,766
     - 2.489/2.589/2.692
     - 0.203
     - 0.987/1.038/1.070
     - 0.083
   * - Register tree, gated registers
     - 1,808
     - 2.503/2.607/2.727
     - 0.223
     - 1.007/1.050/1.094
     - 0.087
   * - Channel trees (six)
     - 890
     - 2.437/2.563/2.671
     - 0.234
     - 0.960/1.014/1.061
     - 0.101
   * - Port registers
     - 183
     - 2.498/2.611/2.683
     - 0.185
     - 0.982/1.051/1.070
     - 0.088
   * - Macro branch (``A_CLK``)
     - 15
     - 0.967/1.205/1.405
     - 0.438
     - 0.387/0.466/0.541
     - 0.154
   * - ``clk``, register and channel trees
     - 5,464
     - 2.437/2.591/2.727
     - 0.290
     - 0.960/1.038/1.094
     - 0.134
   * - ``pclk`` tree
     - 149
     - 0.695/0.710/0.730
     - 0.035
     - 0.283/0.294/0.306
     - 0.023

Loop 1 misses its clock target in run rel-12. Its clock cost is 0.138 ns at
slow, where 0.120 ns is allowed, because on its worst path the start
register in the DTU checker (``hdr_sid[1]``) is clocked 0.329 ns later than
the end register in the slot table (``valid_bit[43]``), and the
reconvergence credit takes back only 0.190 ns of that. The loop still keeps
+1.302 ns of setup slack, but the miss fails the block's own targets,
so ``rtxq48`` is not signed off. The other clock targets are met.
The skew of ``clk`` over its 5,464 register sinks is 0.290 ns at slow and
0.134 ns at fast, against 0.50 and 0.25 ns, and the clock cost of loop 2 is
-0.003 ns.

Each macro is clocked earlier than the registers that drive its inputs, by
the offset that its hold time needs (*Receive queue plan*, Macro clock
offset). The offset is the mean clock arrival at those registers less the
arrival at ``A_CLK``. The table gives it for run rel-12 from the block's own
target check. The two macros of a pair lie within 0.001 ns of each other,
and the table gives the earlier arrival and the lower offset of the two.
The check judges the offsets without the 5% OCV derate, which sign-off
also applies to the macro's clock. The binding check is therefore the
sign-off hold at the macro inputs, given in Figures of rtxq48 that rest on
the SRAM models.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Macros
     - ``A_CLK`` at slow, fast (ns)
     - Offset at slow, fast (ns)
     - Needed at slow, fast (ns)
   * - ``buffer[0]``
     - 0.967, 0.387
     - 1.616, 0.643
     - 0.638, 0.321
   * - ``buffer[1]``
     - 1.147, 0.455
     - 1.438, 0.574
     - 0.638, 0.321
   * - ``buffer[2]``
     - 1.284, 0.511
     - 1.306, 0.521
     - 0.638, 0.321
   * - ``g_macro[0]``, ``g_macro[1]``
     - 1.083, 0.423
     - 1.545, 0.624
     - 0.758, 0.321
   * - ``g_macro[2]``, ``g_macro[3]``
     - 1.193, 0.456
     - 1.308, 0.529
     - 0.758, 0.321
   * - ``g_macro[4]``, ``g_macro[5]``
     - 1.383, 0.522
     - 1.168, 0.479
     - 0.758, 0.321
   * - ``g_macro[6]``, ``g_macro[7]``
     - 1.082, 0.420
     - 1.574, 0.633
     - 0.758, 0.321
   * - ``g_macro[8]``, ``g_macro[9]``
     - 1.190, 0.454
     - 1.262, 0.515
     - 0.758, 0.321
   * - ``g_macro[10]``, ``g_macro[11]``
     - 1.404, 0.541
     - 1.184, 0.485
     - 0.758, 0.321

Hand-off views of rtxq48
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-rtxq48``, which ``make handoff`` also runs, copies the views
listed in Hand-off views into ``build/handoff/rtxq48`` with their
``manifest.txt``, and reads them back as for ``rtxq`` (logs in
``build/handoff/logs/rtxq48``). Every file and every name inside it carries
the cell name ``rtxq48``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Name inside
   * - ``rtxq48.gds``
     - Top cell ``rtxq48``
   * - ``rtxq48.lef``
     - Macro ``rtxq48``, 2258.88 by 1504.44 um
   * - ``rtxq48_slow.lib``, ``rtxq48_typ.lib``, ``rtxq48_fast.lib``
     - Libraries ``rtxq48_slow``, ``rtxq48_typ`` and ``rtxq48_fast``, each
       with the cell ``rtxq48``
   * - ``rtxq48.v``
     - Module ``rtxq48``
   * - ``rtxq48_slow.spef``, ``rtxq48_typ.spef``, ``rtxq48_fast.spef``
     - Design ``rtxq48``
   * - ``rtxq48_func.sdc``, ``rtxq48_shift.sdc``
     - Design ``rtxq48``

These names differ from those of ``rtxq`` (libraries ``rtxq_slow``,
``rtxq_typ`` and ``rtxq_fast``, cell ``rtxq``). ``rtxq48`` can therefore sit
in one library with ``rtxq`` or with ``rtxq_eco``, and both cells can be
placed in one chip. ``rtxq`` and ``rtxq_eco`` share all their names, and a
library holds only one of those two. The GDS of ``rtxq48`` shares 257
subcells with those of ``rtxq`` and ``rtxq_eco``. They are the
kit's standard cells, the SRAM macros with their subcells, and via cells of
the flow. Compared shape by shape in KLayout, each of them is the same in
all three files, and the layouts can be merged without renaming a cell.

The read-back of run rel-12 was clean in all 11 sessions. The SPEF files
have no parasitics for 45 drivers without a load, the 13 unread APB input
bits and 32 spare-cell outputs, which the read-back lists but does not count
as faults. Apart from the reference pins and the 16 added bits of
``req_map``, the SDC files carry the same constraints as those of ``rtxq``.

The reference registers of the port delays are chosen at slow, as for
``rtxq``. Timed at fast with the hand-off files of run rel-12 (the netlist,
the fast SPEF and the SDC of each mode in OpenROAD), the worst hold of a
port path is ``scan_in[1]`` to the scan input of the first register on chain
1 (``u_slot_table.g_slot[44].sid[8]``), at +0.053 ns in both modes, where
sign-off reads +0.069 ns from ``scan_in[3]`` to the scan input of the first
register on chain 3 (``u_slot_table.g_slot[36].arrival[9]``). With these
files that port path is also the worst hold path of the block. At sign-off
the worst hold slack of the block is +0.057 ns on another path (see Figures
of rtxq48 that rest on the SRAM models). The advice given in Hand-off views
for timing the block at fast applies to ``rtxq48`` too.

Figures of rtxq48 that rest on the SRAM models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same SRAM models time and power the macros of ``rtxq48``, and DRC and
LVS treat them as black boxes. The following figures of run rel-12 therefore
rest on those models and are estimates to that extent:

- the read paths from ``A_DOUT`` to the capture registers, with a worst
  setup slack of +2.306 ns at slow (``g_macro[5]``),
- the hold of the macro inputs at sign-off, worst +0.581 ns at slow and
  +0.228 ns at fast (``g_macro[4]``), and the macro clock offsets above,
- the macros' 3.56 mW of the 49.79 mW workload power.

At fast the macros are timed with the kit's -55 °C model, as described in
Fast corner of the SRAMs, so the hold at fast and the offsets at fast above
carry the same caveat. The worst setup slack of the block in run rel-12,
+0.025 ns at slow, lies on the path from the decoder's first-byte flag
(``dec_dtu_first``) to the verdict register of the DTU checker
(``vrd_good``). Its worst hold slack, +0.057 ns at fast, lies on the path
from a bit of the status bitmap in the request generator
(``u_req_gen.map_lagging[26]``) to the scan input of
``g_slot[14].arrival[1]`` in the slot table. No macro is on either path, and
no port reaches a macro without a register in between.
