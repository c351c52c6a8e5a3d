// Head, retire and skip

module head_ctrl #(
    parameter int SLOTS = 48,
    parameter int MACROS = SLOTS / 4,
    parameter int GROUPS = 4
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              cfg_load,
    input  logic              cfg_active,
    input  logic              cfg_load_next,

    input  logic [SLOTS-1:0]  head_match,
    input  logic [SLOTS-1:0]  next_match,
    input  logic              releasable,
    input  logic              next_releasable,
    input  logic              expired_good,
    input  logic              held_any,
    input  logic              draining,
    input  logic              skip_next,
    input  logic              head_load,
    input  logic [11:0]       head_load_value,
    input  logic              table_clear,

    input  logic              rls_busy,
    input  logic              rls_done,
    input  logic              busy_next,
    input  logic              done_next,
    output logic              rls_start,
    output logic [MACROS-1:0] rls_macro,
    output logic [1:0]        rls_base,
    output logic [11:0]       rls_sid,
    output logic              rls_conflict,
    output logic [SLOTS-1:0]  read_reserved,
    input  logic [MACROS-1:0] write_macro,

    output logic [11:0]       head,
    output logic [GROUPS-1:0][11:0] head_plus_three,
    output logic [GROUPS:0]   retire_copy,
    output logic [GROUPS:0]   skip_copy,
    output logic              head_advance,

    output logic              event_skip
);

    logic [11:0] head_plus_one;
    logic [11:0] head_plus_two;

    // Note whether the DTU under read still has its slot
    // A table clear ends the slot's part in the read, which goes on to its end.
    logic read_current;
    logic read_current_next;

    assign read_current_next = !table_clear && (rls_start || read_current);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_current <= 1'b0;
        end else begin
            read_current <= read_current_next;
        end
    end

    // Reserve the slot of a read that outlives a table clear
    // While its DTU is read the head stays put, so the slot under read is the
    // head's own slot until the clear. The reservation lasts while that read
    // goes on, as reserve_live tells from flip-flops.
    logic [SLOTS-1:0] reserved_slot;
    logic             reserve_live;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved_slot <= '0;
        end else if (table_clear && rls_busy && read_current) begin
            reserved_slot <= head_match;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserve_live <= 1'b0;
        end else begin
            reserve_live <= busy_next && !read_current_next;
        end
    end

    assign read_reserved = reserved_slot & {SLOTS{reserve_live}};

    // Decide retire and skip a cycle ahead
    // Both are formed from the next state of their inputs and held in
    // flip-flops, one copy for the head and one for each region of the
    // table, so that no decision net drives the whole table. Synthesis would
    // merge the copies, so they carry keep. cfg_active is applied after the
    // flip-flops because its next value is not known here.
    logic retire_next;
    logic skip_ready_next;
    logic retire;
    logic skip_ready;
    logic head_skip;
    logic [GROUPS:0] skip_ready_copy;

    // A drain ends only with no read under way, so of the table clears only
    // a configuration load can meet a read. cfg_load, which comes straight
    // from a flip-flop, stands for table_clear here. A load that meets a read
    // retires its DTU in the load cycle, so that HEAD passes the DTU that the
    // reserved read delivers.
    assign retire_next = !cfg_load && (rls_start || read_current) && (done_next || (cfg_load_next && busy_next));
    assign skip_ready_next = skip_next && !busy_next;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retire <= 1'b0;
            skip_ready <= 1'b0;
        end else begin
            retire <= retire_next;
            skip_ready <= skip_ready_next;
        end
    end

    for (genvar k = 0; k <= GROUPS; k++) begin : g_copy
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                retire_copy[k] <= 1'b0;
                skip_ready_copy[k] <= 1'b0;
            end else begin
                retire_copy[k] <= retire_next;
                skip_ready_copy[k] <= skip_ready_next;
            end
        end
    end

    assign skip_copy = skip_ready_copy & {(GROUPS + 1){cfg_active}};
    assign head_skip = cfg_active && skip_ready;
    assign head_advance = retire || head_skip;

    // Start the next DTU in the cycle of the last read
    assign rls_start = cfg_active && (retire ? next_releasable : (!rls_busy || rls_done) && releasable);

    // Locate both candidate slots in the buffer ahead of the decision
    logic [MACROS-1:0] head_macro;
    logic [MACROS-1:0] next_macro;
    logic [1:0]        head_base;
    logic [1:0]        next_base;

    always_comb begin
        head_macro = '0;
        next_macro = '0;
        head_base = 2'd0;
        next_base = 2'd0;
        for (int s = 0; s < SLOTS; s++) begin
            head_macro[s % MACROS] = head_macro[s % MACROS] | head_match[s];
            next_macro[s % MACROS] = next_macro[s % MACROS] | next_match[s];
            head_base = head_base | (2'(s / MACROS) & {2{head_match[s]}});
            next_base = next_base | (2'(s / MACROS) & {2{next_match[s]}});
        end
    end

    assign rls_macro = retire ? next_macro : head_macro;
    assign rls_base = retire ? next_base : head_base;
    assign rls_sid = retire ? head_plus_one : head;

    // Find whether the DTU that starts shares the macro being written
    logic head_conflict;
    logic next_conflict;

    assign head_conflict = |(write_macro & head_macro);
    assign next_conflict = |(write_macro & next_macro);
    assign rls_conflict = retire ? next_conflict : head_conflict;

    // Advance the head
    // HEAD + 1 to HEAD + 3 move with the head, so that every use of them
    // starts at a flip-flop. A head load never meets an advance, so the
    // advance, which comes later, selects first.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 12'd0;
            head_plus_one <= 12'd1;
            head_plus_two <= 12'd2;
        end else if (head_advance) begin
            head <= head_plus_one;
            head_plus_one <= head_plus_two;
            head_plus_two <= head_plus_two + 12'd1;
        end else if (head_load) begin
            head <= head_load_value;
            head_plus_one <= head_load_value + 12'd1;
            head_plus_two <= head_load_value + 12'd2;
        end
    end

    // Keep a copy of HEAD + 3 for each region of the table
    // Each copy feeds the compares of its own slots only, and steps with the
    // region's own copy of the decision. A copy follows a head load one cycle
    // late, from HEAD + 2, which is safe because the head never steps in the
    // cycle after a load: the loaded head is releasable, so there is no skip,
    // and no read of it has begun, so there is no retire.
    logic head_loaded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_loaded <= 1'b0;
        end else begin
            head_loaded <= head_load;
        end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_third
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head_plus_three[g] <= 12'd3;
            end else if (retire_copy[g] || skip_copy[g]) begin
                head_plus_three[g] <= head_plus_two + 12'd2;
            end else if (head_loaded) begin
                head_plus_three[g] <= head_plus_two + 12'd1;
            end
        end
    end

    // Register the skip pulse
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_skip <= 1'b0;
        end else begin
            event_skip <= head_skip;
            retire_formed_ahead: assert (retire == (read_current && (rls_done || (cfg_load && rls_busy))));
            skip_formed_ahead: assert (head_skip == (cfg_active && !releasable && !rls_busy
                                                     && (expired_good || (draining && held_any))));
            copies_agree: assert (retire_copy == {(GROUPS + 1){retire}} && skip_copy == {(GROUPS + 1){head_skip}});
            third_copies_agree: assert (head_loaded || head_plus_three == {GROUPS{head_plus_two + 12'd1}});
            no_step_after_load: assert (!(head_loaded && head_advance));
            retire_while_reading: assert (!rls_done || rls_busy);
            start_while_reading: assert (!rls_start || !rls_busy || rls_done);
            retire_of_releasable_head: assert (!retire || releasable);
            load_without_advance: assert (!(head_load && head_advance));
        end
    end

endmodule
