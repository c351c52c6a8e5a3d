Receive queue interface
=======================

The receive queue has two clock domains. The core domain (``clk``,
``rst_n``) carries the byte stream from the deinterleaver, the release port to
the Ethernet bridge and the request port to the transmit framer. The APB domain
(``pclk``, ``presetn``) holds the configuration and reads the event counters.
Every rule that a testbench needs is stated here once. Cycle numbers count
rising edges of ``clk`` unless ``pclk`` is named.

The block parameter ``SLOTS`` is the number of slots in the status table and
in the reorder buffer. One RTL is built as two cells that differ only in
``SLOTS`` and in their names. ``rtxq`` has 32 slots (see *Receive queue plan*,
section "Slot count") and is built without defines. ``rtxq48`` has 48 slots
and is built with the defines ``RTXQ_SLOTS=48`` and ``RTXQ48``, which
must reach the RTL and the testbench alike. Every rule below holds for both
cells, and the figures that follow from ``SLOTS`` are these:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``rtxq``
     - ``rtxq48``
   * - ``SLOTS`` (table entries and buffer slots)
     - 32
     - 48
   * - Window, in identifiers from ``HEAD``
     - 32
     - 48
   * - Request bitmap ``req_map``
     - 32 bits, 31:0
     - 48 bits, 47:0
   * - ``ID.SLOTS`` (reset and read value)
     - 0x20
     - 0x30
   * - Reorder-buffer macros (``SLOTS / 4``)
     - 8
     - 12
   * - SRAM macros in all, with the 3 codeword buffers
     - 11
     - 15
   * - Reorder-buffer size, 512 bytes a slot
     - 16,384 bytes
     - 24,576 bytes
   * - Longest delay from a slot's bound to its expiry
     - 32 cycles
     - 48 cycles

``t`` is ``R / 2``.

Ports
-----

All ports are sampled or driven on the rising edge of their clock. Inputs of
the core ports go to flip-flops at the pins, and every output of the release, request and APB
ports comes straight from a flip-flop, except ``apb_rdata[1:0]``, which
passes a select between flip-flops so that a STATUS read can show the core
reset (``STATUS``). The APB budgets (50% of the period on
each side) leave no time for a path from an ``apb_`` input to an ``apb_``
output, so ``apb_ready`` and ``apb_slverr`` are registered too.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 135 MHz
   * - ``rst_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on ``clk``
   * - ``pclk``
     - in
     - 
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on ``pclk``
   * - ``dil_valid``
     - in
     - clk
     - A byte is on ``dil_data`` in this cycle. There is no ready: a byte
       that the queue cannot take is lost.
   * - ``dil_data[7:0]``
     - in
     - clk
     - Codeword byte, highest-degree coefficient first
   * - ``dil_cw_start``
     - in
     - clk
     - With ``dil_valid``: first byte of a codeword
   * - ``dil_dtu_start``
     - in
     - clk
     - With ``dil_valid``: first byte of the first codeword of a DTU
       (``dil_cw_start`` is also 1)
   * - ``rel_valid``
     - out
     - clk
     - A beat of a released DTU is on ``rel_data``
   * - ``rel_ready``
     - in
     - clk
     - The bridge takes the beat in a cycle in which ``rel_valid`` and
       ``rel_ready`` are both 1
   * - ``rel_data[31:0]``
     - out
     - clk
     - Four payload bytes, the first in bits 7:0
   * - ``rel_keep[3:0]``
     - out
     - clk
     - Bit b set when byte b of the beat is payload. All ones except on a last
       beat, which holds the bytes from bit 0 upwards.
   * - ``rel_first``
     - out
     - clk
     - First beat of a DTU
   * - ``rel_last``
     - out
     - clk
     - Last beat of a DTU
   * - ``rel_sid[11:0]``
     - out
     - clk
     - Sequence identifier of the DTU, the same on all of its beats
   * - ``req_sym``
     - in
     - clk
     - Upstream symbol strobe, one cycle
   * - ``req_valid``
     - out
     - clk
     - One-cycle pulse, two cycles after ``req_sym``
   * - ``req_base[11:0]``
     - out
     - clk
     - Head identifier, valid with ``req_valid``
   * - ``req_map[SLOTS-1:0]``
     - out
     - clk
     - With ``req_valid``: bit k set when the DTU with identifier
       ``(req_base + k) mod 4096`` is held good in the table
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - pclk
     - APB select, enable and write (AMBA APB3 PSEL, PENABLE, PWRITE)
   * - ``apb_addr[11:0]``
     - in
     - pclk
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_wdata[31:0]``
     - in
     - pclk
     - Write data
   * - ``apb_rdata[31:0]``
     - out
     - pclk
     - Read data, valid with ``apb_ready`` in a read access, 0 otherwise
   * - ``apb_ready``
     - out
     - pclk
     - Ends the access phase (PREADY)
   * - ``apb_slverr``
     - out
     - pclk
     - With ``apb_ready``: the access failed (PSLVERR)
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 
     - 1 in scan test: the reset synchronizers pass ``rst_n`` and ``presetn``
       straight through, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - 
     - Scan chain inputs. Chains 0 to 6 are on ``clk``, chain 7 is on ``pclk``.
       Ignored while ``scan_en`` is 0.
   * - ``scan_out[7:0]``
     - out
     - 
     - Scan chain outputs, 0 in functional mode

Byte stream and framing
-----------------------

A codeword is N bytes long (32 to 255) and ends with R check bytes (2 to 16,
even), so it carries K = N - R data bytes. The code is the Reed-Solomon code
over GF(256) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 and the
generator polynomial g(x) = (x - 1)(x - a)...(x - a^(R-1)), where a is the
root of the field polynomial (0x02). Byte i of a codeword (i = 0 first) is the
coefficient of x^(N-1-i), so the check bytes are the coefficients of
x^(R-1) down to x^0. The decoder corrects up to t byte errors a codeword.

A DTU is Q codewords (1 to 16) of data, Q x K bytes, which must lie between 16
and 520. It holds, in order:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 and 1
     - Sequence identifier: bits 3:0 of byte 0 are identifier bits 11:8, byte 1
       is bits 7:0. Bits 7:4 of byte 0 are ignored.
   * - 2 and 3
     - Time stamp, covered by the CRC and not used further
   * - 4 to P + 3
     - Payload of P = Q x K - 8 bytes (8 to 512)
   * - P + 4 to P + 7
     - CRC-32 of IEEE 802.3 over bytes 0 to P + 3 (polynomial 0x04C11DB7,
       reflected, initial value 0xFFFFFFFF, complemented), least significant
       byte first

After the configuration has been taken (``STATUS.ACTIVE``), the queue discards
bytes until the first byte with ``dil_dtu_start``, which starts the count even
if its ``dil_cw_start`` is 0 (that adds one frame error). From that byte on,
codeword and DTU boundaries follow from counting: every N bytes make a
codeword and every Q codewords a DTU. The start flags are then only compared
with the count. A byte whose ``dil_cw_start`` or ``dil_dtu_start`` differs
from what the count expects adds one to ``FRAME_ERRORS``, and the count goes
on unchanged. Bytes arriving while the queue is not active are discarded.

Decoder timing
~~~~~~~~~~~~~~

Let T be the cycle in which the last byte of a codeword is on ``dil_``. Data
byte j of that codeword (0 to K - 1) leaves the decoder in cycle
T + D + j, with D = 2R + 8. The DTU's last decoded byte is therefore the last
CRC byte, in cycle L = T + D + K - 1 of the DTU's last codeword.

A codeword has failed when its error locator has a degree above t (the index
of its highest nonzero coefficient), or when the
number of its roots over the N positions differs from that degree. The second
test is only decided at the last data byte, so a failed codeword may leave the
decoder partly changed. It always makes its DTU bad, so its bytes never reach
the release port.

DTU verdict and the status table
--------------------------------

The status table has SLOTS entries. Each holds an identifier, a valid bit, a
good bit, an arrival stamp and an expired bit. The head identifier ``HEAD`` is
the next DTU to be released. The window is the SLOTS identifiers from the
head, so the offset of an identifier s is ``(s - HEAD) mod 4096`` and s is in
the window when its offset is below SLOTS. An identifier outside the window
with an offset below 2048 is beyond the window, and one with an offset of 2048
or more is behind the head.

Search
~~~~~~

Each DTU's identifier is searched once, in the search cycle, which is the
cycle after its second header byte left the decoder. The search sees the table and
the head as they stood at the start of that cycle, and its result is written
at the end of the cycle.

When the queue is synchronized:

.. list-table::
   :header-rows: 1

   * - Search result
     - Action
     - Counter
   * - A valid, good slot holds the identifier
     - The DTU is dropped
     - ``DUP_DROPS``
   * - A valid slot that is not good holds the identifier
     - The DTU overwrites that slot. The slot takes the current stamp and its
       expired bit is cleared.
     - ``OVERWRITES``
   * - No valid slot holds it, and it is outside the window
     - The DTU is dropped
     - ``WINDOW_DROPS``
   * - No valid slot holds it, inside the window
     - The lowest-numbered free slot is allocated with the identifier and the
       current stamp, not good and not expired
     - 

When the queue is unsynchronized, every DTU goes to slot 0 with the window
check bypassed. Slot 0 takes the identifier and the current stamp. The one
exception follows a drain (below): until the queue is synchronized again, a
DTU whose offset from ``HEAD`` is 2048 or more is dropped and counted in
``WINDOW_DROPS``, so that an old copy cannot move the head backwards. Taking
the configuration copy also ends this exception.

The search is made against every valid slot, wherever its identifier lies.

Verdict
~~~~~~~

A DTU is good when its CRC matches and none of its codewords failed. The
verdict is written at the end of cycle L + 1. A search in cycle L + 2 or
later sees it, and so does a request whose ``req_sym`` is in cycle L + 1 or
later, since a request describes the table after its strobe cycle. Every
verdict adds one to ``DTU_GOOD`` or ``DTU_BAD``.

A DTU holds a slot from its search until its verdict, unless the slot is freed
in between by a skip or by a table clear. A verdict for a DTU that holds a
slot does the following, in this order of precedence:

1. A retire or skip that frees the slot in the same cycle wins, and the
   verdict is lost.
2. When the queue is synchronized and the slot's identifier is outside the
   window of the head as it stands after that cycle's retire or skip, the slot
   is freed and ``LATE_VERDICTS`` counts it.
3. A good verdict sets the good bit. A bad verdict changes nothing when the
   queue is synchronized, so the slot waits for a retransmitted copy. When the
   queue is unsynchronized, a good verdict in slot 0 sets ``HEAD`` to its
   identifier and the queue is synchronized, and a bad one frees slot 0.

A DTU that was dropped as beyond the window and whose verdict is good is
recorded (identifier and the stamp of its search), unless a record is held
already or the queue is unsynchronized. The record is discarded as soon as its
identifier lies inside the window.

Release, retire and skip
~~~~~~~~~~~~~~~~~~~~~~~~

The head is releasable when a valid, good slot holds ``HEAD``. A releasable
head is read out of the reorder buffer and sent on the release port. In the
cycle of its last buffer read the slot is freed, ``HEAD`` advances by one and,
when the next identifier is releasable too, its first read is issued in the
following cycle. ``RELEASED`` counts each DTU when its last beat is taken.

A slot expires when it is valid and its age, the stamp ticks since its slot
stamp, is at least ``BOUND.DELAY``. The slots are checked one a cycle in turn,
slot ``c mod SLOTS`` in cycle c, so a slot expires at most SLOTS cycles after
its bound has passed, for every ``BOUND.DELAY`` and ``TICK.DIV``. The age is
read as ``(stamp - slot stamp) mod 65536``, and an age that has wrapped since
the slot's last check counts as expired. The expired bit stays set until the slot is freed or
overwritten. The record expires by the same rule and is checked in every
cycle from the cycle after it is taken.

The head is skipped in a cycle in which it is not releasable, no DTU is being
read, and either a valid, good slot has expired or the queue is draining.
A skip advances ``HEAD`` by one and frees a slot that holds the old head.
``SKIPS`` counts each skip. Slots that are not good never cause a skip.

The queue is draining while the record is held and has expired. It then goes
on releasing the good DTUs that it holds and skips every missing identifier
between them. If a skip brings the recorded identifier into the window, the
record is discarded and the drain stops with the queue still synchronized.
Otherwise, in the first cycle in which the queue is draining, no DTU is being
read and no valid, good slot is left, the drain ends: the table is cleared,
the record is discarded, the queue is unsynchronized with ``HEAD`` unchanged,
no skip is made in that cycle, and ``RESYNCS`` counts one.

The queue keeps order only while the far end stays less than 2048 identifiers
ahead of ``HEAD``. Beyond that, new identifiers read as behind the head. At one
byte a cycle with the shortest DTUs (N = 32, Q = 1) that is a stall of the
release port of about 65,000 cycles, and with DTUs of 255-byte codewords and
Q = 2 about 1,040,000 cycles.

Meeting requests
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - Allocation and a retire or skip of the same slot
     - The slot stays allocated with the new identifier, which is behind the
       head. Its verdict frees it as late.
   * - Verdict and a retire or skip of the same slot
     - The slot is freed and the verdict is lost
   * - Verdict and a search
     - Cannot meet: a search comes at least R + 2 cycles after the previous
       DTU's verdict, and sees it
   * - Search and a request (``req_sym``)
     - The request sees the table after the search's write
   * - Buffer write and read on one macro
     - The write goes and the read repeats in the next cycle. The release port
       does not stall for this.
   * - Release start and skip
     - Cannot meet: a skip needs a head that is not releasable
   * - Search of the identifier that is skipped in the same cycle, into a free
       slot or over a slot that is not good
     - The slot is allocated or overwritten with that identifier, which is
       then behind the head. Its verdict frees it as late.
   * - Expiry check of a slot that is overwritten in the same cycle
     - The overwrite wins and the slot is not expired
   * - End of a drain and a search or verdict
     - The table clear wins. The DTU holds no slot. Its verdict counts only in
       ``DTU_GOOD`` or ``DTU_BAD``, while the search's own drop counters count
       as usual.
   * - Allocation with no free slot
     - Can only follow a reserved slot (below) and a slot left behind the
       head. The DTU is dropped and counted in ``WINDOW_DROPS``.
   * - Two ``req_sym`` strobes in consecutive cycles
     - Each gets its own ``req_valid``, two cycles after it

Request port
------------

When ``req_sym`` is 1 in cycle S, ``req_valid`` is 1 in cycle S + 2, and
``req_base`` and ``req_map`` describe the table and ``HEAD`` as they stand
after cycle S. A verdict written in cycle L + 1 is therefore seen by a
``req_sym`` in cycle L + 1 or later, so it reaches the port in cycle L + 3 at
the latest, within the bound of 5 cycles. Outside ``req_valid``, ``req_base``
and ``req_map`` keep their last values. While the queue is unsynchronized
``req_base`` is ``HEAD`` as left by reset or by the last resynchronization
(0 after reset).

Release port
------------

A DTU is released as ``ceil(P / 4)`` beats. ``rel_valid`` may rise without
waiting for ``rel_ready``, and once it is 1 the beat and its flags stay
unchanged until the beat is taken. Consecutive DTUs may follow without a gap.
``rel_first`` and ``rel_last`` are both 1 on a one-beat DTU, which cannot occur
with P of 8 or more. The port sustains one beat a cycle, so it outruns the
input by four to one. The buffer reads run up to four 64-bit words ahead of the
port's two output registers, so ``HEAD`` can pass a DTU while up to ten of its
beats are still to be taken.

APB access and registers
------------------------

A register access completes in its first access cycle: ``apb_ready`` is 1 in
the cycle after the setup phase (``apb_sel`` 1, ``apb_enable`` 0). A counter read inserts wait states
until the core has returned its snapshot. With both clocks at their stated
frequencies it ends at most 8 ``pclk`` cycles after its setup phase, also when
it follows another counter read at once. ``apb_slverr`` is 1 with
``apb_ready`` for:

- an address that is not in the table below,
- a write to a read-only register or a counter,
- a write to ``LINK``, ``BOUND`` or ``TICK`` while ``CTRL.ENABLE`` is 1,
- a write to ``LINK`` with a value that breaks the limits below,
- a counter read while the core is in reset, as the APB domain sees it. That
  is from the first rising edge of ``pclk`` after ``rst_n`` falls up to and
  including the second rising edge of ``pclk`` after it rises, so that a read
  decided at that edge still sees the reset and one decided at the third does
  not. After the fall, a read decided at the second edge is the first to see
  it. This view can outlast the core's own reset by a few cycles. Such a read
  ends in its first access cycle with ``apb_rdata`` 0. A read that is waiting for its snapshot
  when the core enters reset ends one cycle later in the same way, unless the
  snapshot had already arrived.

A failed write changes nothing. Reserved bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 12 52

   * - Address
     - Register
     - Bits
     - Reset
     - Function
   * - 0x000
     - ``CTRL``
     - 0 ENABLE
     - 0
     - Read/write. 1 starts the queue with the configuration below.
   * - 0x004
     - ``STATUS``
     - 0 ACTIVE, 1 CORE_RESET
     - 0, 1
     - Read-only. ACTIVE: the core has taken the configuration and accepts
       bytes. CORE_RESET: the core is in reset, as the APB domain sees it
       (see above). A read that is decided or ends while the APB domain sees
       the core reset returns CORE_RESET 1 and ACTIVE 0.
   * - 0x008
     - ``LINK``
     - 7:0 N, 12:8 R, 20:16 Q
     - 255, 16, 2
     - Read/write while disabled. Limits: 32 <= N <= 255, R even from 2 to
       16, 1 <= Q <= 16, 16 <= Q x (N - R) <= 520.
   * - 0x00C
     - ``BOUND``
     - 15:0 DELAY
     - 0x0100
     - Read/write while disabled. Delay bound in stamp ticks.
   * - 0x010
     - ``TICK``
     - 15:0 DIV
     - 0x0000
     - Read/write while disabled. The stamp counter advances every DIV + 1
       cycles of ``clk``.
   * - 0x014
     - ``ID``
     - 7:0 SLOTS
     - SLOTS
     - Read-only
   * - 0x100
     - ``DTU_GOOD``
     - 31:0
     - 0
     - Counter: good verdicts
   * - 0x104
     - ``DTU_BAD``
     - 31:0
     - 0
     - Counter: bad verdicts
   * - 0x108
     - ``DUP_DROPS``
     - 31:0
     - 0
     - Counter: duplicates of good DTUs dropped
   * - 0x10C
     - ``WINDOW_DROPS``
     - 31:0
     - 0
     - Counter: DTUs dropped outside the window
   * - 0x110
     - ``OVERWRITES``
     - 31:0
     - 0
     - Counter: copies written over a slot that is not good
   * - 0x114
     - ``LATE_VERDICTS``
     - 31:0
     - 0
     - Counter: verdicts that freed a slot behind the head
   * - 0x118
     - ``SKIPS``
     - 31:0
     - 0
     - Counter: head identifiers skipped
   * - 0x11C
     - ``RELEASED``
     - 31:0
     - 0
     - Counter: DTUs whose last beat was taken
   * - 0x120
     - ``CW_CORRECTED``
     - 31:0
     - 0
     - Counter: codewords that did not fail and had at least one error,
       in a data or a check byte
   * - 0x124
     - ``CW_FAILED``
     - 31:0
     - 0
     - Counter: codewords that failed
   * - 0x128
     - ``FRAME_ERRORS``
     - 31:0
     - 0
     - Counter: start flags that disagree with the count
   * - 0x12C
     - ``RESYNCS``
     - 31:0
     - 0
     - Counter: drains that ended unsynchronized

Counters are in the core domain, count modulo 2^32 and are cleared only by
``rst_n``. A read returns the counter as it stood at the start of the core
cycle in which the request was taken, so an event in that cycle shows in the
next read.

Enable and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

While ``CTRL.ENABLE`` is 1 the core holds a copy of ``LINK``, ``BOUND`` and
``TICK``. The copy is taken through a request and acknowledge handshake
whenever the core sees ENABLE at 1 while it holds no copy: when ENABLE rises,
and when the core leaves reset with ENABLE already at 1. Taking the copy
clears the table and any record, makes the queue unsynchronized with ``HEAD``
unchanged (it is 0 only after ``rst_n``), and prepares the decoder,
which takes at most 300 cycles. ``STATUS.ACTIVE`` then rises, and from then on
the queue takes bytes as described under framing.

From the cycle in which the core sees ENABLE at 0, it takes no byte and starts
no release and no skip. A search or verdict in that cycle still takes effect,
and the rest of the DTU in flight and its codewords are discarded. A drain can
still end. A DTU whose buffer reads have begun is sent to its end, even if none
of its beats has reached the port. If the configuration is taken again before
that DTU's last buffer read, the DTU is retired when the copy is taken, so
``HEAD`` passes it at once and it is neither reported missing nor released
again. Its slot stays reserved until that last read, and unsynchronized DTUs
take a slot other than the reserved one meanwhile. ``STATUS.ACTIVE`` falls
once the core has seen ENABLE at 0, without waiting for a begun DTU.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The whole core domain returns to its reset state: the table is empty,
       ``HEAD`` is 0, the counters are 0 and the configuration copy is gone.
       ``dil_`` bytes are discarded, ``rel_valid`` and ``req_valid`` are 0 and
       ``req_sym`` is ignored. ``STATUS.CORE_RESET`` reads 1 and
       ``STATUS.ACTIVE`` 0, and a counter read ends with ``apb_slverr``, from
       the time given under APB access. The APB registers keep their values. When ENABLE is
       still 1, the core takes the configuration again after the reset ends.
   * - ``presetn`` alone
     - The APB registers return to their reset values, so ENABLE is 0 and the
       core behaves as described for ENABLE falling. ``apb_ready`` is 0 and no
       access completes. The counters keep their values.

Each reset must be held low for at least 80 ns and for at least four cycles of
each clock that is running. That covers the handshakes between the clocks,
which need two cycles of each clock to see the reset and one more to clear.

The synchronized reset ends two rising edges of its clock after the reset pin
rises. The APB registers leave reset at that second edge, so they cannot
decide an access in a setup phase that ends there. An APB access whose setup
phase ends at the first or second rising edge of ``pclk`` after ``presetn``
rises is decided at the third edge, so a register access completes at the
fourth. A ``req_sym`` sampled at the first or second rising edge of ``clk``
after ``rst_n`` rises is ignored, and so are ``dil_`` bytes, since the queue is
not active before the configuration is taken again.

Revision rtxq_eco
-----------------

The revision ``rtxq_eco`` of the 32-slot cell ``rtxq`` changes one rule of
the head, and ``rtxq48`` has no such revision. A DTU is arriving from its
search cycle until its verdict is visible (cycle L + 2).
While an arriving DTU's identifier equals ``HEAD``, the head is not skipped,
so it waits for that copy's verdict. The identifier is compared with ``HEAD``
in every cycle, including the search cycle itself, so a skip in that cycle is
held as well, and a copy whose header was searched before its identifier
became the head is waited for too. Once the verdict is visible the head is
released if the verdict was good, and may be skipped again by the usual rule
if it was bad. Everything else is as in ``rtxq``.
