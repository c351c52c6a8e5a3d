// Status request answer

module req_gen #(
    parameter int SLOTS = 48
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [11:0]      head,
    input  logic             head_advance,
    input  logic             map_clear,
    input  logic             map_set,
    input  logic [5:0]       map_offset,

    input  logic             req_sym,
    output logic             req_valid,
    output logic [11:0]      req_base,
    output logic [SLOTS-1:0] req_map
);

    // Register the update of the good map
    // The map of good identifiers by offset from the head follows the table
    // one cycle late, so that head_advance ends at a flip-flop here and not
    // at the map.
    logic       clear_pending;
    logic       advance_pending;
    logic       set_pending;
    logic [5:0] offset_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pending <= 1'b0;
            advance_pending <= 1'b0;
            set_pending <= 1'b0;
            offset_pending <= 6'd0;
        end else begin
            clear_pending <= map_clear;
            advance_pending <= head_advance;
            set_pending <= map_set;
            offset_pending <= map_offset;
        end
    end

    // Apply it to give the map as the table stands
    logic [SLOTS-1:0] map_lagging;
    logic [SLOTS-1:0] map_current;

    always_comb begin
        map_current = advance_pending ? map_lagging >> 1 : map_lagging;
        for (int k = 0; k < SLOTS; k++) begin
            if (set_pending && offset_pending == 6'(k)) begin
                map_current[k] = 1'b1;
            end
        end
        if (clear_pending) begin
            map_current = '0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_lagging <= '0;
        end else begin
            map_lagging <= map_current;
        end
    end

    // Answer two cycles after the symbol strobe
    logic sym_sampled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_sampled <= 1'b0;
            req_valid <= 1'b0;
            req_base <= 12'd0;
            req_map <= '0;
        end else begin
            sym_sampled <= req_sym;
            req_valid <= sym_sampled;
            if (sym_sampled) begin
                req_base <= head;
                req_map <= map_current;
            end
        end
    end

endmodule
