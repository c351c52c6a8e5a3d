// Status table and identifier search

module slot_table #(
    parameter int SLOTS = 48,
    parameter int GROUPS = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             cfg_load,
    input  logic [15:0]      cfg_bound,
    input  logic [15:0]      stamp,
    input  logic             stamp_stepped,

    input  logic             hdr_valid,
    input  logic [11:0]      hdr_sid,
    input  logic             vrd_valid,
    input  logic             vrd_good,

    input  logic [11:0]      head,
    input  logic [GROUPS-1:0][11:0] head_plus_three,
    input  logic [GROUPS:0]  retire_copy,
    input  logic [GROUPS:0]  skip_copy,
    input  logic             rls_busy,
    input  logic [SLOTS-1:0] read_reserved,

    output logic [SLOTS-1:0] head_match,
    output logic [SLOTS-1:0] next_match,
    output logic             releasable,
    output logic             next_releasable,
    output logic             expired_good,
    output logic             held_any,
    output logic             draining,
    output logic             skip_next,
    output logic             head_load,
    output logic [11:0]      head_load_value,
    output logic             table_clear,

    output logic             search_done,
    output logic [SLOTS-1:0] search_slot,

    output logic             map_clear,
    output logic             map_set,
    output logic [5:0]       map_offset,

    output logic             event_dup_drop,
    output logic             event_window_drop,
    output logic             event_overwrite,
    output logic             event_late,
    output logic             event_resync
);

    localparam logic [11:0] WINDOW = 12'(SLOTS);
    localparam int          GROUP_SLOTS = SLOTS / GROUPS;

    // Take one copy of the head's decision for each region of slots and one
    // for the rest of the table
    logic [GROUPS:0] advance_copy;
    logic            retire;
    logic            head_skip;
    logic            head_advance;

    assign advance_copy = retire_copy | skip_copy;
    assign retire = retire_copy[GROUPS];
    assign head_skip = skip_copy[GROUPS];
    assign head_advance = advance_copy[GROUPS];

    logic [SLOTS-1:0]       valid_bit;
    logic [SLOTS-1:0]       slot_valid;
    logic [SLOTS-1:0]       slot_good;
    logic [SLOTS-1:0]       slot_expired;
    logic [SLOTS-1:0]       slot_at_head;
    logic [SLOTS-1:0]       slot_at_next;
    logic [SLOTS-1:0]       slot_at_after;
    logic [SLOTS-1:0][11:0] slot_sid;
    logic [SLOTS-1:0][15:0] slot_stamp;
    logic [SLOTS-1:0]       held;
    logic                   synced;
    logic                   drained;

    // Search the valid slots as they stand at the start of the cycle
    // No allocation is pending in a search cycle, so the valid bits alone
    // give the table.
    logic [SLOTS-1:0] hit;
    logic [SLOTS-1:0] refill;

    for (genvar s = 0; s < SLOTS; s++) begin : g_compare
        assign hit[s] = valid_bit[s] && slot_sid[s] == hdr_sid;
    end

    assign refill = hit & ~slot_good & {SLOTS{hdr_valid && synced}};

    // Place the identifier against the head at the start of the cycle
    // Only the offset is formed here. The window tests are made on it from
    // flip-flops in the next cycle, so the search loop holds one subtract
    // beside the identifier compares.
    logic [11:0] hdr_offset;

    assign hdr_offset = hdr_sid - head;

    // Find the lowest free slot
    // A slot whose read outlived a table clear is not free until its last read.
    logic [SLOTS-1:0] free;
    logic [SLOTS-1:0] free_below;
    logic [SLOTS-1:0] first_free;

    assign free = ~valid_bit & ~read_reserved;

    always_comb begin
        free_below = free << 1;
        for (int level = 0; level < 6; level++) begin
            free_below = free_below | (free_below << (1 << level));
        end
    end

    assign first_free = free & ~free_below;

    // Pick the slot that a new DTU would take
    // Unsynchronized DTUs go to slot 0, or to slot 1 while slot 0 is reserved.
    logic [SLOTS-1:0] target;

    always_comb begin
        target = '0;
        if (synced) begin
            target = first_free;
        end else if (read_reserved[0]) begin
            target[1] = 1'b1;
        end else begin
            target[0] = 1'b1;
        end
    end

    // Register the search
    // Only the compares reach these flip-flops. Every decision that needs an
    // OR over all the slots is made from them in the next cycle, which keeps
    // the search loop one compare deep. found and dtu_target hold for that
    // one cycle only, so that they need no qualifier there.
    logic [SLOTS-1:0] found;
    logic [SLOTS-1:0] found_open;
    logic [SLOTS-1:0] dtu_target;
    logic [11:0]      dtu_sid;
    logic [15:0]      dtu_stamp;
    logic [11:0]      search_offset;
    logic             search_stepped;
    logic             search_synced;
    logic             search_drained;
    logic             search_void;
    logic             searched;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found <= '0;
            found_open <= '0;
            dtu_target <= '0;
        end else begin
            found <= hit & {SLOTS{hdr_valid}};
            found_open <= refill;
            dtu_target <= target & {SLOTS{hdr_valid}};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dtu_sid <= 12'd0;
            dtu_stamp <= 16'd0;
            search_offset <= 12'd0;
            search_stepped <= 1'b0;
            search_synced <= 1'b0;
            search_drained <= 1'b0;
            search_void <= 1'b0;
        end else if (hdr_valid) begin
            dtu_sid <= hdr_sid;
            dtu_stamp <= stamp;
            search_offset <= hdr_offset;
            search_stepped <= head_advance;
            search_synced <= synced;
            search_drained <= drained;
            search_void <= table_clear;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            searched <= 1'b0;
            search_done <= 1'b0;
        end else begin
            searched <= hdr_valid;
            search_done <= searched;
        end
    end

    // Place the identifier in the window as the search saw it
    logic search_inside;
    logic search_behind;
    logic search_beyond;

    assign search_inside = search_offset < WINDOW;
    assign search_behind = search_offset[11];
    assign search_beyond = !search_behind && !search_inside;

    // Place it against the head as it stands now, which is one step further
    // when the search's cycle advanced the head
    logic [11:0] search_now;
    logic        dtu_at_head;
    logic        dtu_at_next;
    logic        dtu_at_after;
    logic        dtu_at_third;

    assign search_now = search_offset - 12'(search_stepped);
    assign dtu_at_head = search_stepped ? search_offset == 12'd1 : search_offset == 12'd0;
    assign dtu_at_next = search_stepped ? search_offset == 12'd2 : search_offset == 12'd1;
    assign dtu_at_after = search_stepped ? search_offset == 12'd3 : search_offset == 12'd2;
    assign dtu_at_third = search_stepped ? search_offset == 12'd4 : search_offset == 12'd3;

    // Keep the DTU's offset from the head in flip-flops
    // It is set in the cycle after the search and steps with the head, so
    // that the verdict compares a flip-flop with constants.
    logic [11:0] dtu_offset;
    logic        inside_if_still;
    logic        inside_if_advance;
    logic        verdict_at_head;
    logic        verdict_at_next;
    logic        verdict_at_after;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dtu_offset <= 12'd0;
        end else if (searched) begin
            dtu_offset <= head_advance ? search_now - 12'd1 : search_now;
        end else if (head_advance) begin
            dtu_offset <= dtu_offset - 12'd1;
        end else if (head_load) begin
            dtu_offset <= 12'd0;
        end
    end

    assign inside_if_still = dtu_offset < WINDOW;
    assign inside_if_advance = dtu_offset != 12'd0 && dtu_offset <= WINDOW;
    assign verdict_at_head = dtu_offset == 12'd0;
    assign verdict_at_next = dtu_offset == 12'd1;
    assign verdict_at_after = dtu_offset == 12'd2;

    // Decide the search result in the cycle after the search
    // The good bits of the slots that it hit cannot change in between.
    logic             found_any;
    logic             found_good;
    logic             allocated;
    logic             overwritten;
    logic             holds;

    assign found_any = |found;
    assign found_good = |(found & slot_good);
    assign allocated = search_synced ? !found_any && search_inside : !(search_drained && search_behind);
    assign overwritten = search_synced && found_any && !found_good;
    assign holds = !search_void && ((allocated && |dtu_target) || overwritten);

    assign event_dup_drop = searched && search_synced && found_good;
    assign event_window_drop = searched && (search_synced ? !found_any && !(search_inside && |dtu_target)
                                                          : search_drained && search_behind);
    assign event_overwrite = searched && overwritten;

    // Complete the search's writes from registers
    // Until its valid bit is written an allocated slot counts as valid
    // through pending. The next search is many cycles away.
    logic [SLOTS-1:0] late_fill;
    logic [SLOTS-1:0] late_refill;
    logic [SLOTS-1:0] pending;

    assign late_fill = dtu_target;
    assign late_refill = found_open;
    assign pending = late_fill & {SLOTS{allocated && !search_void}};
    assign slot_valid = valid_bit | pending;

    // Hold the DTU's slot until its verdict
    // A skip of the DTU's own identifier frees its slot before the verdict.
    // A retire cannot, because the slot is not good until the verdict.
    logic [SLOTS-1:0] dtu_slot;
    logic             dtu_held;
    logic             dtu_beyond;
    logic             holding;
    logic             dtu_lost;

    assign holding = searched ? holds : dtu_held;
    assign dtu_lost = holding && head_skip && (searched ? dtu_at_head : verdict_at_head);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dtu_slot <= '0;
        end else if (searched) begin
            dtu_slot <= allocated ? dtu_target : found_open;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dtu_held <= 1'b0;
            dtu_beyond <= 1'b0;
        end else if (table_clear || hdr_valid) begin
            dtu_held <= 1'b0;
            dtu_beyond <= 1'b0;
        end else if (searched) begin
            dtu_held <= holds && !dtu_lost;
            dtu_beyond <= search_synced && !found_any && search_beyond && !search_void;
        end else if (vrd_valid) begin
            dtu_held <= 1'b0;
            dtu_beyond <= 1'b0;
        end else if (dtu_lost) begin
            dtu_held <= 1'b0;
        end
    end

    // Pass the DTU's slot to the write packer two cycles after the search
    assign search_slot = dtu_slot & {SLOTS{dtu_held}};

    // Place the DTU against the head as it stands after this cycle
    logic dtu_inside;

    assign dtu_inside = head_advance ? inside_if_advance : inside_if_still;

    // Apply the verdict
    // The slot regions choose between the two outcomes with their own copy
    // of the head step.
    logic verdict;
    logic verdict_keep;
    logic verdict_late;
    logic free_if_still;
    logic free_if_advance;

    assign verdict = vrd_valid && dtu_held;
    assign verdict_late = verdict && synced && !dtu_inside;
    assign verdict_keep = verdict && vrd_good && (dtu_inside || !synced);
    assign free_if_still = verdict && (synced ? !inside_if_still : !vrd_good);
    assign free_if_advance = verdict && (synced ? !inside_if_advance : !vrd_good);

    assign head_load = verdict_keep && !synced && !cfg_load;
    assign head_load_value = dtu_sid;

    assign map_clear = table_clear;
    assign map_set = verdict_keep;
    assign map_offset = synced ? (head_advance ? dtu_offset[5:0] - 6'd1 : dtu_offset[5:0]) : 6'd0;

    // Compare every slot's identifier with HEAD + 3 for the step of the head
    logic [SLOTS-1:0] slot_at_third;

    for (genvar s = 0; s < SLOTS; s++) begin : g_third
        assign slot_at_third[s] = slot_sid[s] == head_plus_three[s / GROUP_SLOTS];
    end

    // Check one slot a cycle for expiry
    // The slot checked in a cycle has its stamp sampled two cycles ahead and
    // its age compared one cycle ahead, for the stamp as it is and as it
    // would be after a step. The age is also compared for the last search's
    // stamp, which is taken when that search's late write reached the slot
    // after the sample. A slot that the last cycle's search wrote is at most
    // one tick old, which is decided apart. No search result and no subtract
    // enters the check itself.
    // The age is modular, and a bound near 0xFFFF can leave it at or above
    // the bound for fewer cycles than a pass of the check takes. Each slot
    // therefore keeps the top bit of its age from its last check, and an age
    // that has wrapped since then counts as aged.
    logic [SLOTS-1:0] check_select;
    logic [SLOTS-1:0] check_next;
    logic [SLOTS-1:0] check_after;
    logic [15:0]      after_stamp;
    logic [15:0]      sample_stamp;
    logic             sample_stale;
    logic [15:0]      sample_age;
    logic [15:0]      stepped_age;
    logic [15:0]      fresh_age;
    logic             check_stale;
    logic             aged_if_still;
    logic             aged_if_stepped;
    logic             fresh_if_still;
    logic             fresh_if_stepped;
    logic             check_written;
    logic             check_aged;
    logic [SLOTS-1:0] slot_old;
    logic             sample_old;
    logic             old_if_still;
    logic             old_if_stepped;
    logic             check_old;

    assign check_next = {check_select[SLOTS-2:0], check_select[SLOTS-1]};
    assign check_after = {check_next[SLOTS-2:0], check_next[SLOTS-1]};

    always_comb begin
        after_stamp = 16'd0;
        for (int s = 0; s < SLOTS; s++) begin
            after_stamp = after_stamp | (slot_stamp[s] & {16{check_after[s]}});
        end
    end

    assign sample_age = stamp - sample_stamp;
    assign fresh_age = stamp - dtu_stamp;
    assign stepped_age = 16'(sample_age + 16'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_select <= SLOTS'(1);
            sample_stamp <= 16'd0;
            sample_old <= 1'b0;
            sample_stale <= 1'b0;
            check_stale <= 1'b0;
            aged_if_still <= 1'b0;
            aged_if_stepped <= 1'b0;
            old_if_still <= 1'b0;
            old_if_stepped <= 1'b0;
            fresh_if_still <= 1'b0;
            fresh_if_stepped <= 1'b0;
        end else begin
            check_select <= check_next;
            sample_stamp <= after_stamp;
            sample_old <= |(check_after & slot_old);
            sample_stale <= |(check_after & (late_fill | late_refill));
            check_stale <= sample_stale || |(check_next & (late_fill | late_refill));
            aged_if_still <= sample_age >= cfg_bound || (sample_old && !sample_age[15]);
            aged_if_stepped <= stepped_age >= cfg_bound || (sample_old && !stepped_age[15]);
            old_if_still <= sample_age[15];
            old_if_stepped <= stepped_age[15];
            fresh_if_still <= fresh_age >= cfg_bound;
            fresh_if_stepped <= 16'(fresh_age + 16'd1) >= cfg_bound;
        end
    end

    assign check_written = |(check_select & (late_fill | late_refill));

    always_comb begin
        check_old = 1'b0;
        if (check_written) begin
            check_aged = cfg_bound == 16'd0 || (cfg_bound == 16'd1 && stamp_stepped);
        end else if (check_stale) begin
            check_aged = stamp_stepped ? fresh_if_stepped : fresh_if_still;
        end else begin
            check_aged = stamp_stepped ? aged_if_stepped : aged_if_still;
            check_old = stamp_stepped ? old_if_stepped : old_if_still;
        end
    end

    // Update the slots
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        localparam int GROUP = s / GROUP_SLOTS;

        logic group_advance;
        logic slot_present;
        logic slot_release;
        logic gate_enable;
        logic slot_clk;

        assign group_advance = advance_copy[GROUP];
        assign slot_present = slot_valid[s] && (late_fill[s] ? dtu_at_head : slot_at_head[s]);
        assign slot_release = group_advance ? (retire_copy[GROUP] && head_match[s])
                                              || (skip_copy[GROUP] && slot_present)
                                              || (free_if_advance && dtu_slot[s])
                                            : free_if_still && dtu_slot[s];

        // Valid and expired bits change on retire, skip and clear, so they
        // stay on the free-running clock. An overwrite wins over a skip of
        // the same slot.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid_bit[s] <= 1'b0;
            end else if (table_clear) begin
                valid_bit[s] <= 1'b0;
            end else if (refill[s]) begin
                valid_bit[s] <= 1'b1;
            end else if (slot_release) begin
                valid_bit[s] <= 1'b0;
            end else if (pending[s]) begin
                valid_bit[s] <= 1'b1;
            end
        end

        // Keep the top bit of the slot's age from its last check
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_old[s] <= 1'b0;
            end else if (late_fill[s] || late_refill[s]) begin
                slot_old[s] <= 1'b0;
            end else if (check_select[s]) begin
                slot_old[s] <= check_old;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_expired[s] <= 1'b0;
            end else if (table_clear || refill[s] || slot_release) begin
                slot_expired[s] <= 1'b0;
            end else if (check_select[s] && slot_valid[s] && check_aged) begin
                slot_expired[s] <= 1'b1;
            end
        end

        // Keep the slot's compares with the head in flip-flops
        // The three bits compare with HEAD, HEAD + 1 and HEAD + 2. They hold
        // for every valid slot whose write is not late, and after a head load
        // the only valid slot is the one that loaded it. The head step
        // selects last, because it is the latest input.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_at_head[s] <= 1'b0;
                slot_at_next[s] <= 1'b0;
                slot_at_after[s] <= 1'b0;
            end else if (group_advance) begin
                slot_at_head[s] <= late_fill[s] ? dtu_at_next : slot_at_next[s];
                slot_at_next[s] <= late_fill[s] ? dtu_at_after : slot_at_after[s];
                slot_at_after[s] <= late_fill[s] ? dtu_at_third : slot_at_third[s];
            end else if (head_load) begin
                slot_at_head[s] <= dtu_slot[s];
                slot_at_next[s] <= 1'b0;
                slot_at_after[s] <= 1'b0;
            end else if (late_fill[s]) begin
                slot_at_head[s] <= dtu_at_head;
                slot_at_next[s] <= dtu_at_next;
                slot_at_after[s] <= dtu_at_after;
            end
        end

        // Open the gate on this slot's registered search or verdict select
        // The enable never comes from the search result itself, to keep the
        // gate out of the search loop.
        assign gate_enable = late_fill[s] || late_refill[s] || (verdict && dtu_slot[s]);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (gate_enable),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        // Good is only read together with the valid bit, which an allocated
        // slot gets in the same cycle as these writes, so a freed slot keeps it
        logic [11:0] sid;
        logic [15:0] arrival;
        logic        good;

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                sid <= 12'd0;
                arrival <= 16'd0;
                good <= 1'b0;
            end else if (late_fill[s]) begin
                sid <= dtu_sid;
                arrival <= dtu_stamp;
                good <= 1'b0;
            end else if (late_refill[s]) begin
                arrival <= dtu_stamp;
            end else if (verdict && vrd_good && dtu_slot[s]) begin
                good <= 1'b1;
            end
        end

        assign slot_sid[s] = sid;
        assign slot_stamp[s] = arrival;
        assign slot_good[s] = good;
    end

    assign held = valid_bit & slot_good;
    assign head_match = held & slot_at_head;
    assign next_match = held & slot_at_next;

    // Keep the head's view of the table in flip-flops
    // Each summary is the OR over the slots as they stand after this cycle.
    // It is formed from this cycle's flip-flops, with retire, skip and the
    // verdict as late selects, so that the head's decision starts at
    // flip-flops.
    logic other_held;
    logic after_held;
    logic expired_all;
    logic expired_other;
    logic dtu_expired;
    logic check_held;
    logic check_head;
    logic check_dtu;
    logic newly_expired;

    assign other_held = |(held & ~slot_at_head);
    assign after_held = |(held & slot_at_after);
    assign expired_all = |(held & slot_expired);
    assign expired_other = |(held & ~slot_at_head & slot_expired);
    assign dtu_expired = |(dtu_slot & slot_expired);
    assign check_held = |(check_select & held);
    assign check_head = |(check_select & head_match);
    assign check_dtu = |(check_select & dtu_slot);
    assign newly_expired = check_aged && ((check_held && !(retire && check_head)) || (verdict_keep && check_dtu));

    // Form the summaries of the next cycle
    logic releasable_next;
    logic next_releasable_next;
    logic held_any_next;
    logic expired_good_next;

    always_comb begin
        if (head_advance) begin
            releasable_next = next_releasable || (verdict_keep && verdict_at_next);
            next_releasable_next = after_held || (verdict_keep && verdict_at_after);
        end else begin
            releasable_next = releasable || (verdict_keep && verdict_at_head) || head_load;
            next_releasable_next = !head_load && (next_releasable || (verdict_keep && verdict_at_next));
        end
        held_any_next = (retire ? other_held : held_any) || verdict_keep;
        expired_good_next = (retire ? expired_other : expired_all) || (verdict_keep && dtu_expired) || newly_expired;
        if (table_clear) begin
            releasable_next = 1'b0;
            next_releasable_next = 1'b0;
            held_any_next = 1'b0;
            expired_good_next = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            releasable <= 1'b0;
            next_releasable <= 1'b0;
            held_any <= 1'b0;
            expired_good <= 1'b0;
        end else begin
            releasable <= releasable_next;
            next_releasable <= next_releasable_next;
            held_any <= held_any_next;
            expired_good <= expired_good_next;
        end
    end

    // Keep the record of the first good DTU beyond the window
    // Its offset from the head is kept like the DTU's, and its age is
    // compared a cycle early as for the slots, also for the stamp of a DTU
    // that may be recorded in this cycle.
    logic        record_held;
    logic        record_expired;
    logic [15:0] record_stamp;
    logic [11:0] record_offset;
    logic        record_inside;
    logic        record_take;
    logic        record_fresh;
    logic [15:0] record_age;
    logic [15:0] candidate_age;
    logic        record_aged_if_still;
    logic        record_aged_if_stepped;
    logic        candidate_aged_if_still;
    logic        candidate_aged_if_stepped;
    logic        record_aged;

    assign record_inside = head_advance ? record_offset != 12'd0 && record_offset <= WINDOW : record_offset < WINDOW;
    assign record_take = vrd_valid && vrd_good && dtu_beyond && !dtu_inside && !record_held;
    assign record_age = stamp - record_stamp;
    assign candidate_age = stamp - dtu_stamp;

    // Step the record's offset with the head
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_offset <= 12'd0;
        end else if (record_take) begin
            record_offset <= head_advance ? dtu_offset - 12'd1 : dtu_offset;
        end else if (head_advance) begin
            record_offset <= record_offset - 12'd1;
        end
    end

    // Compare the ages a cycle early
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_fresh <= 1'b0;
            record_aged_if_still <= 1'b0;
            record_aged_if_stepped <= 1'b0;
            candidate_aged_if_still <= 1'b0;
            candidate_aged_if_stepped <= 1'b0;
        end else begin
            record_fresh <= record_take;
            record_aged_if_still <= record_age >= cfg_bound;
            record_aged_if_stepped <= 16'(record_age + 16'd1) >= cfg_bound;
            candidate_aged_if_still <= candidate_age >= cfg_bound;
            candidate_aged_if_stepped <= 16'(candidate_age + 16'd1) >= cfg_bound;
        end
    end

    always_comb begin
        if (record_fresh) begin
            record_aged = stamp_stepped ? candidate_aged_if_stepped : candidate_aged_if_still;
        end else begin
            record_aged = stamp_stepped ? record_aged_if_stepped : record_aged_if_still;
        end
    end

    // Hold, discard or expire the record
    logic record_held_next;
    logic record_expired_next;

    always_comb begin
        record_held_next = record_held;
        record_expired_next = record_expired;
        if (table_clear || (record_held && record_inside)) begin
            record_held_next = 1'b0;
            record_expired_next = 1'b0;
        end else if (record_take) begin
            record_held_next = 1'b1;
            record_expired_next = 1'b0;
        end else if (record_held && record_aged) begin
            record_expired_next = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_held <= 1'b0;
            record_expired <= 1'b0;
        end else begin
            record_held <= record_held_next;
            record_expired <= record_expired_next;
        end
    end

    // Take the stamp of the recorded DTU's search
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_stamp <= 16'd0;
        end else if (record_take) begin
            record_stamp <= dtu_stamp;
        end
    end

    assign draining = record_held && record_expired;

    // Give the head the skip condition of the next cycle, less the read and
    // the enable
    assign skip_next = !releasable_next
                       && (expired_good_next || (record_held_next && record_expired_next && held_any_next));

    // End a drain once no good slot is left
    // The head stays where the drain left it, and the queue drops DTUs
    // behind it until the next good verdict synchronizes it again.
    logic resync;

    assign resync = draining && !held_any && !rls_busy;
    assign table_clear = cfg_load || resync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced <= 1'b0;
            drained <= 1'b0;
        end else if (cfg_load) begin
            synced <= 1'b0;
            drained <= 1'b0;
        end else if (resync) begin
            synced <= 1'b0;
            drained <= 1'b1;
        end else if (head_load) begin
            synced <= 1'b1;
            drained <= 1'b0;
        end
    end

    // Compare every slot with one identifier, for the checks below
    function automatic logic [SLOTS-1:0] equal_to(logic [SLOTS-1:0][11:0] sids, logic [11:0] value);
        logic [SLOTS-1:0] equal;
        for (int s = 0; s < SLOTS; s++) begin
            equal[s] = sids[s] == value;
        end
        return equal;
    endfunction

    // Register the verdict and drain events
    // A table clear wins over a verdict in its cycle, so that verdict is
    // counted only as good or bad.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_late <= 1'b0;
            event_resync <= 1'b0;
        end else begin
            event_late <= verdict_late && !dtu_lost && !table_clear;
            event_resync <= resync;
            search_meets_verdict: assert (!(hdr_valid && vrd_valid));
            searches_apart: assert (!(hdr_valid && searched) && !(hdr_valid && search_done));
            one_slot_per_identifier: assert (!hdr_valid || $onehot0(hit));
            unsynchronized_target_free: assert (!(hdr_valid && !synced) || |(target & ~valid_bit));
            head_compare_kept: assert ((slot_at_head & valid_bit) == (equal_to(slot_sid, head) & valid_bit));
            next_compare_kept: assert ((slot_at_next & valid_bit) == (equal_to(slot_sid, head + 12'd1) & valid_bit));
            after_compare_kept: assert ((slot_at_after & valid_bit) == (equal_to(slot_sid, head + 12'd2) & valid_bit));
            free_slots_not_expired: assert (!(|(slot_expired & ~slot_valid)));
            releasable_kept: assert (releasable == |head_match);
            next_releasable_kept: assert (next_releasable == |next_match);
            held_any_kept: assert (held_any == |held);
            expired_good_kept: assert (expired_good == |(held & slot_expired));
        end
    end

endmodule
