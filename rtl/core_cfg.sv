// Core configuration copy

module core_cfg (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        enable_request,
    output logic        enable_acknowledge,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [20:0] link_config,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [15:0] bound_config,
    input  logic [15:0] tick_config,

    input  logic        decoder_ready,

    output logic [7:0]  cfg_n,
    output logic [4:0]  cfg_r,
    output logic [4:0]  cfg_q,
    output logic [9:0]  cfg_payload,
    output logic [15:0] cfg_bound,
    output logic [15:0] cfg_tick,
    output logic        cfg_load,
    output logic        cfg_load_next,
    output logic        cfg_active
);

    logic copy_held;
    logic take_copy;

    assign take_copy = enable_request && !copy_held;

    // Compute payload length from the held link data
    logic [7:0]  link_n;
    logic [4:0]  link_r;
    logic [4:0]  link_q;
    logic [8:0]  data_bytes;
    logic [13:0] dtu_bytes;
    logic [9:0]  payload_bytes;

    assign link_n = link_config[7:0];
    assign link_r = link_config[12:8];
    assign link_q = link_config[20:16];
    assign data_bytes = {1'b0, link_n} - {4'b0, link_r};
    assign dtu_bytes = 14'(link_q * data_bytes);
    assign payload_bytes = 10'(dtu_bytes - 14'd8);

    // Take the copy
    // The link data comes from pclk flip-flops that stay stable while the
    // request is 1, so the synchronized request alone qualifies the load.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_n <= 8'd255;
            cfg_r <= 5'd16;
            cfg_q <= 5'd2;
            cfg_payload <= 10'd470;
            cfg_bound <= 16'h0100;
            cfg_tick <= 16'h0000;
        end else if (take_copy) begin
            cfg_n <= link_n;
            cfg_r <= link_r;
            cfg_q <= link_q;
            cfg_payload <= payload_bytes;
            cfg_bound <= bound_config;
            cfg_tick <= tick_config;
        end
    end

    // Sequence load, decoder preparation and activation
    // decoder_ready is ignored in the load cycle because it still shows the
    // previous configuration there.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_held <= 1'b0;
            cfg_load <= 1'b0;
            cfg_active <= 1'b0;
        end else if (!enable_request) begin
            copy_held <= 1'b0;
            cfg_load <= 1'b0;
            cfg_active <= 1'b0;
        end else begin
            cfg_load <= take_copy;
            if (take_copy) begin
                copy_held <= 1'b1;
            end
            if (copy_held && !cfg_load && decoder_ready) begin
                cfg_active <= 1'b1;
            end
        end
    end

    assign cfg_load_next = take_copy;
    assign enable_acknowledge = cfg_active;

endmodule
