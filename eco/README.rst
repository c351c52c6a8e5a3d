ECO revision rtxq_eco
=====================

The revision ``rtxq_eco`` is ``rtxq`` with one functional change: the head
is not skipped while a copy with its identifier is arriving (see *Receive
queue interface*, section "Revision rtxq_eco"). The frozen RTL, testbench and
flow stay as they are. The change is applied to a copy and to the routed
database of ``rtxq``.

How the revision is built
-------------------------

``make signoff-eco`` runs these steps into ``$(RTXQ_ECO_BUILD)``
(``build/rtxq_eco`` unless you set it), starting from
``$(RTXQ_BUILD)/6_final.odb``. Each step has a content stamp under
``$(RTXQ_ECO_BUILD)/stamps``, as the flow's stages do, and the final stage
uses the input list of the flow's own final stage. The views come from the
pattern rules of ``flow/backend.mk``.

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - ``eco-src``
     - Copies ``rtl/`` and ``tb/``, applies ``eco/rtl.patch`` and, where
       present, ``eco/tb.patch``, and writes the revision's ``design.json``
       (``eco/design_json.py``), which points at the patched copy
   * - ``eco-synth``
     - Synthesizes the patched RTL with the settings of ``flow/config.mk``
   * - ``eco_cone.tcl``
     - ``eco/cone.py`` lists the fan-in cones of the new flip-flop and of the
       new nets that carry ``keep``, cut at flip-flops and ports, and the
       flip-flop outputs that the gated nets replace
   * - ``eco``
     - ``eco/eco.tcl`` edits the routed database of ``rtxq``, places the new
       cells and routes the changed nets again
   * - ``eco_1_route.spef``
     - ``flow/scripts/extract.tcl`` on the edited and routed database, in a
       session of its own
   * - ``5_4_repair.odb``
     - ``eco/eco_repair.tcl`` sizes the revision's own cells (new cells and
       spares) with the extracted wires, buffers a new net that misses the
       slew limit, legalizes them with every other cell locked, and routes
       the changed nets again
   * - ``eco-final``, ``eco-views``
     - The flow's own final stage, GDS and views on the revision
   * - checks
     - ``eco/count_cells.sh``, the scan shift simulation, the four-state
       simulation on the revision's ``design.json``, the own targets and
       ``signoff run signoff/rtxq_eco.toml``

The netlist edit
----------------

The patch adds two flip-flops in ``head_ctrl`` and gates the six registered
skip decisions (``skip_ready`` and its five copies) with one of them. The
gated nets carry ``keep``, so synthesis leaves the gate next to the
flip-flops, and the ECO only moves the one functional load of each flip-flop
output to its gated net. Scan inputs and the scan output gates stay on the
flip-flops.

- ``arriving`` is set in the search cycle (``hdr_valid``) and cleared by the
  verdict (``vrd_valid``) and when ENABLE falls, as before.
- ``head_wait`` holds the wait decision, formed a cycle ahead: the identifier
  of the next cycle (``hdr_next_sid``: the arriving identifier in the cycle
  before a header search, else ``hdr_sid``) is compared with ``HEAD`` and
  with ``HEAD + 1``, and the advance of the head picks one of the two results
  at the end. The 12-bit compare is then no part of loop 2, which only gains
  the gate after ``head_wait``. In the cycle after a head load the flip-flop
  compares with the head before the load; no skip can come in that cycle
  (assertion ``no_step_after_load``), so the gate has nothing to hold. The
  assertion ``wait_formed_ahead`` checks ``head_wait`` against the compare of
  ``hdr_sid`` and ``HEAD`` in every other cycle of every bench run.

``dtu_checker`` gives the header search and the identifier of the next cycle
as two new outputs. ``eco/cone.py`` copies their logic from the registers
(the decoder's byte and flags, the byte count, ``sid_high`` and ``hdr_sid``)
and stops at every net that the routed design has under the same name. A
trial that read the D inputs of ``hdr_valid`` and ``hdr_sid`` instead, to
save the copy, missed by 0.21 ns into ``head_wait`` with the extracted
wires: in ``rtxq`` those inputs arrive late (about 7.0 ns at slow, behind a
hold delay cell and the enable's buffer tree), since nothing there needed
them sooner.

The two new flip-flops are spare ``sg13g2_sdfrbpq_1`` cells, which already
sit on clock leaves of ``head_ctrl`` and in scan chains, so neither the clock
tree nor the chains change and the chain file of ``rtxq`` serves the
revision. Each takes the untaken spare whose clock arrival lies nearest
the mean arrival of loop 2's registers (clock wires estimated from the
placement), because ``head_wait`` both closes and launches loop 2. With the
balanced tree of release 1.2 the earliest spare, which the ECO took before,
was captured 0.28 ns before ``skip_ready`` launches and cost loop 2 0.141 ns
of clock (run dev-b). Counted over all 233 registers of loop 2, the mean lies
at 2.405 ns on the estimate and the ECO takes ``spare_sdfrbpq_1_1`` (2.441
ns) for ``head_wait``, which leaves loop 2 no clock cost (run dev-b, eco-5).
The spares keep their instance names, and their output
nets take the registers' names. Logic cells take a spare of the same master
where one is left, and the rest are new cells named ``eco_*``.

A new load joins, of the copies of its signal that can take one more load
(fanout limit 8), the one whose signal would arrive first: its arrival at slow
with the wires estimated from the placement plus 0.6 ns a millimetre to the
new cell. A leaf of a repair buffer tree arrives too late for loop 2, and the
copy of ``cfg_active`` behind the fewest buffers lay 1,000 um from the new
logic. Where every copy is at the fanout limit, a new buffer
(``eco_split_*``) takes the new load and the old load nearest to it. A new
net that synthesis had buffered (the cone leaves buffers out) gets a buffer
(``eco_fanout_*``) for each group of eight loads. The reset pins of the new
flip-flops join the nearest copy of the reset instead, because the root of
the reset tree is far from ``head_ctrl`` and the long wire would miss the
slew limit.

Each new cell takes its place from the drivers of the existing nets that it
reads, the loads that move to a net that it drives, the taken spare
flip-flops and the other new cells on its nets, in twelve passes, and then
twice more with, for each signal that it reads, the copy nearest to the place
of the round before; a spare of its master is taken only within 100 um of
that place. The script splits every new four-input NAND, NOR, AND and OR into
three two-input gates (on route-3i they were too slow at the slow corner when
the compare was still in loop 2), legalizes the new cells and then runs
``repair_timing`` at the slow corner with a margin of 1.4 ns, with
parasitics estimated from the placement, and with every endpoint that no new
cell reaches set false for that session. The cells that repair added or
resized are legalized once more. Every cell and net of the start database is
held with ``dont_touch`` during repair, apart from the nets that the edit
touched and the taken spares, so repair can only size the new cells and
buffer the touched nets (for example the outputs of ``hdr_sid`` that gained
new loads).

``eco/eco_repair.tcl`` then sizes the revision's cells with the extracted
wires (``repair_timing`` with sizing alone: buffering stopped there with
RSZ-0074 on a net of ``rtxq`` that had gained a load, and a pin swap with
ODB-0372 on an input held with ``dont_touch``), buffers each of the
revision's nets over 85% of the slew limit (the share that the routed repair
of ``rtxq`` uses, since the reroute loads them further), and repairs hold.

Only new and resized cells move. The script removes the fillers within 12 um
of each new cell, legalizes the new cells with every other cell locked, fills
the rows again, takes the wires off every net whose pins changed and routes them
incrementally. Tie cells of the taken spares are removed once nothing reads
them. Cells that drive a clock net stay even without loads, so that the clock
tree is the one built for ``rtxq``.

Limits of the ECO
-----------------

``eco/count_cells.sh`` compares the two databases. It counts cells added,
moved or resized (fillers left out), fails above 250, and fails when any
shape of a supply net differs. To see it fail, give it a database with more
changes, or lower ``cell_limit``. The sign-off configuration plants the
second case as the fault ``eco_cell_limit``.

A taken spare that repair sizes up moves in legalization, so the ``[frozen]``
table of ``signoff/rtxq_eco.toml`` lists the spare logic cells beside the
tie cells.

Known misses
------------

Sizing does not close the compare. On route-3i the revision keeps loop 1
(+0.694 ns) but loop 2 keeps +0.590 ns against 0.741 ns, and both loops'
worst paths reach about 1,760 um against 1,700 um: the compare takes ten gate
levels and runs from the head registers to the skip registers about 400 um
away. The placement estimate read loop 2 about 0.7 ns better than the
extracted wires, which is why the repair on extracted wires exists. Read the
loop figures in the final stage's summary (``6_final_summary.txt``) and in
the own targets table.
