// DTU header, payload and CRC check

module dtu_checker (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        dec_valid,
    input  logic [7:0]  dec_data,
    input  logic        dec_dtu_first,
    input  logic        dec_cw_last,
    input  logic        dec_cw_failed,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        dec_cw_corrected,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic [9:0]  cfg_payload,
    input  logic        cfg_active,

    output logic        hdr_valid,
    output logic [11:0] hdr_sid,
    output logic        pay_valid,
    output logic [7:0]  pay_data,
    output logic        pay_last,
    output logic        vrd_valid,
    output logic        vrd_good,
    output logic        event_dtu_good,
    output logic        event_dtu_bad
);

    // Running the CRC over the CRC bytes as well leaves this register
    // value when they match
    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    function automatic logic [31:0] crc_update(logic [31:0] crc, logic [7:0] data);
        logic [31:0] result;
        result = crc ^ {24'd0, data};
        for (int i = 0; i < 8; i++) begin
            result = (result >> 1) ^ (result[0] ? 32'hEDB88320 : 32'h00000000);
        end
        return result;
    endfunction

    // Byte position in the DTU
    logic        in_dtu;
    logic [9:0]  byte_count;
    logic [9:0]  position;
    logic        take;
    logic        last_byte;
    logic [9:0]  payload_end;
    logic [9:0]  dtu_end;

    assign position = dec_dtu_first ? 10'd0 : byte_count;
    assign take = cfg_active && dec_valid && (dec_dtu_first || in_dtu);
    assign payload_end = cfg_payload + 10'd3;
    assign dtu_end = cfg_payload + 10'd7;
    assign last_byte = position == dtu_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_dtu <= 1'b0;
            byte_count <= 10'd0;
        end else if (!cfg_active) begin
            in_dtu <= 1'b0;
            byte_count <= 10'd0;
        end else if (take) begin
            in_dtu <= !last_byte;
            byte_count <= position + 10'd1;
        end
    end

    // Header
    logic [3:0] sid_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sid_high <= 4'd0;
            hdr_valid <= 1'b0;
            hdr_sid <= 12'd0;
        end else begin
            hdr_valid <= take && position == 10'd1;
            if (take && position == 10'd0) begin
                sid_high <= dec_data[3:0];
            end
            if (take && position == 10'd1) begin
                hdr_sid <= {sid_high, dec_data};
            end
        end
    end

    // Payload
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pay_valid <= 1'b0;
            pay_data <= 8'h00;
            pay_last <= 1'b0;
        end else begin
            pay_valid <= take && position >= 10'd4 && position <= payload_end;
            pay_data <= dec_data;
            pay_last <= take && position == payload_end;
        end
    end

    // CRC and failed codewords
    logic [31:0] crc;
    logic [31:0] crc_next;
    logic        failed;
    logic        failed_next;

    assign crc_next = crc_update(position == 10'd0 ? 32'hFFFFFFFF : crc, dec_data);
    assign failed_next = (position != 10'd0 && failed) || (dec_cw_last && dec_cw_failed);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc <= 32'hFFFFFFFF;
            failed <= 1'b0;
        end else if (take) begin
            crc <= crc_next;
            failed <= failed_next;
        end
    end

    // Verdict
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vrd_valid <= 1'b0;
            vrd_good <= 1'b0;
        end else begin
            vrd_valid <= take && last_byte;
            if (take && last_byte) begin
                vrd_good <= crc_next == CRC_RESIDUE && !failed_next;
            end
        end
    end

    assign event_dtu_good = vrd_valid && vrd_good;
    assign event_dtu_bad = vrd_valid && !vrd_good;

endmodule
