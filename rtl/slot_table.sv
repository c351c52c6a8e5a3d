// Status table and identifier search

module slot_table #(
    parameter int SLOTS = 48
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   cfg_load,
    input  logic                   cfg_active,
    input  logic [15:0]            cfg_bound,
    input  logic [15:0]            stamp,

    input  logic                   hdr_valid,
    input  logic [11:0]            hdr_sid,
    input  logic                   vrd_valid,
    input  logic                   vrd_good,

    input  logic [11:0]            head,
    input  logic [11:0]            head_plus_one,
    input  logic [11:0]            window_end,
    input  logic                   head_advance,
    input  logic                   head_skip,
    input  logic [SLOTS-1:0]       head_free,
    input  logic                   rls_busy,
    input  logic                   rls_start,
    input  logic [SLOTS-1:0]       rls_slot,
    input  logic                   rls_done,

    output logic [SLOTS-1:0][11:0] slot_sid,
    output logic [SLOTS-1:0]       slot_valid,
    output logic [SLOTS-1:0]       slot_good,
    output logic [SLOTS-1:0]       slot_expired,
    output logic                   draining,
    output logic                   head_load,
    output logic [11:0]            head_load_value,
    output logic                   table_clear,

    output logic [SLOTS-1:0]       search_slot,

    output logic                   map_clear,
    output logic                   map_set,
    output logic [5:0]             map_offset,

    output logic                   event_dup_drop,
    output logic                   event_window_drop,
    output logic                   event_overwrite,
    output logic                   event_late,
    output logic                   event_resync
);

    localparam logic [11:0] WINDOW = 12'(SLOTS);

    logic [SLOTS-1:0][15:0] slot_stamp;
    logic                   synced;

    // Search the valid slots as they stand at the start of the cycle
    logic [SLOTS-1:0] hit;
    logic             hit_any;
    logic             hit_good;

    for (genvar s = 0; s < SLOTS; s++) begin : g_compare
        assign hit[s] = slot_valid[s] && slot_sid[s] == hdr_sid;
    end

    assign hit_any = |hit;
    assign hit_good = |(hit & slot_good);

    // Check the window against the head at the start of the cycle
    // The identifier is compared with registered bounds, HEAD + SLOTS and
    // HEAD + 2048, instead of being subtracted from HEAD, so that the check
    // is two magnitude compares beside the identifier compares.
    logic [11:0] half_end;
    logic        after_head;
    logic        before_end;
    logic        before_half;
    logic        in_window;
    logic        beyond_window;

    // Compare magnitudes in a tree of bit pairs, to keep the carry chain
    // that a subtractor gives out of the loop
    function automatic logic less_than(logic [11:0] left, logic [11:0] right);
        logic [11:0] lower;
        logic [11:0] equal;
        int          groups;
        lower = ~left & right;
        equal = ~(left ^ right);
        groups = 12;
        for (int level = 0; level < 4; level++) begin
            for (int k = 0; k < 6; k++) begin
                if (2 * k + 1 < groups) begin
                    lower[k] = lower[2 * k + 1] || (equal[2 * k + 1] && lower[2 * k]);
                    equal[k] = equal[2 * k + 1] && equal[2 * k];
                end else if (2 * k < groups) begin
                    lower[k] = lower[2 * k];
                    equal[k] = equal[2 * k];
                end
            end
            groups = (groups + 1) / 2;
        end
        return lower[0];
    endfunction

    assign half_end = {~head[11], head[10:0]};
    assign after_head = !less_than(hdr_sid, head);
    assign before_end = less_than(hdr_sid, window_end);
    assign before_half = less_than(hdr_sid, half_end);
    assign in_window = window_end < head ? after_head || before_end : after_head && before_end;
    assign beyond_window = !in_window && (head[11] ? after_head || before_half : after_head && before_half);

    // Keep the slot under read out of allocation until its last read
    // A table clear frees every slot while a DTU whose read has begun is
    // still sent to its end, so its buffer space stays reserved here.
    logic [SLOTS-1:0] reading_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading_slot <= '0;
        end else if (rls_start) begin
            reading_slot <= rls_slot;
        end else if (rls_done) begin
            reading_slot <= '0;
        end
    end

    // Find the lowest free slot
    logic [SLOTS-1:0] free;
    logic [SLOTS-1:0] free_below;
    logic [SLOTS-1:0] first_free;
    logic             free_any;

    assign free = ~slot_valid & ~reading_slot;

    always_comb begin
        free_below = free << 1;
        for (int level = 0; level < 6; level++) begin
            free_below = free_below | (free_below << (1 << level));
        end
    end

    assign first_free = free & ~free_below;
    assign free_any = |free;

    // Select the slot that the search writes
    logic             allocate;
    logic [SLOTS-1:0] write_select;

    assign allocate = !hit_any && in_window;

    always_comb begin
        write_select = '0;
        if (hdr_valid) begin
            if (synced) begin
                write_select = (hit & ~slot_good) | (first_free & {SLOTS{allocate}});
            end else if (reading_slot[0]) begin
                write_select[1] = 1'b1;
            end else begin
                write_select[0] = 1'b1;
            end
        end
    end

    assign search_slot = write_select;

    // Hold the DTU between its search and its verdict
    logic [SLOTS-1:0] dtu_slot;
    logic [11:0]      dtu_sid;
    logic [15:0]      dtu_stamp;
    logic             dtu_beyond;

    // A skip or a retire that frees the DTU's slot before its verdict also
    // drops the slot from dtu_slot, so that the verdict no longer owns it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dtu_slot <= '0;
            dtu_sid <= 12'd0;
            dtu_stamp <= 16'd0;
            dtu_beyond <= 1'b0;
        end else if (table_clear) begin
            dtu_slot <= '0;
            dtu_beyond <= 1'b0;
        end else if (hdr_valid) begin
            dtu_slot <= write_select;
            dtu_sid <= hdr_sid;
            dtu_stamp <= stamp;
            dtu_beyond <= synced && !hit_any && beyond_window;
        end else if (vrd_valid) begin
            dtu_slot <= '0;
            dtu_beyond <= 1'b0;
        end else begin
            dtu_slot <= dtu_slot & ~head_free;
        end
    end

    // Place the DTU against the head as it stands after this cycle
    logic [11:0] dtu_offset;
    logic [11:0] dtu_offset_next;
    logic        dtu_inside;
    logic        dtu_held;
    logic        dtu_lost;

    assign dtu_offset = dtu_sid - head;
    assign dtu_offset_next = dtu_sid - head_plus_one;
    assign dtu_inside = head_advance ? dtu_offset_next < WINDOW : dtu_offset < WINDOW;
    assign dtu_held = |dtu_slot;

    // Only a skip of the DTU's own identifier can free its slot in the
    // verdict cycle, because a retired slot is always good.
    assign dtu_lost = head_skip && dtu_offset == 12'd0;

    // Apply the verdict
    logic verdict_free;
    logic verdict_keep;
    logic verdict_late;

    assign verdict_late = vrd_valid && dtu_held && synced && !dtu_inside;
    assign verdict_free = synced ? verdict_late : vrd_valid && dtu_held && !vrd_good;
    assign verdict_keep = vrd_valid && vrd_good && dtu_held && (dtu_inside || !synced);

    assign head_load = verdict_keep && !synced && !cfg_load;
    assign head_load_value = dtu_sid;

    assign map_clear = table_clear;
    assign map_set = verdict_keep;
    assign map_offset = synced ? (head_advance ? dtu_offset_next[5:0] : dtu_offset[5:0]) : 6'd0;

    // Check one slot a cycle for expiry
    logic [SLOTS-1:0] check_select;
    logic [15:0]      check_stamp;
    logic [15:0]      check_age;
    logic             check_aged;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_select <= SLOTS'(1);
        end else begin
            check_select <= {check_select[SLOTS-2:0], check_select[SLOTS-1]};
        end
    end

    always_comb begin
        check_stamp = 16'd0;
        for (int s = 0; s < SLOTS; s++) begin
            check_stamp = check_stamp | (slot_stamp[s] & {16{check_select[s]}});
        end
    end

    assign check_age = stamp - check_stamp;
    assign check_aged = check_age >= cfg_bound;

    // Update the slots
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic slot_release;
        logic gate_enable;
        logic slot_clk;

        assign slot_release = head_free[s] || (verdict_free && dtu_slot[s]);

        // Valid and expired bits change on retire, skip and clear, so they
        // stay on the free-running clock and the gate needs no retire or
        // skip select.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_valid[s] <= 1'b0;
                slot_expired[s] <= 1'b0;
            end else if (table_clear) begin
                slot_valid[s] <= 1'b0;
                slot_expired[s] <= 1'b0;
            end else if (write_select[s]) begin
                slot_valid[s] <= 1'b1;
                slot_expired[s] <= 1'b0;
            end else if (slot_release) begin
                slot_valid[s] <= 1'b0;
                slot_expired[s] <= 1'b0;
            end else if (check_select[s] && slot_valid[s] && check_aged) begin
                slot_expired[s] <= 1'b1;
            end
        end

        // Open the gate on every search and on this slot's verdict
        // The enable never comes from the search result, to keep the gate
        // out of the search loop.
        assign gate_enable = hdr_valid || (vrd_valid && dtu_slot[s]);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (gate_enable),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        // Good is only read together with valid, so a freed slot keeps it
        logic [11:0] sid;
        logic [15:0] arrival;
        logic        good;

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                sid <= 12'd0;
                arrival <= 16'd0;
                good <= 1'b0;
            end else if (write_select[s]) begin
                sid <= hdr_sid;
                arrival <= stamp;
                good <= 1'b0;
            end else if (vrd_valid && vrd_good && dtu_slot[s]) begin
                good <= 1'b1;
            end
        end

        assign slot_sid[s] = sid;
        assign slot_stamp[s] = arrival;
        assign slot_good[s] = good;
    end

    // Keep the record of the first good DTU beyond the window
    logic        record_held;
    logic        record_expired;
    logic [11:0] record_sid;
    logic [15:0] record_stamp;
    logic [11:0] record_offset;
    logic [11:0] record_offset_next;
    logic        record_inside;
    logic [15:0] record_age;
    logic        record_take;

    assign record_offset = record_sid - head;
    assign record_offset_next = record_sid - head_plus_one;
    assign record_inside = head_advance ? record_offset_next < WINDOW : record_offset < WINDOW;
    assign record_age = stamp - record_stamp;
    assign record_take = vrd_valid && vrd_good && dtu_beyond && !dtu_inside && !record_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_held <= 1'b0;
            record_expired <= 1'b0;
            record_sid <= 12'd0;
            record_stamp <= 16'd0;
        end else if (table_clear) begin
            record_held <= 1'b0;
            record_expired <= 1'b0;
        end else if (record_held && record_inside) begin
            record_held <= 1'b0;
            record_expired <= 1'b0;
        end else if (record_take) begin
            record_held <= 1'b1;
            record_expired <= 1'b0;
            record_sid <= dtu_sid;
            record_stamp <= dtu_stamp;
        end else if (record_held && record_age >= cfg_bound) begin
            record_expired <= 1'b1;
        end
    end

    assign draining = record_held && record_expired;

    // Resynchronize once a drain has no good slot left
    logic resync;

    assign resync = draining && !(|(slot_valid & slot_good)) && !rls_busy && cfg_active;
    assign table_clear = cfg_load || resync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced <= 1'b0;
        end else if (table_clear) begin
            synced <= 1'b0;
        end else if (head_load) begin
            synced <= 1'b1;
        end
    end

    // Register the event pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_dup_drop <= 1'b0;
            event_window_drop <= 1'b0;
            event_overwrite <= 1'b0;
            event_late <= 1'b0;
            event_resync <= 1'b0;
        end else begin
            event_dup_drop <= hdr_valid && synced && hit_good;
            event_window_drop <= hdr_valid && synced && !hit_any && !(in_window && free_any);
            event_overwrite <= hdr_valid && synced && hit_any && !hit_good;
            event_late <= verdict_late && !dtu_lost;
            event_resync <= resync;
`ifndef SYNTHESIS
            search_meets_verdict: assert (!(hdr_valid && vrd_valid));
            free_slot_for_allocation: assert (!(hdr_valid && synced && allocate) || free_any || |(reading_slot & ~slot_valid));
`endif
        end
    end

endmodule
