// GF(256) multiplier

module gf_multiply (
    input  logic [7:0] multiplicand,
    input  logic [7:0] multiplier,
    output logic [7:0] product
);

    logic [7:0] shifted [8];
    logic [7:0] partial [9];

    assign shifted[0] = multiplicand;
    assign partial[0] = 8'h00;

    // Add multiplicand times a^i for every multiplier bit
    for (genvar i = 0; i < 8; i++) begin : term
        if (i > 0) begin : shift
            assign shifted[i] = {shifted[i-1][6:0], 1'b0} ^ (shifted[i-1][7] ? 8'h1D : 8'h00);
        end
        assign partial[i+1] = partial[i] ^ (shifted[i] & {8{multiplier[i]}});
    end

    assign product = partial[8];

endmodule
