// Codeword buffers

module rs_cwbuf (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        write_enable,
    input  logic [1:0]  write_buffer,
    input  logic [6:0]  write_address,
    input  logic [15:0] write_data,

    input  logic        read_enable,
    input  logic [1:0]  read_buffer,
    input  logic [6:0]  read_address,
    output logic [15:0] read_data
);

    logic [2:0]  macro_enable;
    logic [2:0]  macro_write;
    logic [6:0]  macro_address [3];
    logic [15:0] macro_write_data;
    logic [15:0] macro_read_data [3];
    logic [2:0]  macro_read;
    logic [15:0] captured_data [3];
    logic [1:0]  captured_buffer;

    // Register the macro inputs
    // A read and a write never meet on one buffer, since codeword n uses
    // buffer n mod 3. Should they meet, the write goes.
    for (genvar b = 0; b < 3; b++) begin : macro_inputs
        logic write_here;
        logic read_here;

        assign write_here = write_enable && write_buffer == 2'(b);
        assign read_here = read_enable && read_buffer == 2'(b);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                macro_enable[b] <= 1'b0;
                macro_write[b] <= 1'b0;
                macro_address[b] <= 7'd0;
            end else begin
                macro_enable[b] <= write_here || read_here;
                macro_write[b] <= write_here;
                if (write_here) begin
                    macro_address[b] <= write_address;
                end else if (read_here) begin
                    macro_address[b] <= read_address;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_write_data <= 16'h0000;
        end else if (write_enable) begin
            macro_write_data <= write_data;
        end
    end

    // Macros
    for (genvar b = 0; b < 3; b++) begin : buffer
        sram_256x16 memory (
            .clk        (clk),
            .enable     (macro_enable[b]),
            .write      (macro_write[b]),
            .address    ({1'b0, macro_address[b]}),
            .write_data (macro_write_data),
            .read_data  (macro_read_data[b])
        );
    end

    // Capture each macro output at the pin edge
    // The access takes most of the period, so A_DOUT goes straight into a
    // flip-flop and the buffer select follows the flip-flops.
    for (genvar b = 0; b < 3; b++) begin : capture
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                macro_read[b] <= 1'b0;
                captured_data[b] <= 16'h0000;
            end else begin
                macro_read[b] <= macro_enable[b] && !macro_write[b];
                if (macro_read[b]) begin
                    captured_data[b] <= macro_read_data[b];
                end
            end
        end
    end

    // Select the buffer captured last
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured_buffer <= 2'd0;
        end else if (macro_read[1]) begin
            captured_buffer <= 2'd1;
        end else if (macro_read[2]) begin
            captured_buffer <= 2'd2;
        end else if (macro_read[0]) begin
            captured_buffer <= 2'd0;
        end
    end

    always_comb begin
        case (captured_buffer)
            2'd1: read_data = captured_data[1];
            2'd2: read_data = captured_data[2];
            default: read_data = captured_data[0];
        endcase
    end

endmodule
