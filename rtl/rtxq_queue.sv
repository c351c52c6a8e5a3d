// Receive queue

module rtxq_queue #(
    parameter int SLOTS = 48
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             cfg_load,
    input  logic             cfg_load_next,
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
    localparam int GROUPS = 4;

    logic [15:0]       stamp;
    logic              stamp_stepped;

    logic [SLOTS-1:0]  head_match;
    logic [SLOTS-1:0]  next_match;
    logic              releasable;
    logic              next_releasable;
    logic              expired_good;
    logic              held_any;
    logic              draining;
    logic              skip_next;
    logic              head_load;
    logic [11:0]       head_load_value;
    logic              table_clear;
    logic              search_done;
    logic [SLOTS-1:0]  search_slot;
    logic              map_clear;
    logic              map_set;
    logic [5:0]        map_offset;

    logic [11:0]       head;
    logic [GROUPS-1:0][11:0] head_plus_three;
    logic [GROUPS:0]   retire_copy;
    logic [GROUPS:0]   skip_copy;
    logic              head_advance;
    logic [SLOTS-1:0]  read_reserved;

    logic              rls_start;
    logic [MACROS-1:0] rls_macro;
    logic [1:0]        rls_base;
    logic [11:0]       rls_sid;
    logic              rls_conflict;
    logic              rls_busy;
    logic              rls_done;
    logic              busy_next;
    logic              done_next;

    logic              write_byte_valid;
    logic [2:0]        write_byte_lane;
    logic [7:0]        write_byte;
    logic [MACROS-1:0] write_macro;
    logic [MACROS-1:0] write_go;
    logic              write_next;
    logic [7:0]        write_address;

    logic [MACROS-1:0] read_go;
    logic [7:0]        read_address;
    logic [63:0]       read_data;

    time_base u_time_base (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_load      (cfg_load),
        .cfg_tick      (cfg_tick),
        .stamp         (stamp),
        .stamp_stepped (stamp_stepped)
    );

    slot_table #(
        .SLOTS  (SLOTS),
        .GROUPS (GROUPS)
    ) u_slot_table (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .cfg_load          (cfg_load),
        .cfg_bound         (cfg_bound),
        .stamp             (stamp),
        .stamp_stepped     (stamp_stepped),
        .hdr_valid         (hdr_valid),
        .hdr_sid           (hdr_sid),
        .vrd_valid         (vrd_valid),
        .vrd_good          (vrd_good),
        .head              (head),
        .head_plus_three   (head_plus_three),
        .retire_copy       (retire_copy),
        .skip_copy         (skip_copy),
        .rls_busy          (rls_busy),
        .read_reserved     (read_reserved),
        .head_match        (head_match),
        .next_match        (next_match),
        .releasable        (releasable),
        .next_releasable   (next_releasable),
        .expired_good      (expired_good),
        .held_any          (held_any),
        .draining          (draining),
        .skip_next         (skip_next),
        .head_load         (head_load),
        .head_load_value   (head_load_value),
        .table_clear       (table_clear),
        .search_done       (search_done),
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
        .SLOTS  (SLOTS),
        .GROUPS (GROUPS)
    ) u_head_ctrl (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_load        (cfg_load),
        .cfg_load_next   (cfg_load_next),
        .cfg_active      (cfg_active),
        .head_match      (head_match),
        .next_match      (next_match),
        .releasable      (releasable),
        .next_releasable (next_releasable),
        .expired_good    (expired_good),
        .held_any        (held_any),
        .draining        (draining),
        .skip_next       (skip_next),
        .head_load       (head_load),
        .head_load_value (head_load_value),
        .table_clear     (table_clear),
        .rls_busy        (rls_busy),
        .rls_done        (rls_done),
        .busy_next       (busy_next),
        .done_next       (done_next),
        .rls_start       (rls_start),
        .rls_macro       (rls_macro),
        .rls_base        (rls_base),
        .rls_sid         (rls_sid),
        .rls_conflict    (rls_conflict),
        .read_reserved   (read_reserved),
        .write_macro     (write_macro),
        .head            (head),
        .head_plus_three (head_plus_three),
        .retire_copy     (retire_copy),
        .skip_copy       (skip_copy),
        .head_advance    (head_advance),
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
        .search_done      (search_done),
        .search_slot      (search_slot),
        .pay_valid        (pay_valid),
        .pay_data         (pay_data),
        .pay_last         (pay_last),
        .write_byte_valid (write_byte_valid),
        .write_byte_lane  (write_byte_lane),
        .write_byte       (write_byte),
        .write_macro      (write_macro),
        .write_go         (write_go),
        .write_next       (write_next),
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
        .write_go         (write_go),
        .write_address    (write_address),
        .read_go          (read_go),
        .read_address     (read_address),
        .read_data        (read_data)
    );

    rob_read #(
        .SLOTS (SLOTS)
    ) u_rob_read (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_payload    (cfg_payload),
        .rls_start      (rls_start),
        .rls_macro      (rls_macro),
        .rls_base       (rls_base),
        .rls_sid        (rls_sid),
        .rls_conflict   (rls_conflict),
        .rls_busy       (rls_busy),
        .rls_done       (rls_done),
        .busy_next      (busy_next),
        .done_next      (done_next),
        .write_next     (write_next),
        .write_macro    (write_macro),
        .read_go        (read_go),
        .read_address   (read_address),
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
