// Scan flip-flops with a clock-to-Q delay

`timescale 1ns/10ps

// Each wrapper puts 100 ps between the kit's model, which run.sh renames with
// the suffix _kit, and the Q pin. The models have no delay, so a flip-flop
// behind a clock gate or buffer would otherwise take its neighbour's new
// value in the same clock edge.

module sg13g2_sdfrbpq_1 (
    output Q,
    input CLK, D, RESET_B, SCD, SCE
);

    wire q_cell;

    sg13g2_sdfrbpq_1_kit u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

    assign #0.1 Q = q_cell;

endmodule

module sg13g2_sdfrbpq_2 (
    output Q,
    input CLK, D, RESET_B, SCD, SCE
);

    wire q_cell;

    sg13g2_sdfrbpq_2_kit u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

    assign #0.1 Q = q_cell;

endmodule

module sg13g2_sdfrbp_1 (
    output Q, Q_N,
    input CLK, D, RESET_B, SCD, SCE
);

    wire q_cell;
    wire q_n_cell;

    sg13g2_sdfrbp_1_kit u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

    assign #0.1 Q = q_cell;
    assign #0.1 Q_N = q_n_cell;

endmodule

module sg13g2_sdfrbp_2 (
    output Q, Q_N,
    input CLK, D, RESET_B, SCD, SCE
);

    wire q_cell;
    wire q_n_cell;

    sg13g2_sdfrbp_2_kit u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

    assign #0.1 Q = q_cell;
    assign #0.1 Q_N = q_n_cell;

endmodule
