// Receive queue

module rtxq_queue #(
    parameter int SLOTS = 48
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             cfg_load,
    input  logic             cfg_active,
    input  logic [9:0]       cfg_payload,
    input  logic [15:0]      cfg_bound,
    input  logic [15:0]      cfg_tick,

    input  logic             hdr_valid,
    input  logic [11:0]      hdr_sid,
    input  logic             pay_valid,
    input  logic [7:0]       pay_data,
    input  logic             pay_last,
    input  logic             vrd_valid,
    input  logic             vrd_good,

    input  logic             req_sym,
    output logic             req_valid,
    output logic [11:0]      req_base,
    output logic [SLOTS-1:0] req_map,

    output logic             rel_valid,
    input  logic             rel_ready,
    output logic [31:0]      rel_data,
    output logic [3:0]       rel_keep,
    output logic             rel_first,
    output logic             rel_last,
    output logic [11:0]      rel_sid,

    output logic             event_dup_drop,
    output logic             event_window_drop,
    output logic             event_overwrite,
    output logic             event_late,
    output logic             event_skip,
    output logic             event_released,
    output logic             event_resync
);

    localparam int MACROS = SLOTS / 4;

    logic [15:0]            stamp;

    logic [SLOTS-1:0][11:0] slot_sid;
    logic [SLOTS-1:0]       slot_valid;
    logic [SLOTS-1:0]       slot_good;
    logic [SLOTS-1:0]       slot_expired;
    logic                   draining;
    logic                   head_load;
    logic [11:0]            head_load_value;
    logic                   table_clear;
    logic [SLOTS-1:0]       search_slot;
    logic                   map_clear;
    logic                   map_set;
    logic [5:0]             map_offset;

    logic [11:0]            head;
    logic [11:0]            head_plus_one;
    logic [11:0]            window_end;
    logic                   head_advance;
    logic                   head_skip;
    logic [SLOTS-1:0]       head_free;

    logic                   rls_start;
    logic [SLOTS-1:0]       rls_slot;
    logic [11:0]            rls_sid;
    logic                   rls_busy;
    logic                   rls_done;

    logic                   write_byte_valid;
    logic [2:0]             write_byte_lane;
    logic [7:0]             write_byte;
    logic [MACROS-1:0]      write_macro;
    logic                   write_request;
    logic [7:0]             write_address;

    logic                   read_request;
    logic [MACROS-1:0]      read_macro;
    logic [7:0]             read_address;
    logic                   read_grant;
    logic [63:0]            read_data;

    time_base u_time_base (
        .clk      (clk),
        .rst_n    (rst_n),
        .cfg_load (cfg_load),
        .cfg_tick (cfg_tick),
        .stamp    (stamp)
    );

    slot_table #(
        .SLOTS (SLOTS)
    ) u_slot_table (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .cfg_load          (cfg_load),
        .cfg_active        (cfg_active),
        .cfg_bound         (cfg_bound),
        .stamp             (stamp),
        .hdr_valid         (hdr_valid),
        .hdr_sid           (hdr_sid),
        .vrd_valid         (vrd_valid),
        .vrd_good          (vrd_good),
        .head              (head),
        .head_plus_one     (head_plus_one),
        .window_end        (window_end),
        .head_advance      (head_advance),
        .head_skip         (head_skip),
        .head_free         (head_free),
        .rls_busy          (rls_busy),
        .rls_start         (rls_start),
        .rls_slot          (rls_slot),
        .rls_done          (rls_done),
        .slot_sid          (slot_sid),
        .slot_valid        (slot_valid),
        .slot_good         (slot_good),
        .slot_expired      (slot_expired),
        .draining          (draining),
        .head_load         (head_load),
        .head_load_value   (head_load_value),
        .table_clear       (table_clear),
        .search_slot       (search_slot),
        .map_clear         (map_clear),
        .map_set           (map_set),
        .map_offset        (map_offset),
        .event_dup_drop    (event_dup_drop),
        .event_window_drop (event_window_drop),
        .event_overwrite   (event_overwrite),
        .event_late        (event_late),
        .event_resync      (event_resync)
    );

    head_ctrl #(
        .SLOTS (SLOTS)
    ) u_head_ctrl (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_active      (cfg_active),
        .slot_sid        (slot_sid),
        .slot_valid      (slot_valid),
        .slot_good       (slot_good),
        .slot_expired    (slot_expired),
        .draining        (draining),
        .head_load       (head_load),
        .head_load_value (head_load_value),
        .table_clear     (table_clear),
        .rls_busy        (rls_busy),
        .rls_done        (rls_done),
        .rls_start       (rls_start),
        .rls_slot        (rls_slot),
        .rls_sid         (rls_sid),
        .head            (head),
        .head_plus_one   (head_plus_one),
        .window_end      (window_end),
        .head_advance    (head_advance),
        .head_skip       (head_skip),
        .head_free       (head_free),
        .event_skip      (event_skip)
    );

    req_gen #(
        .SLOTS (SLOTS)
    ) u_req_gen (
        .clk          (clk),
        .rst_n        (rst_n),
        .head         (head),
        .head_advance (head_advance),
        .map_clear    (map_clear),
        .map_set      (map_set),
        .map_offset   (map_offset),
        .req_sym      (req_sym),
        .req_valid    (req_valid),
        .req_base     (req_base),
        .req_map      (req_map)
    );

    rob_write #(
        .SLOTS (SLOTS)
    ) u_rob_write (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_load         (cfg_load),
        .hdr_valid        (hdr_valid),
        .search_slot      (search_slot),
        .pay_valid        (pay_valid),
        .pay_data         (pay_data),
        .pay_last         (pay_last),
        .write_byte_valid (write_byte_valid),
        .write_byte_lane  (write_byte_lane),
        .write_byte       (write_byte),
        .write_macro      (write_macro),
        .write_request    (write_request),
        .write_address    (write_address)
    );

    rob_bank #(
        .SLOTS (SLOTS)
    ) u_rob_bank (
        .clk              (clk),
        .rst_n            (rst_n),
        .write_byte_valid (write_byte_valid),
        .write_byte_lane  (write_byte_lane),
        .write_byte       (write_byte),
        .write_macro      (write_macro),
        .write_request    (write_request),
        .write_address    (write_address),
        .read_request     (read_request),
        .read_macro       (read_macro),
        .read_address     (read_address),
        .read_grant       (read_grant),
        .read_data        (read_data)
    );

    rob_read #(
        .SLOTS (SLOTS)
    ) u_rob_read (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_payload    (cfg_payload),
        .rls_start      (rls_start),
        .rls_slot       (rls_slot),
        .rls_sid        (rls_sid),
        .rls_busy       (rls_busy),
        .rls_done       (rls_done),
        .read_request   (read_request),
        .read_macro     (read_macro),
        .read_address   (read_address),
        .read_grant     (read_grant),
        .read_data      (read_data),
        .rel_valid      (rel_valid),
        .rel_ready      (rel_ready),
        .rel_data       (rel_data),
        .rel_keep       (rel_keep),
        .rel_first      (rel_first),
        .rel_last       (rel_last),
        .rel_sid        (rel_sid),
        .event_released (event_released)
    );

endmodule
