Protocol and reference models
=============================

The ordering and replay rules of the queue are checked in two Murphi models
before the table and head RTL exist, and a cycle-accurate Python model gives
the testbench its expected results. Everything here follows the interface
specification (Receive queue interface), sections DTU verdict and the status
table, Request port and Release port. Where that text left a choice open, the
choice made is listed under Decisions below.

Message model
-------------

``model/message.m`` has three actors. The far end sends DTUs in sequence,
retransmits any DTU that it still holds and gives up the oldest one at any
time. The line is a FIFO of copies that can drop a copy, and a copy can arrive
corrupted, in which case its CRC fails and its header can read as any
identifier. The receiver has the status table with three slots, identifiers
modulo 8 and a window of 3, the record of a DTU dropped beyond the window,
the drain and the resynchronization, and starts unsynchronized with ``HEAD``
at 0. A release starts when the head is releasable and ends at its last buffer
read, which waits for as long as the bridge stalls.

Each copy carries its true sequence number as ghost data, which only the checks
read. A slot expires only after the far end has given up its DTU, since the
slot's stamp is no earlier than the DTU's first transmission and both ends use
the same bound. Copies already on the line can still arrive after that, which
is the case that the ``rtxq_eco`` revision handles.

A message that a state does not expect stops the model with an error: a search
while slot 0 is busy and the queue is unsynchronized, an identifier held by two
slots, no free slot for an identifier in the window, a verdict for a slot that
holds another identifier, an unsynchronized verdict outside slot 0, and a slot
that changes while it is read. A header never arrives before the verdict of
the DTU ahead of it, because the specification puts the next search at least
R + 2 cycles after that verdict.

Pipeline model
--------------

``model/pipeline.m`` runs the table logic one clock cycle per rule. Each cycle
takes a header search, a verdict, the last buffer read of the DTU under
release, and whether the scanned slot's bound or the record's bound has
passed. Every decision reads the registers as they stood at the start of the
cycle, and every write lands at its end. It contains the three slots, the
head, the record, the DTU between its search and its verdict, the release in
progress and the round-robin expiry scan. The only stall is the last buffer
read, which can come any number of cycles after the release starts, and there
is no bypass. The search sees the table at the start of its cycle, and a
verdict written in cycle L + 1 is seen from L + 2.

The cycle follows the verdict precedence list and the table of meeting
requests. A retire or skip that frees a slot wins over its verdict. The
late-verdict test uses the head after the cycle's retire or skip. A search of
the skipped identifier writes its slot, which is then behind the head until
its verdict frees it.

Both models have a constant ``ECO``. When it is true, the identifier of an
arriving DTU is compared with the head from its search cycle until its verdict
is visible, and the skip is held while they match.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - DTUs are released in order
     - Every release carries the sequence number after the last one released
     - Only the head is released, and every valid slot lies in the window
       except a pending DTU's own slot
   * - Only good copies are released
     - The released copy arrived intact and is the head's DTU
     - The slot under release is valid, good and holds the head
   * - A slot holds one identifier
     - No two valid slots hold one identifier
     - Same
   * - The head never deadlocks
     - From every state the head can catch up with the far end
     - From every state the head can advance
   * - The head waits for an arriving copy (``ECO`` only)
     - The head is never skipped while an intact copy of it is between its
       search and its verdict
     - 

The liveness properties are checked in full, as rumur's ``liveness``: from
every reachable state a state that satisfies them can be reached.

Running the models
------------------

``make model`` builds each model with rumur, compiles the verifier with
``cc -O2 -mcx16`` and runs it with two threads. The Debian package ``rumur``
must be installed, and the target stops with a message when it is not. The
target runs six variants, which ``model/model.mk`` derives from the two files
by changing constants. ``message_wide`` has identifiers modulo 12 and a far end
that reaches 5 sequence numbers ahead, with one copy on the line.

.. list-table::
   :header-rows: 1

   * - Variant
     - States
     - Time
     - Result
   * - ``message``
     - 2,360,104
     - 55 s
     - No error
   * - ``message_eco``
     - 2,304,583
     - 53 s
     - No error
   * - ``message_wide``
     - 2,332,258
     - 52 s
     - No error
   * - ``message_wide_eco``
     - 2,292,760
     - 50 s
     - No error
   * - ``pipeline``
     - 53,540
     - 5 s
     - No error
   * - ``pipeline_eco``
     - 52,644
     - 5 s
     - No error

The state is stored with the identifiers turned so that one reference is 0
(the far end's next identifier, or the head in the pipeline model), and the
sequence numbers moved so that the oldest in use is 0. The rules do not change
under either move, but the traces show the turned identifiers.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Sizes. Three slots and 8 identifiers leave one identifier beyond the window,
  so the far end sends a new DTU only while it stays fewer than 4 sequence
  numbers after the oldest DTU in use, and it is never half the identifiers
  ahead of the head. The wide variant allows 5 with 12 identifiers, and keeps
  one copy on the line to stay under five minutes.
- Time. Bounds pass at any time after the far end has given the DTU up, and
  the decoder and the DTU lengths are not modelled. The far end keeps its
  newest DTU until one copy of it has arrived intact, where the real far end
  goes on sending.
- The request port, the reorder buffer data path, the release beats, the
  counters, ``CTRL.ENABLE`` and the resets.
- In the pipeline model the identifiers come from the inputs, not from a far
  end, so the ghost sequence check is only in the message model.

Decisions
---------

The specification leaves the following open. The models and the reference
model take the choice given here, and each needs a sentence in the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Choice and reason
   * - Verdict precedence step 2 while unsynchronized
     - Step 2 applies only when the queue is synchronized. Read literally, it
       frees slot 0 as late whenever the first identifier is outside the window
       of the stale ``HEAD``, and the queue stays unsynchronized until the far
       end's identifiers wrap.
   * - A search of the identifier skipped in the same cycle
     - The slot is written, by an overwrite or an allocation into a free slot,
       and lies behind the head until its verdict frees it as late. The table
       of meeting requests names only an allocation of the same slot.
   * - Expiry scan of a slot that is overwritten in the same cycle
     - The overwrite wins and the expired bit stays clear, since the slot takes
       the current stamp.
   * - End of a drain in the cycle of a search or a verdict
     - The clear wins. The DTU searched in that cycle, or waiting for its
       verdict, is lost, and its verdict changes nothing.
   * - What "draining" means
     - The queue drains while the record is held and has expired. The record is
       dropped in the cycle in which the head's move brings it inside the
       window, so the drain then stops and the queue stays synchronized. In a
       cycle in which the drain ends, no skip is made.
   * - Record after a resynchronization
     - A record is made only while the queue is synchronized, so a verdict that
       follows a drain's end makes none.
   * - A verdict for a DTU whose slot was freed after its search
     - "Holds a slot" means the slot is still valid. Such a verdict counts in
       ``DTU_GOOD`` or ``DTU_BAD`` and changes nothing else.
   * - When a verdict becomes visible
     - The Verdict section says "visible to a search or request from cycle
       L + 2", and the Request port section counts a ``req_sym`` in cycle L + 1
       as seeing it. Both hold when the request's state is the one after its
       strobe cycle, which is what the reference model does.
   * - ``CW_CORRECTED``
     - A codeword counts when the decoder found at least one error and the
       codeword did not fail, including errors found only in check bytes.

Findings
--------

Resynchronization after a drain can move the head backwards
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the rule as written, ``message_wide`` fails "DTU released out of order"
after 12 s (1,105,096 states). The far end sends DTUs 0 to 4. DTU 0 sets the
head and is released, DTU 4 arrives beyond the window and is recorded, and the
far end gives up everything after sending one more copy of DTU 0. The record
expires, no good slot is left, the table is cleared and the queue is
unsynchronized. The late copy of DTU 0 then arrives, goes to slot 0, sets
``HEAD`` back to 0 and is released a second time. The 8-identifier model
cannot reach this, because the far end would have to be more than half the
identifiers ahead of the oldest copy on the line.

The specification is at fault, since late copies are exactly what the
``rtxq_eco`` revision exists for. The recommended rule, which every model
includes as the constant ``DRAIN_KEEPS_HEAD``, is the following. When a drain
ends, ``HEAD`` keeps its value. While the queue is unsynchronized after a
drain, a DTU whose offset from ``HEAD`` is 2048 or more is dropped and counted
in ``WINDOW_DROPS`` instead of going to slot 0. After reset and when ENABLE
rises, every DTU still goes to slot 0. With the rule, all six variants pass,
and setting the constant to false in ``message_wide`` brings the failure back.

Identifiers alias after a long bridge stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first message model let the far end run on while the receiver was
unsynchronized and failed "wrong DTU released for the head identifier", because
the far end had moved 9 sequence numbers on with 8 identifiers. This was a
fault of the model, which now holds the far end within half the identifiers.
The real queue has the same limit. While the bridge stalls, a drain cannot
release, and once the far end is 2048 identifiers past ``HEAD`` its DTUs read as
behind the head, and after 4096 they land in the window as if they were the
missing ones. At one byte a cycle that is 2048 DTU times, about 0.49 ms at
N = 32 and Q = 1 and up to 11.7 ms at N = 48 and Q = 16. The specification does not bound a bridge stall,
and the 200,000-cycle stall of the design review (1.5 ms) is past this limit
for short DTUs. The specification should state the longest stall for which
order is kept.

The baseline revision skips a head whose copy is arriving
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ECO`` property fails by design when it is checked on the baseline
revision. The head misses its DTU, a later good DTU expires, and a retransmitted
copy of the head has passed its search but not yet its verdict. The baseline
skips the head, and the copy's verdict then frees its slot as late. This is
the case that the ``rtxq_eco`` change removes, and the ECO variants pass it.

Reference model
---------------

``model/rtxq_model.py`` models the core domain cycle by cycle from the cycle in
which the queue becomes active. It needs only the Python 3.11 standard
library. It covers framing and ``FRAME_ERRORS``, a real Reed-Solomon decoder
(syndromes, Berlekamp-Massey, Chien search over all N positions and Forney)
with the failure rule of the specification and the output latency
D = 2R + 8, the DTU checker with its CRC-32, the search, verdict, record,
drain and resynchronization, the expiry scan of slot c mod SLOTS in cycle c
(a slot whose age has wrapped past 0x8000 since its last check counts as
aged), retire and skip, the request port and the counters. ``eco`` selects the
``rtxq_eco`` revision. The stamp prescaler and the scan start at a phase that
you can set, because the testbench cannot know either.

The release is modelled per DTU, as its identifier and payload in order. The
specification fixes no beat timing, so a DTU is retired ``ceil(P / 8)`` cycles
after its release starts, one of the times allowed between the DTU becoming
releasable and its last beat being taken. A request whose strobe falls between
a release start and 64 cycles after the bridge has had one ready cycle for each
owed beat depends on that choice and is marked inexact.

You can run the model on a replay case and compare it with the case's expected
files::

   python3 model/rtxq_model.py tests/cases
   python3 model/rtxq_model.py tests/cases/slots48 --slots 48

``--slots`` sets SLOTS (32 for ``rtxq`` by default, 48 for ``rtxq48``) and
``--eco`` selects the ``rtxq_eco`` revision. The model follows the decisions above. In the cycle
that ends a drain it counts a verdict in ``DTU_GOOD`` or ``DTU_BAD`` only, also
when the DTU's slot lies behind the head, because the table clear wins.

Replay case
-----------

``make replay`` runs ``model/make_replay.py``, which builds the stimulus from a
fixed seed, runs the reference model on it and writes the four files into
``tests/cases``. The expected releases and requests are the model's output.
The generator also checks them against what the scenario intends and stops if
any request is inexact or if any good verdict is seen earlier than L + 1 or
later than L + 1. Each file starts with a comment line that names the
generator, which ``$readmemh`` skips.

``make replay48`` writes the same scenario for 48 slots (``--slots 48``) into
``tests/cases/slots48``, and the testbench reads that folder when it is built
with ``RTXQ_SLOTS=48``. The identifiers placed from the window's edge move
with SLOTS, as the table below gives. The request word holds ``req_map`` in
48 bits, so the generator takes no more than 48 slots.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents, one hexadecimal word a line
   * - ``replay_config.hex``
     - ``LINK`` (N, R << 8 and Q << 16), ``BOUND``, ``TICK``, the number of
       stimulus cycles, of releases and of requests
   * - ``replay_stimulus.hex``
     - One word a cycle: bits 7:0 ``dil_data``, 8 ``dil_valid``, 9
       ``dil_cw_start``, 10 ``dil_dtu_start``, 11 ``rel_ready``, 12 ``req_sym``
   * - ``replay_releases.hex``
     - One word a released DTU: bits 43:32 its identifier, 31:0 the CRC-32 of
       its payload bytes
   * - ``replay_requests.hex``
     - One word a ``req_valid``: bits 95:64 the cycle in which ``req_valid``
       is 1, counted from the first stimulus line, 59:48 ``req_base``, 47:0
       ``req_map``

The testbench configures the queue over APB, waits for ``STATUS.ACTIVE`` and
then applies line 0 in cycle 0. The queue is then unsynchronized with an
empty table and ``HEAD`` at 0, but the phases of the stamp counter and of the
expiry scan are unknown, so the case uses ``BOUND`` 0xFFFF and ``TICK`` 0 and
nothing expires within its 5,085 cycles. After the last line the testbench
holds ``dil_valid`` and ``req_sym`` at 0 and ``rel_ready`` at 1. Every
``req_valid`` is compared with its word, including its cycle, and every
released DTU with its identifier and payload CRC, in order.

The link is N = 35, R = 6 and Q = 2, so each DTU is two codewords with a
50-byte payload, and its last beat holds two bytes. Identifiers start at 2464,
far from 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Identifier
     - Case
   * - 2463
     - Bad CRC while unsynchronized, so slot 0 is freed
   * - 2464
     - Good, sets ``HEAD`` and is released. Strobes at L - 1, L and L + 1
       show ``req_base`` change at L + 1.
   * - 2465
     - The head, held back until every request has been compared
   * - 2466
     - Good, then a good and a bad duplicate, both dropped
   * - 2467, 2468
     - Bad CRC and an uncorrectable data codeword, then good copies over
       them, with one more bad copy over 2468 first
   * - 2469, 2470
     - Three corrected errors in each codeword, and errors in check bytes only
   * - 2497 (2513 at 48 slots)
     - Good and beyond the window, dropped and recorded. The record is
       discarded once the head brings it into the window.
   * - 2464, 517
     - A late copy of a released DTU and a DTU far behind the head, dropped
   * - 2496 (2512 at 48 slots)
     - The last identifier of the window (``req_map`` bit 31, or bit 47 at
       48 slots)
   * - 2495
     - Uncorrectable header codeword read as 2475, which takes a slot that is
       not good. The good 2475 then overwrites it, with bits 7:4 of its first
       header byte set.
   * - 2465 to 2514
     - The head is sent, then the rest in order with short gaps in the bytes,
       while ``rel_ready`` falls for 10 to 60 cycles every 300 cycles

Around each verdict in the request phase the case strobes ``req_sym`` at the
search cycle and at L - 1, L, L + 1 and L + 2, in consecutive cycles, which the
specification allows. The case releases 51 DTUs (2464 to 2514) and answers 93
requests.

Directed bench cases
--------------------

Some rules meet in a single cycle that random traffic seldom hits, so the
testbench places them with sweeps. Each sweep first finds the cycle of the
event from the ports, then puts the other event one cycle before, in and one
cycle after it.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Case
     - Run
     - How the cycle is found and what is checked
   * - Late verdict in the cycle that ends a drain
     - ``stall``
     - The drain starts when a recorded DTU's bound passes, skips the missing
       head H and reads H + 1, which a stalled bridge holds. A copy of H is
       searched in the skip cycle, so its slot lies behind the head. A probe
       DTU, released only when it is searched after the drain has ended,
       finds the bridge release that ends the drain in the cycle of the
       copy's verdict. ``LATE_VERDICTS`` must rise by 0, 0 and 1 for the
       verdict after, in and before that cycle.
   * - Codewords in flight when ENABLE falls
     - ``decoder``
     - ENABLE falls in twelve cycles around the last data byte of a failed
       codeword, and every byte after the DTU carries wrong start flags, so
       ``FRAME_ERRORS`` gives the cycle F in which the core stopped (the last
       byte taken was on ``dil_`` in cycle F - 2). ``CW_FAILED`` must count the
       codeword exactly when its last data byte has left the decoder by cycle
       F. The specification does not state this cycle yet, so this is the
       reading that the testbench holds the RTL to.

You can see each check fail on RTL that breaks its rule. With the term
``!table_clear`` removed from ``event_late`` in a copy of ``rtl/slot_table.sv``,
the ``stall`` run fails with ``LATE_VERDICTS +0, +1, +1, expected +0, +0 and
+1``. With ``dec_cw_failed`` taken from ``stage3_failed`` alone in a copy of
``rtl/rs_chien.sv`` (mutant 97 of the sign-off draw), the ``decoder`` run fails
for the core stopping 1 to 4 cycles before the codeword's last data byte.

Mutants that no test can catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two mutants of the sign-off draw change no output, but the sign-off's proof
does not finish on the whole design, so they stay listed as survivors.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no output can change
   * - ``u_dtu_checker.crc`` is never reset (``rtl/dtu_checker.sv``)
     - The CRC register is read only at DTU positions 1 and later, which are
       taken only while ``in_dtu`` is set. A reset clears ``in_dtu``, so the
       next byte taken starts a DTU, and at position 0 the CRC restarts from
       0xFFFFFFFF whatever the register holds.
   * - ``write_byte_valid`` stuck at 1 in ``pair_write`` of pair 2
       (``rtl/rob_bank.sv``)
     - The pair's data-in register then also loads in cycles without a
       payload byte, but only into the lane that the next payload byte
       fills, since the lane count moves only with payload bytes and
       returns to 0 after the last one. Every lane of a word that is written
       to the macro has therefore been loaded with its own byte, and the
       lanes above the last byte of a DTU keep the bytes of its previous
       word in both designs. The extra loads reach only the macro's data
       pins while it is idle or reading.

Bench cases of rtxq_eco
~~~~~~~~~~~~~~~~~~~~~~~

``eco/tb.patch`` changes the testbench for the ``rtxq_eco`` revision, and the
ECO make rule applies it to the patched copy only, so the ``rtxq`` testbench
keeps its own expectations. The runs keep their names. In the revision no
search or verdict of the head's copy can meet a skip of the head, so the
sweeps of DR-5, DR-6 and the drain expect the head to wait wherever its copy
is searched up to and including the skip cycle. The new cases are in the
``retransmit`` runs, and each finds the skip cycle S of the head H from
``req_base`` with ``req_sym`` strobed in every cycle of a period without a
copy.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Checked
   * - Copy of H searched in cycle S
     - ``req_base`` stays H in cycles S - 1 to S + 1, no skip, H released
   * - Copy of H searched 40 cycles before S, verdict after S
     - The same
   * - Bad copy of H searched 40 cycles before S
     - ``req_base`` is H after cycles L and L + 1 and H + 1 after L + 2, one
       skip, H not released
   * - Copy of H + 2 searched 40 cycles before S
     - H is skipped in cycle S as without a copy
   * - ENABLE falls, or ``rst_n`` is asserted, while H waits
     - No skip and no release while disabled, and the queue runs again after
       ENABLE rises or the reset ends
   * - Copies of H and H + 1 back to back, 512 payload bytes each, with
       H + 2 expiring while the copy of H arrives (R2-2)
     - H + 1 is still waited for when it becomes the head, no skip, H, H + 1
       and H + 2 released
   * - Drain skip with the copy of H searched in the skip cycle
     - (``stall``) the head waits for copies searched up to and including
       the drain's first skip cycle and is skipped for a later one
   * - Copy of H + 1 searched in the skip cycle S of H, with H + 1
       missing and a good H + 2 expiring in its place
     - ``req_base`` is H after S - 1 and H + 1 after S to S + 2, one skip,
       H not released, H + 1 and H + 2 released

Every case except the copy of H + 2, where both revisions behave alike, fails
when the patched testbench is run on the ``rtxq`` RTL. The case of the copy
of H + 1 in the skip cycle was not run on the ``rtxq`` RTL.

In the mutant draw of ``rtxq_eco``, ``search_offset == 12'd1`` in
``dtu_at_head`` of ``rtl/slot_table.sv`` with its constant changed to 0 is
caught by the case of the copy of H + 1 in the skip cycle, the one point of
the retransmit run at which a DTU is searched at offset 1 while the head
steps. Without that case
it survived, because the revision's wait changes the traffic of the
``retransmit`` run that catches it in ``rtxq``.
