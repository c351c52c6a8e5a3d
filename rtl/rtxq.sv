// Receive queue top

// Take the slot count from RTXQ_SLOTS, 32 by default. RTXQ48 names the
// 48-slot derivative's cell. The module keeps a literal name in each case,
// since sign-off's mutant bench renames the top by its declaration.
`ifndef RTXQ_SLOTS
`define RTXQ_SLOTS 32
`endif

`ifdef RTXQ48
module rtxq48 #(
`else
module rtxq #(
`endif
    parameter int SLOTS = `RTXQ_SLOTS
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             pclk,
    input  logic             presetn,

    input  logic             dil_valid,
    input  logic [7:0]       dil_data,
    input  logic             dil_cw_start,
    input  logic             dil_dtu_start,

    output logic             rel_valid,
    input  logic             rel_ready,
    output logic [31:0]      rel_data,
    output logic [3:0]       rel_keep,
    output logic             rel_first,
    output logic             rel_last,
    output logic [11:0]      rel_sid,

    input  logic             req_sym,
    output logic             req_valid,
    output logic [11:0]      req_base,
    output logic [SLOTS-1:0] req_map,

    input  logic             apb_sel,
    input  logic             apb_enable,
    input  logic             apb_write,
    input  logic [11:0]      apb_addr,
    input  logic [31:0]      apb_wdata,
    output logic [31:0]      apb_rdata,
    output logic             apb_ready,
    output logic             apb_slverr,

    input  logic             scan_en,
    input  logic             test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]       scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]       scan_out
);

    // Synchronize resets
    logic core_rst_n;
    logic apb_rst_n;
    logic core_in_reset;

    reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_rst_n)
    );

    reset_sync u_apb_reset (
        .clk         (pclk),
        .async_rst_n (presetn),
        .test_mode   (test_mode),
        .rst_n       (apb_rst_n)
    );

    // Give the APB domain one registered view of the core reset
    reset_view u_core_reset_apb (
        .clk           (pclk),
        .foreign_rst_n (rst_n),
        .in_reset      (core_in_reset)
    );

    // Hold the APB registers
    logic        enable_request;
    logic        enable_acknowledge_apb;
    logic [20:0] link_config;
    logic [15:0] bound_config;
    logic [15:0] tick_config;
    logic        counter_request;
    logic        counter_acknowledge_apb;
    logic [3:0]  counter_index;
    logic [31:0] counter_snapshot;

    apb_regs #(
        .SLOTS (SLOTS)
    ) u_apb_regs (
        .pclk                (pclk),
        .rst_n               (apb_rst_n),
        .apb_sel             (apb_sel),
        .apb_enable          (apb_enable),
        .apb_write           (apb_write),
        .apb_addr            (apb_addr),
        .apb_wdata           (apb_wdata),
        .apb_rdata           (apb_rdata),
        .apb_ready           (apb_ready),
        .apb_slverr          (apb_slverr),
        .core_in_reset       (core_in_reset),
        .enable_request      (enable_request),
        .enable_acknowledge  (enable_acknowledge_apb),
        .link_config         (link_config),
        .bound_config        (bound_config),
        .tick_config         (tick_config),
        .counter_request     (counter_request),
        .counter_index       (counter_index),
        .counter_acknowledge (counter_acknowledge_apb),
        .counter_snapshot    (counter_snapshot)
    );

    // Cross the enable handshake
    logic enable_request_core;
    logic enable_acknowledge;

    cdc_handshake u_enable_handshake (
        .source_clk              (pclk),
        .source_rst_n            (apb_rst_n),
        .source_request          (enable_request),
        .source_acknowledge      (enable_acknowledge_apb),
        .destination_clk         (clk),
        .destination_rst_n       (core_rst_n),
        .destination_request     (enable_request_core),
        .destination_acknowledge (enable_acknowledge)
    );

    // Cross the counter handshake
    logic counter_request_core;
    logic counter_acknowledge;

    cdc_handshake u_counter_handshake (
        .source_clk              (pclk),
        .source_rst_n            (apb_rst_n),
        .source_request          (counter_request),
        .source_acknowledge      (counter_acknowledge_apb),
        .destination_clk         (clk),
        .destination_rst_n       (core_rst_n),
        .destination_request     (counter_request_core),
        .destination_acknowledge (counter_acknowledge)
    );

    // Take the configuration copy
    logic [7:0]  cfg_n;
    logic [4:0]  cfg_r;
    logic [4:0]  cfg_q;
    logic [9:0]  cfg_payload;
    logic [15:0] cfg_bound;
    logic [15:0] cfg_tick;
    logic        cfg_load;
    logic        cfg_load_next;
    logic        cfg_active;
    logic        decoder_ready;

    core_cfg u_core_cfg (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .enable_request     (enable_request_core),
        .enable_acknowledge (enable_acknowledge),
        .link_config        (link_config),
        .bound_config       (bound_config),
        .tick_config        (tick_config),
        .decoder_ready      (decoder_ready),
        .cfg_n              (cfg_n),
        .cfg_r              (cfg_r),
        .cfg_q              (cfg_q),
        .cfg_payload        (cfg_payload),
        .cfg_bound          (cfg_bound),
        .cfg_tick           (cfg_tick),
        .cfg_load           (cfg_load),
        .cfg_load_next      (cfg_load_next),
        .cfg_active         (cfg_active)
    );

    // Decode codewords
    logic       dec_valid;
    logic [7:0] dec_data;
    logic       dec_dtu_first;
    logic       dec_cw_last;
    logic       dec_cw_failed;
    logic       dec_cw_corrected;
    logic       event_frame_error;
    logic       event_cw_corrected;
    logic       event_cw_failed;

    rs_decoder u_rs_decoder (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .dil_valid          (dil_valid),
        .dil_data           (dil_data),
        .dil_cw_start       (dil_cw_start),
        .dil_dtu_start      (dil_dtu_start),
        .cfg_n              (cfg_n),
        .cfg_r              (cfg_r),
        .cfg_q              (cfg_q),
        .cfg_load           (cfg_load),
        .cfg_active         (cfg_active),
        .dec_valid          (dec_valid),
        .dec_data           (dec_data),
        .dec_dtu_first      (dec_dtu_first),
        .dec_cw_last        (dec_cw_last),
        .dec_cw_failed      (dec_cw_failed),
        .dec_cw_corrected   (dec_cw_corrected),
        .decoder_ready      (decoder_ready),
        .event_frame_error  (event_frame_error),
        .event_cw_corrected (event_cw_corrected),
        .event_cw_failed    (event_cw_failed)
    );

    // Check DTUs
    logic        hdr_valid;
    logic [11:0] hdr_sid;
    logic        pay_valid;
    logic [7:0]  pay_data;
    logic        pay_last;
    logic        vrd_valid;
    logic        vrd_good;
    logic        event_dtu_good;
    logic        event_dtu_bad;

    dtu_checker u_dtu_checker (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .dec_valid        (dec_valid),
        .dec_data         (dec_data),
        .dec_dtu_first    (dec_dtu_first),
        .dec_cw_last      (dec_cw_last),
        .dec_cw_failed    (dec_cw_failed),
        .dec_cw_corrected (dec_cw_corrected),
        .cfg_payload      (cfg_payload),
        .cfg_active       (cfg_active),
        .hdr_valid        (hdr_valid),
        .hdr_sid          (hdr_sid),
        .pay_valid        (pay_valid),
        .pay_data         (pay_data),
        .pay_last         (pay_last),
        .vrd_valid        (vrd_valid),
        .vrd_good         (vrd_good),
        .event_dtu_good   (event_dtu_good),
        .event_dtu_bad    (event_dtu_bad)
    );

    // Hold, order and release DTUs
    logic event_dup_drop;
    logic event_window_drop;
    logic event_overwrite;
    logic event_late;
    logic event_skip;
    logic event_released;
    logic event_resync;

    rtxq_queue #(
        .SLOTS (SLOTS)
    ) u_rtxq_queue (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .cfg_load          (cfg_load),
        .cfg_load_next     (cfg_load_next),
        .cfg_active        (cfg_active),
        .cfg_payload       (cfg_payload),
        .cfg_bound         (cfg_bound),
        .cfg_tick          (cfg_tick),
        .hdr_valid         (hdr_valid),
        .hdr_sid           (hdr_sid),
        .pay_valid         (pay_valid),
        .pay_data          (pay_data),
        .pay_last          (pay_last),
        .vrd_valid         (vrd_valid),
        .vrd_good          (vrd_good),
        .req_sym           (req_sym),
        .req_valid         (req_valid),
        .req_base          (req_base),
        .req_map           (req_map),
        .rel_valid         (rel_valid),
        .rel_ready         (rel_ready),
        .rel_data          (rel_data),
        .rel_keep          (rel_keep),
        .rel_first         (rel_first),
        .rel_last          (rel_last),
        .rel_sid           (rel_sid),
        .event_dup_drop    (event_dup_drop),
        .event_window_drop (event_window_drop),
        .event_overwrite   (event_overwrite),
        .event_late        (event_late),
        .event_skip        (event_skip),
        .event_released    (event_released),
        .event_resync      (event_resync)
    );



    // Count events
    stat_counters u_stat_counters (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .event_dtu_good      (event_dtu_good),
        .event_dtu_bad       (event_dtu_bad),
        .event_dup_drop      (event_dup_drop),
        .event_window_drop   (event_window_drop),
        .event_overwrite     (event_overwrite),
        .event_late          (event_late),
        .event_skip          (event_skip),
        .event_released      (event_released),
        .event_cw_corrected  (event_cw_corrected),
        .event_cw_failed     (event_cw_failed),
        .event_frame_error   (event_frame_error),
        .event_resync        (event_resync),
        .counter_request     (counter_request_core),
        .counter_index       (counter_index),
        .counter_acknowledge (counter_acknowledge),
        .counter_snapshot    (counter_snapshot)
    );

    // Tie scan outputs until the chains are stitched in the flow
    assign scan_out = '0;

endmodule
