// Reorder buffer write packer

module rob_write #(
    parameter int SLOTS = 48,
    parameter int MACROS = SLOTS / 4
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              cfg_load,

    input  logic              hdr_valid,
    input  logic              search_done,
    input  logic [SLOTS-1:0]  search_slot,

    input  logic              pay_valid,
    input  logic [7:0]        pay_data,
    input  logic              pay_last,

    output logic              write_byte_valid,
    output logic [2:0]        write_byte_lane,
    output logic [7:0]        write_byte,
    output logic [MACROS-1:0] write_macro,
    output logic [MACROS-1:0] write_go,
    output logic              write_next,
    output logic [7:0]        write_address
);

    // Hold the DTU's macro and quarter of the macro from its search
    // The first payload byte comes at least three cycles after the search,
    // so the slot can take two cycles to arrive here, and it is decoded on
    // the way in so that the write strobe starts at flip-flops.
    logic [MACROS-1:0] slot_macro;
    logic [1:0]        slot_base;
    logic [1:0]        target_base;
    logic              target_held;

    always_comb begin
        slot_macro = '0;
        slot_base = 2'd0;
        for (int s = 0; s < SLOTS; s++) begin
            if (search_slot[s]) begin
                slot_macro[s % MACROS] = 1'b1;
                slot_base = slot_base | 2'(s / MACROS);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_macro <= '0;
            target_base <= 2'd0;
            target_held <= 1'b0;
        end else if (cfg_load) begin
            write_macro <= '0;
            target_base <= 2'd0;
            target_held <= 1'b0;
        end else if (search_done) begin
            write_macro <= slot_macro;
            target_base <= slot_base;
            target_held <= |search_slot;
        end
    end

    // Register the payload bytes
    logic       byte_valid;
    logic [7:0] byte_data;
    logic       byte_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_valid <= 1'b0;
            byte_data <= 8'd0;
            byte_last <= 1'b0;
        end else begin
            byte_valid <= pay_valid;
            byte_data <= pay_data;
            byte_last <= pay_last;
        end
    end

    // Count bytes into words
    logic [2:0] lane;
    logic [2:0] lane_next;
    logic [5:0] word;

    always_comb begin
        lane_next = lane;
        if (hdr_valid || cfg_load) begin
            lane_next = 3'd0;
        end else if (write_byte_valid) begin
            lane_next = byte_last ? 3'd0 : lane + 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane <= 3'd0;
        end else begin
            lane <= lane_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= 6'd0;
        end else if (hdr_valid || cfg_load) begin
            word <= 6'd0;
        end else if (write_byte_valid && byte_last) begin
            word <= 6'd0;
        end else if (write_byte_valid && lane == 3'd7) begin
            word <= word + 6'd1;
        end
    end

    // Drive the bytes into the data-in registers of the slot's pair
    // A dropped DTU holds no slot, so its payload is discarded here.
    assign write_byte_valid = byte_valid && target_held;
    assign write_byte_lane = lane;
    assign write_byte = byte_data;
    assign write_address = {target_base, word};

    // Write each full word, and the partial last one
    // The write strobe is formed a cycle ahead from the checker's payload
    // flags, so that the bank and the read conflict start at flip-flops.
    assign write_next = pay_valid && target_held && (lane_next == 3'd7 || pay_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_go <= '0;
        end else begin
            write_go <= write_macro & {MACROS{write_next}};
        end
    end

endmodule
