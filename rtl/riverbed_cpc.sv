module riverbed_cpc (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         sample0_valid,
    input  logic         sample0_start,
    input  logic [15:0]  sample0_i,
    input  logic [15:0]  sample0_q,
    input  logic         sample1_valid,
    input  logic         sample1_start,
    input  logic [15:0]  sample1_i,
    input  logic [15:0]  sample1_q,
    input  logic         sample2_valid,
    input  logic         sample2_start,
    input  logic [15:0]  sample2_i,
    input  logic [15:0]  sample2_q,
    input  logic         sample3_valid,
    input  logic         sample3_start,
    input  logic [15:0]  sample3_i,
    input  logic [15:0]  sample3_q,
    input  logic         snap_in_valid,
    input  logic [255:0] snap_in_data,
    output logic         snap_out_valid,
    output logic [255:0] snap_out_data,
    output logic         report_valid,
    output logic [63:0]  report_data,
    input  logic         report_ready,
    input  logic         ahb_sel,
    input  logic         ahb_write,
    input  logic         ahb_ready,
    input  logic [15:0]  ahb_addr,
    input  logic [1:0]   ahb_trans,
    input  logic [2:0]   ahb_size,
    input  logic [31:0]  ahb_wdata,
    output logic         ahb_readyout,
    output logic         ahb_resp,
    output logic [31:0]  ahb_rdata,
    input  logic         test_mode,
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [19:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [19:0]  scan_out
);

    logic             core_reset_n;
    logic [3:0]       quad_reset_n;
    logic             core_busy;
    logic             window_clk;
    logic [3:0]       seq_full;
    logic [3:0]       seq_refused;
    logic             seq_start;
    logic [3:0]       seq_drop;
    logic [3:0]       seq_gap;
    logic             start_now;
    logic             window;
    logic             window_done;
    logic             table_busy;
    logic [17:0]      start_symbol;
    logic [17:0]      symbol_count;
    logic [15:0]      symbol_drops;
    logic [15:0]      report_drops;
    logic [3:0][15:0] sample_refused;
    logic [3:0]       aid_valid;
    logic [3:0][17:0] aid_sum;
    logic             term_strobe;
    logic [5:0]       term_track;
    logic             term_valid;
    logic [19:0]      term;
    logic [3:0]       phase_valid;
    logic [3:0]       phase_slip;
    logic [3:0][15:0] phase_value;
    logic             combined_valid;
    logic [3:0][63:0] combined_words;
    logic [15:0]      kp_shadow;
    logic [15:0]      ki_shadow;
    logic [11:0]      aid_gain_shadow;
    logic [63:0]      track_enable;
    logic             cal_access;
    logic             cal_write;
    logic [7:0]       cal_address;
    logic [31:0]      cal_wdata;
    logic             cal_done;
    logic [31:0]      cal_rdata;
    logic [3:0]       cfg_req;
    logic             cfg_write;
    logic [7:0]       cfg_addr;
    logic [63:0]      cfg_wdata;
    logic [3:0]       cfg_ack;
    logic [3:0][63:0] cfg_rdata;
    logic             core_request;
    logic             core_write;
    logic [13:0]      core_address;
    logic [63:0]      core_data;
    logic             core_done;
    logic [63:0]      core_rdata;
    logic             host_request;
    logic             host_write;
    logic [13:0]      host_address;
    logic [63:0]      host_data;
    logic             host_free;
    logic             host_done;
    logic             core_busy_seen;

    // resets
    reset_pipe u_reset_pipe (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .core_reset_n(core_reset_n),
        .quad_reset_n(quad_reset_n),
        .core_busy(core_busy)
    );

    // partitions
    antenna_quad u_quad0 (
        .clk(clk),
        .rst_n(quad_reset_n[0]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0]),
        .sample_valid(sample0_valid),
        .sample_start(sample0_start),
        .sample_i(sample0_i),
        .sample_q(sample0_q),
        .seq_full(seq_full[0]),
        .seq_refused(seq_refused[0]),
        .seq_start(seq_start),
        .seq_drop(seq_drop[0]),
        .seq_gap(seq_gap),
        .aid_out_valid(aid_valid[0]),
        .aid_out_sum(aid_sum[0]),
        .aid_in_valid(term_valid),
        .aid_in_term(term),
        .phase_valid(phase_valid[0]),
        .phase_slip(phase_slip[0]),
        .phase_value(phase_value[0]),
        .cfg_kp(kp_shadow),
        .cfg_ki(ki_shadow),
        .cfg_req(cfg_req[0]),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack[0]),
        .cfg_rdata(cfg_rdata[0])
    );
    antenna_quad u_quad1 (
        .clk(clk),
        .rst_n(quad_reset_n[1]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4]),
        .sample_valid(sample1_valid),
        .sample_start(sample1_start),
        .sample_i(sample1_i),
        .sample_q(sample1_q),
        .seq_full(seq_full[1]),
        .seq_refused(seq_refused[1]),
        .seq_start(seq_start),
        .seq_drop(seq_drop[1]),
        .seq_gap(seq_gap),
        .aid_out_valid(aid_valid[1]),
        .aid_out_sum(aid_sum[1]),
        .aid_in_valid(term_valid),
        .aid_in_term(term),
        .phase_valid(phase_valid[1]),
        .phase_slip(phase_slip[1]),
        .phase_value(phase_value[1]),
        .cfg_kp(kp_shadow),
        .cfg_ki(ki_shadow),
        .cfg_req(cfg_req[1]),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack[1]),
        .cfg_rdata(cfg_rdata[1])
    );
    antenna_quad u_quad2 (
        .clk(clk),
        .rst_n(quad_reset_n[2]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8]),
        .sample_valid(sample2_valid),
        .sample_start(sample2_start),
        .sample_i(sample2_i),
        .sample_q(sample2_q),
        .seq_full(seq_full[2]),
        .seq_refused(seq_refused[2]),
        .seq_start(seq_start),
        .seq_drop(seq_drop[2]),
        .seq_gap(seq_gap),
        .aid_out_valid(aid_valid[2]),
        .aid_out_sum(aid_sum[2]),
        .aid_in_valid(term_valid),
        .aid_in_term(term),
        .phase_valid(phase_valid[2]),
        .phase_slip(phase_slip[2]),
        .phase_value(phase_value[2]),
        .cfg_kp(kp_shadow),
        .cfg_ki(ki_shadow),
        .cfg_req(cfg_req[2]),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack[2]),
        .cfg_rdata(cfg_rdata[2])
    );
    antenna_quad u_quad3 (
        .clk(clk),
        .rst_n(quad_reset_n[3]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12]),
        .sample_valid(sample3_valid),
        .sample_start(sample3_start),
        .sample_i(sample3_i),
        .sample_q(sample3_q),
        .seq_full(seq_full[3]),
        .seq_refused(seq_refused[3]),
        .seq_start(seq_start),
        .seq_drop(seq_drop[3]),
        .seq_gap(seq_gap),
        .aid_out_valid(aid_valid[3]),
        .aid_out_sum(aid_sum[3]),
        .aid_in_valid(term_valid),
        .aid_in_term(term),
        .phase_valid(phase_valid[3]),
        .phase_slip(phase_slip[3]),
        .phase_value(phase_value[3]),
        .cfg_kp(kp_shadow),
        .cfg_ki(ki_shadow),
        .cfg_req(cfg_req[3]),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack[3]),
        .cfg_rdata(cfg_rdata[3])
    );

    // top chains are stitched after placement
    assign scan_out[19:16] = 4'd0;

    // symbol schedule
    symbol_sequencer u_symbol_sequencer (
        .clk(clk),
        .reset_n(core_reset_n),
        .seq_full(seq_full),
        .seq_refused(seq_refused),
        .table_busy(table_busy),
        .window_done(window_done),
        .start_now(start_now),
        .seq_start(seq_start),
        .seq_drop(seq_drop),
        .seq_gap(seq_gap),
        .window(window),
        .start_symbol(start_symbol),
        .symbol_count(symbol_count),
        .symbol_drops(symbol_drops),
        .sample_refused(sample_refused)
    );

    // combiner and aiding run on the window clock
    clock_gate u_window_gate (
        .clk(clk),
        .enable(window),
        .test_mode(test_mode),
        .gated_clk(window_clk)
    );

    cross_aiding u_cross_aiding (
        .clk(clk),
        .window_clk(window_clk),
        .reset_n(core_reset_n),
        .start(seq_start),
        .track_enable(track_enable),
        .aid_gain(aid_gain_shadow),
        .aid_valid(aid_valid),
        .aid_sum(aid_sum),
        .term_strobe(term_strobe),
        .term_track(term_track),
        .term_valid(term_valid),
        .term(term)
    );

    combiner u_combiner (
        .clk(clk),
        .window_clk(window_clk),
        .reset_n(core_reset_n),
        .start(seq_start),
        .seq_gap(seq_gap),
        .start_symbol(start_symbol),
        .term_strobe(term_strobe),
        .term_track(term_track),
        .term(term),
        .phase_valid(phase_valid),
        .phase_slip(phase_slip),
        .phase_value(phase_value),
        .cal_access(cal_access),
        .cal_write(cal_write),
        .cal_address(cal_address),
        .cal_wdata(cal_wdata),
        .cal_done(cal_done),
        .cal_rdata(cal_rdata),
        .report_valid(combined_valid),
        .report_words(combined_words),
        .window_done(window_done)
    );

    report_queue u_report_queue (
        .clk(clk),
        .reset_n(core_reset_n),
        .in_valid(combined_valid),
        .in_words(combined_words),
        .out_ready(report_ready),
        .out_valid(report_valid),
        .out_data(report_data),
        .report_drops(report_drops)
    );

    // configuration
    config_engine u_config_engine (
        .clk(clk),
        .reset_n(core_reset_n),
        .request(core_request),
        .request_write(core_write),
        .request_address(core_address),
        .request_data(core_data),
        .done(core_done),
        .read_data(core_rdata),
        .start(seq_start),
        .start_now(start_now),
        .window(window),
        .table_busy(table_busy),
        .symbol_count(symbol_count),
        .symbol_drops(symbol_drops),
        .report_drops(report_drops),
        .sample_refused(sample_refused),
        .kp_shadow(kp_shadow),
        .ki_shadow(ki_shadow),
        .aid_gain_shadow(aid_gain_shadow),
        .track_enable(track_enable),
        .cal_access(cal_access),
        .cal_write(cal_write),
        .cal_address(cal_address),
        .cal_wdata(cal_wdata),
        .cal_done(cal_done),
        .cal_rdata(cal_rdata),
        .cfg_req(cfg_req),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata)
    );

    // host interface
    ahb_crossing u_ahb_crossing (
        .hclk(hclk),
        .hresetn(hresetn),
        .host_request(host_request),
        .host_write(host_write),
        .host_address(host_address),
        .host_data(host_data),
        .host_free(host_free),
        .host_done(host_done),
        .core_busy_seen(core_busy_seen),
        .clk(clk),
        .core_reset_n(core_reset_n),
        .core_busy(core_busy),
        .core_done(core_done),
        .core_request(core_request),
        .core_write(core_write),
        .core_address(core_address),
        .core_data(core_data)
    );

    ahb_slave u_ahb_slave (
        .hclk(hclk),
        .hresetn(hresetn),
        .ahb_sel(ahb_sel),
        .ahb_write(ahb_write),
        .ahb_ready(ahb_ready),
        .ahb_addr(ahb_addr),
        .ahb_trans(ahb_trans),
        .ahb_size(ahb_size),
        .ahb_wdata(ahb_wdata),
        .ahb_readyout(ahb_readyout),
        .ahb_resp(ahb_resp),
        .ahb_rdata(ahb_rdata),
        .host_free(host_free),
        .host_done(host_done),
        .core_busy_seen(core_busy_seen),
        .host_rdata(core_rdata),
        .host_request(host_request),
        .host_write(host_write),
        .host_address(host_address),
        .host_data(host_data)
    );

    // snapshot bus
    snapshot_pipe u_snapshot_pipe (
        .clk(clk),
        .reset_n(core_reset_n),
        .test_mode(test_mode),
        .in_valid(snap_in_valid),
        .in_data(snap_in_data),
        .out_valid(snap_out_valid),
        .out_data(snap_out_data)
    );

endmodule
