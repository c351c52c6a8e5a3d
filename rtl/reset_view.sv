// Reset indicator synchronizer

module reset_view (
    input  logic clk,
    input  logic rst_n,
    input  logic foreign_rst_n,
    output logic in_reset
);

    logic stage1;
    logic stage2;

    // Clear the first stage at once and carry the level through a second
    // stage on this domain's own reset, so that only stage2 is read as data
    always_ff @(posedge clk or negedge foreign_rst_n) begin
        if (!foreign_rst_n) begin
            stage1 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2 <= 1'b0;
        end else begin
            stage2 <= stage1;
        end
    end

    assign in_reset = !stage2;

endmodule
