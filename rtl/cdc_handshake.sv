// Request and acknowledge crossing

module cdc_handshake (
    input  logic source_clk,
    input  logic source_rst_n,
    input  logic source_request,
    output logic source_acknowledge,
    input  logic destination_clk,
    input  logic destination_rst_n,
    output logic destination_request,
    input  logic destination_acknowledge
);

    // Carry the request level forward
    sync_2ff #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (destination_clk),
        .rst_n (destination_rst_n),
        .d     (source_request),
        .q     (destination_request)
    );

    // Carry the acknowledge level back
    sync_2ff #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk   (source_clk),
        .rst_n (source_rst_n),
        .d     (destination_acknowledge),
        .q     (source_acknowledge)
    );

endmodule
