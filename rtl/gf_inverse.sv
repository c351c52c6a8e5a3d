// GF(256) inverse, pipelined

module gf_inverse (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] value,
    output logic [7:0] inverse
);

    // The inverse is taken in GF(16)[y] / (y^2 + y + 8), with GF(16) built
    // on x^4 + x + 1. Column i of each table is the image of bit i. The
    // element 0x21 of the tower field is a root of the code's field
    // polynomial, so a^i maps to 0x21^i. Column 0 is on the right.
    localparam logic [63:0] TO_TOWER = 64'h13_4F_C8_3D_2B_47_21_01;
    localparam logic [63:0] FROM_TOWER = 64'hB6_D2_03_CF_44_99_4E_01;

    function automatic logic [3:0] nibble_multiply(logic [3:0] a, logic [3:0] b);
        logic [6:0] wide;
        wide = 7'd0;
        for (int i = 0; i < 4; i++) begin
            if (b[i]) begin
                wide = wide ^ (7'(a) << i);
            end
        end
        for (int i = 6; i >= 4; i--) begin
            if (wide[i]) begin
                wide = wide ^ (7'b0010011 << (i - 4));
            end
        end
        return wide[3:0];
    endfunction

    function automatic logic [3:0] nibble_inverse(logic [3:0] a);
        case (a)
            4'd1: return 4'd1;
            4'd2: return 4'd9;
            4'd3: return 4'd14;
            4'd4: return 4'd13;
            4'd5: return 4'd11;
            4'd6: return 4'd7;
            4'd7: return 4'd6;
            4'd8: return 4'd15;
            4'd9: return 4'd2;
            4'd10: return 4'd12;
            4'd11: return 4'd5;
            4'd12: return 4'd10;
            4'd13: return 4'd4;
            4'd14: return 4'd3;
            4'd15: return 4'd8;
            default: return 4'd0;
        endcase
    endfunction

    // Map into the tower field
    logic [7:0] tower [9];

    assign tower[0] = 8'h00;

    for (genvar i = 0; i < 8; i++) begin : map_in
        assign tower[i+1] = tower[i] ^ (TO_TOWER[8*i +: 8] & {8{value[i]}});
    end

    // Invert the norm
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] norm;
    logic [3:0] high_square;

    assign high = tower[8][7:4];
    assign low = tower[8][3:0];
    assign high_square = nibble_multiply(high, high);
    assign norm = nibble_multiply(high_square, 4'd8) ^ nibble_multiply(high, low) ^ nibble_multiply(low, low);

    // Register halfway
    logic [3:0] norm_inverse;
    logic [3:0] held_high;
    logic [3:0] held_low;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            norm_inverse <= 4'd0;
            held_high <= 4'd0;
            held_low <= 4'd0;
        end else begin
            norm_inverse <= nibble_inverse(norm);
            held_high <= high;
            held_low <= low;
        end
    end

    // Form the inverse and map back
    logic [7:0] result;
    logic [7:0] standard [9];

    assign result = {nibble_multiply(held_high, norm_inverse), nibble_multiply(held_high ^ held_low, norm_inverse)};
    assign standard[0] = 8'h00;

    for (genvar i = 0; i < 8; i++) begin : map_out
        assign standard[i+1] = standard[i] ^ (FROM_TOWER[8*i +: 8] & {8{result[i]}});
    end

    assign inverse = standard[8];

endmodule
