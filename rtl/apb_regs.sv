// APB registers

module apb_regs #(
    parameter int SLOTS = 48
) (
    input  logic        pclk,
    input  logic        rst_n,

    input  logic        apb_sel,
    input  logic        apb_enable,
    input  logic        apb_write,
    // Address bits 1:0 and the reserved write bits are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] apb_addr,
    input  logic [31:0] apb_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] apb_rdata,
    output logic        apb_ready,
    output logic        apb_slverr,

    input  logic        core_in_reset,

    output logic        enable_request,
    input  logic        enable_acknowledge,
    output logic [20:0] link_config,
    output logic [15:0] bound_config,
    output logic [15:0] tick_config,

    output logic        counter_request,
    output logic [3:0]  counter_index,
    input  logic        counter_acknowledge,
    input  logic [31:0] counter_snapshot
);

    localparam int COUNTERS = 12;

    // Hold configuration and response
    logic        ctrl_enable;
    logic [7:0]  link_n;
    logic [4:0]  link_r;
    logic [4:0]  link_q;
    logic [15:0] bound_delay;
    logic [15:0] tick_divider;
    logic [31:0] read_data;
    logic        response_ready;
    logic        response_error;
    logic        status_read;

    // Decode address
    logic [9:0] word_address;
    logic       select_ctrl;
    logic       select_status;
    logic       select_link;
    logic       select_bound;
    logic       select_tick;
    logic       select_id;
    logic       select_counter;
    logic       mapped;

    assign word_address = apb_addr[11:2];
    assign select_ctrl = (word_address == 10'h000);
    assign select_status = (word_address == 10'h001);
    assign select_link = (word_address == 10'h002);
    assign select_bound = (word_address == 10'h003);
    assign select_tick = (word_address == 10'h004);
    assign select_id = (word_address == 10'h005);
    assign select_counter = (word_address[9:4] == 6'h04) && (word_address[3:0] < 4'(COUNTERS));
    assign mapped = select_ctrl | select_status | select_link | select_bound | select_tick | select_id | select_counter;

    // Check link limits
    logic [7:0]  write_n;
    logic [4:0]  write_r;
    logic [4:0]  write_q;
    logic [8:0]  write_data_bytes;
    logic [13:0] write_dtu_bytes;
    logic        link_legal;

    assign write_n = apb_wdata[7:0];
    assign write_r = apb_wdata[12:8];
    assign write_q = apb_wdata[20:16];
    assign write_data_bytes = {1'b0, write_n} - {4'b0, write_r};
    assign write_dtu_bytes = 14'(write_q * write_data_bytes);

    assign link_legal = (write_n >= 8'd32)
                      && (write_r >= 5'd2)
                      && (write_r <= 5'd16)
                      && !write_r[0]
                      && (write_q >= 5'd1)
                      && (write_q <= 5'd16)
                      && (write_dtu_bytes >= 14'd16)
                      && (write_dtu_bytes <= 14'd520);

    // Classify the access
    logic write_failed;
    logic counter_read;
    logic transfer_end;
    logic write_accepted;

    assign counter_read = !apb_write && select_counter;

    assign write_failed = !mapped
                        || select_status
                        || select_id
                        || select_counter
                        || ((select_link || select_bound || select_tick) && ctrl_enable)
                        || (select_link && !link_legal);

    assign transfer_end = apb_sel && apb_enable && response_ready;
    assign write_accepted = transfer_end && apb_write && !response_error;

    // Write registers
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
            link_n <= 8'd255;
            link_r <= 5'd16;
            link_q <= 5'd2;
            bound_delay <= 16'h0100;
            tick_divider <= 16'h0000;
        end else if (write_accepted) begin
            if (select_ctrl) begin
                ctrl_enable <= apb_wdata[0];
            end
            if (select_link) begin
                link_n <= write_n;
                link_r <= write_r;
                link_q <= write_q;
            end
            if (select_bound) begin
                bound_delay <= apb_wdata[15:0];
            end
            if (select_tick) begin
                tick_divider <= apb_wdata[15:0];
            end
        end
    end

    // Select register read value
    logic [31:0] register_value;

    always_comb begin
        register_value = '0;
        case (1'b1)
            select_ctrl: register_value[0] = ctrl_enable;
            select_status: register_value[1:0] = {core_in_reset, enable_acknowledge && !core_in_reset};
            select_link: register_value[20:0] = {link_q, 3'b000, link_r, link_n};
            select_bound: register_value[15:0] = bound_delay;
            select_tick: register_value[15:0] = tick_divider;
            select_id: register_value[7:0] = 8'(SLOTS);
            default: register_value = '0;
        endcase
    end

    // Launch and finish the counter snapshot
    logic counter_launch;
    logic counter_arrived;

    assign counter_launch = apb_sel
                         && counter_read
                         && !response_ready
                         && !core_in_reset
                         && !counter_request
                         && !counter_acknowledge;
    assign counter_arrived = counter_request && counter_acknowledge;

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            counter_request <= 1'b0;
        end else if (!apb_sel || transfer_end || counter_arrived || core_in_reset) begin
            counter_request <= 1'b0;
        end else if (counter_launch) begin
            counter_request <= 1'b1;
        end
    end

    // Hold the counter index for the core
    // It has no reset, so that presetn cannot change it while the core takes
    // the snapshot; it is read only while the request that loaded it is 1.
    always_ff @(posedge pclk) begin
        if (counter_launch) begin
            counter_index <= word_address[3:0];
        end
    end

    // Form the response
    // The response is decided in the setup phase and comes from flip-flops,
    // because the APB budgets leave no time for a path from pin to pin. An
    // access whose setup phase fell inside the APB reset is decided in its
    // first access cycle instead and ends one cycle later.
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            response_ready <= 1'b0;
            response_error <= 1'b0;
            read_data <= '0;
            status_read <= 1'b0;
        end else if (!apb_sel || transfer_end) begin
            response_ready <= 1'b0;
            response_error <= 1'b0;
            read_data <= '0;
            status_read <= 1'b0;
        end else if (!response_ready) begin
            status_read <= !apb_write && select_status;
            if (apb_write) begin
                response_ready <= 1'b1;
                response_error <= write_failed;
            end else if (!mapped) begin
                response_ready <= 1'b1;
                response_error <= 1'b1;
            end else if (!select_counter) begin
                response_ready <= 1'b1;
                read_data <= register_value;
            end else if (counter_arrived) begin
                response_ready <= 1'b1;
                read_data <= counter_snapshot;
            end else if (core_in_reset) begin
                response_ready <= 1'b1;
                response_error <= 1'b1;
            end
        end
    end

    // Show a core reset that began after the STATUS read was decided
    // The read is decided a cycle before the transfer ends, and STATUS must
    // not show ACTIVE once the core reset is seen.
    assign apb_ready = response_ready;
    assign apb_slverr = response_error;
    assign apb_rdata = {read_data[31:2], (status_read && core_in_reset) ? 2'b10 : read_data[1:0]};

    // Hold the core's view of the configuration
    // The core takes its copy from these flip-flops. They have no reset and
    // load only in the write that sets ENABLE, so that presetn cannot change
    // them while the core takes the copy. LINK, BOUND and TICK cannot be
    // written while ENABLE is 1, so the view equals them whenever ENABLE is 1.
    logic        enable_rising;
    logic [7:0]  core_link_n;
    logic [4:0]  core_link_r;
    logic [4:0]  core_link_q;

    assign enable_rising = write_accepted && select_ctrl && apb_wdata[0] && !ctrl_enable;

    always_ff @(posedge pclk) begin
        if (enable_rising) begin
            core_link_n <= link_n;
            core_link_r <= link_r;
            core_link_q <= link_q;
            bound_config <= bound_delay;
            tick_config <= tick_divider;
        end
    end

    // Drive the core side
    assign enable_request = ctrl_enable;
    assign link_config = {core_link_q, 3'b000, core_link_r, core_link_n};

endmodule
