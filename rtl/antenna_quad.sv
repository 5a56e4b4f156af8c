module antenna_quad #(
    parameter int DEROTATOR_STAGES = 10
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    input  logic        sample_valid,
    input  logic        sample_start,
    input  logic [15:0] sample_i,
    input  logic [15:0] sample_q,
    output logic        seq_full,
    output logic        seq_refused,
    input  logic        seq_start,
    input  logic        seq_drop,
    input  logic [3:0]  seq_gap,
    output logic        aid_out_valid,
    output logic [17:0] aid_out_sum,
    input  logic        aid_in_valid,
    input  logic [19:0] aid_in_term,
    output logic        phase_valid,
    output logic        phase_slip,
    output logic [15:0] phase_value,
    input  logic [15:0] cfg_kp,
    input  logic [15:0] cfg_ki,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [63:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [63:0] cfg_rdata
);

    localparam int DELAY = (DEROTATOR_STAGES > 12) ? 8 : 0;
    localparam int PADDING = 12 + DELAY - DEROTATOR_STAGES;

    logic               reset_pipe;
    logic               reset_n;
    logic               gated_clk;

    logic               start;
    logic               running;
    logic               busy;
    logic               slot_read;
    logic               write_slot;
    logic               write_first;
    logic [7:0]         slot_address;
    logic               spectrum_request;
    logic [8:0]         spectrum_index;
    logic               predict_load;
    logic [1:0]         predict_antenna;
    logic [1:0]         angle_antenna;
    logic               angle_odd;
    logic               correlate;
    logic               align_hold;
    logic               align_from_hold;
    logic               error_valid;
    logic               error_first;
    logic               error_last;
    logic [7:0]         error_address;
    logic               row_shift;
    logic [1:0]         filter_antenna;

    logic [31:0]        sample_word;
    logic [63:0]        prefetch;
    logic [3:0][63:0]   predicted;
    logic [15:0]        angle;
    logic signed [17:0] rotated_x;
    logic signed [17:0] rotated_y;
    logic signed [18:0] sum_x;
    logic signed [18:0] sum_y;
    logic signed [18:0] aligned_x;
    logic signed [18:0] aligned_y;
    logic signed [15:0] error;

    logic [15:0]        kp;
    logic [15:0]        ki;
    logic               window_write;
    logic [63:0]        window_wdata;
    logic               access_read;
    logic               access_write;
    logic [7:0]         access_address;
    logic [63:0]        access_wdata;

    logic               state_read;
    logic               state_write;
    logic [7:0]         state_address;
    logic [63:0]        state_wdata;
    logic [63:0]        state_rdata;

    logic               unused_scan;

    // last stage of the reset pipeline
    always_ff @(posedge clk) begin
        reset_pipe <= rst_n;
    end

    assign reset_n = test_mode ? rst_n : reset_pipe;

    // datapath clock gate
    clock_gate u_gate (
        .clk(clk),
        .enable(running),
        .test_mode(test_mode),
        .gated_clk(gated_clk)
    );

    track_sequencer #(
        .DEROTATOR_STAGES(DEROTATOR_STAGES)
    ) u_sequencer (
        .clk(clk),
        .reset_n(reset_n),
        .seq_start(seq_start),
        .start(start),
        .running(running),
        .busy(busy),
        .state_read(slot_read),
        .state_write_slot(write_slot),
        .state_write_first(write_first),
        .state_address(slot_address),
        .spectrum_request(spectrum_request),
        .spectrum_index(spectrum_index),
        .predict_load(predict_load),
        .predict_antenna(predict_antenna),
        .angle_antenna(angle_antenna),
        .angle_odd(angle_odd),
        .correlate(correlate),
        .align_hold(align_hold),
        .align_from_hold(align_from_hold),
        .error_valid(error_valid),
        .error_first(error_first),
        .error_last(error_last),
        .error_address(error_address),
        .row_shift(row_shift),
        .filter_antenna(filter_antenna)
    );

    spectrum_buffer u_spectrum (
        .clk(clk),
        .reset_n(reset_n),
        .sample_valid(sample_valid),
        .sample_start(sample_start),
        .sample_i(sample_i),
        .sample_q(sample_q),
        .seq_drop(seq_drop),
        .start(start),
        .read_request(spectrum_request),
        .read_index(spectrum_index),
        .seq_full(seq_full),
        .seq_refused(seq_refused),
        .sample_word(sample_word)
    );

    phase_predictor u_predictor (
        .clk(clk),
        .gated_clk(gated_clk),
        .seq_gap(seq_gap),
        .start(start),
        .state_rdata(state_rdata),
        .predict_load(predict_load),
        .predict_antenna(predict_antenna),
        .angle_antenna(angle_antenna),
        .angle_odd(angle_odd),
        .prefetch(prefetch),
        .predicted(predicted),
        .angle(angle)
    );

    cordic_rotate #(
        .STAGES(DEROTATOR_STAGES)
    ) u_derotator (
        .clk(gated_clk),
        .sample_i(sample_word[31:16]),
        .sample_q(sample_word[15:0]),
        .angle(angle),
        .x_out(rotated_x),
        .y_out(rotated_y)
    );

    correlator u_correlator (
        .clk(gated_clk),
        .correlate(correlate),
        .x_in(rotated_x),
        .y_in(rotated_y),
        .x_sum(sum_x),
        .y_sum(sum_y)
    );

    track_align #(
        .PADDING(PADDING)
    ) u_align (
        .clk(gated_clk),
        .hold_load(align_hold),
        .from_hold(align_from_hold),
        .x_in(sum_x),
        .y_in(sum_y),
        .x_out(aligned_x),
        .y_out(aligned_y)
    );

    cordic_vector u_discriminator (
        .clk(gated_clk),
        .x_in(aligned_x),
        .y_in(aligned_y),
        .error(error)
    );

    loop_filter #(
        .DELAY(DELAY)
    ) u_filter (
        .clk(clk),
        .gated_clk(gated_clk),
        .reset_n(reset_n),
        .predicted(predicted),
        .row_shift(row_shift),
        .filter_antenna(filter_antenna),
        .error(error),
        .error_valid(error_valid),
        .error_first(error_first),
        .error_last(error_last),
        .kp(kp),
        .ki(ki),
        .aid_in_valid(aid_in_valid),
        .aid_in_term(aid_in_term),
        .write_slot(write_slot),
        .write_first(write_first),
        .aid_out_valid(aid_out_valid),
        .aid_out_sum(aid_out_sum),
        .phase_valid(phase_valid),
        .phase_slip(phase_slip),
        .phase_value(phase_value),
        .state_write(window_write),
        .state_wdata(window_wdata)
    );

    quad_config u_config (
        .clk(clk),
        .reset_n(reset_n),
        .cfg_kp(cfg_kp),
        .cfg_ki(cfg_ki),
        .cfg_req(cfg_req),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .busy(busy),
        .read_data(prefetch),
        .kp(kp),
        .ki(ki),
        .access_read(access_read),
        .access_write(access_write),
        .access_address(access_address),
        .access_wdata(access_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata)
    );

    // loop-state port
    assign state_read = slot_read || access_read;
    assign state_write = window_write || access_write;
    assign state_address = (access_read || access_write) ? access_address : slot_address;
    assign state_wdata = access_write ? access_wdata : window_wdata;

    sram_256x64 u_state (
        .clk(clk),
        .read(state_read),
        .write(state_write),
        .addr(state_address),
        .wdata(state_wdata),
        .rdata(state_rdata)
    );

    // the error of (t, a) is loaded on edge k and its loop-state write lands on edge k + 8,
    // so the sampled values are 7 edges apart; checked only once a reset has been seen, since
    // before it the sampled history is the random start state, and a reset lasts longer than
    // the 7 edges looked back
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
        window_write |-> $past(error_valid, 7) && state_address == $past(error_address, 7));

    // scan chains are stitched after placement
    assign scan_out = '0;
    assign unused_scan = ^{scan_en, scan_in};

endmodule
