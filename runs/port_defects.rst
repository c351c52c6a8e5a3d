Mends at the ports and the runs that followed
=============================================

Four defects at the ports were shown by tests against *Receive queue
interface* on the RTL of release 1.2: a DTU released twice when ENABLE
toggled during its release, no skip of a missing head for a bound near
0xFFFF, ``STATUS`` reading ACTIVE with CORE_RESET after ``rst_n`` fell, and
the core reset taken as data by several APB flip-flops at one edge. The RTL
mends are in commit ``a0e3928``, each with a testbench case or, for the
reset race, the structural check ``tests/reset_data``, all seen to fail on
the RTL of release 1.2. The runs below rebuilt ``rtxq`` and ``rtxq48`` on
the mended RTL. None of them is a release run.

RTL
---

- ``head_ctrl``: ``retire_next`` also fires when the configuration load
  (known a cycle ahead as ``cfg_load_next``) meets a read under way, so the
  load cycle retires the DTU and ``HEAD`` passes it. The read goes on from
  its reserved slot as before.
- ``slot_table``: each slot keeps the top bit of its age from its last
  check (``slot_old``), and the check counts an age that has wrapped since
  then as aged. An age stays in the upper half for 32,768 ticks, far longer
  than a pass of the check, so the bit is seen before any wrap.
- ``reset_view`` (new wrapper) replaces the pclk reset synchronizer that
  fed ``core_in_reset``: ``rst_n`` clears only its first stage, and its
  second stage, on the APB reset, is the one flip-flop that the APB logic
  reads. ``STATUS.ACTIVE`` is held at 0 while it shows the reset, and a
  STATUS read that ends in that time returns 0b10.
- ``stat_counters``: the counter snapshot has no reset.

Synthesis gave 38,765 cells (38,622 at release 1.2).

``tests/reset_data`` on the RTL of release 1.2 and on the mended RTL:

.. code-block:: text

   reset_data: u_apb_regs.read_data (32 of 32 bits) takes u_core_reset_apb.stage2, u_stat_counters.counter_snapshot
   reset_data: u_apb_regs.response_ready (1 of 1 bit) takes u_core_reset_apb.stage2
   reset_data: 5 registers (39 bits) on pclk take an assertion of rst_n as data
   reset_data: FAIL

   reset_data: 98 pclk register bits outside the rst_n reset checked, 3 of them first stages
   reset_data: 0 registers (0 bits) on pclk take an assertion of rst_n as data
   reset_data: PASS

Run dev-c: the flow of 1.2's open items on the mended RTL
---------------------------------------------------------

The hold repair after the tree stopped after 20 minutes with GRT-0232: the
estimate's global route kept 17 overflows, most in the gcell row over the
top codeword buffer's pin row. The incremental route there now allows
congestion (``post_cts.tcl``). The global-route stage then left 16
overflows after 40 rounds, all in the crossing between the top codeword
buffer and the west reorder column, which carries the decoder's nets to
the key-equation fence (one track over in each gcell). On the same
``4_cts`` database, Metal2 0.6 and Metal3 0.4 (from 0.65 and 0.5) routed
with no overflow in 13 rounds, and Metal3 0.45 alone left 5. The global
route of the placed design now takes those values; placement and the clock
stage keep theirs.

.. list-table::
   :header-rows: 1

   * - Global route of 4_cts
     - Overflow after 40 rounds
   * - Metal2 0.65, Metal3 0.5 (the estimates' values)
     - 16
   * - Metal2 0.65, Metal3 0.45
     - 5
   * - Metal2 0.6, Metal3 0.4
     - 0 (after 13 rounds)

Routed and signed off, ``rtxq`` then missed two own targets and one
sign-off check. The release port's registers came 0.35 to 0.58 ns before
the mean clock arrival after routing (the clock stage had them within
0.25 ns on its estimate), and the routed repair's one ``sg13g2_buf_2`` a
round left them 0.38 ns early: clk skew 0.569 ns at slow and 0.278 ns at
fast, and worst setup +0.014 ns from ``rel_ready``. Nine pins were over the
slew limit, all on one ``sg13g2_buf_1`` net of about 500 um into a pair
channel, which the last repair round's antenna diodes had pushed to
1.484 ns. ``rtxq48`` on the same RTL (its global route still with the old
values) missed the loop 1 clock cost (0.164 ns) and loop 2's reach
(1,734 um), and 32 pins were over the slew limit.

Run dev-d: delay elements for early port registers, slew margin
--------------------------------------------------------------

An early port register now gets the delay element (three delay gates or
``sg13g2_buf_2``) that brings it nearest the mean, and the routed repair
strengthens nets from 85% of the slew limit. dev-d repeated dev-c from its
``5_2_route`` with these scripts (the earlier stages do not call either).

.. list-table::
   :header-rows: 1

   * - rtxq
     - dev-c
     - dev-d
   * - Port registers outside 0.25 ns of the mean, before the second repair round
     - 86
     - 0
   * - clk skew, slow and fast
     - 0.569, 0.278 ns
     - 0.381, 0.195 ns
   * - Gated less free register mean, slow and fast
     - n/a
     - 0.006, 0.043 ns
   * - Hold delay cells
     - n/a
     - 163 (limit 290)
   * - Own targets failing
     - 2 of 48
     - 0 of 48
   * - Pins over the slew limit at sign-off
     - 9
     - 0
   * - Worst setup at slow, worst hold at fast
     - +0.014, +0.019 ns
     - +0.056, +0.019 ns
   * - Power at the workload activity, of it the clock tree
     - 40.38, 15.63 mW
     - 40.29, 15.53 mW

Sign-off of dev-d passed every physical and timing check. Its bench,
coverage, mutants and gatesim checks failed on the ``sync`` run, whose own
model of the head still held the old rule for the reserved read
(``req_base 2656 is beyond the last releasable DTU 2655``); the testbench
cases of the mends bring that model to the new rule.

The ECO
-------

``make signoff-eco`` on dev-c's ``rtxq`` (run eco-6) added 169 cells and
missed loop 2's reach (1,874 um, from ``spare_sdfrbpq_1_4``, start and end
registers 310 um apart) besides the inherited clock skew. On dev-d's
``rtxq`` (run eco-7) it added 167 cells (limit 250) with the supply shapes
unchanged, and missed only loop 2's reach, by 3 um:

.. code-block:: text

   worst path u_rtxq_queue.u_head_ctrl.skip_ready_copy[4]$_DFF_PN0_/Q to u_rtxq_queue.u_slot_table.next_releasable$_DFF_PN0_/D
   loop 2 worst setup slack at slow                     1.464 ns                   >= 0.741         PASS
   loop 2 clock cost at slow                            -0.010 ns                  <= 0.120         PASS
   loop 2 reach along the worst path                    1702.972 um                <= 1700.000      FAIL

At the time the cause in the revision was not analysed. Release run rel-7
found it: the taken wait register stood in the spare bank, 450 um from the
skip gates, and a path through it of the same slack reached 1,874 um. The
bank is now centred on the retire and skip registers (runs/release.rst,
Release 1.3).

What was not run
----------------

No release run was made on these commits. dev-c and dev-d refreshed the
stamps of unchanged stages by hand where only later stages read the
changed scripts. ``rtxq48`` was not rebuilt with the scripts of dev-d. The
release runs rel-7 and rel-8 that followed are recorded in runs/release.rst
(Release 1.3).
