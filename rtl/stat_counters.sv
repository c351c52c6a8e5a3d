// Event counters

module stat_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        event_dtu_good,
    input  logic        event_dtu_bad,
    input  logic        event_dup_drop,
    input  logic        event_window_drop,
    input  logic        event_overwrite,
    input  logic        event_late,
    input  logic        event_skip,
    input  logic        event_released,
    input  logic        event_cw_corrected,
    input  logic        event_cw_failed,
    input  logic        event_frame_error,
    input  logic        event_resync,

    input  logic        counter_request,
    input  logic [3:0]  counter_index,
    output logic        counter_acknowledge,
    output logic [31:0] counter_snapshot
);

    localparam int COUNTERS = 12;

    // Register the events
    // The events are registered first so that the search and retire loops
    // that raise several of them see one flip-flop input and no clock gate.
    logic [COUNTERS-1:0] event_in;
    logic [COUNTERS-1:0] event_pending;

    assign event_in = {
        event_resync,
        event_frame_error,
        event_cw_failed,
        event_cw_corrected,
        event_released,
        event_skip,
        event_late,
        event_overwrite,
        event_window_drop,
        event_dup_drop,
        event_dtu_bad,
        event_dtu_good
    };

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_pending <= '0;
        end else begin
            event_pending <= event_in;
        end
    end

    // Count each event on its own gated clock
    logic [31:0] count [COUNTERS];

    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        logic        counter_clk;
        logic [31:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (event_pending[index]),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= value + 32'd1;
            end
        end

        assign count[index] = value;
    end

    // Take the snapshot
    // The pending event of the previous cycle is added back so that the
    // snapshot is the count as it stood at the start of this cycle.
    logic        take_snapshot;
    logic [31:0] selected_count;
    logic        selected_pending;
    logic        snapshot_clk;

    assign take_snapshot = counter_request && !counter_acknowledge;

    always_comb begin
        selected_count = '0;
        selected_pending = 1'b0;
        for (int index = 0; index < COUNTERS; index++) begin
            if (counter_index == 4'(index)) begin
                selected_count = count[index];
                selected_pending = event_pending[index];
            end
        end
    end

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (take_snapshot),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    // Keep the snapshot through a core reset
    // The APB side may still read it for two pclk edges after rst_n falls,
    // until the synchronized acknowledge has fallen, so it has no reset.
    always_ff @(posedge snapshot_clk) begin
        counter_snapshot <= selected_count + {31'b0, selected_pending};
    end

    // Hold the acknowledge until the request falls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counter_acknowledge <= 1'b0;
        end else begin
            counter_acknowledge <= counter_request;
        end
    end

endmodule
