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
drain and resynchronization, the expiry scan of slot c mod SLOTS in cycle c,
retire and skip, the request port and the counters. ``eco`` selects the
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

Replay case
-----------

``make replay`` runs ``model/make_replay.py``, which builds the stimulus from a
fixed seed, runs the reference model on it and writes the four files into
``tests/cases``. The expected releases and requests are the model's output.
The generator also checks them against what the scenario intends and stops if
any request is inexact or if any good verdict is seen earlier than L + 1 or
later than L + 1. Each file starts with a comment line that names the
generator, which ``$readmemh`` skips.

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
   * - 2513
     - Good and beyond the window, dropped and recorded
   * - 2464, 517
     - A late copy of a released DTU and a DTU far behind the head, dropped
   * - 2512
     - The last identifier of the window (``req_map`` bit 47)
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
