Two defects of the APB reset
============================

Two defects of ``presetn`` were found against *Receive queue interface* on
release 1.3 (commit ``dd3da3a``), in the RTL of all three cells. The RTL
mends and the second direction of ``tests/reset_data`` are in commit
``8f00bc4``, and the testbench trials in that commit and the next. The layout that follows
them is release run rel-9 (runs/release.rst).

The core reset seen after presetn alone
---------------------------------------

The second stage of ``reset_view`` was cleared by the APB reset. After
``presetn`` alone it therefore stayed clear until the third ``pclk`` edge
after the rise, and the access decided at that edge saw the core in reset
although ``rst_n`` had stayed high. A counter read ended with
``apb_slverr`` and a ``STATUS`` read returned 0x2. The second stage now has
no reset, so the view follows ``rst_n`` alone. Its first stage is still the
only flip-flop that ``rst_n`` clears on ``pclk``.

The ``resets`` run now ends with ``run_reset_view``. It makes the first
access after ``presetn`` alone a counter read (after settled traffic) or a
``STATUS`` read (with traffic in flight), with the setup phase ending at
the first or second edge after the rise. It then holds both resets low,
raises ``presetn`` first, and reads ``STATUS`` or a counter as the first
access (decided at the third edge) and both again while ``rst_n`` is still
low. It then decides one more read at the first, second or third edge
after ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - RTL, with the final testbench
     - ``resets`` run, seed 1, ``+keep_going``
   * - Release 1.3
     - 4 checks failed, all four trials after ``presetn`` alone; the six trials with ``presetn`` rising first passed
   * - ``8f00bc4`` with the second stage set (not cleared) by the APB reset instead
     - 3 checks failed: with both resets low and ``presetn`` rising first,
       the first counter read, decided at the third edge, was launched
       and ended with ``apb_slverr`` one cycle late (2 wait states). The
       STATUS trials pass on it, since the read's response shows 0b10 once
       the view is set
   * - Mended RTL
     - BENCH PASS

.. code-block:: text

   BENCH FAIL GOOD counter read with its setup phase ending at pclk edge 1 after presetn alone: done 1, apb_slverr 1, 0x0, 1 wait states after the reset ended; expected OKAY, 18 to 18 (cycle 28225, 209096000)
   BENCH FAIL       STATUS read with its setup phase ending at pclk edge 1 after presetn alone: done 1, apb_slverr 0, 0x2, 1 wait states after the reset ended; expected OKAY, 0x0 and 1 wait state (cycle 30150, 223356000)

presetn taken as data by the core
---------------------------------

The core took its configuration copy straight from ``LINK``, ``BOUND`` and
``TICK``, and the snapshot selected its counter with ``counter_index``. All
of these were cleared asynchronously by ``presetn``, so an assertion in the
``clk`` edge of a copy or a snapshot could be taken as data. ``apb_regs``
now gives the core flip-flops without a reset (``core_link_n``,
``core_link_r``, ``core_link_q``, ``bound_config``, ``tick_config``), which
load only in the write that sets ``CTRL.ENABLE``. ``LINK``, ``BOUND`` and
``TICK`` cannot be written while ENABLE is 1, so these equal the registers
whenever the core may take its copy. The counter index has no reset and
loads only when the counter request rises.

``tests/reset_data`` now checks both directions: ``pclk`` registers against
``rst_n`` and ``clk`` registers against ``presetn``. The registers of one
clock against their own domain's reset are not checked.

.. code-block:: text

   release 1.3:
   reset_data: u_core_cfg.cfg_bound (16 of 16 bits) takes u_apb_regs.bound_delay
   reset_data: u_core_cfg.cfg_n (8 of 8 bits) takes u_apb_regs.link_n
   reset_data: u_core_cfg.cfg_payload (10 of 10 bits) takes u_apb_regs.link_n, u_apb_regs.link_q, u_apb_regs.link_r
   reset_data: u_core_cfg.cfg_q (5 of 5 bits) takes u_apb_regs.link_q
   reset_data: u_core_cfg.cfg_r (5 of 5 bits) takes u_apb_regs.link_r
   reset_data: u_core_cfg.cfg_tick (16 of 16 bits) takes u_apb_regs.tick_divider
   reset_data: u_stat_counters.counter_snapshot (32 of 32 bits) takes u_apb_regs.counter_index
   reset_data: 7 registers (92 bits) on clk take an assertion of presetn as data
   reset_data: FAIL

   8f00bc4, rtxq:
   reset_data: 4605 register bits on clocks clk, pclk, 149 on pclk, 4425 asserted by rst_n
   reset_data: 0 registers (0 bits) on pclk take an assertion of rst_n as data
   reset_data: 4605 register bits on clocks clk, pclk, 4456 on clk, 93 asserted by presetn
   reset_data: 0 registers (0 bits) on clk take an assertion of presetn as data
   reset_data: PASS in both directions

``rtxq48`` passes both directions too. The ``rst_n`` direction was clean
before and stays clean. The mends add 50 flip-flops on ``pclk``.

Not checked
-----------

The trials cover each order once at the configured seed. Whether a torn
copy could have harmed the decoder while it prepared was not examined,
since the copy can no longer be torn by ``presetn``. The snapshot can
still take a mix of old and cleared counts if ``rst_n`` falls in the edge
of a snapshot, which the same-domain direction would show and which is not
checked (the acknowledge of that edge is cleared with it).
