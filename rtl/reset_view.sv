// Reset indicator synchronizer

module reset_view (
    input  logic clk,
    input  logic foreign_rst_n,
    output logic in_reset
);

    logic stage1;
    logic stage2;

    // Clear the first stage at once and carry the level through a second
    // stage that has no reset, so that the view follows foreign_rst_n alone
    // whatever this domain's own reset does, and only stage2 is read as data
    always_ff @(posedge clk or negedge foreign_rst_n) begin
        if (!foreign_rst_n) begin
            stage1 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        stage2 <= stage1;
    end

    assign in_reset = !stage2;

endmodule
