// Reed-Solomon decoder

module rs_decoder (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       dil_valid,
    input  logic [7:0] dil_data,
    input  logic       dil_cw_start,
    input  logic       dil_dtu_start,

    input  logic [7:0] cfg_n,
    input  logic [4:0] cfg_r,
    input  logic [4:0] cfg_q,
    input  logic       cfg_load,
    input  logic       cfg_active,

    output logic       dec_valid,
    output logic [7:0] dec_data,
    output logic       dec_dtu_first,
    output logic       dec_cw_last,
    output logic       dec_cw_failed,
    output logic       dec_cw_corrected,
    output logic       decoder_ready,

    output logic       event_frame_error,
    output logic       event_cw_corrected,
    output logic       event_cw_failed
);

    logic         syndrome_valid;
    logic [127:0] syndrome;
    logic [1:0]   syndrome_buffer;
    logic         syndrome_dtu_first;
    logic         write_enable;
    logic [1:0]   write_buffer;
    logic [6:0]   write_address;
    logic [15:0]  write_data;
    logic         read_enable;
    logic [1:0]   read_buffer;
    logic [6:0]   read_address;
    logic [15:0]  read_data;
    logic [7:0]   data_shift;
    logic         locator_valid;
    logic [71:0]  locator;
    logic [3:0]   locator_degree;
    logic         locator_over;
    logic         scaled_valid;
    logic [63:0]  scaled_locator;
    logic [63:0]  scaled_evaluator;
    logic [1:0]   key_buffer;
    logic         key_dtu_first;

    rs_syndrome syndrome_unit (
        .clk                (clk),
        .rst_n              (rst_n),
        .dil_valid          (dil_valid),
        .dil_data           (dil_data),
        .dil_cw_start       (dil_cw_start),
        .dil_dtu_start      (dil_dtu_start),
        .cfg_n              (cfg_n),
        .cfg_q              (cfg_q),
        .cfg_active         (cfg_active),
        .syndrome_valid     (syndrome_valid),
        .syndrome           (syndrome),
        .syndrome_buffer    (syndrome_buffer),
        .syndrome_dtu_first (syndrome_dtu_first),
        .write_enable       (write_enable),
        .write_buffer       (write_buffer),
        .write_address      (write_address),
        .write_data         (write_data),
        .event_frame_error  (event_frame_error)
    );

    rs_cwbuf buffers (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_enable  (write_enable),
        .write_buffer  (write_buffer),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_buffer   (read_buffer),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    rs_keyeq key_equation (
        .clk                (clk),
        .rst_n              (rst_n),
        .cfg_r              (cfg_r),
        .cfg_active         (cfg_active),
        .syndrome_valid     (syndrome_valid),
        .syndrome           (syndrome),
        .syndrome_buffer    (syndrome_buffer),
        .syndrome_dtu_first (syndrome_dtu_first),
        .data_shift         (data_shift),
        .locator_valid      (locator_valid),
        .locator            (locator),
        .locator_degree     (locator_degree),
        .locator_over       (locator_over),
        .scaled_valid       (scaled_valid),
        .scaled_locator     (scaled_locator),
        .scaled_evaluator   (scaled_evaluator),
        .key_buffer         (key_buffer),
        .key_dtu_first      (key_dtu_first)
    );

    rs_chien search (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_n            (cfg_n),
        .cfg_r            (cfg_r),
        .cfg_load         (cfg_load),
        .cfg_active       (cfg_active),
        .decoder_ready    (decoder_ready),
        .data_shift       (data_shift),
        .locator_valid    (locator_valid),
        .locator          (locator),
        .locator_degree   (locator_degree),
        .locator_over     (locator_over),
        .scaled_valid     (scaled_valid),
        .scaled_locator   (scaled_locator),
        .scaled_evaluator (scaled_evaluator),
        .key_buffer       (key_buffer),
        .key_dtu_first    (key_dtu_first),
        .read_enable      (read_enable),
        .read_buffer      (read_buffer),
        .read_address     (read_address),
        .read_data        (read_data),
        .dec_valid        (dec_valid),
        .dec_data         (dec_data),
        .dec_dtu_first    (dec_dtu_first),
        .dec_cw_last      (dec_cw_last),
        .dec_cw_failed    (dec_cw_failed),
        .dec_cw_corrected (dec_cw_corrected)
    );

    // The codeword flags are only set with dec_valid and dec_cw_last
    assign event_cw_corrected = dec_cw_corrected;
    assign event_cw_failed = dec_cw_failed;

endmodule
