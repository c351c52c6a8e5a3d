// Key-equation solver (RiBM)

module rs_keyeq (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [4:0]   cfg_r,
    input  logic         cfg_active,

    input  logic         syndrome_valid,
    input  logic [127:0] syndrome,
    input  logic [1:0]   syndrome_buffer,
    input  logic         syndrome_dtu_first,

    input  logic [7:0]   data_shift,

    output logic         locator_valid,
    output logic [71:0]  locator,
    output logic [3:0]   locator_degree,
    output logic         locator_over,
    output logic         scaled_valid,
    output logic [63:0]  scaled_locator,
    output logic [63:0]  scaled_evaluator,
    output logic [1:0]   key_buffer,
    output logic         key_dtu_first
);

    // The array has 3 x 8 + 1 cells. The initial 1 sits at cell R + 8, so
    // after R iterations the locator always starts at cell 8 and the
    // evaluator ends below it, whatever R is.
    localparam int CELLS = 25;
    localparam int LOCATOR_BASE = 8;

    logic [7:0] delta [CELLS];
    logic [7:0] theta [CELLS];
    logic [7:0] gamma;
    logic [5:0] k;
    logic       priming;
    logic       iterating;
    logic [4:0] iteration;
    logic       last_iteration;
    logic       update;
    logic [3:0] cfg_t;
    logic       scaling;
    logic [3:0] scale_step;

    assign cfg_t = 4'(cfg_r >> 1);
    assign last_iteration = iteration == cfg_r - 5'd1;
    // Take the discrepancy when it is nonzero and k is not negative
    assign update = delta[0] != 8'h00 && !k[5];

    // Iteration and scaling control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            priming <= 1'b0;
            iterating <= 1'b0;
            iteration <= 5'd0;
            locator_valid <= 1'b0;
            scaling <= 1'b0;
            scale_step <= 4'd0;
            scaled_valid <= 1'b0;
            gamma <= 8'h00;
            k <= 6'd0;
            key_buffer <= 2'd0;
            key_dtu_first <= 1'b0;
        end else if (!cfg_active) begin
            priming <= 1'b0;
            iterating <= 1'b0;
            iteration <= 5'd0;
            locator_valid <= 1'b0;
            scaling <= 1'b0;
            scale_step <= 4'd0;
            scaled_valid <= 1'b0;
        end else begin
            locator_valid <= iterating && last_iteration;
            scaled_valid <= scaling && scale_step == cfg_t;
            if (locator_valid) begin
                scaling <= 1'b1;
                scale_step <= 4'd1;
            end else if (scaling) begin
                scale_step <= scale_step + 4'd1;
                if (scale_step == cfg_t) begin
                    scaling <= 1'b0;
                end
            end
            priming <= syndrome_valid;
            if (syndrome_valid) begin
                key_buffer <= syndrome_buffer;
                key_dtu_first <= syndrome_dtu_first;
            end
            if (priming) begin
                iterating <= 1'b1;
                iteration <= 5'd0;
                gamma <= 8'h01;
                k <= 6'd0;
            end else if (iterating) begin
                iteration <= iteration + 5'd1;
                if (last_iteration) begin
                    iterating <= 1'b0;
                end
                if (update) begin
                    gamma <= delta[0];
                    k <= ~k;
                end else begin
                    k <= k + 6'd1;
                end
            end
        end
    end

    // Processing cells
    // Delta is loaded in the cycle of the codeword's last byte and theta
    // copies it one cycle later. After the iterations theta takes the
    // locator and evaluator, and delta 0 takes a^-(N-1). Scaling step s then
    // multiplies every coefficient of degree s or more by it, so after t
    // steps coefficient m carries a^(-m(N-1)) and the data positions of a
    // shortened code start at byte 0. The steps reuse the delta 0
    // multipliers.
    for (genvar i = 0; i < CELLS; i++) begin : element
        logic [7:0] initial_value;
        logic [7:0] syndrome_value;
        logic       one_here;
        logic [7:0] upper;
        logic [7:0] shift_product;
        logic [7:0] cross_product;
        logic       scale_here;

        // Place S0 to S(R-1) from cell 0 and the 1 at cell R + 8
        if (i < 16) begin : from_syndrome
            assign syndrome_value = (5'(i) < cfg_r) ? syndrome[8*i +: 8] : 8'h00;
        end else begin : above_syndrome
            assign syndrome_value = 8'h00;
        end

        if (i > LOCATOR_BASE) begin : from_one
            assign one_here = 5'(i - LOCATOR_BASE) == cfg_r;
        end else begin : below_one
            assign one_here = 1'b0;
        end

        assign initial_value = syndrome_value | {7'd0, one_here};

        if (i < CELLS - 1) begin : inner
            assign upper = delta[i+1];
        end else begin : top
            assign upper = 8'h00;
        end

        // Select the coefficients that take this scaling step
        if (i > 0 && i < LOCATOR_BASE) begin : evaluator_scale
            assign scale_here = scaling && 4'(i) >= scale_step;
        end else if (i > LOCATOR_BASE && i <= 2 * LOCATOR_BASE) begin : locator_scale
            assign scale_here = scaling && 4'(i - LOCATOR_BASE) >= scale_step;
        end else begin : no_scale
            assign scale_here = 1'b0;
        end

        gf_multiply shift_multiply (
            .multiplicand (gamma),
            .multiplier   (upper),
            .product      (shift_product)
        );

        gf_multiply cross_multiply (
            .multiplicand (delta[0]),
            .multiplier   (theta[i]),
            .product      (cross_product)
        );

        // Update delta
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                delta[i] <= 8'h00;
            end else if (syndrome_valid) begin
                delta[i] <= initial_value;
            end else if (iterating) begin
                delta[i] <= shift_product ^ cross_product;
            end else if (locator_valid && i == 0) begin
                delta[i] <= data_shift;
            end
        end

        // Update theta
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                theta[i] <= 8'h00;
            end else if (iterating && update) begin
                theta[i] <= upper;
            end else if (priming || locator_valid) begin
                theta[i] <= delta[i];
            end else if (scale_here) begin
                theta[i] <= cross_product;
            end
        end
    end

    // Outputs
    for (genvar m = 0; m < 9; m++) begin : locator_out
        assign locator[8*m +: 8] = delta[LOCATOR_BASE + m];
    end

    for (genvar m = 0; m < 8; m++) begin : scaled_out
        assign scaled_locator[8*m +: 8] = theta[LOCATOR_BASE + m + 1];
        assign scaled_evaluator[8*m +: 8] = theta[m];
    end

    // Locator degree
    // The evaluator part of the array stays below cell 2t, so a nonzero
    // cell above 8 + t always belongs to the locator.
    always_comb begin
        locator_over = 1'b0;
        locator_degree = 4'd0;
        for (int m = 1; m <= 2 * LOCATOR_BASE; m++) begin
            if (delta[LOCATOR_BASE + m] != 8'h00) begin
                if (5'(m) > {1'b0, cfg_t}) begin
                    locator_over = 1'b1;
                end
                if (m <= LOCATOR_BASE) begin
                    locator_degree = 4'(m);
                end
            end
        end
    end

endmodule
