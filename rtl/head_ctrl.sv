// Head, retire and skip

module head_ctrl #(
    parameter int SLOTS = 48
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   cfg_active,

    input  logic [SLOTS-1:0][11:0] slot_sid,
    input  logic [SLOTS-1:0]       slot_valid,
    input  logic [SLOTS-1:0]       slot_good,
    input  logic [SLOTS-1:0]       slot_expired,
    input  logic                   draining,
    input  logic                   head_load,
    input  logic [11:0]            head_load_value,
    input  logic                   table_clear,

    input  logic                   rls_busy,
    input  logic                   rls_done,
    output logic                   rls_start,
    output logic [SLOTS-1:0]       rls_slot,
    output logic [11:0]            rls_sid,

    output logic [11:0]            head,
    output logic [11:0]            head_plus_one,
    output logic [11:0]            window_end,
    output logic                   head_advance,
    output logic                   head_skip,
    output logic [SLOTS-1:0]       head_free,

    output logic                   event_skip
);

    // Compare every slot with the head and the next identifier
    logic [SLOTS-1:0] head_equal;
    logic [SLOTS-1:0] next_equal;
    logic [SLOTS-1:0] held;
    logic [SLOTS-1:0] head_present;
    logic [SLOTS-1:0] head_match;
    logic [SLOTS-1:0] next_match;

    for (genvar s = 0; s < SLOTS; s++) begin : g_compare
        assign head_equal[s] = slot_sid[s] == head;
        assign next_equal[s] = slot_sid[s] == head_plus_one;
    end

    assign held = slot_valid & slot_good;
    assign head_present = slot_valid & head_equal;
    assign head_match = held & head_equal;
    assign next_match = held & next_equal;

    // Note whether the DTU under read still has its slot
    // After a table clear the read goes on to its end but retires nothing.
    logic read_current;
    logic retire;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_current <= 1'b0;
        end else if (table_clear) begin
            read_current <= 1'b0;
        end else if (rls_start) begin
            read_current <= 1'b1;
        end
    end

    assign retire = rls_done && read_current;

    // Decide release, retire and skip
    logic releasable;
    logic next_releasable;
    logic expired_good;
    logic held_any;

    assign releasable = |head_match;
    assign next_releasable = |next_match;
    assign expired_good = |(held & slot_expired);
    assign held_any = |held;

    assign head_skip = cfg_active && !releasable && !rls_busy && (expired_good || (draining && held_any));
    assign head_advance = retire || head_skip;

    // Start the next DTU in the cycle of the last read
    assign rls_start = cfg_active && (retire ? next_releasable : (!rls_busy || rls_done) && releasable);
    assign rls_slot = retire ? next_match : head_match;
    assign rls_sid = retire ? head_plus_one : head;

    // Free the retired or skipped slot
    // A retired slot is the head's own slot, since the head stays put while
    // its DTU is read.
    assign head_free = (head_match & {SLOTS{retire}}) | (head_present & {SLOTS{head_skip}});

    // Advance the head
    // HEAD + 1 and the window end move with the head, so that both loops
    // read them from flip-flops.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 12'd0;
            head_plus_one <= 12'd1;
            window_end <= 12'(SLOTS);
        end else if (head_load) begin
            head <= head_load_value;
            head_plus_one <= head_load_value + 12'd1;
            window_end <= head_load_value + 12'(SLOTS);
        end else if (head_advance) begin
            head <= head_plus_one;
            head_plus_one <= head_plus_one + 12'd1;
            window_end <= window_end + 12'd1;
        end
    end

    // Register the skip pulse
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_skip <= 1'b0;
        end else begin
            event_skip <= head_skip;
`ifndef SYNTHESIS
            retire_while_reading: assert (!rls_done || rls_busy);
            start_while_reading: assert (!rls_start || !rls_busy || rls_done);
            retire_of_releasable_head: assert (!retire || releasable);
`endif
        end
    end

endmodule
