// GF(256) multiply by a power of a

module gf_scale #(
    parameter int EXPONENT = 1
) (
    input  logic [7:0] value,
    output logic [7:0] product
);

    function automatic logic [7:0] alpha_power(int exponent);
        logic [7:0] result;
        int count;
        count = ((exponent % 255) + 255) % 255;
        result = 8'h01;
        for (int i = 0; i < count; i++) begin
            result = {result[6:0], 1'b0} ^ (result[7] ? 8'h1D : 8'h00);
        end
        return result;
    endfunction

    logic [7:0] partial [9];

    assign partial[0] = 8'h00;

    // Add a^(EXPONENT + i) for every set input bit
    for (genvar i = 0; i < 8; i++) begin : term
        localparam logic [7:0] COLUMN = alpha_power(EXPONENT + i);
        assign partial[i+1] = partial[i] ^ (COLUMN & {8{value[i]}});
    end

    assign product = partial[8];

endmodule
