// Chien search and Forney correction

module rs_chien (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [7:0]  cfg_n,
    input  logic [4:0]  cfg_r,
    input  logic        cfg_load,
    input  logic        cfg_active,

    output logic        decoder_ready,
    output logic [7:0]  data_shift,

    input  logic        locator_valid,
    input  logic [71:0] locator,
    input  logic [3:0]  locator_degree,
    input  logic        locator_over,
    input  logic        scaled_valid,
    input  logic [63:0] scaled_locator,
    input  logic [63:0] scaled_evaluator,
    input  logic [1:0]  key_buffer,
    input  logic        key_dtu_first,

    output logic        read_enable,
    output logic [1:0]  read_buffer,
    output logic [6:0]  read_address,
    input  logic [15:0] read_data,

    output logic        dec_valid,
    output logic [7:0]  dec_data,
    output logic        dec_dtu_first,
    output logic        dec_cw_last,
    output logic        dec_cw_failed,
    output logic        dec_cw_corrected
);

    logic [3:0] cfg_t;
    logic [7:0] last_check_position;
    logic [7:0] last_data_position;

    assign cfg_t = 4'(cfg_r >> 1);
    assign last_check_position = {3'd0, cfg_r} - 8'd1;
    assign last_data_position = cfg_n - {3'd0, cfg_r} - 8'd1;

    // Multiply by a^R, shared by the constant engine and the data positions
    logic [7:0] power_operand;
    logic [7:0] power_steps [8];
    logic [7:0] power_next;

    for (genvar s = 0; s < 8; s++) begin : power_step
        gf_scale #(.EXPONENT(2 * (s + 1))) step (
            .value   (power_operand),
            .product (power_steps[s])
        );
    end

    assign power_next = power_steps[3'(cfg_t - 4'd1)];

    // Constant engine
    // Starting from 1, the data shift is multiplied by a^-1 for N - 1
    // cycles, giving a^-(N-1). The start power is multiplied by a^R for
    // 256 - N cycles, giving a^(-R(N-1)).
    logic [7:0] shift_next;
    logic [7:0] start_power;
    logic       engine_busy;
    logic [7:0] engine_count;
    logic       shift_step;
    logic       power_step_enable;

    assign shift_step = engine_busy && engine_count < cfg_n - 8'd1;
    assign power_step_enable = engine_busy && {1'b0, engine_count} < 9'd256 - {1'b0, cfg_n};

    gf_scale #(.EXPONENT(-1)) shift_scale (
        .value   (data_shift),
        .product (shift_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_busy <= 1'b0;
            engine_count <= 8'd0;
            decoder_ready <= 1'b0;
            data_shift <= 8'h01;
            start_power <= 8'h01;
        end else if (cfg_load) begin
            engine_busy <= 1'b1;
            engine_count <= 8'd0;
            decoder_ready <= 1'b0;
            data_shift <= 8'h01;
            start_power <= 8'h01;
        end else if (engine_busy) begin
            engine_count <= engine_count + 8'd1;
            if (shift_step) begin
                data_shift <= shift_next;
            end
            if (power_step_enable) begin
                start_power <= power_next;
            end
            if (engine_count == 8'd254) begin
                engine_busy <= 1'b0;
                decoder_ready <= 1'b1;
            end
        end
    end

    // Search state
    logic       busy;
    logic       data_phase;
    logic [7:0] position;
    logic       last_check;
    logic       last_data;
    logic [7:0] locator_constant;
    logic [3:0] degree;
    logic       degree_over;
    logic [1:0] codeword_buffer;
    logic       codeword_dtu_first;
    logic [3:0] root_count;
    logic [3:0] root_total;
    logic       root_now;
    logic       failed_now;
    logic [7:0] x_power;

    assign last_check = !data_phase && position == last_check_position;
    assign last_data = data_phase && position == last_data_position;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            data_phase <= 1'b0;
            position <= 8'd0;
            locator_constant <= 8'h00;
            degree <= 4'd0;
            degree_over <= 1'b0;
            codeword_buffer <= 2'd0;
            codeword_dtu_first <= 1'b0;
            root_count <= 4'd0;
        end else if (!cfg_active) begin
            busy <= 1'b0;
            data_phase <= 1'b0;
            position <= 8'd0;
        end else if (locator_valid) begin
            busy <= 1'b1;
            data_phase <= 1'b0;
            position <= 8'd0;
            locator_constant <= locator[7:0];
            degree <= locator_degree;
            degree_over <= locator_over;
            codeword_buffer <= key_buffer;
            codeword_dtu_first <= key_dtu_first;
            root_count <= 4'd0;
        end else if (busy) begin
            root_count <= root_total;
            if (last_check) begin
                data_phase <= 1'b1;
                position <= 8'd0;
            end else if (last_data) begin
                busy <= 1'b0;
                data_phase <= 1'b0;
                position <= 8'd0;
            end else begin
                position <= position + 8'd1;
            end
        end
    end

    // Check-position terms, stepping upwards from x^0
    logic [7:0] check_term [8];
    logic [7:0] check_sum;

    for (genvar m = 0; m < 8; m++) begin : check_bank
        logic [7:0] term_next;

        gf_scale #(.EXPONENT(-(m + 1))) step (
            .value   (check_term[m]),
            .product (term_next)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                check_term[m] <= 8'h00;
            end else if (locator_valid) begin
                check_term[m] <= locator[8*(m+1) +: 8];
            end else if (busy && !data_phase) begin
                check_term[m] <= term_next;
            end
        end
    end

    // Data-position terms, stepping downwards from x^(N-1)
    logic [7:0] data_term [8];
    logic [7:0] omega_term [8];
    logic       data_step;

    assign data_step = busy && data_phase;

    for (genvar m = 0; m < 8; m++) begin : data_bank
        logic [7:0] locator_next;
        logic [7:0] omega_next;

        gf_scale #(.EXPONENT(m + 1)) locator_step (
            .value   (data_term[m]),
            .product (locator_next)
        );

        gf_scale #(.EXPONENT(m)) omega_step (
            .value   (omega_term[m]),
            .product (omega_next)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                data_term[m] <= 8'h00;
                omega_term[m] <= 8'h00;
            end else if (scaled_valid) begin
                data_term[m] <= scaled_locator[8*m +: 8];
                omega_term[m] <= scaled_evaluator[8*m +: 8];
            end else if (data_step) begin
                data_term[m] <= locator_next;
                omega_term[m] <= omega_next;
            end
        end
    end

    // Track X^-R for the error value
    // The evaluator from the RiBM array is the high part of S(x)L(x), so the
    // error value takes a further factor X^-R, with X the error location.
    assign power_operand = engine_busy ? start_power : x_power;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_power <= 8'h00;
        end else if (busy && last_check) begin
            x_power <= start_power;
        end else if (data_step) begin
            x_power <= power_next;
        end
    end

    // Evaluate the polynomials at this position
    logic [7:0] data_sum;
    logic [7:0] odd_sum;
    logic [7:0] omega_sum;

    always_comb begin
        check_sum = locator_constant;
        data_sum = locator_constant;
        odd_sum = 8'h00;
        omega_sum = 8'h00;
        for (int m = 0; m < 8; m++) begin
            check_sum = check_sum ^ check_term[m];
            data_sum = data_sum ^ data_term[m];
            omega_sum = omega_sum ^ omega_term[m];
            if (m % 2 == 0) begin
                odd_sum = odd_sum ^ data_term[m];
            end
        end
    end

    // Count roots over all N positions
    // The count saturates so that an all-zero locator can never look
    // like a match.
    assign root_now = busy && (data_phase ? data_sum == 8'h00 : check_sum == 8'h00);
    assign root_total = (root_now && root_count != 4'hF) ? root_count + 4'd1 : root_count;
    assign failed_now = degree_over || root_total != degree;

    // Stage 1: numerator and denominator
    logic       stage1_valid;
    logic       stage1_first;
    logic       stage1_last;
    logic       stage1_correct;
    logic       stage1_failed;
    logic       stage1_corrected;
    logic       stage1_high_byte;
    logic [7:0] stage1_numerator;
    logic [7:0] stage1_denominator;
    logic [7:0] numerator;

    gf_multiply numerator_multiply (
        .multiplicand (omega_sum),
        .multiplier   (x_power),
        .product      (numerator)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_first <= 1'b0;
            stage1_last <= 1'b0;
            stage1_correct <= 1'b0;
            stage1_failed <= 1'b0;
            stage1_corrected <= 1'b0;
            stage1_high_byte <= 1'b0;
            stage1_numerator <= 8'h00;
            stage1_denominator <= 8'h00;
        end else begin
            stage1_valid <= cfg_active && data_step;
            stage1_first <= codeword_dtu_first && position == 8'd0;
            stage1_last <= last_data;
            stage1_correct <= root_now && !degree_over;
            stage1_failed <= last_data && failed_now;
            stage1_corrected <= last_data && !failed_now && degree != 4'd0;
            stage1_high_byte <= position[0];
            stage1_numerator <= numerator;
            stage1_denominator <= odd_sum;
        end
    end

    // Stages 2 and 3: denominator inverse and the buffered byte
    logic       stage2_valid;
    logic       stage2_first;
    logic       stage2_last;
    logic       stage2_correct;
    logic       stage2_failed;
    logic       stage2_corrected;
    logic       stage2_high_byte;
    logic [7:0] stage2_numerator;
    logic [7:0] denominator_inverse;

    gf_inverse invert (
        .clk     (clk),
        .rst_n   (rst_n),
        .value   (stage1_denominator),
        .inverse (denominator_inverse)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_first <= 1'b0;
            stage2_last <= 1'b0;
            stage2_correct <= 1'b0;
            stage2_failed <= 1'b0;
            stage2_corrected <= 1'b0;
            stage2_high_byte <= 1'b0;
            stage2_numerator <= 8'h00;
        end else begin
            stage2_valid <= cfg_active && stage1_valid;
            stage2_first <= stage1_first;
            stage2_last <= stage1_last;
            stage2_correct <= stage1_correct;
            stage2_failed <= stage1_failed;
            stage2_corrected <= stage1_corrected;
            stage2_high_byte <= stage1_high_byte;
            stage2_numerator <= stage1_numerator;
        end
    end

    logic       stage3_valid;
    logic       stage3_first;
    logic       stage3_last;
    logic       stage3_correct;
    logic       stage3_failed;
    logic       stage3_corrected;
    logic [7:0] stage3_numerator;
    logic [7:0] stage3_inverse;
    logic [7:0] stage3_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage3_first <= 1'b0;
            stage3_last <= 1'b0;
            stage3_correct <= 1'b0;
            stage3_failed <= 1'b0;
            stage3_corrected <= 1'b0;
            stage3_numerator <= 8'h00;
            stage3_inverse <= 8'h00;
            stage3_data <= 8'h00;
        end else begin
            stage3_valid <= cfg_active && stage2_valid;
            stage3_first <= stage2_first;
            stage3_last <= stage2_last;
            stage3_correct <= stage2_correct;
            stage3_failed <= stage2_failed;
            stage3_corrected <= stage2_corrected;
            stage3_numerator <= stage2_numerator;
            stage3_inverse <= denominator_inverse;
            stage3_data <= stage2_high_byte ? read_data[15:8] : read_data[7:0];
        end
    end

    // Stage 4: error value and corrected byte
    logic [7:0] error_value;

    gf_multiply error_multiply (
        .multiplicand (stage3_numerator),
        .multiplier   (stage3_inverse),
        .product      (error_value)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_data <= 8'h00;
            dec_dtu_first <= 1'b0;
            dec_cw_last <= 1'b0;
            dec_cw_failed <= 1'b0;
            dec_cw_corrected <= 1'b0;
        end else begin
            dec_valid <= cfg_active && stage3_valid;
            dec_data <= stage3_data ^ (stage3_correct ? error_value : 8'h00);
            dec_dtu_first <= cfg_active && stage3_valid && stage3_first;
            dec_cw_last <= cfg_active && stage3_valid && stage3_last;
            dec_cw_failed <= cfg_active && stage3_valid && stage3_failed;
            dec_cw_corrected <= cfg_active && stage3_valid && stage3_corrected;
        end
    end

    // Buffer reads, one word ahead of the byte pair that needs it
    assign read_enable = busy && (last_check || (data_phase && position[0] && !last_data));
    assign read_buffer = codeword_buffer;
    assign read_address = data_phase ? 7'((position + 8'd1) >> 1) : 7'd0;

endmodule
