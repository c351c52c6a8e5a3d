// Codeword framing and syndromes

module rs_syndrome (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         dil_valid,
    input  logic [7:0]   dil_data,
    input  logic         dil_cw_start,
    input  logic         dil_dtu_start,

    input  logic [7:0]   cfg_n,
    input  logic [4:0]   cfg_q,
    input  logic         cfg_active,

    output logic         syndrome_valid,
    output logic [127:0] syndrome,
    output logic [1:0]   syndrome_buffer,
    output logic         syndrome_dtu_first,

    output logic         write_enable,
    output logic [1:0]   write_buffer,
    output logic [6:0]   write_address,
    output logic [15:0]  write_data,

    output logic         event_frame_error
);

    // Input registers
    logic       input_valid;
    logic [7:0] input_data;
    logic       input_cw_start;
    logic       input_dtu_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_data <= 8'h00;
            input_cw_start <= 1'b0;
            input_dtu_start <= 1'b0;
        end else begin
            input_valid <= dil_valid && cfg_active;
            input_data <= dil_data;
            input_cw_start <= dil_cw_start;
            input_dtu_start <= dil_dtu_start;
        end
    end

    // Byte and codeword count
    // Before the first DTU start both counts rest at 0, so the byte that
    // synchronizes the count is taken as byte 0 of codeword 0.
    logic       synchronized;
    logic [7:0] byte_index;
    logic [3:0] codeword_index;
    logic       accept;
    logic       first_byte;
    logic       first_codeword;
    logic       last_byte;
    logic       last_codeword;
    logic       frame_error;
    logic [1:0] buffer_index;

    assign accept = input_valid && cfg_active && (synchronized || input_dtu_start);
    assign first_byte = byte_index == 8'd0;
    assign first_codeword = codeword_index == 4'd0;
    assign last_byte = byte_index == cfg_n - 8'd1;
    assign last_codeword = {1'b0, codeword_index} == cfg_q - 5'd1;
    assign frame_error = accept && ((input_cw_start != first_byte) || (input_dtu_start != (first_byte && first_codeword)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synchronized <= 1'b0;
            byte_index <= 8'd0;
            codeword_index <= 4'd0;
        end else if (!cfg_active) begin
            synchronized <= 1'b0;
            byte_index <= 8'd0;
            codeword_index <= 4'd0;
        end else if (accept) begin
            synchronized <= 1'b1;
            if (last_byte) begin
                byte_index <= 8'd0;
                codeword_index <= last_codeword ? 4'd0 : codeword_index + 4'd1;
            end else begin
                byte_index <= byte_index + 8'd1;
            end
        end
    end

    // Horner step for every syndrome
    // The key-equation solver loads the syndromes of the last byte straight
    // from the step, so they leave as the accumulators are written.
    logic [7:0] accumulator [16];

    for (genvar j = 0; j < 16; j++) begin : horner
        logic [7:0] scaled;

        gf_scale #(.EXPONENT(j)) scale (
            .value   (accumulator[j]),
            .product (scaled)
        );

        assign syndrome[8*j +: 8] = (first_byte ? 8'h00 : scaled) ^ input_data;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                accumulator[j] <= 8'h00;
            end else if (accept) begin
                accumulator[j] <= syndrome[8*j +: 8];
            end
        end
    end

    assign syndrome_valid = accept && last_byte;
    assign syndrome_buffer = buffer_index;
    assign syndrome_dtu_first = first_codeword;

    // Rotate the buffers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_index <= 2'd0;
            event_frame_error <= 1'b0;
        end else begin
            event_frame_error <= frame_error;
            if (!cfg_active) begin
                buffer_index <= 2'd0;
            end else if (accept && last_byte) begin
                buffer_index <= buffer_index == 2'd2 ? 2'd0 : buffer_index + 2'd1;
            end
        end
    end

    // Pack two bytes a word into the buffer
    logic [7:0] even_byte;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_byte <= 8'h00;
        end else if (accept && !byte_index[0]) begin
            even_byte <= input_data;
        end
    end

    assign write_enable = accept && (byte_index[0] || last_byte);
    assign write_buffer = buffer_index;
    assign write_address = byte_index[7:1];
    assign write_data = byte_index[0] ? {input_data, even_byte} : {8'h00, input_data};

endmodule
