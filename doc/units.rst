Units and their interfaces
==========================

The RTL is in ``rtl/``, one module per file, with the file named after the
module. The top ``rtxq`` only connects units. Every unit below runs on
``clk`` with the synchronized core reset ``rst_n`` (active low, asynchronous
assertion) unless it is named as an APB unit. The block parameter ``SLOTS``
is passed down to every unit that needs it. The top takes it from the
define ``RTXQ_SLOTS``, 32 by default, and is declared as ``rtxq48`` when
``RTXQ48`` is defined. The units keep 48 as their own default, which the top
always overrides. ``M = SLOTS / 4`` is
the number of reorder-buffer macros.

Conventions
-----------

- Ports are named in lower case with whole words. Single-cycle strobes are
  named for the event (``hdr_valid``, ``rls_done``).
- One-hot slot vectors are ``[SLOTS-1:0]`` with bit s for slot s.
- Event pulses to ``stat_counters`` are named ``event_*`` and are one cycle
  long, at most one a cycle each.
- Only ``sram_256x16`` and ``sram_256x64`` instantiate macros, only
  ``clock_gate`` instantiates ``sg13g2_slgcp_1``, and only ``sync_2ff``,
  ``reset_sync`` and ``reset_view`` hold synchronizer flip-flops.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Function
   * - ``sram_256x64``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[63:0]``,
       ``read_data[63:0]``
     - One ``RM_IHPSG13_1P_256x64_c2_bm_bist``. A read (``enable`` and not
       ``write``) gives ``read_data`` after the next rising edge, held until the
       next read. BIST inputs tied inactive, ``A_DLY`` tied 1, ``A_BM`` all
       ones.
   * - ``sram_256x16``
     - same, 16 bits wide
     - One ``RM_IHPSG13_1P_256x16_c2_bm_bist``, tied the same way
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ``sg13g2_slgcp_1``: ``GATE`` = ``enable``, ``SCE`` = ``test_enable``
       (tied to ``scan_en`` at the top)
   * - ``sync_2ff``
     - ``clk``, ``rst_n``, ``d``, ``q``; parameter ``WIDTH``
     - Two flip-flops per bit, reset to 0
   * - ``reset_sync``
     - ``clk``, ``async_rst_n``, ``test_mode``, ``rst_n``
     - Asynchronous assertion, release after two rising edges. With
       ``test_mode`` at 1, ``rst_n`` follows ``async_rst_n``.
   * - ``reset_view``
     - ``clk``, ``foreign_rst_n``, ``in_reset``
     - Another domain's reset as data: the first stage is cleared by
       ``foreign_rst_n``, the second has no reset, and ``in_reset`` is 1 from
       the first rising edge after ``foreign_rst_n`` falls until the second
       after it rises, whatever this domain's own reset does
   * - ``cdc_handshake``
     - ``source_clk``, ``source_rst_n``, ``source_request``,
       ``source_acknowledge``, ``destination_clk``, ``destination_rst_n``,
       ``destination_request``, ``destination_acknowledge``
     - Four-phase request and acknowledge levels, each through a ``sync_2ff``
       into the other clock

Decoder and checker
-------------------

``rs_decoder`` groups ``rs_syndrome``, ``rs_cwbuf``, ``rs_keyeq`` and
``rs_chien`` with the field arithmetic ``gf_multiply``. The ``dil_`` input
registers are in ``rs_syndrome``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``cfg_n[7:0]``, ``cfg_r[4:0]``, ``cfg_q[4:0]``, ``cfg_payload[9:0]``,
       ``cfg_bound[15:0]``, ``cfg_tick[15:0]``
     - ``core_cfg``
     - all
     - The configuration copy. ``cfg_payload`` is P = Q x (N - R) - 8. Held
       constant while ``cfg_active`` is 1.
   * - ``cfg_load``
     - ``core_cfg``
     - all
     - One cycle: the copy was taken. The table is cleared and the decoder
       prepares its constants.
   * - ``cfg_active``
     - ``core_cfg``
     - all
     - The queue takes bytes. Rises once ``decoder_ready`` follows
       ``cfg_load``; falls when ENABLE falls.
   * - ``decoder_ready``
     - ``rs_decoder``
     - ``core_cfg``
     - The decoder has its constants for the configuration (at most 300
       cycles after ``cfg_load``)
   * - ``dec_valid``, ``dec_data[7:0]``
     - ``rs_decoder``
     - ``dtu_checker``
     - Corrected data byte j of a codeword in cycle T + 2R + 8 + j
   * - ``dec_dtu_first``
     - ``rs_decoder``
     - ``dtu_checker``
     - With ``dec_valid``: first byte of a DTU
   * - ``dec_cw_last``, ``dec_cw_failed``, ``dec_cw_corrected``
     - ``rs_decoder``
     - ``dtu_checker``
     - With ``dec_valid``: last data byte of a codeword, and whether it failed
       or had a byte corrected
   * - ``hdr_valid``, ``hdr_sid[11:0]``
     - ``dtu_checker``
     - ``slot_table``
     - Search cycle of a DTU (the cycle after its second header byte on
       ``dec_``) and its identifier, from a register that holds it until the
       next DTU's second header byte
   * - ``pay_valid``, ``pay_data[7:0]``, ``pay_last``
     - ``dtu_checker``
     - ``rob_write``
     - Payload bytes of the DTU, P of them, the last with ``pay_last``
   * - ``vrd_valid``, ``vrd_good``
     - ``dtu_checker``
     - ``slot_table``
     - Verdict in cycle L + 1, from registers

Queue
-----

``slot_table``, ``head_ctrl``, ``req_gen``, ``time_base``, ``rob_write``,
``rob_bank`` and ``rob_read`` form the queue. Their signals between one
another follow the interface specification and are listed in the RTL. The
signals that cross to other units are:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``stamp[15:0]``
     - ``time_base``
     - ``slot_table``
     - Stamp counter, advanced every ``cfg_tick + 1`` cycles
   * - ``rls_start``, ``rls_macro[M-1:0]``, ``rls_base[1:0]``,
       ``rls_sid[11:0]``
     - ``head_ctrl``
     - ``rob_read``
     - Start reading the DTU in the one-hot macro and the quarter of it that
       holds the slot. The first read is issued in the next cycle.
   * - ``rls_busy``, ``rls_done``
     - ``rob_read``
     - ``head_ctrl``
     - A DTU is being read; this cycle issues its last read
   * - ``event_*``
     - each unit
     - ``stat_counters``
     - ``event_dtu_good``, ``event_dtu_bad``, ``event_dup_drop``,
       ``event_window_drop``, ``event_overwrite``, ``event_late``,
       ``event_skip``, ``event_released``, ``event_cw_corrected``,
       ``event_cw_failed``, ``event_frame_error``, ``event_resync``

Control
-------

``apb_regs`` (APB domain) holds the registers and the APB side of the two
handshakes. ``core_cfg`` (core domain) takes the configuration copy.
``stat_counters`` (core domain) holds the counters and answers snapshot
requests.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``enable_request`` (level)
     - ``apb_regs``
     - ``core_cfg`` through ``cdc_handshake``
     - ``CTRL.ENABLE``
   * - ``enable_acknowledge`` (level)
     - ``core_cfg``
     - ``apb_regs`` through ``cdc_handshake``
     - The core holds the copy and is active (``STATUS.ACTIVE``)
   * - ``link_config[20:0]``, ``bound_config[15:0]``, ``tick_config[15:0]``
     - ``apb_regs``
     - ``core_cfg``
     - Held data from flip-flops without a reset, loaded only in the write
       that sets ``CTRL.ENABLE``, so stable while ``enable_request`` is 1 and
       through ``presetn``; taken when the synchronized request is seen
   * - ``counter_request`` (level), ``counter_index[3:0]``
     - ``apb_regs``
     - ``stat_counters`` through ``cdc_handshake``
     - Snapshot request and the counter's index (address bits 5:2). The
       index has no reset, is loaded only when the request rises and is held
       until the acknowledge, through ``presetn`` too
   * - ``counter_acknowledge`` (level), ``counter_snapshot[31:0]``
     - ``stat_counters``
     - ``apb_regs`` through ``cdc_handshake``
     - The snapshot register, stable while the acknowledge is 1 and through a
       core reset, since it has no reset
   * - ``core_in_reset``
     - ``reset_view`` on ``pclk`` fed by ``rst_n``
     - ``apb_regs``
     - ``STATUS.CORE_RESET``, ``STATUS.ACTIVE`` held at 0, and the early end
       of a counter read
