Receive queue plan
==================

The receive queue ``rtxq`` sits in the downstream path of a G.fast
customer-premises modem, between the deinterleaver and the Ethernet bridge. It
corrects each Reed-Solomon codeword, checks each data transfer unit (DTU),
holds the DTUs in a reorder buffer and releases the good ones in sequence
order. Once per upstream symbol it tells the transmit framer which recent DTUs
it holds, so that the far end can retransmit the rest. The block is one flat
partition in IHP SG13G2 at 135 MHz, with about 31,000 placed standard cells
and 11 SRAM macros at 32 slots (planned at 48 slots and 15 macros). A second revision, ``rtxq_eco``,
is the same block after one functional ECO on its routed database. The
48-slot derivative ``rtxq48`` is planned in Derivative rtxq48 at the end.

What is seen at the ports and registers is specified in *Receive queue
interface*, and the units and the signals between them in *Units and their
interfaces*. This plan gives the structure behind them and derives the main
sizes and margins. Figures marked as estimates rest on the planned cell area or
on a typical wire delay. The synthesized and placed figures replace them in the
run records.

Data flow
---------

Bytes move from west to east, and the units are placed in that order.

1. The decoder (``rs_syndrome``, ``rs_cwbuf``, ``rs_keyeq`` and ``rs_chien``)
   stands at the west edge beside the ``dil_`` pins, with its three codeword
   buffers in a column at the edge.
2. ``dtu_checker`` counts the corrected bytes into DTUs, strips the header and
   the CRC, passes the payload to ``rob_write`` and gives each DTU its verdict.
3. ``slot_table`` and ``head_ctrl`` sit in the band beneath the buffer
   block's pin edges. The table holds SLOTS entries in flip-flops, and
   ``head_ctrl`` holds ``HEAD`` and decides each cycle whether the head is
   released or skipped.
4. ``rob_write`` packs the payload into 64-bit words. ``rob_bank`` holds the
   M = SLOTS / 4 reorder-buffer macros in facing pairs, with their pin-edge
   registers in the channels.
5. ``rob_read`` reads the head DTU. The release strip at the east edge holds
   the read-data mux, the prefetch FIFO and the skid buffer in front of the
   ``rel_`` pins.

``req_gen`` sits in the band beside the ``req_`` pins at the south edge.
``apb_regs`` and ``stat_counters`` sit in the strip west of the buffer block
below the ``apb_`` pins.

Decoder latency and the codeword buffers
----------------------------------------

Let T be the cycle in which a codeword's last byte is on ``dil_``. The
key-equation solver takes 2t + 4 = R + 4 cycles, and the Chien search then
spends R cycles on the check positions before it reaches the data. The input
register and the evaluation and correction pipeline add four cycles. Data byte
j therefore leaves the decoder in cycle T + D + j, with

.. math::

   D = (R + 4) + R + 4 = 2R + 8

which is 40 cycles at R = 16. The Chien search is busy N cycles a codeword, so
it keeps up with bytes that arrive one a cycle.

Codeword n is written into buffer n mod 3 as it arrives and is read at its
data positions. Its last read comes no later than the output of its last data
byte, in cycle T + D + K - 1 = T + N + R + 7. Codeword n + 3 reuses the
buffer. With codewords arriving back to back, its first byte arrives in cycle
T + 2N + 1 at the earliest. The buffer is therefore free in time when

.. math::

   T + 2N + 1 > T + N + R + 7, \quad \text{that is} \quad N \ge R + 7

With R at most 16 this needs N of at least 23. The lower limit of N = 32
leaves N - R - 6 cycles, at least 10, between the last read of codeword n and
the first write of codeword n + 3. Two buffers would need N + 1 > N + R + 7,
which never holds.

Verdict path to the request port
--------------------------------

The last decoded byte of a DTU is its last CRC byte, in cycle L.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - L
     - The last CRC byte leaves the decoder and enters the CRC register
   * - L + 1
     - ``vrd_valid`` and ``vrd_good`` from registers. ``slot_table`` writes the
       good bit at the end of the cycle.
   * - L + 2
     - The verdict is visible to a search and to ``req_gen``
   * - L + 3
     - ``req_valid`` with the verdict in ``req_map``, for a ``req_sym`` in
       cycle L + 1
   * - L + 5
     - Bound from the requirements

A verdict therefore reaches the request port two cycles inside its bound.

Pipeline and port timing
------------------------

The cycle rules of every port are stated in *Receive queue interface*. Inside
the block, a DTU's identifier is searched in the cycle after its second header
byte leaves the decoder, and its payload is written into its slot a word at a
time, every eight bytes, as it leaves the decoder. Its verdict follows as shown
above. The table gives the registers at the ports.

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Ports
     - Registers at the block edge
     - Rules in *Receive queue interface*
   * - ``dil_``
     - Registered at the pins in ``rs_syndrome``. The byte stream then runs
       through the decoder with the latency D derived above.
     - *Byte stream and framing* and *Decoder timing*
   * - ``rel_``
     - ``rel_ready`` goes straight into the skid buffer's registers. Every
       ``rel_`` output comes from a flip-flop beside its pin. The latency from
       a releasable head to its first beat is set by ``rob_read`` and has no
       rule at the port.
     - *Release port*
   * - ``req_``
     - ``req_sym`` is registered at its pin. ``req_valid``, ``req_base`` and
       ``req_map`` come from registers in ``req_gen``, two cycles after
       ``req_sym``.
     - *Request port*
   * - ``apb_``
     - ``apb_rdata``, ``apb_ready`` and ``apb_slverr`` come from flip-flops,
       as the port budgets below require. For an access without wait states
       they are loaded from the ``apb_`` inputs at the end of the setup phase.
     - *APB access and registers*
   * - ``rst_n``, ``presetn``
     - Asserted asynchronously, released through ``reset_sync``
     - *Resets*

Status table and the two single-cycle loops
-------------------------------------------

The table has SLOTS entries of a 12-bit identifier, a valid bit, a good bit, a
16-bit arrival stamp, an expired bit and the top bit of the slot's age at its
last expiry check. Every valid slot holds a distinct
identifier inside the window, so the table cannot overflow. The only exception
is a slot that a same-cycle allocation and retire leaves behind the head, and
its verdict frees it before the next search.

Loop 1 starts at ``hdr_sid``. It runs through the SLOTS compares against the
valid slots, the window check and the choice between the hit slot and the
lowest free slot, and ends at the table's write enables and at the write-slot
registers at the pin edge of the buffer macros. Loop 2 starts at ``HEAD``. It
runs through the head compare and the retire or skip decision and ends at
``HEAD``, at the valid bits and at the read-slot registers at the pin edge, so
that the next DTU's first read goes out in the following cycle. No register is
added in either loop. Anything that depends only on the table as it stood at
the start of the cycle, such as the lowest free slot or each slot's offset
from the head, can be computed beside the compare rather than after it. Each
restructuring of a loop is entered in the restructuring record with the loop's
worst slack before and after.

Each slot's flip-flops sit behind a clock gate. The gate opens in every search
cycle, on the slot's registered verdict, retire or skip select, and for all
slots in the cycle that clears the table. The search result itself never
enables a gate, so loop 1 carries no gating check. The expired bits and the
age top bits are clocked outside the slot gates, because the round-robin expiry check (one slot
a cycle) must run while the input is quiet.

Loop budget
~~~~~~~~~~~

The budget is for the slow corner (1.08 V, 125 °C) with the 5% derate. The
launch and capture registers are ``sg13g2_sdfrbpq_1`` scan flip-flops. From
the kit's slow Liberty at 0.1 ns clock and data edges and a 10 fF load, the
clock-to-Q delay is 0.372 ns and the setup time 0.342 ns. The reach is the
distance from the table at mid height to the control pins of the farthest
pair, about 1.6 mm Manhattan and 1.7 mm with detours. With the flow's signal
wire figures (2.07 ohm and 0.173 fF per um) and ``sg13g2_buf_8`` repeaters
every 570 um, 1.7 mm takes 0.82 ns at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Item
     - ns
   * - Clock period
     - 7.407
   * - Setup uncertainty
     - -0.220
   * - Setup of the capture flip-flop
     - -0.342
   * - Derate of 5% early and late on the clock branches below the common
       point, with the leaf skew between the loop's ends
     - -0.120
   * - Slack kept in loop 2 for the ECO, 10% of the period
     - -0.741
   * - Left for the launch path, derated
     - 5.984
   * - Left for the launch path before the 5% derate (divided by 1.05)
     - 5.699
   * - Clock-to-Q of the launch flip-flop
     - -0.372
   * - Reach of 1.7 mm to the farthest pin edge (estimate)
     - -0.820
   * - Loop logic
     - 4.507

The clock item was first estimated at 0.100 ns for about 1 ns of branches
below the common point. The built tree is longer, because the register tree
runs 0.85 ns behind the macro branch, and loop 2's ends sit on different
leaves. Run route-3a measured 0.108 ns for loop 2 (launch 2.884 ns late,
capture 2.563 ns early, 0.213 ns of reconvergence credit) and 0.027 ns for
loop 1, so the item is 0.120 ns, which keeps 12 ps for the spread between
runs.

Both loops are designed to the 4.5 ns of logic. Loop 1 has no slack target of
its own, so its 0.741 ns is spare, and at zero slack it could take 5.21 ns.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 38

   * - Memory
     - Macro
     - Count
     - Organisation
   * - Codeword buffers
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 3
     - One codeword a macro, two bytes a word (words 0 to 127), written and
       read every other cycle
   * - Reorder buffer
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - SLOTS / 4 (12 at 48)
     - Slot s in macro s mod M at words (s div M) x 64 to (s div M) x 64 + 63,
       eight payload bytes a word

A 256x64 macro holds 256 x 8 = 2,048 bytes, which is four slots of 512 bytes.
SLOTS is therefore a multiple of 4 from 32 to 52, and the buffer has
M = SLOTS / 4 macros. SLOTS was planned at 48 and is set from the first
synthesis to come nearest 31,000 placed cells within the accepted range of 32
to 52. The BIST inputs are tied inactive, ``A_DLY`` is tied to 1 and ``A_BM``
is all ones.

Slot count
~~~~~~~~~~

The same RTL was synthesized at both ends of the range (ORFS synthesis, flow
runs ``synth`` in ``build/rtxq`` and ``build/rtxq-s32``):

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Macros
     - Synthesized cells
     - Without ABC buffers
     - Placed cells
   * - 48
     - 3 + 12
     - 45,127
     - 35,768
     - about 42,900 (placement run try15)
   * - 32
     - 3 + 8
     - 38,881
     - about 30,800
     - see the run table

No slot count in the range reaches 31,000 placed cells, and 32 comes
nearest. SLOTS is therefore 32, with 8 reorder-buffer macros in two columns of
two facing pairs and 11 macros in all. At 32 slots the planned size is about
38,700 placed cells, which is the figure that the plan now holds. The
specification's 31,000 is not reached without cutting function, and the
design is neither cut nor padded to meet it.

The placed cells divide as the logic cells of a hierarchical synthesis of the
same RTL do (Yosys with the kit's slow Liberty, 28,270 cells, scaled to the
placed count). The shares stand for the logic together with its share of the
buffers, ties, scan and clock cells that the flow adds.

.. list-table::
   :header-rows: 1

   * - Part
     - Logic cells
     - Share
     - Placed cells (estimate)
   * - Reed-Solomon decoder
     - 13,404
     - 47%
     - about 18,300
   * - Slot table, 32 slots
     - 7,276 (227 a slot)
     - 26%
     - about 10,000 (310 a slot)
   * - Head control, buffer access, counters, registers and the rest
     - 7,590
     - 27%
     - about 10,400

The locked cell limit is a ceiling for the synthesized count, set at twice
the level's estimate because synthesis settings alone move the count by half.
The die was sized from the synthesized area at this count and then fixed at
RTL freeze (see Outline).

A reorder-buffer write and a read to the same macro cannot both go in one
cycle, so the write goes and the read repeats in the next cycle. ``rob_write``
issues at most one write every eight cycles, because a word holds eight bytes
and the input brings one a cycle. One beat a cycle at the release port needs a
read every second cycle. A repeated read therefore costs one cycle out of the
four spare read cycles in every eight, and the prefetch FIFO keeps the port
busy.

Macro clock offset
~~~~~~~~~~~~~~~~~~

The macros need long hold times on their inputs, so their clock pins are
clocked earlier than the registers that drive and capture them. The table
gives the largest values from the kit's Liberty over ``A_CLK`` edges of 0.05 to
0.15 ns, data edges of 0.03 to 0.16 ns and loads of 5 to 20 fF, in ns. The
slow corner is 1.08 V and 125 °C, the fast one 1.32 V and -55 °C.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - 256x64 pin
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``A_DIN``
     - -0.70
     - 1.07
     - -0.14
     - 0.42
   * - ``A_ADDR``
     - -0.49
     - 0.96
     - -0.09
     - 0.44
   * - ``A_MEN``
     - 0.55
     - 0.49
     - 0.30
     - 0.28
   * - ``A_WEN``
     - 0.54
     - 0.48
     - 0.29
     - 0.28
   * - ``A_REN``
     - 0.22
     - 0.52
     - 0.17
     - 0.29
   * - ``A_CLK`` to ``A_DOUT``
     - 5.07 to 5.25
     -
     - 1.87 to 1.94
     -

The 256x16 macro has the same figures except on ``A_DIN`` (hold 0.76 ns slow
and 0.30 ns fast) and ``A_DOUT`` (4.92 to 5.09 ns slow, 1.81 to 1.88 ns fast).

A data-in or address register drives the pins of both macros of a pair and
about 80 um of wire, some 21 fF. Its clock-to-Q delay is then at least
0.424 ns at slow and 0.193 ns at fast. With the macro clock earlier by O, the
5% early derate on the register side and 0.05 ns of hold uncertainty, a pin is
safe when

.. math::

   O \ge \frac{t_{hold} + 0.05}{0.95} - t_{CQ}

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Offset
     - Slow
     - Fast
   * - Needed by ``A_DIN``
     - 0.758
     - 0.301
   * - Needed by ``A_ADDR``
     - 0.638
     - 0.321
   * - Needed by the control pins
     - 0.18
     - 0.16
   * - Planned offset, built on the global route
     - 0.85
     - 0.40
   * - Margin
     - 0.09
     - 0.08

The offset's slow to fast ratio is set by the routed branches, not by one
buffer. Release 1.1 measured offsets of 1.342 ns at slow and 0.539 ns at
fast at one macro (a ratio of 2.5), so 0.85 ns at slow alone would give
about 0.34 ns at fast. The clock tree script therefore sets the offset at
both corners, at every macro, against the registers that drive its inputs.
The minimums above leave out the 5% derate on the uncommon clock path. The
register tree and the macro branch split at the port, so the derate costs
up to about 0.06 ns at slow and 0.03 ns at fast of the margin. Sign-off hold
at the macro pins, which carries the derate, is the binding check. Each
channel keeps room for one delay cell per data-in and address register, for
hold repair where the margin is used up.

The offset also helps the read path. The macro launches 0.85 ns early, its
data takes 5.25 ns x 1.05 = 5.51 ns, and the 2:1 pair mux and the wire to the
capture flip-flop take about 0.26 ns (estimate). The data arrives at
-0.85 + 5.51 + 0.26 = 4.92 ns and is required by 7.407 - 0.342 - 0.220 =
6.845 ns, so the read path keeps about 1.92 ns of slack, against 1.07 ns
without the offset. The setup of the macro inputs is not at risk, since they
lose 0.85 ns of a period in which the path from the pin-edge register takes
about 0.5 ns.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, so the
clock tree's insertion delay does not come out of them. The last column
subtracts the setup uncertainty and the setup time (inputs) or clock-to-Q
delay (outputs) of ``sg13g2_sdfrbpq_1``, before the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 16 28

   * - Ports
     - Clock
     - Outside
     - Inside (ns)
     - Left for buffers and wire (ns)
   * - ``dil_`` inputs
     - ``clk``
     - 40%
     - 4.444
     - 3.882
   * - ``rel_ready``
     - ``clk``
     - 65%
     - 2.592
     - 2.030
   * - ``rel_`` outputs
     - ``clk``
     - 65%
     - 2.592
     - 2.000
   * - ``req_sym``
     - ``clk``
     - 45%
     - 4.074
     - 3.512
   * - ``req_`` outputs
     - ``clk``
     - 50%
     - 3.704
     - 3.112
   * - ``apb_`` inputs
     - ``pclk``
     - 50%
     - 10.000
     - 9.058
   * - ``apb_`` outputs
     - ``pclk``
     - 50%
     - 10.000
     - 9.028
   * - ``rst_n``, ``scan_en``, ``test_mode``, mode ``func``
     - ``clk``
     - 65%
     - 2.592
     - 2.030
   * - ``presetn``, mode ``func``
     - ``pclk``
     - 65%
     - 7.000
     - 6.058
   * - Every port, mode ``shift``
     - ``clk``, ``pclk``
     - 65%
     - 14.000
     - 13.438 (``clk``), 13.058 (``pclk``)

The release port leaves only 35% of the period inside the block, which is why
every ``rel_`` signal meets a flip-flop beside its pin. Note that the APB
budgets add up to the whole ``pclk`` period, so no path may run from an
``apb_`` input to an ``apb_`` output inside one cycle. ``apb_ready`` and
``apb_slverr`` are therefore driven from flip-flops too. For an access that
completes in its first access cycle they are loaded straight from the pins at
the end of the setup phase, without an input register in front, which gives
the cycle behaviour that the interface states.

Floorplan
---------

The outline is a 3:2 rectangle sized for a starting utilisation of 53%, macros
included. The derivation below was made for 48 slots with the plan's cell
area. At RTL freeze (32 slots) the synthesized area was 470,946 um2 of cells
without ABC buffers and 829,826 um2 of macros, 1,300,772 um2 in all. At 53%
that needs a core of 2,454,287 um2. With the core margins rounded up to whole
sites (0.48 um) and rows (3.78 um), the 3:2 solution is fixed as follows, and
the flow no longer recomputes it from each synthesis.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die corners
     - (0, 0) and (1946.88, 1296.54) um
   * - Core corners
     - (10.08, 11.34) and (1936.80, 1285.20) um
   * - Core
     - 1926.72 x 1273.86 um (337 rows)
   * - Die area
     - 2,524,208 um2, within the outline goal of 2,525,000 um2
   * - Utilisation at the floorplan
     - 53.0%

The floorplan check holds the database to these corners and to the goal.
The eight buffer macros stand as two columns of two facing pairs against the
release strip and the north core edge, 40 um apart, and the codeword column
stands against the west core edge from the south edge up.

The buffer block cannot sit at mid height as first planned. The SRAM's LEF
blocks Metal3 over the whole macro and leaves no Metal4 track across it, so
a block across the die splits the logic into two bands joined only by the
gaps beside it, and the first global route overflowed by 30,978 there (run
record *Floorplan for routing and local channel clocks*). Against the north
edge the block leaves the logic one band below it, about 550 um high, and a
strip about 250 um wide west of it. The decoder fills the band's west part,
with the key-equation solver fenced 100 um east of the codeword column during
global placement, and the table, head and write logic sit beneath the block's
pin edges. ``apb_regs`` and ``stat_counters`` use the west strip below the
``apb_`` pins. The release strip keeps the read-data mux, the prefetch FIFO
and the skid buffer.

Each channel opens only at its ends and at the 40 um between the columns. Its
registers are therefore clocked from the pair's leaf of the macro branch
through a local tree, not from the register tree (see Clocks, resets and
modes).

.. list-table::
   :header-rows: 1
   :widths: 60 25

   * - Item
     - Area
   * - 12 x ``256x64`` at 784.48 x 118.78 um
     - 1.118 mm2
   * - 3 x ``256x16`` at 236.8 x 118.78 um
     - 0.084 mm2
   * - Standard cells (estimate)
     - 0.630 mm2
   * - Total
     - 1.833 mm2
   * - Core at 53%, 1.833 / 0.53
     - 3.458 mm2
   * - 3:2 core, width sqrt(1.5 x 3.458), rounded up to 10 um
     - 2,280 x 1,520 um
   * - Utilisation of the rounded core
     - 52.9%

The die is 2,310 by 1,540 um, which keeps the 3:2 ratio, with the core inset
by 15 um at the west and east edges and 10 um at the north and south edges.
The outline of the 48-slot derivative, derived from its own synthesis,
replaces this estimate (see Derivative rtxq48).

Buffer block
~~~~~~~~~~~~

The buffer block has two adjacent columns of two facing pairs. In each pair
the lower macro is mirrored (MX, pins up) and the upper one is R0 (pins down),
so the pin edges face each other across a channel of 100 um (99.70 um on the
track grid). Both macros' pins
for one bit lie at the same x, and the control pins, ``A_CLK`` included, sit
at the middle of the pin edge (x = 376 to 399 um). One data-in register per
bit drives both macros of a pair, and one capture flip-flop per bit takes the
selected macro's output. Pairs are 40 um apart, halos are 10 um, and the
columns are 40 um apart. The block is 2 x 784.48 + 40 = 1,609 um wide and
2 x (2 x 118.78 + 99.70) + 40 = 714.5 um high. Rows between the backs of the
pairs are removed, since no pin faces them.

The channel is sized from what it must hold. Each pair has 148 pin-edge
flip-flops (64 capture, 64 data-in, 16 address, 2 enable and 2 write
registers) and 148 gates in front of them, 3,031 um of row in all. Placed at
half density in the rows under the pins, they take 8 rows, or 30 um. The
clock tree's channel leaves (about 19 buffers), up to 80 hold delay cells
(one per data-in and address register), the ties of the tied macro pins
(about 52) and repair buffers for the nets that leave the channel need
another 5 to 6 rows. The halos take 2 x 10 um. A run that moved every pin-edge
register into 80 um channels after placement overflowed them by 699 in global
routing (run route-1f), since the other cells stayed there too. The channel is
therefore at the plan's upper bound of 100 um, which gives 21 rows. The extra
40 um of block height comes out of the band below the block, whose
south-east part stood empty in run route-2c.

The pin-edge cells are found by query (the drivers of every macro input, the
gates and registers behind every macro output, and the gate that feeds each of
these registers alone) and placed in the channel's middle rows at the x of the
pins that they serve, before global placement. The channel rows are taken
away while the placer runs, so no other cell goes there, and given back for
legalization, repair and the clock tree. Registers of other units that
legalization still puts in a channel are moved to its nearer end.

Loop 1 runs from each bit of the searched identifier (``hdr_sid``) through a
buffer tree to the comparator of every slot, and from every slot's hit back
to each slot's valid and found registers. Its worst path therefore spans
the distance from the identifier's registers to the farthest comparator and
back, and the comparators stand beside their slots' identifier registers,
spread over about 500 um of the band. Loop 1 has slack at placement, so
timing-driven placement gives its nets no weight. In ``rtxq`` a quick
placement without timing or routability first shows where the comparators
fall, and each ``hdr_sid`` register is then held at the middle of the gates
and registers that its bit reaches past its buffers while the timing-driven
placement runs. The hold ends before legalization. ``rtxq48`` meets loop
1's reach without it and keeps the placer's own positions.

Regions
~~~~~~~

The figures are those of the floorplan stage at 32 slots (die 1,946.88 x
1,296.54 um, core 1,926.72 x 1,273.86 um).

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Region
     - Size
     - Contents
   * - Band
     - 1,927 x 589 um below the block's halo
     - Codeword buffers in a column at the west edge from the south (three
       macros 50 um apart), syndrome and Chien logic beside them, the
       key-equation solver fenced from 100 um east of the column, then
       ``dtu_checker``, ``rob_write``, ``slot_table``, ``head_ctrl`` and
       ``req_gen`` beneath the block's pin edges. ``clk``, the ``req_`` pins
       and the test pins enter at the south edge.
   * - West strip
     - about 238 x 665 um beside the block
     - ``apb_regs`` and ``stat_counters`` below the ``apb_`` pins
   * - Buffer block
     - 1,609 x 714.5 um against the north core edge
     - 8 macros in four pairs, with the pin-edge registers in the channels
   * - Release strip
     - 70 x 714.5 um at the east core edge
     - Read-data mux, prefetch FIFO, skid buffer and the ``rel_`` pins

The reach of the loops is now from the band to the lower pairs' pin edges,
at most about 1.2 mm from the west end of the band, inside the 1.7 mm of the
loop budget.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 7.407 ns
     - Core, 135 MHz. Enters at the south edge.
   * - ``pclk``
     - 20 ns
     - APB, 50 MHz, asynchronous to ``clk``. Enters at the north edge.
   * - ``clk``, ``pclk`` in mode ``shift``
     - 40 ns
     - Scan shift at 25 MHz, one clock per domain

The two domains meet only in ``cdc_handshake``, ``sync_2ff`` and the
``reset_view`` that brings the core reset into the APB domain as one
registered level. The
configuration crosses into the core through a request and acknowledge
handshake, and the counters come back through a snapshot handshake. Clock
gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable on
``scan_en``. The clock tree keeps a fanout of at most 8, clock pins included.

The ``clk`` tree has three parts, all fed from the port. The register tree
serves every register outside the pairs' channels, the 45 clock gates
included. The macro branch starts beside its root and reaches each macro's
``A_CLK`` in two levels. Each channel's registers hang on a local tree fed
from the macro branch's leaf of their pair. A tree built over the whole die
ran its branches between the two channels of a column, whose only ways out
are at their ends, and its wires grew to five times their span.

The tree is built in the steps below, in this order. Every step from the
fifth on measures the clock on a global route of every net, with parasitics
estimated from that route. The placement's wire estimate saw 0.02 ns of the
0.26 ns by which the gated registers led the free ones at fast in release
1.1, and the global-route estimate 0.26 to 0.32 ns, so a tree balanced on the
placement's estimate comes out unbalanced once routed.

.. list-table::
   :header-rows: 1
   :widths: 5 47 14 34

   * - Step
     - Action
     - Corner
     - Reason
   * - 1
     - The tree builder builds the register trees of ``clk`` and ``pclk``,
       with the macros and the channel registers taken off the clock.
     - none
     - Structure only. The builder times on the placement's estimate.
   * - 2
     - Builder buffers that the legalizer put in a pair's channel move to
       the middle of their loads, outside every channel and macro.
     - none
     - Their wires leave the channel only at its ends. In release 1.1 the
       east branch lost 0.5 ns at fast on them.
   * - 3
     - The macro branch and the channel trees are built.
     - none
     - Structure only.
   * - 4
     - Clock nets wider than 250 um or with more than 8 loads are split
       into groups with a buffer each, the 45 gate nets among them, and
       every leaf with head control registers keeps two free sinks.
     - none
     - The split takes about 0.3 ns out of a gate branch, so it must come
       before any measurement.
   * - 5
     - Every net is routed globally, and the clock is timed on that route,
       with the wire capacitance 1.12 times nominal at slow and 0.88 times
       at fast, as extraction for sign-off takes it.
     - both
     - The route sees the gate branches and long trunk wires that the
       placement's estimate misses. With nominal capacitance at both
       corners the route read run rel-3's skew at slow 0.06 ns low.
   * - 6
     - Each branch of the register tree whose latest register is early
       gets delay cells ahead of its top cell (a clock gate, a trunk
       buffer or a leaf), until every register meets the latest one. The
       measure is the sum of the arrivals at fast and at slow, and a branch
       within 0.18 ns of the latest in that sum is left alone. Two rounds,
       each routing the changed nets again.
     - both, alike
     - Hold is decided at fast and setup at slow. A delay cell's slow delay
       is 2.3 to 2.4 times its fast one as timed in the tree, while the
       routed branches of release 1.1 ranged from 2.0 to 2.6, so balancing
       one corner alone leaves a spread at the other. Counting fast twice,
       in proportion to the skew limits, ended at 92% of the slow limit
       and 78% of the fast one in run rel-3, so the corners weigh alike.
   * - 7
     - Each channel tree gets delay ahead of its root until its mean
       arrival meets the register tree's.
     - both
     - As step 6.
   * - 8
     - Every macro's clock offset is measured against the mean arrival of
       the registers that drive its inputs. Where it is short of 0.85 ns at
       slow or 0.40 ns at fast, the register tree and every channel tree
       get the same delay ahead of their roots.
     - slow and fast
     - The offset of Macro clock offset is derived per macro at both
       corners, and a delay shared by every register keeps the balance of
       steps 6 and 7.
   * - 9
     - Port registers of ``clk`` are brought to within 0.25 ns of the mean
       arrival at slow, by a buffer on the clock pin or a move to a nearby
       leaf that holds no head control register. Each start register of a
       loop that is not also one of its end registers, and that is clocked
       after the mean of the end registers, moves to a leaf of the same
       clock and gate that is not later, or onto the net above its own
       leaf.
     - slow
     - The port budgets and the port skew limit count from the mean at
       slow. A window of 0.25 ns at slow is about 0.10 ns at fast. The
       loop budget allows 0.120 ns for the clock, and a balanced tree
       leaves a loop's ends up to the skew apart (run rel-3's revision read
       0.186 ns on loop 1).
   * - 10
     - Hold is repaired on the global route, with ``scan_en`` free so that
       shift paths are repaired too. Setup is repaired in the global-route
       stage.
     - fast, slow
     - The placement's estimate would time a clock that was not built,
       and the global route reads data paths about 0.6 ns slower at slow
       than they end up.
   * - 11
     - After detailed routing, with extracted parasitics: where the free
       registers' mean is more than 0.08 ns after the gated ones' at
       either corner, the earliest gates get a delay element on their
       clock pin, each the one of ``sg13g2_dlygate4sd1_1`` to
       ``sg13g2_dlygate4sd3_1`` and ``sg13g2_buf_2`` that, timed in place,
       brings its registers' mean nearest the free mean at slow without
       passing the tree's latest register, until the gap at slow is within
       0.05 ns.
     - slow
     - Step 6 weighs the corners alike, so the extracted wires can leave
       the gated mean apart at one corner: release run rel-7 read 0.125 ns
       at slow and 0.022 ns at fast on its final database, the counters'
       gates 0.17 to 0.20 ns early.
   * - 12
     - After detailed routing, with extracted parasitics: a channel tree
       whose latest register comes after the register tree's latest at
       either corner gets smaller elements in its balancing chain, the
       largest element first, each timed in place, while every macro of
       its pair keeps the planned offset of 0.85 ns at slow and 0.40 ns at
       fast.
     - slow, fast
     - The macro branch's trunk crosses the 40 um gap between the macro
       columns. Where the global route finds the gap full, it takes a
       trunk net round the block, which the clock stage's own route did
       not see, and the macros and channels then come late together.

The tree must reach the figures below, measured by ``make clock-parts`` and
the own target check on the final database with extracted parasitics. The
skew counts the 4,427 register sinks of ``clk`` (register tree, channel trees
and port registers), without the macro branch, whose lead is intended.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Slow
     - Fast
   * - Skew over the register sinks of ``clk``
     - 0.50 ns
     - 0.25 ns
   * - Mean of the gated registers against the mean of the free ones
     - within 0.10 ns
     - within 0.10 ns
   * - Hold delay cells in the final database, outside the clock tree,
       shift repair included
     - at most 290
     -
   * - Macro clock offset, at every macro
     - 0.758 ns (256x64), 0.638 ns (256x16)
     - 0.321 ns
   * - Port registers against the mean arrival
     - 0.5 ns
     - 0.5 ns

The limit of 290 hold delay cells is half of the 587 of release 1.1, of
which 520 served paths whose capture clock was more than 0.1 ns late at
fast. Loop 1 and loop 2 keep their slack and loop 2 its clock cost of Loop
budget, and setup and hold are met at sign-off in both modes. The delay cells of the
tree are ``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd3_1`` and
``sg13g2_buf_2``. Their outputs drive one clock pin each, and they are told
apart from hold delay cells by the clock net that they drive.

The table gives the tree of release 1.1 (run rel-2) and of release 1.2 as
built in run dev-b (a clean build of commit ``8f380f5``), timed with
extracted parasitics (``make clock-parts`` and the sign-off run). The
release run rel-5 rebuilt the same databases (they compare SAME) and read
the same figures. Insertion delays are
min/mean/max in ns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - rel-2, slow
     - rel-2, fast
     - dev-b, slow
     - dev-b, fast
   * - Register tree, free
     - 2.154/2.392/2.939
     - 0.854/0.966/1.246
     - 2.240/2.342/2.546
     - 0.880/0.924/0.994
   * - Register tree, gated
     - 1.525/1.708/2.009
     - 0.639/0.709/0.841
     - 2.156/2.271/2.436
     - 0.881/0.921/0.995
   * - Free mean less gated mean
     - 0.684
     - 0.257
     - 0.072
     - 0.003
   * - Channel trees
     - 2.146/2.205/2.365
     - 0.835/0.859/0.922
     - 2.084/2.214/2.353
     - 0.813/0.868/0.925
   * - Port registers of ``clk``
     - 1.952/2.385/2.481
     - 0.809/0.968/1.031
     - 2.229/2.381/2.423
     - 0.906/0.941/0.959
   * - Macro branch
     - 0.969/1.075/1.292
     - 0.362/0.407/0.502
     - 0.963/1.037/1.260
     - 0.361/0.391/0.485
   * - ``pclk`` tree
     - 0.504/0.514/0.523
     - 0.207/0.217/0.226
     - 0.514/0.526/0.539
     - 0.210/0.222/0.236
   * - Skew over the 4,427 register sinks of ``clk``
     - 1.414
     - 0.607
     - 0.462
     - 0.182
   * - Lowest macro clock offset
     - 1.010
     - 0.421
     - 1.049
     - 0.426
   * - Worst setup and hold slack at sign-off
     - +0.152, +0.094
     - hold +0.042
     - +0.135, +0.054
     - hold +0.032

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - rel-2
     - dev-b
   * - Hold delay cells
     - 587
     - 38
   * - of which gated to free, free to gated
     - 315, 21
     - 4, 19
   * - of which free to free, channel to free or channel
     - 141, 68
     - 0, 0
   * - of which from a port, gated to gated, no path
     - 16, 24, 2
     - 14, 1, 0
   * - Cells driving clock nets (buffers, delay cells, gates)
     - 1,329 (1,284, 0, 45)
     - 1,575 (1,434, 96, 45)
   * - Their area
     - 42,194 um2
     - 44,767 um2
   * - Clock tree power at the ``workload`` activity
     - 14.321 mW
     - 14.388 mW
   * - Total power at the ``workload`` activity (typical)
     - 38.772 mW
     - 38.796 mW
   * - Standard-cell area without fill
     - 658,050 um2
     - 651,658 um2

The balanced tree costs 246 more clock cells (2,573 um2) and 0.07 mW of
clock power, and it saves 549 hold delay cells and 6,392 um2 of standard
cells in all. The block's power rises by 0.02 mW, since the hold cells
removed sat on data paths of low activity while the clock cells added
toggle every cycle. Of the 38 hold cells left, 24 serve register paths of
``clk`` and 14 paths from input ports. The channel trees end 0.10 ns before
the register tree's mean at slow and set the low end of the skew.

Useful skew that the old tree gave by chance went away in one place. The
release block at the east end was clocked up to 0.79 ns after the register
tree's mean at slow in release 1.1, and the paths from the input
``rel_ready`` into ``rel_sid``, ``rel_data`` and ``skid_sid`` lost slack
with it, since their port budget counts from the mean arrival (run rel-3:
``rel_sid[7]`` from +0.437 to +0.183 ns). In dev-b the worst of them,
``rel_ready`` to ``rel_data[24]``, keeps +0.135 ns, which is the block's
worst setup slack. Since release 1.2 the global-route stage repairs them
against one port clock window, which resizes their stem without moving a
register (+0.331 ns in run fix-ab, runs/rtxq_clock_cells_rel_ready.rst).
Run rel-3's worst path
(``delta[193]`` to ``element[13].upper[6]`` in the key equation, +0.084 ns)
lost 0.184 ns against release 1.1, of which 0.160 ns is its data path
(clock-to-output included), 0.015 ns less reconvergence credit and 0.007 ns
its clock skew, so not the clock.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through its own ``reset_sync``. What a
reset of one domain alone does, and each reset's minimum length, are given in
*Receive queue interface* (Resets). After a core reset alone, the core takes
the configuration again as soon as it sees ``CTRL.ENABLE`` at 1 while it holds
no copy, and it takes no bytes until then.

There are two modes, ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1. Every flip-flop is a scan flip-flop. There are seven
chains on ``clk`` and one on ``pclk``, no chain mixes the two domains, and the
chains of one domain are within 10% of each other in length. ``test_mode``
makes the reset synchronizers transparent so that the tester controls the
resets. The macros are not in the chains.

Power and routing
-----------------

Signals are routed on Metal1 to Metal5. The grid is made of Metal1 rails,
horizontal Metal5 stripes and vertical TopMetal1 stripes, and the block's
supply pins are on TopMetal1. TopMetal2 is left to the chip. The Metal5
stripes cross the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``), and their pitch leaves Metal5 tracks for signals over the macros.
``VDD!`` and ``VDDARRAY!`` both connect to ``VDD``. The static drop must stay
within 3% on each rail at the power of the workload run, with the TopMetal1
pins as the sources.

Late change
-----------

The ``rtxq_eco`` revision changes what happens when the head DTU's delay bound
expires while a retransmitted copy with its identifier is arriving. The head
then waits for that copy's verdict instead of being skipped. The arriving
DTU's identifier is held from its search cycle until its verdict is visible,
and it is compared with the current ``HEAD`` in every cycle, the search cycle
included. The skip is blocked while the two match. A head that reaches the
identifier after the search is therefore held too, and so is a skip that would
fall in the search cycle itself.

The ECO relies on ``dtu_checker`` holding ``hdr_sid`` in its register from the
search until the next DTU's header, which comes at least R + 2 cycles after
the verdict, so it needs no copy of the identifier. It adds one flag
flip-flop in ``head_ctrl``, set in the search cycle (``hdr_valid``) and
cleared when the verdict is written (``vrd_valid``), when the table is cleared
and when ENABLE falls. The skip is blocked when ``hdr_valid`` or the flag is 1
and ``hdr_sid`` equals ``HEAD``. The 12-bit compare runs beside the existing
head compares, so loop 2 gains one gate, which the 0.741 ns of slack kept in
loop 2 covers.

As built, the compare is formed a cycle ahead and held in a second flip-flop
(``head_wait``), which gates the skip: on route-3i the compare in the
same cycle took ten gate levels from the head registers to the skip
registers 400 um away, and loop 2 kept only 0.59 ns against 0.741 ns. The
identifier of the next cycle is compared with ``HEAD`` and ``HEAD + 1``, and
the head's advance picks one result at the end (runs/loops.rst,
eco/README.rst).

The layout is prepared for the change from the first placement. A bank of
about 40 spare cells is placed in ``head_ctrl``, centred on the retire and
skip decision registers that the change gates: 8 scan flip-flops and a mix
of NAND2, NOR2, AOI21, MUX2 and inverters with their inputs tied.
The spare flip-flops sit on clock leaves and scan chains from the start. The
clock leaves that serve ``head_ctrl`` keep at least two sinks free under the
fanout limit of 8, and loop 2 keeps at least 10% of the period as slack at
sign-off.

The ECO is a Tcl stage on the routed database of ``rtxq``. It adds or moves at
most 250 cells and leaves the macros, the clock tree and the power grid
unchanged. Its RTL and testbench changes are patches in ``eco/``, which make
applies to a copy, so that the frozen design still rebuilds. The ECO is proved
equivalent to the patched RTL and signed off again with the same limits.

Protocol models
---------------

The ordering and replay rules are the block's main job, so they are
model-checked in Murphi (rumur) before the table and head RTL are written.
``make model`` runs both models outside CI.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - Contents
   * - Messages
     - A transmitter that sends and retransmits DTUs in sequence and gives up
       on DTUs past their bound, a channel that corrupts, drops and delays
       copies, a bridge that may stall, and the receiver's table with three
       slots and identifiers modulo 8. A message that a state does not expect
       is an error.
   * - Pipeline
     - The table logic cycle by cycle: the search, the verdict in the
       following cycle, retire and skip with their same-cycle collisions, the
       record, the drain and the return to the unsynchronized state, with only
       the stalls and bypasses stated in the specification. The ECO's wait is
       an option, so both revisions are checked.

Both check that DTUs are released in order, that only good copies are
released, that a slot holds one identifier and that the head never deadlocks.
They leave out the decoder, the CRC (a verdict is chosen freely as good or
bad), byte timing inside a DTU, the stamp counter (a slot may expire in any
cycle after its allocation), the APB domain and the resets. Each
counterexample becomes a bench test.

Derivative rtxq48
-----------------

``rtxq48`` is the same frozen RTL built at SLOTS = 48 as a cell of its own,
with the defines ``RTXQ_SLOTS=48`` and ``RTXQ48``. It holds 15 macros, the
three 256x16 codeword buffers (236.8 x 118.78 um) and twelve 256x64
reorder-buffer macros (784.48 x 118.78 um). Its ports, registers and cycle
rules are those of ``rtxq``, except that ``req_map`` carries 48 bits. The
clocks, modes, port budgets and the late change apply as they stand above.
The same flow scripts build it, with the derivative's own flow settings for
the outline and the floorplan.

The figures below name the runs that made them, from the table of runs and
the run record *Floorplan of rtxq48 for routing*. Run r48-3d is the current
build. It has been placed, clocked and globally routed, but not routed in
detail, extracted or signed off, so its timing rests on global-route
parasitics. The review of this plan is kept in *Design review* (R5-1 to
R5-9). Each of its faults is settled below or listed under Open points.

Size and outline
~~~~~~~~~~~~~~~~

Runs synth-32 and synth-48 synthesized commit ``b185c1e`` in ORFS with the
flow settings of ``rtxq`` and read each netlist back in OpenROAD as the
floorplan stage counts it.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 32 slots
     - 48 slots
   * - Standard cells read back
     - 38,622 (536,188 um2), synth-32
     - 44,815 (630,408 um2), synth-48
   * - Standard cells without ABC buffers
     - 30,614 (470,946 um2)
     - 35,549 (555,448 um2)
   * - Flip-flops
     - 4,517
     - 5,503
   * - Macros
     - 11 (829,826 um2)
     - 15 (1,202,548 um2)
   * - Placed cells
     - 39,404 (dev-b, routed)
     - 46,832 (r48-3d, after global-route repair)

Like every count in the slot range, both stay above the specification's
31,000 (see Slot count). A hierarchical synthesis in the same runs (Yosys,
``read_slang``, ``synth``, ``dfflibmap`` and ``abc`` on the kit's slow
Liberty) splits the logic cells, macros left out:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells, 32 slots
     - Cells, 48 slots
   * - Reed-Solomon decoder
     - 13,401
     - 13,406
   * - ``slot_table``
     - 7,276
     - 10,355
   * - ``rob_bank``
     - 1,652
     - 2,443
   * - ``req_gen``
     - 301
     - 430
   * - The other units
     - 5,629
     - 5,711
   * - Total (area)
     - 28,259 (482,031 um2)
     - 32,345 (565,748 um2)

``slot_table`` grows by 192 cells for each added slot, the bank by its two
added pairs and ``req_gen`` by the 16 added bits of ``req_map``. The other
units do not depend on the slot count. The logic grows by 14.5% in cells
and 17.4% in area, and the macro area by 45%.

The outline is derived as for ``rtxq``. The cells without ABC buffers and the
macros take 555,448 + 1,202,548 = 1,757,996 um2, which needs a core of
1,757,996 / 0.53 = 3,316,973 um2. With the core margins of ``rtxq``, 392 rows
(1,481.76 um) and 4,664 sites (2,238.72 um) hold that area and bring the die
nearest to 3:2.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Die corners
     - (0, 0) and (2258.88, 1504.44) um, aspect ratio 1.5015
   * - Core corners
     - (10.08, 11.34) and (2248.80, 1493.10) um, 3,317,246 um2
   * - Die area
     - 3,398,349 um2, within the specification's outline goal of
       3,470,000 um2 for the derivative
   * - Utilisation at the floorplan
     - 53.0%

Floorplan of rtxq48
~~~~~~~~~~~~~~~~~~~

The data flow places the pins as for ``rtxq``. In r48-3d the ``dil_`` pins
are on the west edge at y = 499 to 532 um, the ``rel_`` pins on the east edge
at y = 911 to 1,082 um, the ``req_``, test and ``clk`` pins on the south edge
at x = 1,153 to 1,464 um (``clk`` at 1,226 um) and the APB pins on the north
edge at x = 22 to 337 um.

The floorplan script finds the twelve reorder-buffer macros by query, pairs
them by the capture multiplexers that their outputs share, and places three
pairs in each of two columns against the north core edge and the release
strip. These settings differ from those of ``rtxq``:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Setting
     - Value
     - Reason, with the run that decided it
   * - Channel, and the gap between the pairs of a column
     - 80 um (79.96 um on the track grid), 20 um
     - The block is lowered so that the band holds the whole codeword
       column. With 100 um channels and pairs 40 um apart, the column's top
       macro stood 77 um above the band, and the decoder's nets between the
       band and the west strip overflowed over the lowest macros (r48-2,
       1,135 of 2,137). The overflow fell to 78 (r48-3a).
   * - Corridor between the columns
     - 250 um
     - 40 um overflowed by 4,743 (r48-1). A 300 um corridor with a 100 um
       release strip left 32 um between the codeword column and macro 6,
       and decoder nets were routed up to 3.9 mm round them (r48-3b).
   * - Release strip
     - 70 um
     - The placer left a 100 um strip nearly empty (1.1% of its rows in
       r48-3a) and put the read-data multiplexer in the corridor.
   * - Global-route cell for the pin rows
     - 7.2 um
     - A pair or codeword buffer moves by whole tracks until the routing
       cell that holds its pin row reaches two tracks past the macro edge.
       Cells lying wholly inside a macro gave 77 of r48-3a's 78 overflows,
       and r48-3b routed with none after the clock tree.

A pair is 2 x 118.78 + 79.96 = 317.52 um high, and the block is
3 x 317.52 + 2 x 20 = 992.56 um high. As placed in r48-3d it spans y = 499.17
to 1,492.89 um (993.72 um), since the track grid and the pin-row rule move
each pair by whole tracks. It is 2 x 784.48 + 250.40 = 1,819.36 um wide, from
x = 359.04 to 2,178.40 um. The floorplan log gives every macro's box, so you
can check the regions below against any build. The last column but one gives
the share of each region's rows that r48-3d fills at placement and after the
clock tree and the global-route repair.

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 12 34

   * - Region
     - Size (um)
     - Rows (um2)
     - Used
     - Contents in r48-3d
   * - Band
     - 2,238.72 x 477.83 below the block's halo (126 rows)
     - 963,472
     - 44%, 48%
     - Codeword column, key-equation solver in its fence, ``slot_table``,
       ``head_ctrl`` with the spare cells, ``req_gen``
   * - Codeword column
     - 236.8 x 456.88 at the west core edge from the south
     - none
     -
     - Three macros 50 um apart, whose top halo ends 10.7 um below the
       band's top
   * - West strip
     - 348.96 x 1,003.93 beside the block
     - 342,375
     - 35%, 38%
     - Syndrome and Chien logic at its foot around the ``dil_`` pins, then
       ``stat_counters``, ``core_cfg``, ``apb_regs`` and the crossings
       below the ``apb_`` pins
   * - Corridor
     - 250.40 x 993.72 between the columns (230.40 of rows)
     - 224,080
     - 38%, 41%
     - All of ``rob_read``, ``rob_write``, part of ``dtu_checker`` and
       ``core_cfg``, the trunk of the macro branch
   * - Channels
     - 79.96 between the pin edges, 14 or 15 rows each
     - 41,515 to 44,480 each
     - 33 to 36%, 36 to 40%
     - Pin-edge registers and their gates, ties, channel clock trees
   * - Release strip
     - 70.40 x 993.72 at the east core edge (60.40 of rows)
     - 62,019
     - 2%, 2%
     - The ``rel_`` port buffers only

The codeword column stands in the band. The gap of 112.16 um between its
east side and macro 6 (x = 246.88 to 359.04 um) carries the decoder's nets
between the band and the west strip. The key-equation fence is sized on
synthesized area at a density of 0.50 (9,537 instances, 122,875 um2,
x = 356.9 to 871.2 um over the band's height), and r48-3d's placement fills
51% of its rows. The band east of the fence fills 41%.

The queue's logic sits around the foot of the corridor. In r48-3d, 80% of
each unit's registers lie in these boxes (10th to 90th percentile):

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - Unit
     - x (um)
     - y (um)
     - Region
   * - ``slot_table``
     - 968 to 1,895
     - 115 to 448
     - Band, below the corridor and the east column
   * - ``head_ctrl``
     - 1,388 to 1,969
     - 130 to 478
     - Band, below the east column
   * - ``rob_write``
     - 1,250 to 1,360
     - 603 to 743
     - Corridor, beside the lowest channels
   * - ``rob_read``
     - 1,168 to 1,376
     - 629 to 1,276
     - Corridor

Both loops therefore start and end in the band and at the foot of the
corridor. Loop 2's read-slot registers (``read_macro``, ``read_base``) sit at
x = 1,307 to 1,376 um and y = 629 to 709 um, beside the lowest channels.

Channels
^^^^^^^^

Each pair has 151 pin-edge flip-flops (64 capture, 64 data-in, 16 address, 2
enable and 2 write registers, and 3 flags) and 258 gates that feed only
them, at both slot counts. With ``sg13g2_sdfrbpq_1`` that is 3,304 um of row,
or 9 rows at half density. The floorplan gives the tied macro pins one tie
cell for every eight neighbouring pins, 354 in the design, rather than one
for each of their 2,661 pins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure, a channel in r48-3d
     - Value
   * - Rows between the halos (79.96 - 2 x 10 = 59.96 um)
     - 14 or 15, as the row grid falls
   * - Pin-edge flip-flops placed in the channel
     - 148 or 149
   * - Gates, tie cells, and buffers and delay cells, after the repair
     - 237 to 278, 31 to 47, 191 to 298
   * - Channel clock buffers
     - 37 (222 in six channels)
   * - Rows used at placement and after the global-route repair
     - 33 to 36%, 36 to 40%

One hold delay cell for each data-in and address register adds 80 x 4.32 um,
about 3% of a channel's rows. The channel therefore keeps the room that
Macro clock offset asks for.

Vertical routing
^^^^^^^^^^^^^^^^

Nothing is routed over a macro on any signal layer. The SRAM's abstract
blocks Metal3 and leaves no Metal4 track across the macro, and the global
router removes each macro's whole footprint from Metal2 to Metal5. No guide
of r48-3d's global route crosses a macro. A net reaches the middle and upper
pairs vertically through the corridor, the west strip or the release strip,
and horizontally along a channel or through the 20 um between two pairs.

The floorplan makes the vertical tracks (Metal2, Metal4) at 0.48 um and the
horizontal ones (Metal3, Metal5) at 0.42 um, as the global router reports
them (GRT-0088 in r48-3d). The layer adjustments of the flow settings leave
35% of Metal2, 50% of Metal3 and 85% of Metal4 and Metal5.

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 20 30

   * - Passage
     - Width (um)
     - Tracks a layer
     - Left after adjustment
     - Demand
   * - Corridor
     - 250.40
     - 521
     - 182 Metal2, 442 Metal4
     - 97 nets into the channels of both columns (37 shared, 4 a macro, scan
       in and out), the read data of six pairs, and ``rob_read``'s own wiring
   * - West strip
     - 348.96
     - 727
     - 254 Metal2, 617 Metal4
     - Decoder, counters and APB logic
   * - Beside the codeword column
     - 112.16
     - 233
     - 81 Metal2, 198 Metal4
     - The decoder's nets between the band and the west strip (76 of them
       in r48-2)
   * - Release strip
     - 70.40
     - 146
     - 51 Metal2, 124 Metal4
     - The ``rel_`` nets near their pins
   * - A channel, horizontally
     - 79.96
     - 190
     - 95 Metal3, 161 Metal5
     - 64 read-data bits to the corridor and the pin-edge wiring, and in the
       east column the ``rel_`` nets

The corridor holds every channel's near end, so neither column depends on
the router choosing the west strip. r48-3d's global route after the clock
tree had no overflow, with 4.87 m of wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          187435         98567           52.59%             0 /  0 /  0
   Metal3          336147        171069           50.89%             0 /  0 /  0
   Metal4          468854        128170           27.34%             0 /  0 /  0
   Metal5          489765        125169           25.56%             0 /  0 /  0

Read path
^^^^^^^^^

The path from a macro to its capture registers lies inside the pair's
channel, as in ``rtxq``, and kept +2.157 ns of setup slack at slow after the
clock stage of r48-3d. Each capture word then runs along its channel to the
corridor, where the read-data multiplexer, the prefetch FIFO, the skid buffer
and the ``rel_`` output registers sit. The farthest bit, at the west end of
the west column's top pair, travels about 0.8 mm along the channel and up to
0.6 mm in the corridor. With the wire figures of Loop budget, the 6-way
AND-OR, clock-to-Q, setup and uncertainty, that path keeps about 5 ns of the
period (estimate).

Unlike in ``rtxq``, the ``rel_`` registers are not beside their pins. They
lie about 0.9 mm west of them, and their nets run along the east column's
channels and the gaps between its pairs to the port buffers in the release
strip. The path from ``rel_ready`` into the skid buffer read -0.225 ns on the
quick route of r48-3c and was repaired in the global-route stage. The
``rel_`` budgets leave 2.0 ns for buffers and wire (see Port budgets), and
sign-off of the routed design judges them.

Power grid and IR share
~~~~~~~~~~~~~~~~~~~~~~~

The grid of ``rtxq`` is laid by the same script on the larger outline, with
44 ``VDD`` and 45 ``VSS`` TopMetal1 stripes in r48-3d. At the TopMetal1 pitch
of 50.4 um any 55 um of the core holds a stripe of each supply, so the
60.40 um rows of the release strip and the 230.40 um rows of the corridor
meet both supplies. Every macro has supply pins along its width, which the
Metal5 stripes cross every 30 um, so a macro's current runs at most about
25 um on Metal5 before it reaches TopMetal1.

The limit is 3% per rail inside the block, from its TopMetal1 pins, at the
power of the workload run. The drop along the TopMetal1 stripes belongs to
the chip's share. The estimates below scale run dev-b's figures by part
(clock by the register sinks of ``clk``, macros by their count, the rest by
the synthesized logic area). The drop has not been measured on ``rtxq48``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``rtxq``, dev-b
     - ``rtxq48`` (estimate)
   * - Workload power, typical corner
     - 38.80 mW
     - 47 mW (17.6 + 4.6 + 24.7)
   * - Static drop inside the block, ``VDD``
     - 0.099%
     - about 0.1%
   * - Drop along one TopMetal1 stripe (14.4 ohm, 0.89 mA), fed at both
       ends and at the south end only
     - 0.11%, 0.44%
     - 0.13%, 0.53%

Clocks
~~~~~~

The tree of ``rtxq48`` is built by the clock stage of release 1.2 in the ten
steps of Clocks, resets and modes, with settings of its own that shape and
time the register tree since run c48-8 (see Register tree of rtxq48 below).
The figures of this section before that subsection are those of run
r48-3d, whose tree the first routed database (r48-4) carries. In r48-3d the
macro branch has 21 buffers.
Its trunk climbs the middle of the corridor (x = 1,268.7 um) with a row buffer
at each channel row (y = 660, 1,000 and 1,336 um), which drives one pair
buffer in each column at the pair's ``A_CLK`` (x = about 750 and 1,780 um).
The codeword buffers are reached by taps in the gap beside their column
(x = 270 um). Each of the six channel trees serves 148 or 149 registers. The
register tree serves the other 4,523 registers and was balanced on its
global route in two rounds. The offset step then added 0.159 and 0.073 ns at
slow ahead of the eight roots, and the tree ended with 486 delay cells.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure, r48-3d after the clock stage
     - Slow
     - Fast
     - Limit
   * - Skew over the register sinks of ``clk`` (own target check)
     - 0.508 ns
     - 0.318 ns
     - 0.50 ns, 0.25 ns
   * - Register tree after the offset step, min/mean/max (ns)
     - 2.244/2.413/2.572
     - 0.938/1.001/1.080
     -
   * - Macro branch at ``A_CLK``, earliest and latest (ns)
     - 0.939, 1.356
     - 0.366, 0.546
     -
   * - Lowest offset, 256x64 (``g_macro[4]`` and ``[5]``)
     - 1.024 ns
     - 0.403 ns
     - see below
   * - Lowest offset, 256x16 (``buffer[0]``)
     - 1.472 ns
     - 0.620 ns
     - see below
   * - Hold cells added after the clock tree
     - 87
     -
     - 290

Macro clock offset with the derate
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The offsets needed in Macro clock offset derate the register side only. The
register tree and the macro branch share nothing but the ``clk`` port net,
so sign-off also times the macro's clock 5% late. A register clocked at R
then holds a macro pin clocked at M when

.. math::

   0.95\,(R + t_{CQ}) \ge 1.05\,M + t_{hold} + 0.05,
   \quad \text{that is} \quad
   R - M \ge O_{need} + 0.105\,M

where O_need = (t_hold + 0.05) / 0.95 - t_CQ is the offset of that section
(0.758 ns at slow and 0.321 ns at fast for the 256x64, 0.638 and 0.321 ns
for the 256x16). At the 256x64 pair
with the lowest offset in r48-3d (``A_CLK`` at 1.344 ns at slow and
0.541 ns at fast) the need becomes 0.899 and 0.378 ns. Its offsets of 1.024
and 0.403 ns keep 0.125 and 0.025 ns. The codeword buffers need at most
0.781 and 0.378 ns and keep at least 0.25 ns. The timed hold at the macro
inputs, which carries the derate with the actual loads and edges, kept
+0.528 ns at slow and +0.179 ns at fast (``g_macro[5]``, ``A_DIN[29]``).

The offset step aims at 0.85 ns at slow and 0.40 ns at fast. At slow that is
below the derated need of the top pairs, which holds only because the fast
target sets the step. The own target check judges the offsets without the
derate, so sign-off hold at the macro inputs is the binding check.

Register tree of rtxq48
^^^^^^^^^^^^^^^^^^^^^^^

Built by the tree builder alone, the register tree of ``rtxq48`` missed
the skew limits (0.508 ns at slow and 0.318 ns at fast, run r48-3d). Its
upper levels ignore the buffer block, so that 95 of its nets reached over
450 um, some from the west strip to the corridor. The global route takes
such nets round the block or through the passage beside the codeword
column, and each route detours different ones, so a tree balanced on one
route was off by up to 1 ns on the next. The settings of ``rtxq48``
therefore change the tree as follows:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Setting
     - What the clock stage does
   * - ``register_regions 1``
     - Keeps the builder's leaves and builds new upper levels for the band,
       the west strip, the corridor and the release strip, each from its own
       repeated trunk. The west strip is entered beside the codeword column
       and the corridor at the gap. The leaves of clock gates get a tree of
       their own in each part, so that the gated branches need less delay
       elsewhere.
   * - ``clock_net_reach 300.0``
     - Repeats every clock net of ``clk`` whose loads lie further than
       300 um from its driver, outside the macro branch and the loop tree.
   * - ``balance_parasitics placement``
     - Times the tree on the placement's estimate while it is balanced,
       which gives the same figure on every run. Hold is still repaired on
       the global route.
   * - ``balance_rounds 3``, ``balance_fill 1.0``, ``channel_fill 0.5``
     - Three rounds. A chain of the register tree stops short of the
       latest register, and a channel tree's chain ends at the cell nearest
       the register tree's mean.

The registers of both loops outside the slot gates (482) hang on a loop tree
of their own below the band's root, so that the start and end registers of
loop 2 share their clock path down to it. Its clock cost fell from 0.272 ns
(r48-3d) to 0.018 ns (c48-8) against the budget of 0.120 ns.

Run c48-8 (*Clock tree of rtxq48*) gave the following at the clock
stage, on the placement's estimate that the own target check reads, and
2,823 cells on clock nets against 2,164 in run r48-3d:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Slow
     - Fast
   * - Skew over the 5,413 register sinks of ``clk``
     - 0.240 ns
     - 0.127 ns
   * - Same skew on a fresh global route
     - 0.352 ns
     - 0.156 ns
   * - Insertion delay, min/mean/max
     - 2.451/2.557/2.691 ns
     - 1.109/1.152/1.236 ns
   * - Free mean less gated mean
     - 0.010 ns
     - -0.009 ns
   * - Lowest macro clock offset, 256x64 and 256x16
     - 1.223, 1.273 ns
     - 0.527, 0.545 ns
   * - Hold delay cells at the clock stage
     - 17
     -

The tree of c48-8 has not been routed in detail or extracted. On r48-3d's
tree, extraction took the skew from 0.508 to 0.583 ns at slow (r48-4), so
the margin that c48-8 keeps at slow (0.260 ns) is still to be measured on
its own routed database.

Loops
~~~~~

The loops keep the registers and the restructuring of ``rtxq``, and the
restructured table passed the table test at 32, 48 and 52 slots
(*Restructuring of the two single-cycle loops*). At 48 slots each ``hdr_sid``
bit loads 48 compares, the ORs over the slots take 48 inputs, each copy of
``retire`` and ``skip_ready`` serves 12 slots, and the table spreads over
about 930 um of the band.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - r48-3d
     - Placement
     - Clock stage
     - Global route
     - Target
   * - Loop 1, worst setup slack at slow
     - +1.958 ns
     - +1.675 ns
     - +2.050 ns
     - 0.25 ns
   * - Loop 2, worst setup slack at slow
     - +3.128 ns
     - +2.470 ns
     - +2.567 ns
     - 0.741 ns
   * - Loop 2 clock cost
     -
     - 0.272 ns
     -
     - 0.120 ns
   * - Loop 1 wire along its worst path
     -
     - 1,748 um
     -
     - 1,700 um

Both loops keep their slack targets with more than 1.4 ns to spare, so no
further restructuring is planned. Loop 2's launch registers were clocked at
2.671 ns and its capture registers at 2.293 ns, which step 9 of the clock
stage is meant to prevent. The wire figure depends on placement alone and
costs no slack at present.

Scan
~~~~

The chains keep the ports of ``rtxq`` (``scan_in[7:0]``, ``scan_out[7:0]``).
The 5,503 flip-flops of synth-48 and the eight spare flip-flops give 5,413
scan flip-flops on ``clk`` and 98 on ``pclk``. In r48-3d the seven chains
on ``clk`` hold 773 or 774 flip-flops (633 at most in ``rtxq``), and one load
shifts in 31.0 us at 25 MHz.

Open points
~~~~~~~~~~~

These points are open in r48-3d. The clock items are being reworked in the
clock stage, and their figures are given in Clocks and Loops.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Point
     - Judged by
   * - Clock skew (R5-4) and loop 2 clock cost (R5-5), both over their
       limits
     - Own target check of ``rtxq48`` at the clock stage, then sign-off
   * - Macro clock offset with the derate (R5-3), 0.025 ns left at fast
     - Sign-off hold at the macro inputs
   * - Port registers after the offset step (R5-9), which added 0.232 ns
       at slow, and the ``rel_`` registers 0.9 mm from their pins
     - Sign-off port budgets
   * - Loop 1 wire, 1,748 um against the own check's 1,700 um
     - Own target check
   * - Routed timing. A fresh global route of r48-3c's repaired database
       read -0.302 ns of setup at slow and -0.150 ns of hold at fast.
     - Detailed route, extraction and sign-off, not yet run
   * - Static IR drop, estimated only
     - Sign-off IR drop
