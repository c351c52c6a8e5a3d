// Stamp counter

module time_base (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_load,
    input  logic [15:0] cfg_tick,
    output logic [15:0] stamp,
    output logic        stamp_stepped
);

    logic [15:0] prescale;

    // Advance the stamp every cfg_tick + 1 cycles
    // The prescaler restarts when a configuration is taken, so the first
    // step comes cfg_tick + 1 cycles after cfg_load. The compare is a
    // magnitude compare so that a smaller new cfg_tick never wraps it.
    // stamp_stepped tells that the stamp advanced at the last edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prescale <= 16'd0;
            stamp <= 16'd0;
            stamp_stepped <= 1'b0;
        end else if (cfg_load) begin
            prescale <= 16'd0;
            stamp_stepped <= 1'b0;
        end else if (prescale >= cfg_tick) begin
            prescale <= 16'd0;
            stamp <= stamp + 16'd1;
            stamp_stepped <= 1'b1;
        end else begin
            prescale <= prescale + 16'd1;
            stamp_stepped <= 1'b0;
        end
    end

endmodule
