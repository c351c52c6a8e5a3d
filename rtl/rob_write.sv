// Reorder buffer write packer

module rob_write #(
    parameter int SLOTS = 48,
    parameter int MACROS = SLOTS / 4
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              cfg_load,

    input  logic              hdr_valid,
    input  logic [SLOTS-1:0]  search_slot,

    input  logic              pay_valid,
    input  logic [7:0]        pay_data,
    input  logic              pay_last,

    output logic              write_byte_valid,
    output logic [2:0]        write_byte_lane,
    output logic [7:0]        write_byte,
    output logic [MACROS-1:0] write_macro,
    output logic              write_request,
    output logic [7:0]        write_address
);

    // Hold the DTU's slot from its search
    // This is the write-slot register at the end of the search loop.
    logic [SLOTS-1:0] target_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target_slot <= '0;
        end else if (cfg_load) begin
            target_slot <= '0;
        end else if (hdr_valid) begin
            target_slot <= search_slot;
        end
    end

    // Find the slot's macro and its quarter of the macro
    // These are registered a cycle after the search, which is still ahead
    // of the first payload byte, so the write request starts at flip-flops.
    logic [MACROS-1:0] slot_macro;
    logic [1:0]        slot_base;
    logic [1:0]        target_base;
    logic              target_held;

    always_comb begin
        slot_macro = '0;
        slot_base = 2'd0;
        for (int s = 0; s < SLOTS; s++) begin
            if (target_slot[s]) begin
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
        end else begin
            write_macro <= slot_macro;
            target_base <= slot_base;
            target_held <= |target_slot;
        end
    end

    // Register the payload bytes
    // This keeps the checker out of the read-grant path of the retire loop.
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
    logic [5:0] word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane <= 3'd0;
            word <= 6'd0;
        end else if (hdr_valid || cfg_load) begin
            lane <= 3'd0;
            word <= 6'd0;
        end else if (write_byte_valid) begin
            if (byte_last) begin
                lane <= 3'd0;
                word <= 6'd0;
            end else begin
                lane <= lane + 3'd1;
                if (lane == 3'd7) begin
                    word <= word + 6'd1;
                end
            end
        end
    end

    // Drive the bytes into the data-in registers of the slot's pair
    // A dropped DTU holds no slot, so its payload is discarded here.
    assign write_byte_valid = byte_valid && target_held;
    assign write_byte_lane = lane;
    assign write_byte = byte_data;

    // Write each full word, and the partial last one
    assign write_request = write_byte_valid && (lane == 3'd7 || byte_last);
    assign write_address = {target_base, word};

endmodule
