// Reorder buffer macros and pin-edge registers

module rob_bank #(
    parameter int SLOTS = 48,
    parameter int MACROS = SLOTS / 4,
    parameter int PAIRS = (MACROS + 1) / 2
) (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              write_byte_valid,
    input  logic [2:0]        write_byte_lane,
    input  logic [7:0]        write_byte,
    input  logic [MACROS-1:0] write_macro,
    input  logic [MACROS-1:0] write_go,
    input  logic [7:0]        write_address,

    input  logic [MACROS-1:0] read_go,
    input  logic [7:0]        read_address,

    output logic [63:0]       read_data
);

    // Drive each macro from its own enable and address registers
    logic [MACROS-1:0]       pin_enable;
    logic [MACROS-1:0]       pin_write;
    logic [MACROS-1:0][7:0]  pin_address;
    logic [PAIRS-1:0][63:0]  pin_data;
    logic [MACROS-1:0][63:0] macro_data;

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pin_enable[m] <= 1'b0;
                pin_write[m] <= 1'b0;
                pin_address[m] <= 8'd0;
            end else begin
                pin_enable[m] <= write_go[m] || read_go[m];
                pin_write[m] <= write_go[m];
                if (write_go[m]) begin
                    pin_address[m] <= write_address;
                end else if (read_go[m]) begin
                    pin_address[m] <= read_address;
                end
                write_wins: assert (!(write_go[m] && read_go[m]));
            end
        end

        sram_256x64 u_sram (
            .clk        (clk),
            .enable     (pin_enable[m]),
            .write      (pin_write[m]),
            .address    (pin_address[m]),
            .write_data (pin_data[m / 2]),
            .read_data  (macro_data[m])
        );
    end

    // Serve each facing pair with one data-in and one capture register
    logic [PAIRS-1:0][63:0] capture;
    logic [PAIRS-1:0]       read_stage;
    logic [PAIRS-1:0]       capture_stage;

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        // A thirteenth macro at 52 slots stands alone
        localparam bit PAIRED = 2 * p + 1 < MACROS;
        localparam int LOWER = 2 * p;
        localparam int UPPER = PAIRED ? 2 * p + 1 : 2 * p;

        logic pair_write;
        logic lower_read;
        logic upper_read;

        assign pair_write = write_byte_valid && (write_macro[LOWER] || (PAIRED && write_macro[UPPER]));
        assign lower_read = pin_enable[LOWER] && !pin_write[LOWER];
        assign upper_read = PAIRED && pin_enable[UPPER] && !pin_write[UPPER];

        // Load the payload byte into its lane
        // Each pair keeps its own register, so that no process writes a
        // part of the shared array.
        logic [63:0] data_in;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                data_in <= 64'd0;
            end else if (pair_write) begin
                // Decode the lane with constant selects, because Yosys writes a
                // variable part-select back out as a select that starts below
                // bit 0, and Verilator then reads every byte into lane 0.
                for (int lane = 0; lane < 8; lane++) begin
                    if (write_byte_lane == 3'(lane)) begin
                        data_in[8 * lane +: 8] <= write_byte;
                    end
                end
            end
        end

        assign pin_data[p] = data_in;

        // Follow each read to the capture register
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_stage[p] <= 1'b0;
                capture_stage[p] <= 1'b0;
            end else begin
                read_stage[p] <= lower_read || upper_read;
                capture_stage[p] <= read_stage[p];
            end
        end

        // Capture the macro output every cycle
        // A macro holds its output until its next read, so the capture
        // register needs no load enable and sees at most a 2:1 mux.
        if (PAIRED) begin : g_facing
            logic upper_selected;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    upper_selected <= 1'b0;
                    capture[p] <= 64'd0;
                end else begin
                    if (lower_read || upper_read) begin
                        upper_selected <= upper_read;
                    end
                    capture[p] <= upper_selected ? macro_data[UPPER] : macro_data[LOWER];
                end
            end
        end else begin : g_single
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    capture[p] <= 64'd0;
                end else begin
                    capture[p] <= macro_data[LOWER];
                end
            end
        end
    end

    // Select the pair that returned the word
    always_comb begin
        read_data = 64'd0;
        for (int p = 0; p < PAIRS; p++) begin
            read_data = read_data | (capture[p] & {64{capture_stage[p]}});
        end
    end

endmodule
