Restructuring of the two single-cycle loops
===========================================

Loop 1 runs from the searched identifier (``hdr_sid``) through the compares
with every slot, the window test and the allocation back into the table. Loop
2 runs from ``HEAD`` and the table through the retire and skip decision back
to ``HEAD``, the valid bits and the read-slot registers. Both must close in
one cycle of 7.407 ns without a cycle added at any port. This record gives
what was changed in the queue (``slot_table``, ``head_ctrl``, ``rob_read``,
``rob_write``, ``rob_bank`` and ``time_base``), why, and the slack before and
after.

The first placement showed both loops about 12 ns short and a worst path of
-16 ns from the write packer through the buffer's write-wins test into the
retire decision:

.. code-block:: text

   WNS -16.056 ns
   loop 1 worst slack -12.142 ns, u_dtu_checker.hdr_sid[8]$_DFFE_PN0P_/Q to u_rtxq_queue.u_slot_table.g_slot[19].sid[4]$_DFFE_PN0P_/D
   loop 2 worst slack -12.009 ns, u_rtxq_queue.u_head_ctrl.head[3]$_DFFE_PN0P_/Q to u_rtxq_queue.u_rob_read.read_slot[46]$_DFFE_PN0P_/D
   -16.056  u_rtxq_queue.u_rob_write.byte_valid$_DFF_PN0_/Q  ->  u_rtxq_queue.u_slot_table.reading_slot[46]$_DFFE_PN0P_/D

Each path was long for the same two reasons. A decision of one or two gates
fed a net that reached every slot, and several such nets followed one another
(``hdr_sid``, the hit of each slot, the allocation, the write select, then
``retire``, ``head_advance`` and the verdict's free). Each of them was built as
a tree of ``sg13g2_buf_1`` at about 0.5 ns a level. The cure was to move every
wide OR and every subtract out of the loops into the cycle before or after,
where only flip-flops feed them, and to give each region of the table its own
copy of the decision.

Restructurings
--------------

The port behaviour is unchanged by every step. The queue's table test
compares the table, ``HEAD``, the record, the events and the release start
with a cycle model in every cycle. It passed after each step, and for the
final revision at 32, 48 and 52 slots. The testbench passes on the final
revision at 32 slots.

1. **Head compares in flip-flops.** Each slot keeps its compare with
   ``HEAD``, ``HEAD + 1`` and ``HEAD + 2`` as three flip-flops, which shift
   when the head steps. Only the last one needs a compare (with ``HEAD + 3``),
   and it feeds a flip-flop, not the decision. The releasable and next
   slots are then one gate from flip-flops.
2. **Write strobe and buffer conflict a cycle ahead.** ``rob_write`` forms
   the per-macro write strobe one cycle early from the checker's payload
   flags, and ``rob_read`` registers whether the next cycle's read meets a
   write. This removed the -16 ns path. The macro and quarter of a DTU that
   starts are found from both candidate slots before the decision, so that
   ``retire`` only selects between them.
3. **Search decided in the next cycle.** In the search cycle only the
   compares (``found``, ``found_open``), the offset ``hdr_sid - HEAD`` and the
   overwrite's valid bit are registered. The OR over the slots, the window
   tests, the allocation and the search's counter events are formed from
   these flip-flops in the next cycle. Until its valid bit is written, an
   allocated slot counts as valid through ``pending``. Its identifier, stamp
   and good bit are written in that cycle too, from ``dtu_sid`` and
   ``dtu_stamp``, which halves the load on ``hdr_sid``. The next search is
   at least 16 cycles away.
4. **Head summaries in flip-flops.** ``releasable``, ``next_releasable``,
   ``held_any`` and ``expired_good`` are registered. Each is formed from the
   current flip-flops with ``retire``, the step and the verdict as late
   selects. Assertions check each against the OR it stands for in every
   cycle.
5. **Retire and skip as flip-flops.** Both decisions are formed a cycle ahead
   from the next state of their inputs (``done_next``, ``busy_next``,
   ``skip_next``) and held in six copies: one for ``HEAD`` and the read start,
   one for the table's own state, and one for each quarter of the slots.
   ``cfg_active`` is applied after the flip-flops. The read-issue flip-flops
   that give ``rls_done`` are kept apart from those that drive the macro pins.
   All copies carry ``keep``, since Yosys merges equal flip-flops and keeps
   only the marked one (the first attempt marked only one copy and lost the
   other).
6. **Offsets and ages from flip-flops.** The DTU's and the record's offsets
   from ``HEAD`` are flip-flops that step with the head, so the verdict's
   window test compares a flip-flop with constants. The expiry check samples
   the slot's stamp two cycles ahead and compares its age one cycle ahead,
   for the stamp as it is and as it would be after a step
   (``stamp_stepped``), with the last search's stamp standing in where that
   search wrote the slot after the sample. The record's age is compared the
   same way.
7. **Write strobe last.** The buffer conflict of the next cycle is the
   overlap of the written macro with the read's macro, formed from
   flip-flops, gated last by ``write_next``, the checker's payload flag. It
   was the worst path into the retire flip-flops at 32 slots.

Results
-------

The flow through placement (``make place``) changed while the work went on.
Until the setup repair was added to it, it repaired only slew, capacitance and
fanout, so a net of 48 loads cost three levels of ``sg13g2_buf_1``. Figures
from that flow move by up to 2 ns between runs of nearly the same logic, but
they show where the loops stood. Loop 1 is the worst path from ``hdr_sid`` to
any queue register, and loop 2 the worst path that passes through the retire
or skip decision or ends at ``HEAD``, a valid bit, a slot compare, a read-slot
register or a decision flip-flop. The first row is the flow's own loop report,
the others come from the same flow run on each revision in between, in a
separate build directory. A row is named by the last step that the revision
holds in full. All rows are at 48 slots.

.. list-table:: Repair of slew, capacitance and fanout only
   :header-rows: 1

   * - Revision
     - Loop 1 (ns)
     - Loop 2 (ns)
     - Worst loop 2 path
   * - First placement
     - -12.142
     - -12.009
     - ``head`` to ``read_slot``
   * - After steps 1 and 2
     - -6.557
     - -5.791
     - ``blocked`` to ``slot_at_head``
   * - After step 3, first part (late identifier write and allocation)
     - -3.111
     - -3.656
     - ``good`` through the skip to ``slot_at_head``
   * - After step 3 and step 4
     - -1.885
     - -5.378
     - ``done_ready`` to ``head_plus_one``, the copies merged by synthesis
   * - After step 5
     - -0.868
     - -6.024
     - the expiry check into the skip flip-flops
   * - After step 6, first part (expiry stamp a cycle ahead)
     - -2.338
     - -5.324
     - ``dtu_sid`` through the verdict's window test to a valid bit
   * - After step 6
     - -1.747
     - -2.791
     - ``dtu_sid`` through the fill compares to ``slot_at_head``

With the setup repair in the flow (``repair_timing`` after ``repair_design``,
as in the placement records), the loops close with margin. Loop 2 here is
worst into the decision flip-flops, which the flow's own loop report does not
list yet. It was timed on the same placed database, and the flow's own
figure is given in parentheses.

.. list-table:: With setup repair
   :header-rows: 1

   * - Revision and source
     - Slots
     - Loop 1 (ns)
     - Loop 2 (ns)
     - Worst queue unit (ns)
     - WNS (ns)
   * - After step 6, before the search offset of step 3 and step 7, the
       flow's own reports (run place-04a)
     - 48
     - 2.304
     - (1.581)
     - 0.397, ``rob_bank``
     - -0.000
   * - Before step 7, the flow's own reports (run place-04b)
     - 32
     - 2.217
     - 0.708 (2.653)
     - 0.006, ``rob_read``
     - -0.161
   * - Final, the flow's own reports (run place-04d)
     - 32
     - 2.533
     - 1.422 (3.132)
     - 0.555, ``rob_read``
     - 0.255

The worst ``rob_read`` path is the bridge's ``rel_ready`` into the skid
buffer, and the worst ``rob_bank`` path the macro output into its capture
register, neither of them a loop. In the final placement the table's worst
path is 0.632 ns (the record's age compare) and ``head_ctrl``'s is 1.422 ns.
The design's WNS there is the counters' (0.255 ns).

Registers of the loops
----------------------

For the flow's loop report the loops now have these registers:

.. list-table::
   :header-rows: 1

   * - Loop
     - Start
     - End
   * - 1
     - ``u_dtu_checker.hdr_sid``
     - ``u_slot_table`` (``found``, ``found_open``, ``valid_bit``,
       ``slot_expired``, ``search_offset``)
   * - 2
     - ``u_head_ctrl`` (``retire*``, ``skip_ready*``, ``head*``),
       ``u_slot_table`` (``slot_at_*``, ``releasable``, ``next_releasable``,
       ``held_any``, ``expired_good``, ``dtu_offset``) and ``u_rob_read``
       (``done_*``)
     - The same, and ``u_slot_table.valid_bit``, ``u_rob_read.read_macro``
       and ``u_rob_read.read_base``

What was not checked
--------------------

Only placement was run. The loops were not timed after clock tree synthesis
or routing, at the fast corner, or in the shift mode. The plan keeps 10% of
the period (0.74 ns) of loop 2 as slack at sign-off for the ECO. The final
placement has 1.422 ns, but the revision before step 7 had only 0.708 ns, so
this margin is to be checked again after routing.

Loops on the routed database
----------------------------

The own target check times both loops on the final database at the slow
corner with the sign-off extraction (capacitance x 1.12) and propagated
clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Loop 1 slack (at least 0.25 ns)
     - Loop 2 slack (at least 0.741 ns)
     - Loop 2 clock cost (at most 0.120 ns)
   * - route-2c (rtxq)
     - +1.032 ns
     - +2.436 ns
     - 0.207 ns
   * - route-3a (rtxq)
     - +1.462 ns
     - +2.142 ns
     - 0.108 ns
   * - route-3b (rtxq)
     - +1.031 ns
     - +2.203 ns
     - 0.123 ns
   * - route-3i (rtxq, run of record)
     - +1.402 ns
     - +2.175 ns
     - 0.090 ns
   * - ECO on route-3i (rtxq_eco), before the repair on extracted wires
     - not measured
     - +0.392 ns (worst path from a new cell)
     - not measured
   * - ECO on route-3i (rtxq_eco), run of record
     - +0.694 ns
     - +0.590 ns
     - 0.266 ns
   * - ECO run 5 on route-2c (rtxq_eco)
     - -0.054 ns
     - -0.343 ns
     - not measured
   * - ECO eco-5c on route-3i (rtxq_eco), wait formed a cycle ahead
     - +1.322 ns
     - +0.916 ns
     - 0.000 ns

The revision rtxq_eco adds a 12-bit compare of the arriving identifier with
``HEAD`` to loop 2 and to the skip decision. On route-2c's database the new
gates were placed near the spare cells by ``head_ctrl`` and reached the
identifier and the head registers over long wires, so both loops missed.
On route-3i the ECO stage places each new cell from the drivers that it
reads, the loads that move to its nets and the other new cells, takes a spare
only within 100 um of that place, sizes the new logic for its own paths, and
then sizes it again with extracted wires (eco/eco_repair.tcl). Loop 1 keeps
its 0.25 ns; loop 2 still misses 0.741 ns. The compare takes ten gate levels
from synthesis (inverter and two NOR2 a bit, then the split NAND4/NOR4 tree
and the gate with the skip register), about 1.9 ns at slow, and sizing
alone does not take it below that. Next step: a shallower compare (one XOR
level and a three-level tree) or a compare registered a cycle ahead against
HEAD and HEAD + 1.

The wait formed a cycle ahead (eco-5c)
--------------------------------------

The revision now holds the wait decision in a flip-flop (``head_wait``, a
spare on a leaf at 2.33 ns at slow) and forms it from the identifier of the
next cycle, compared with ``HEAD`` and ``HEAD + 1``; the head's advance picks
one result at the end. Loop 2 then carries one gate after ``head_wait``
instead of the compare. The own target check adds the spare flip-flops of
head control at both ends of loop 2, so ``head_wait`` is timed as a loop
register. Its worst path in eco-5c runs from ``head_wait`` through the
advance back into its own D input (+0.916 ns, no clock cost, reach 1,620 um);
loop 1's worst path is rtxq's own again (``hdr_sid`` to a table register,
+1.322 ns, reach 1,556 um). The first try, which read the D inputs of
``hdr_sid`` as they are, missed by 0.214 ns into ``head_wait`` on the
extracted wires (eco-5a): those inputs arrive at about 7.0 ns at slow in
``rtxq``. Copying their logic from the registers gave +0.152 ns there before
the repair on extracted wires.


Loop 1's reach (rel-11, rel-12)
-------------------------------

Release 1.5 (run rel-10) missed loop 1's reach on ``rtxq`` and ``rtxq_eco``:

.. code-block:: text

   worst path u_dtu_checker.hdr_sid[1]$_DFFE_PN0P_/Q to u_rtxq_queue.u_slot_table.valid_bit[16]$_DFFE_PN0P_/D
   loop 1 worst setup slack at slow                     0.982 ns                   >= 0.250         PASS
   loop 1 reach along the worst path                    1795.685 um                <= 1700.000      FAIL

Each bit of ``hdr_sid`` reaches the comparator of every slot through a
buffer tree, and the hit of every slot returns to each slot's valid and
found registers, so the loop's wire runs from the register out to the
farthest comparator and back. The comparators stand beside their slots'
identifier registers, which rel-10 spread over x = 1,410 to 1,919 um of the
band, while the 12 ``hdr_sid`` registers stood beside the DTU checker at
about x = 1,156 um. Loop 1 has slack at placement, so timing-driven
placement gave its nets no weight. Of the 109 loop 1 endpoints, 17 had a
worst path over 1,700 um at 3_place (placement estimate), so the target was
missed by the layout as a whole, not by one path.

Global placement now runs a quick placement first (no timing, no
routability), holds each ``hdr_sid`` register at the middle of the 33 to 39
gates and registers that its bit reaches past its buffers, and runs the
timing-driven placement from there. The hold ends before legalization.
``rtxq48`` meets its reach without it and keeps its layout.

.. list-table:: Trials from rel-10's 2_4_pdn, worst paths of the loop 1 endpoints at 3_place
   :header-rows: 1

   * - Run
     - Change
     - Longest (um)
     - Over 1,700 um
     - WNS at placement (ns)
   * - rel-10
     - none
     - 2,058
     - 17 of 109
     - 0.168
   * - loop1-a
     - ``odb`` net weights 4 and 12 on the 1,060 loop nets
     - 2,058
     - 17 of 109
     - 0.168
   * - loop1-b
     - placement-time max delay of 4.0 ns on loop 1
     - 1,633
     - 0 of 113
     - 0.007
   * - loop1-e1
     - registers moved after placement, no new placement
     - not measured
     - not measured
     - 0.168
   * - loop1-e2
     - quick placement, then the registers held (taken)
     - 1,115
     - 0 of 112
     - 0.141

The net weights left the placement unchanged, so the placer does not read
them. Incremental global placement skips a fully placed design
(GPL-0156), so in loop1-e1 the buffer trees stayed where they were. The
max delay of loop1-b took weight from the design's other critical nets.

The new layout showed a weakness of the clock tree. In rel-11 (a clean
``make signoff`` of the placement change alone) loop 1 passed, but clk skew
failed at 0.734 ns at slow and 0.310 ns at fast, with every channel register
0.3 to 0.5 ns after the register tree. The trunk net of the macro branch
into the lower row, 325 um between its pins, was routed 1,983 um round the
west end of the block, because the gap between the macro columns was full
(74 Metal4 nets against 65 in rel-10). The clock stage balanced on its own
global route, with the placement's layer adjustments, where the trunk went
straight. The global route of rel-11's 4_cts with the global-route stage's
adjustments reproduced the detour, and with the clock stage's adjustments
it did not. The routed repair now shortens the balancing chains of channel
trees that end after the register tree (*Receive queue plan*, clock step
12). Run chan-1 redid the repair and final stages on rel-11's 5_2_route:

.. code-block:: text

   channel clkbuf_channel_0_root: 150 sinks, latest +0.350 ns at slow and +0.152 ns at fast against the register tree, macro offset 1.432 and 0.590 ns
     clkdly_balance_286 from sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1: latest -0.021 ns at slow and -0.013 ns at fast, macro offset 1.061 and 0.425 ns

and the own targets passed, 0 of 48 failing (clk skew 0.413 and 0.163 ns).

On the routed design, with the sign-off extraction:

.. list-table:: Loop 1 and the clock tree, rel-10 against rel-12
   :header-rows: 1

   * - Figure
     - rel-10
     - rel-12
   * - ``rtxq`` loop 1 slack (at least 0.25 ns)
     - +0.982 ns
     - +1.726 ns
   * - ``rtxq`` loop 1 reach (at most 1,700 um)
     - 1,796 um
     - 966 um
   * - ``rtxq`` loop 1 clock cost (at most 0.120 ns)
     - 0.119 ns
     - -0.128 ns
   * - ``rtxq`` loop 2 slack, clock cost, reach
     - +2.522 ns, 0.120 ns, 674 um
     - +2.574 ns, 0.086 ns, 933 um
   * - ``rtxq_eco`` loop 1 slack, reach
     - +0.835 ns, 1,796 um
     - +1.709 ns, 915 um
   * - ``rtxq_eco`` loop 2 slack, clock cost, reach
     - +2.080 ns, 0.009 ns, 1,512 um
     - +2.088 ns, 0.085 ns, 965 um
   * - clk skew at slow and fast (``rtxq``)
     - 0.415 and 0.226 ns
     - 0.413 and 0.163 ns
   * - Own targets failing (``rtxq``, ``rtxq_eco``)
     - 1 of 48, 1 of 48
     - 0 of 48, 0 of 48

Not checked: the hold of loop 1's start registers was tried on the one
netlist and floorplan of ``rtxq``, and the channel step on rel-11's routed
database and in rel-12, not on other layouts. ``rtxq48``'s loop 1 reach (1,456 um) meets its target with
the placer's own positions, and the hold was not tried there.
