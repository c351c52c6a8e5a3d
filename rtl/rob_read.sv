// Release reader and skid buffer

module rob_read #(
    parameter int SLOTS = 48,
    parameter int MACROS = SLOTS / 4
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [9:0]        cfg_payload,

    input  logic              rls_start,
    input  logic [MACROS-1:0] rls_macro,
    input  logic [1:0]        rls_base,
    input  logic [11:0]       rls_sid,
    output logic              rls_busy,
    output logic              rls_done,
    output logic              busy_next,
    output logic              done_next,

    input  logic              rls_conflict,
    input  logic              write_next,
    input  logic [MACROS-1:0] write_macro,
    output logic [MACROS-1:0] read_go,
    output logic [7:0]        read_address,
    input  logic [63:0]       read_data,

    output logic              rel_valid,
    input  logic              rel_ready,
    output logic [31:0]       rel_data,
    output logic [3:0]        rel_keep,
    output logic              rel_first,
    output logic              rel_last,
    output logic [11:0]       rel_sid,

    output logic              event_released
);

    // Words in flight or buffered, from the read to the second beat
    // Four covers the six-cycle round trip at one beat a cycle, with a word
    // to spare for reads that writes push back. The index widths assume four.
    localparam int DEPTH = 4;

    // Tag of each word: first, last, one-beat tail, tail bytes, identifier
    localparam int TAG = 17;

    // Derive the DTU length in words and the shape of its tail
    logic [8:0] payload_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            payload_end <= 9'd0;
        end else begin
            payload_end <= 9'(cfg_payload - 10'd1);
        end
    end

    // Follow the DTU being read
    // read_macro and read_base are the read-slot registers at the end of the
    // retire loop.
    logic              busy;
    logic [MACROS-1:0] read_macro;
    logic [1:0]        read_base;
    logic [5:0]        read_word;
    logic [5:0]        read_last_word;
    logic [11:0]       read_sid;
    logic              read_tail_single;
    logic [1:0]        read_tail_bytes;
    logic              read_last;
    logic              read_ready;
    logic              blocked;
    logic              issued;
    logic              last_issued;

    assign rls_busy = busy;
    assign issued = read_ready && !blocked;
    assign last_issued = issued && read_last;
    assign read_go = read_macro & {MACROS{issued}};
    assign read_address = {read_base, read_word};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            read_macro <= '0;
            read_base <= 2'd0;
            read_word <= 6'd0;
            read_last_word <= 6'd0;
            read_sid <= 12'd0;
            read_tail_single <= 1'b0;
            read_tail_bytes <= 2'd0;
        end else if (rls_start) begin
            busy <= 1'b1;
            read_macro <= rls_macro;
            read_base <= rls_base;
            read_word <= 6'd0;
            read_last_word <= payload_end[8:3];
            read_sid <= rls_sid;
            read_tail_single <= !payload_end[2];
            read_tail_bytes <= payload_end[1:0];
        end else if (last_issued) begin
            busy <= 1'b0;
        end else if (issued) begin
            read_word <= read_word + 6'd1;
        end
    end

    // Flag the last word ahead
    logic last_next;

    always_comb begin
        last_next = read_last;
        if (rls_start) begin
            last_next = payload_end[8:3] == 6'd0;
        end else if (issued) begin
            last_next = read_word + 6'd1 == read_last_word;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_last <= 1'b0;
        end else begin
            read_last <= last_next;
        end
    end

    // Find a write to the read's macro one cycle ahead
    // A write wins over a read of the same macro and the read repeats in the
    // next cycle. Registering the conflict keeps the write packer out of the
    // retire loop. rls_conflict tells whether a DTU that starts now shares
    // the macro being written, and write_next, which comes late, enters last.
    logic blocked_next;

    assign blocked_next = write_next && (rls_start ? rls_conflict : |(write_macro & read_macro));

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blocked <= 1'b0;
        end else begin
            blocked <= blocked_next;
        end
    end

    // Carry the tag along the three cycles of the bank
    logic [2:0]          stage_valid;
    logic [2:0][TAG-1:0] stage_tag;
    logic [TAG-1:0]      issue_tag;

    assign issue_tag = {read_word == 6'd0, last_issued, read_tail_single, read_tail_bytes, read_sid};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 3'd0;
            stage_tag <= '0;
        end else begin
            stage_valid <= {stage_valid[1:0], issued};
            stage_tag <= {stage_tag[1:0], issue_tag};
        end
    end

    // Buffer the returned words
    logic [DEPTH-1:0][63:0]  fifo_data;
    logic [DEPTH-1:0][TAG-1:0] fifo_tag;
    logic [1:0]              fifo_write_index;
    logic [1:0]              fifo_read_index;
    logic [2:0]              fifo_count;
    logic                    fifo_push;
    logic                    fifo_pop;

    assign fifo_push = stage_valid[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_data <= '0;
            fifo_tag <= '0;
            fifo_write_index <= 2'd0;
        end else if (fifo_push) begin
            fifo_data[fifo_write_index] <= read_data;
            fifo_tag[fifo_write_index] <= stage_tag[2];
            fifo_write_index <= fifo_write_index + 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_read_index <= 2'd0;
        end else if (fifo_pop) begin
            fifo_read_index <= fifo_read_index + 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_count <= 3'd0;
        end else if (fifo_push && !fifo_pop) begin
            fifo_count <= fifo_count + 3'd1;
        end else if (fifo_pop && !fifo_push) begin
            fifo_count <= fifo_count - 3'd1;
        end
    end


    // Split the oldest word into beats, low half first
    logic [63:0]    word_data;
    logic [TAG-1:0] word_tag;
    logic           word_first;
    logic           word_last;
    logic           word_tail_single;
    logic [1:0]     word_tail_bytes;
    logic [11:0]    word_sid;
    logic           upper_half;
    logic           beat_valid;
    logic           beat_final;
    logic [31:0]    beat_data;
    logic [3:0]     beat_keep;
    logic           beat_first;
    logic           beat_last;
    logic           beat_take;
    logic           skid_valid;

    assign word_data = fifo_data[fifo_read_index];
    assign word_tag = fifo_tag[fifo_read_index];
    assign {word_first, word_last, word_tail_single, word_tail_bytes, word_sid} = word_tag;

    // Hold a DTU's first beat until its second word is in too
    // The last write of a DTU can follow the one before it at once, so a
    // read can lose two cycles in a row to writes. Waiting for the second
    // word covers that, and later words have the credits' lead.
    logic beat_ready;

    assign beat_ready = !word_first || upper_half || word_last || fifo_count >= 3'd2;
    assign beat_valid = fifo_count != 3'd0 && beat_ready;
    assign beat_final = upper_half || (word_last && word_tail_single);
    assign beat_data = upper_half ? word_data[63:32] : word_data[31:0];
    assign beat_first = word_first && !upper_half;
    assign beat_last = word_last && beat_final;
    assign beat_keep = beat_last ? 4'((5'd2 << word_tail_bytes) - 5'd1) : 4'hF;

    assign beat_take = beat_valid && !skid_valid;
    assign fifo_pop = beat_take && beat_final;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_half <= 1'b0;
        end else if (beat_take) begin
            upper_half <= !beat_final;
        end
    end

    // Return a credit for every word that leaves
    logic [2:0] credits;
    logic [2:0] credits_next;

    always_comb begin
        credits_next = credits;
        if (issued && !fifo_pop) begin
            credits_next = credits - 3'd1;
        end else if (fifo_pop && !issued) begin
            credits_next = credits + 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= 3'(DEPTH);
        end else begin
            credits <= credits_next;
        end
    end

    // Register whether a read may go in the next cycle
    // A word that leaves always leaves a credit, because a read needs one,
    // so the pop, which is late, enters at the last gate.
    logic credits_left;
    logic ready_next;

    assign busy_next = rls_start || (busy && !last_issued);
    assign credits_left = credits > 3'd1 || (credits == 3'd1 && !issued);
    assign ready_next = busy_next && (fifo_pop || credits_left);

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ready <= 1'b0;
        end else begin
            read_ready <= ready_next;
        end
    end

    // Keep a copy of the issue state for rls_done
    // rls_done goes to the retire decision beside the table, while issued
    // drives the pin registers of every macro. Separate copies let each sit
    // beside its own loads. Both copies carry keep, because synthesis merges
    // equal flip-flops and keeps only the marked one.
    logic done_ready;
    logic done_blocked;
    logic done_last;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_ready <= 1'b0;
            done_blocked <= 1'b0;
            done_last <= 1'b0;
        end else begin
            done_ready <= ready_next;
            done_blocked <= blocked_next;
            done_last <= last_next;
        end
    end

    assign rls_done = done_ready && !done_blocked && done_last;
    assign done_next = ready_next && !blocked_next && last_next;

    // Drive the release port through a skid buffer
    // rel_ready only steers the loads of the output and skid registers,
    // because the port leaves 35% of the period inside the block.
    logic [31:0] skid_data;
    logic [3:0]  skid_keep;
    logic        skid_first;
    logic        skid_last;
    logic [11:0] skid_sid;
    logic        output_free;

    assign output_free = !rel_valid || rel_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rel_valid <= 1'b0;
            rel_data <= 32'd0;
            rel_keep <= 4'd0;
            rel_first <= 1'b0;
            rel_last <= 1'b0;
            rel_sid <= 12'd0;
        end else if (output_free) begin
            rel_valid <= skid_valid || beat_take;
            if (skid_valid) begin
                rel_data <= skid_data;
                rel_keep <= skid_keep;
                rel_first <= skid_first;
                rel_last <= skid_last;
                rel_sid <= skid_sid;
            end else if (beat_take) begin
                rel_data <= beat_data;
                rel_keep <= beat_keep;
                rel_first <= beat_first;
                rel_last <= beat_last;
                rel_sid <= word_sid;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            skid_data <= 32'd0;
            skid_keep <= 4'd0;
            skid_first <= 1'b0;
            skid_last <= 1'b0;
            skid_sid <= 12'd0;
        end else if (output_free) begin
            skid_valid <= 1'b0;
        end else if (beat_take) begin
            skid_valid <= 1'b1;
            skid_data <= beat_data;
            skid_keep <= beat_keep;
            skid_first <= beat_first;
            skid_last <= beat_last;
            skid_sid <= word_sid;
        end
    end

    // Count the DTU when its last beat is taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_released <= 1'b0;
        end else begin
            event_released <= rel_valid && rel_ready && rel_last;
            fifo_within_depth: assert (!(fifo_push && !fifo_pop && fifo_count == 3'(DEPTH)));
            copies_agree: assert (rls_done == last_issued);
            read_with_credit: assert (!issued || credits != 3'd0);
        end
    end

endmodule
