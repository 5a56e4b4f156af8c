diff -ruN a/rtl/antenna_quad.sv b/rtl/antenna_quad.sv
--- a/rtl/antenna_quad.sv	2026-12-25 11:41:37.213597846 +0000
+++ b/rtl/antenna_quad.sv	2026-12-25 11:41:37.236233080 +0000
@@ -112,6 +112,7 @@
     ) u_sequencer (
         .clk(clk),
         .reset_n(reset_n),
+        .test_mode(test_mode),
         .seq_start(seq_start),
         .start(start),
         .running(running),
@@ -140,6 +141,7 @@
     spectrum_buffer u_spectrum (
         .clk(clk),
         .reset_n(reset_n),
+        .test_mode(test_mode),
         .sample_valid(sample_valid),
         .sample_start(sample_start),
         .sample_i(sample_i),
@@ -156,8 +158,11 @@
     phase_predictor u_predictor (
         .clk(clk),
         .gated_clk(gated_clk),
+        .reset_n(reset_n),
+        .test_mode(test_mode),
         .seq_gap(seq_gap),
         .start(start),
+        .state_read(state_read),
         .state_rdata(state_rdata),
         .predict_load(predict_load),
         .predict_antenna(predict_antenna),
@@ -181,6 +186,7 @@
 
     correlator u_correlator (
         .clk(gated_clk),
+        .test_mode(test_mode),
         .correlate(correlate),
         .x_in(rotated_x),
         .y_in(rotated_y),
@@ -192,6 +198,7 @@
         .PADDING(PADDING)
     ) u_align (
         .clk(gated_clk),
+        .test_mode(test_mode),
         .hold_load(align_hold),
         .from_hold(align_from_hold),
         .x_in(sum_x),
@@ -213,6 +220,7 @@
         .clk(clk),
         .gated_clk(gated_clk),
         .reset_n(reset_n),
+        .test_mode(test_mode),
         .predicted(predicted),
         .row_shift(row_shift),
         .filter_antenna(filter_antenna),
@@ -238,6 +246,7 @@
     quad_config u_config (
         .clk(clk),
         .reset_n(reset_n),
+        .test_mode(test_mode),
         .cfg_kp(cfg_kp),
         .cfg_ki(cfg_ki),
         .cfg_req(cfg_req),
diff -ruN a/rtl/combiner.sv b/rtl/combiner.sv
--- a/rtl/combiner.sv	2026-12-25 11:41:37.213716489 +0000
+++ b/rtl/combiner.sv	2026-12-25 11:53:55.505806983 +0000
@@ -2,6 +2,7 @@
     input  logic             clk,
     input  logic             window_clk,
     input  logic             reset_n,
+    input  logic             test_mode,
     input  logic             start,
     input  logic [3:0]       seq_gap,
     input  logic [17:0]      start_symbol,
@@ -59,9 +60,28 @@
     logic [15:1][11:0] difference;
     logic              skipped;
     logic [4:0]        finish_count;
+    logic              load_now;
+    logic              load_clk;
+    logic              capture_load;
+    logic              capture_clk;
+    logic              wdata_load;
+    logic              wdata_clk;
+    logic [1:0][15:0]  entry_clk;
+    logic              term_clk;
+    logic [3:0]        beat_clk;
+    logic              report_clk;
 
     // calibration loads, subband 0 after a start and the next subband from the first track of each
-    always_ff @(posedge clk or negedge reset_n) begin
+    assign load_now = start || load_active || (term_strobe && term_track[1:0] == 2'd0 && term_track[5:2] != 4'd15);
+
+    clock_gate u_load_gate (
+        .clk(clk),
+        .enable(load_now),
+        .test_mode(test_mode),
+        .gated_clk(load_clk)
+    );
+
+    always_ff @(posedge load_clk or negedge reset_n) begin
         if (!reset_n) begin
             load_active <= 1'b0;
             load_subband <= '0;
@@ -105,9 +125,22 @@
         end
     end
 
+    // The write data follows cal_wdata, so it is clocked only when the two differ and throughout a reset.
+    assign wdata_load = sram_wdata != cal_wdata || !reset_n;
+
+    clock_gate u_wdata_gate (
+        .clk(clk),
+        .enable(wdata_load),
+        .test_mode(test_mode),
+        .gated_clk(wdata_clk)
+    );
+
+    always_ff @(posedge wdata_clk) begin
+        sram_wdata <= cal_wdata;
+    end
+
     always_ff @(posedge clk) begin
         sram_address <= load_active ? {load_subband, load_entry} : cal_address;
-        sram_wdata <= cal_wdata;
         fill_tag_request <= {load_subband[0], load_entry};
         fill_tag_read <= fill_tag_request;
         fill_tag_ready <= fill_tag_read;
@@ -122,21 +155,50 @@
         .rdata(sram_rdata)
     );
 
-    always_ff @(posedge clk) begin
+    // The macro changes its read data only in the cycle after an access, so the capture is clocked then
+    // and throughout a reset, which leaves it equal to a capture taken every cycle.
+    assign capture_load = fill_read || access_read || !reset_n;
+
+    clock_gate u_capture_gate (
+        .clk(clk),
+        .enable(capture_load),
+        .test_mode(test_mode),
+        .gated_clk(capture_clk)
+    );
+
+    always_ff @(posedge capture_clk) begin
         cal_capture <= sram_rdata;
     end
 
     assign cal_rdata = cal_capture;
 
-    // double-buffered subband set
-    always_ff @(posedge window_clk) begin
-        if (fill_ready) begin
-            cal_set[fill_tag_ready[4]][fill_tag_ready[3:0]] <= cal_capture[15:0];
+    // double-buffered subband set, one gate an entry
+    for (genvar set = 0; set < 2; set++) begin : sets
+        for (genvar entry = 0; entry < 16; entry++) begin : entries
+            clock_gate u_entry_gate (
+                .clk(window_clk),
+                .enable(fill_ready && fill_tag_ready == 5'(set * 16 + entry)),
+                .test_mode(test_mode),
+                .gated_clk(entry_clk[set][entry])
+            );
+
+            always_ff @(posedge entry_clk[set][entry]) begin
+                if (fill_ready && fill_tag_ready == 5'(set * 16 + entry)) begin
+                    cal_set[set][entry] <= cal_capture[15:0];
+                end
+            end
         end
     end
 
     // track of the next phases
-    always_ff @(posedge window_clk) begin
+    clock_gate u_term_gate (
+        .clk(window_clk),
+        .enable(term_strobe),
+        .test_mode(test_mode),
+        .gated_clk(term_clk)
+    );
+
+    always_ff @(posedge term_clk) begin
         if (term_strobe) begin
             pending_track <= term_track;
             pending_term <= term;
@@ -164,10 +226,21 @@
         end
     end
 
-    always_ff @(posedge window_clk) begin
-        if (phase_ready) begin
-            for (int p = 0; p < 4; p++) begin
-                psi[{2'(p), beat}] <= calibrated[p];
+    // one gate a beat
+    for (genvar index = 0; index < 4; index++) begin : beats
+        clock_gate u_beat_gate (
+            .clk(window_clk),
+            .enable(phase_ready && beat == 2'(index)),
+            .test_mode(test_mode),
+            .gated_clk(beat_clk[index])
+        );
+
+        always_ff @(posedge beat_clk[index]) begin
+            if (phase_ready && beat == 2'(index)) begin
+                psi[index] <= calibrated[0];
+                psi[4 + index] <= calibrated[1];
+                psi[8 + index] <= calibrated[2];
+                psi[12 + index] <= calibrated[3];
             end
         end
     end
@@ -190,6 +263,9 @@
         if (phase_ready) begin
             slip_seen <= (beat != 2'd0 && slip_seen) || |slip_input;
         end
+    end
+
+    always_ff @(posedge beat_clk[3]) begin
         if (phase_ready && beat == 2'd3) begin
             report_track <= pending_track;
             report_term <= pending_term;
@@ -216,7 +292,14 @@
         end
     end
 
-    always_ff @(posedge window_clk) begin
+    clock_gate u_report_gate (
+        .clk(window_clk),
+        .enable(track_ready),
+        .test_mode(test_mode),
+        .gated_clk(report_clk)
+    );
+
+    always_ff @(posedge report_clk) begin
         if (track_ready) begin
             report_words[0] <= {2'd0, report_track, report_slip, skipped, start_symbol, report_term, psi[0]};
             report_words[1] <= {2'd1, 2'd0, difference[1], difference[2], difference[3], difference[4], difference[5]};
diff -ruN a/rtl/config_engine.sv b/rtl/config_engine.sv
--- a/rtl/config_engine.sv	2026-12-25 11:41:37.215095825 +0000
+++ b/rtl/config_engine.sv	2026-12-25 11:53:55.511323978 +0000
@@ -1,6 +1,7 @@
 module config_engine (
     input  logic             clk,
     input  logic             reset_n,
+    input  logic             test_mode,
     input  logic             request,
     input  logic             request_write,
     input  logic [13:0]      request_address,
@@ -54,6 +55,12 @@
     logic        table_ack;
     logic [6:0]  queue_high_water;
     logic [6:0]  level_high;
+    logic        take_request;
+    logic        take_write;
+    logic        take_read_data;
+    logic        request_clk;
+    logic        shadow_clk;
+    logic        read_data_clk;
 
     // address decode, in words
     assign is_loop_state = request_address[13:11] == 3'b001;
@@ -79,14 +86,41 @@
         endcase
     end
 
+    // The host payload (request_write, request_address, request_data) crosses from hclk with only a
+    // max delay to its capture registers, so it is kept out of every gate enable.
+    assign take_request = state == IDLE && request;
+    assign take_write = take_request && request_write;
+    assign take_read_data = take_request || (state == ACTIVE && table_ack);
+
+    clock_gate u_request_gate (
+        .clk(clk),
+        .enable(take_request),
+        .test_mode(test_mode),
+        .gated_clk(request_clk)
+    );
+
+    clock_gate u_shadow_gate (
+        .clk(clk),
+        .enable(start),
+        .test_mode(test_mode),
+        .gated_clk(shadow_clk)
+    );
+
+    clock_gate u_read_data_gate (
+        .clk(clk),
+        .enable(take_read_data),
+        .test_mode(test_mode),
+        .gated_clk(read_data_clk)
+    );
+
     // register writes
-    always_ff @(posedge clk or negedge reset_n) begin
+    always_ff @(posedge request_clk or negedge reset_n) begin
         if (!reset_n) begin
             loop_kp <= '0;
             loop_ki <= '0;
             aid_gain <= '0;
             track_enable <= '0;
-        end else if (state == IDLE && request && request_write) begin
+        end else if (take_write) begin
             case (request_address)
                 14'h004: loop_kp <= request_data[15:0];
                 14'h005: loop_ki <= request_data[15:0];
@@ -112,7 +146,7 @@
     end
 
     // shadows for the symbol being started
-    always_ff @(posedge clk or negedge reset_n) begin
+    always_ff @(posedge shadow_clk or negedge reset_n) begin
         if (!reset_n) begin
             kp_shadow <= '0;
             ki_shadow <= '0;
@@ -168,7 +202,7 @@
     assign table_busy = state == ACTIVE;
 
     // access details, held until the next request
-    always_ff @(posedge clk or negedge reset_n) begin
+    always_ff @(posedge request_clk or negedge reset_n) begin
         if (!reset_n) begin
             table_loop_state <= 1'b0;
             table_write <= 1'b0;
@@ -176,7 +210,7 @@
             cfg_addr <= '0;
             cal_address <= '0;
             cfg_wdata <= '0;
-        end else if (state == IDLE && request) begin
+        end else if (take_request) begin
             table_loop_state <= is_loop_state;
             table_write <= request_write;
             table_partition <= request_address[4:3];
@@ -191,8 +225,8 @@
     assign cal_wdata = cfg_wdata[31:0];
 
     // read data, held while the crossing acknowledges
-    always_ff @(posedge clk) begin
-        if (state == IDLE && request) begin
+    always_ff @(posedge read_data_clk) begin
+        if (take_request) begin
             read_data <= {32'd0, register_value};
         end else if (state == ACTIVE && table_ack) begin
             read_data <= table_loop_state ? cfg_rdata[table_partition] : {32'd0, cal_rdata};
diff -ruN a/rtl/correlator.sv b/rtl/correlator.sv
--- a/rtl/correlator.sv	2026-12-25 11:41:37.213887389 +0000
+++ b/rtl/correlator.sv	2026-12-25 11:41:37.240547861 +0000
@@ -1,5 +1,6 @@
 module correlator (
     input  logic               clk,
+    input  logic               test_mode,
     input  logic               correlate,
     input  logic signed [17:0] x_in,
     input  logic signed [17:0] y_in,
@@ -9,11 +10,22 @@
 
     logic signed [17:0] x_previous;
     logic signed [17:0] y_previous;
+    logic               sum_clk;
 
     // subcarrier 2t waits for 2t + 1
     always_ff @(posedge clk) begin
         x_previous <= x_in;
         y_previous <= y_in;
+    end
+
+    clock_gate u_sum_gate (
+        .clk(clk),
+        .enable(correlate),
+        .test_mode(test_mode),
+        .gated_clk(sum_clk)
+    );
+
+    always_ff @(posedge sum_clk) begin
         if (correlate) begin
             x_sum <= 19'(x_previous) + 19'(x_in);
             y_sum <= 19'(y_previous) + 19'(y_in);
diff -ruN a/rtl/cross_aiding.sv b/rtl/cross_aiding.sv
--- a/rtl/cross_aiding.sv	2026-12-25 11:41:37.213937864 +0000
+++ b/rtl/cross_aiding.sv	2026-12-25 11:53:55.516942433 +0000
@@ -2,6 +2,7 @@
     input  logic             clk,
     input  logic             window_clk,
     input  logic             reset_n,
+    input  logic             test_mode,
     input  logic             start,
     input  logic [63:0]      track_enable,
     input  logic [11:0]      aid_gain,
@@ -22,9 +23,17 @@
     // verilator lint_on UNUSEDSIGNAL
     logic signed [21:0] scaled;
     logic [19:0]      saturated;
+    logic             shadow_clk;
 
     // enable shadow, loaded at each start
-    always_ff @(posedge clk or negedge reset_n) begin
+    clock_gate u_shadow_gate (
+        .clk(clk),
+        .enable(start),
+        .test_mode(test_mode),
+        .gated_clk(shadow_clk)
+    );
+
+    always_ff @(posedge shadow_clk or negedge reset_n) begin
         if (!reset_n) begin
             enable_shadow <= '0;
         end else if (start) begin
diff -ruN a/rtl/loop_filter.sv b/rtl/loop_filter.sv
--- a/rtl/loop_filter.sv	2026-12-25 11:41:37.213988719 +0000
+++ b/rtl/loop_filter.sv	2026-12-25 11:41:37.244787000 +0000
@@ -4,6 +4,7 @@
     input  logic               clk,
     input  logic               gated_clk,
     input  logic               reset_n,
+    input  logic               test_mode,
     input  logic [3:0][63:0]   predicted,
     input  logic               row_shift,
     input  logic [1:0]         filter_antenna,
@@ -57,9 +58,19 @@
     logic signed [21:0] freq_sum;
     logic signed [19:0] freq_new;
     logic [31:0]        phase_new;
+    logic               row_clk;
+    logic               sum_clk;
+    logic               term_clk;
 
     // carried state, one row of four antennas per track slot
-    always_ff @(posedge gated_clk) begin
+    clock_gate u_row_gate (
+        .clk(gated_clk),
+        .enable(row_shift),
+        .test_mode(test_mode),
+        .gated_clk(row_clk)
+    );
+
+    always_ff @(posedge row_clk) begin
         if (row_shift) begin
             carried[0] <= predicted;
             for (int row = 1; row < ROWS; row++) begin
@@ -115,7 +126,14 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    clock_gate u_sum_gate (
+        .clk(clk),
+        .enable(error_valid),
+        .test_mode(test_mode),
+        .gated_clk(sum_clk)
+    );
+
+    always_ff @(posedge sum_clk) begin
         if (error_valid) begin
             aid_out_sum <= (error_first ? 18'd0 : aid_out_sum) + 18'(error);
         end
@@ -134,7 +152,14 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    clock_gate u_term_gate (
+        .clk(clk),
+        .enable(aid_in_valid),
+        .test_mode(test_mode),
+        .gated_clk(term_clk)
+    );
+
+    always_ff @(posedge term_clk) begin
         if (aid_in_valid) begin
             term <= aid_in_term;
         end
diff -ruN a/rtl/phase_predictor.sv b/rtl/phase_predictor.sv
--- a/rtl/phase_predictor.sv	2026-12-25 11:41:37.214075492 +0000
+++ b/rtl/phase_predictor.sv	2026-12-25 11:41:37.248651045 +0000
@@ -1,8 +1,11 @@
 module phase_predictor (
     input  logic            clk,
     input  logic            gated_clk,
+    input  logic            reset_n,
+    input  logic            test_mode,
     input  logic [3:0]      seq_gap,
     input  logic            start,
+    input  logic            state_read,
     input  logic [63:0]     state_rdata,
     input  logic            predict_load,
     input  logic [1:0]      predict_antenna,
@@ -24,17 +27,47 @@
     logic [11:0]        selected_ramp;
     logic [11:0]        theta_high;
     logic [15:0]        theta;
+    logic               gap_change;
+    logic               gap_clk;
+    logic               read_landed;
+    logic               prefetch_clk;
+    logic [3:0]         predict_clk;
 
     // gap port register and its shadow
-    always_ff @(posedge clk) begin
+    assign gap_change = !reset_n || start || seq_gap != gap;
+
+    clock_gate u_gap_gate (
+        .clk(clk),
+        .enable(gap_change),
+        .test_mode(test_mode),
+        .gated_clk(gap_clk)
+    );
+
+    always_ff @(posedge gap_clk) begin
         gap <= seq_gap;
         if (start) begin
             gap_step <= gap - 4'd1;
         end
     end
 
-    // prefetch register
-    always_ff @(posedge clk) begin
+    // prefetch register, loaded one edge after each loop-state read and throughout reset.
+    // the macro output changes only on an edge that reads it, so the register keeps the value it would have loaded.
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            read_landed <= 1'b0;
+        end else begin
+            read_landed <= state_read;
+        end
+    end
+
+    clock_gate u_prefetch_gate (
+        .clk(clk),
+        .enable(!reset_n || read_landed),
+        .test_mode(test_mode),
+        .gated_clk(prefetch_clk)
+    );
+
+    always_ff @(posedge prefetch_clk) begin
         prefetch <= state_rdata;
     end
 
@@ -45,8 +78,16 @@
     assign advance = $signed({1'b0, gap_step}) * freq;
     assign predicted_phase = unwrapped + {{4{advance[23]}}, advance, 4'b0000};
 
-    always_ff @(posedge gated_clk) begin
-        for (int antenna = 0; antenna < 4; antenna++) begin
+    // one gate per antenna below the window gate
+    for (genvar antenna = 0; antenna < 4; antenna++) begin : slot
+        clock_gate u_predict_gate (
+            .clk(gated_clk),
+            .enable(predict_load && predict_antenna == 2'(antenna)),
+            .test_mode(test_mode),
+            .gated_clk(predict_clk[antenna])
+        );
+
+        always_ff @(posedge predict_clk[antenna]) begin
             if (predict_load && predict_antenna == 2'(antenna)) begin
                 predicted[antenna] <= {predicted_phase, freq, ramp};
             end
diff -ruN a/rtl/quad_config.sv b/rtl/quad_config.sv
--- a/rtl/quad_config.sv	2026-12-25 11:41:37.214130004 +0000
+++ b/rtl/quad_config.sv	2026-12-25 11:41:37.252997927 +0000
@@ -1,6 +1,7 @@
 module quad_config (
     input  logic        clk,
     input  logic        reset_n,
+    input  logic        test_mode,
     input  logic [15:0] cfg_kp,
     input  logic [15:0] cfg_ki,
     input  logic        cfg_req,
@@ -25,11 +26,36 @@
     logic waiting;
     logic accessed;
     logic returned;
+    logic gain_change;
+    logic gain_clk;
+    logic request_clk;
+    logic read_clk;
+
+    // gain port registers, clocked only when a gain changes
+    // the gate is held open during reset so that the gains never start from an unknown value
+    assign gain_change = !reset_n || cfg_kp != kp || cfg_ki != ki;
+
+    clock_gate u_gain_gate (
+        .clk(clk),
+        .enable(gain_change),
+        .test_mode(test_mode),
+        .gated_clk(gain_clk)
+    );
 
-    // port registers, request fields held until the next request
-    always_ff @(posedge clk) begin
+    always_ff @(posedge gain_clk) begin
         kp <= cfg_kp;
         ki <= cfg_ki;
+    end
+
+    // request fields held until the next request
+    clock_gate u_request_gate (
+        .clk(clk),
+        .enable(cfg_req),
+        .test_mode(test_mode),
+        .gated_clk(request_clk)
+    );
+
+    always_ff @(posedge request_clk) begin
         if (cfg_req) begin
             write <= cfg_write;
             access_address <= cfg_addr;
@@ -67,7 +93,14 @@
     end
 
     // read data from the prefetch register
-    always_ff @(posedge clk) begin
+    clock_gate u_read_gate (
+        .clk(clk),
+        .enable(returned),
+        .test_mode(test_mode),
+        .gated_clk(read_clk)
+    );
+
+    always_ff @(posedge read_clk) begin
         if (returned) begin
             cfg_rdata <= read_data;
         end
diff -ruN a/rtl/report_queue.sv b/rtl/report_queue.sv
--- a/rtl/report_queue.sv	2026-12-25 11:41:37.215291883 +0000
+++ b/rtl/report_queue.sv	2026-12-25 11:53:55.522244175 +0000
@@ -1,6 +1,7 @@
 module report_queue (
     input  logic             clk,
     input  logic             reset_n,
+    input  logic             test_mode,
     input  logic             in_valid,
     input  logic [3:0][63:0] in_words,
     input  logic             out_ready,
@@ -32,6 +33,18 @@
     logic        spare_valid;
     logic [63:0] spare_data;
     logic [1:0]  unwritten;
+    logic        pointer_load;
+    logic        pointer_clk;
+    logic        wdata_load;
+    logic        wdata_clk;
+    logic        count_drop;
+    logic        drops_clk;
+    logic        capture_load;
+    logic        capture_clk;
+    logic        out_load;
+    logic        out_clk;
+    logic        spare_load;
+    logic        spare_clk;
 
     // a report is kept whole or dropped at its first word
     assign accept = in_valid && stored <= 9'd252;
@@ -57,7 +70,16 @@
     end
 
     // pointers and counts
-    always_ff @(posedge clk or negedge reset_n) begin
+    assign pointer_load = issue_write || issue_read || pop;
+
+    clock_gate u_pointer_gate (
+        .clk(clk),
+        .enable(pointer_load),
+        .test_mode(test_mode),
+        .gated_clk(pointer_clk)
+    );
+
+    always_ff @(posedge pointer_clk or negedge reset_n) begin
         if (!reset_n) begin
             write_pointer <= '0;
             read_pointer <= '0;
@@ -75,10 +97,19 @@
         end
     end
 
-    always_ff @(posedge clk or negedge reset_n) begin
+    assign count_drop = in_valid && !accept && report_drops != 16'hffff;
+
+    clock_gate u_drops_gate (
+        .clk(clk),
+        .enable(count_drop),
+        .test_mode(test_mode),
+        .gated_clk(drops_clk)
+    );
+
+    always_ff @(posedge drops_clk or negedge reset_n) begin
         if (!reset_n) begin
             report_drops <= '0;
-        end else if (in_valid && !accept && report_drops != 16'hffff) begin
+        end else if (count_drop) begin
             report_drops <= report_drops + 16'd1;
         end
     end
@@ -110,6 +141,20 @@
 
     always_ff @(posedge clk) begin
         sram_address <= issue_write ? write_pointer : read_pointer;
+    end
+
+    // The selected word changes only with new words (in_valid), on a write and in the cycle after the last
+    // write, so the write data is clocked only then and throughout a reset.
+    assign wdata_load = in_valid || (write_phase != 3'd0 && !write_phase[0]) || (sram_write && write_phase == 3'd0) || !reset_n;
+
+    clock_gate u_wdata_gate (
+        .clk(clk),
+        .enable(wdata_load),
+        .test_mode(test_mode),
+        .gated_clk(wdata_clk)
+    );
+
+    always_ff @(posedge wdata_clk) begin
         sram_wdata <= in_words[write_index];
     end
 
@@ -122,8 +167,18 @@
         .rdata(sram_rdata)
     );
 
-    // capture every cycle, because the macro holds its read data until the next read
-    always_ff @(posedge clk) begin
+    // The macro changes its read data only in the cycle after a read, so the capture is clocked then and
+    // throughout a reset, which leaves it equal to a capture taken every cycle.
+    assign capture_load = read_done || !reset_n;
+
+    clock_gate u_capture_gate (
+        .clk(clk),
+        .enable(capture_load),
+        .test_mode(test_mode),
+        .gated_clk(capture_clk)
+    );
+
+    always_ff @(posedge capture_clk) begin
         capture <= sram_rdata;
     end
 
@@ -146,19 +201,35 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (!out_valid || pop) begin
-            if (spare_valid) begin
-                out_data <= spare_data;
-            end else if (move) begin
-                out_data <= capture;
-            end
-        end
-        if (move && (spare_valid || (out_valid && !pop))) begin
-            spare_data <= capture;
+    assign out_load = (!out_valid || pop) && (spare_valid || move);
+    assign spare_load = move && (spare_valid || (out_valid && !pop));
+
+    clock_gate u_out_gate (
+        .clk(clk),
+        .enable(out_load),
+        .test_mode(test_mode),
+        .gated_clk(out_clk)
+    );
+
+    clock_gate u_spare_gate (
+        .clk(clk),
+        .enable(spare_load),
+        .test_mode(test_mode),
+        .gated_clk(spare_clk)
+    );
+
+    always_ff @(posedge out_clk) begin
+        if (spare_valid) begin
+            out_data <= spare_data;
+        end else begin
+            out_data <= capture;
         end
     end
 
+    always_ff @(posedge spare_clk) begin
+        spare_data <= capture;
+    end
+
     // checked only once a reset has been seen: before it the state is the random start's
     logic reset_seen = 1'b0;
 
diff -ruN a/rtl/riverbed_cpc.sv b/rtl/riverbed_cpc.sv
--- a/rtl/riverbed_cpc.sv	2026-12-25 11:41:37.215365140 +0000
+++ b/rtl/riverbed_cpc.sv	2026-12-25 12:25:43.457672780 +0000
@@ -278,6 +278,7 @@
         .clk(clk),
         .window_clk(window_clk),
         .reset_n(core_reset_n),
+        .test_mode(test_mode),
         .start(seq_start),
         .track_enable(track_enable),
         .aid_gain(aid_gain_shadow),
@@ -293,6 +294,7 @@
         .clk(clk),
         .window_clk(window_clk),
         .reset_n(core_reset_n),
+        .test_mode(test_mode),
         .start(seq_start),
         .seq_gap(seq_gap),
         .start_symbol(start_symbol),
@@ -316,6 +318,7 @@
     report_queue u_report_queue (
         .clk(clk),
         .reset_n(core_reset_n),
+        .test_mode(test_mode),
         .in_valid(combined_valid),
         .in_words(combined_words),
         .out_ready(report_ready),
@@ -329,6 +332,7 @@
     config_engine u_config_engine (
         .clk(clk),
         .reset_n(core_reset_n),
+        .test_mode(test_mode),
         .request(core_request),
         .request_write(core_write),
         .request_address(core_address),
diff -ruN a/rtl/spectrum_buffer.sv b/rtl/spectrum_buffer.sv
--- a/rtl/spectrum_buffer.sv	2026-12-25 11:41:37.214241543 +0000
+++ b/rtl/spectrum_buffer.sv	2026-12-25 12:58:04.951106862 +0000
@@ -1,6 +1,7 @@
 module spectrum_buffer (
     input  logic        clk,
     input  logic        reset_n,
+    input  logic        test_mode,
     input  logic        sample_valid,
     input  logic        sample_start,
     input  logic [15:0] sample_i,
@@ -56,7 +57,18 @@
     logic [8:0]  bank_address [2];
     logic [31:0] write_data;
     logic [31:0] read_data [2];
-    logic [31:0] captured [2];
+    logic [1:0][31:0] captured;
+
+    logic        sample_change;
+    logic        sample_clk;
+    logic        data_change;
+    logic        data_clk;
+    logic        index_clk;
+    logic [8:0]  address_next [2];
+    logic        address_change;
+    logic        address_clk;
+    logic [1:0]  read_landed;
+    logic [1:0]  capture_clk;
 
     // port registers
     always_ff @(posedge clk or negedge reset_n) begin
@@ -71,7 +83,17 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    // sample port registers, clocked when the port changes and throughout reset
+    assign sample_change = !reset_n || {sample_i, sample_q} != {in_phase, quadrature};
+
+    clock_gate u_sample_gate (
+        .clk(clk),
+        .enable(sample_change),
+        .test_mode(test_mode),
+        .gated_clk(sample_clk)
+    );
+
+    always_ff @(posedge sample_clk) begin
         in_phase <= sample_i;
         quadrature <= sample_q;
     end
@@ -138,14 +160,12 @@
         if (!reset_n) begin
             state[0] <= FREE;
             state[1] <= FREE;
-            write_index <= '0;
             refusing <= 1'b0;
             read_bank <= 1'b0;
             seq_refused <= 1'b0;
         end else begin
             state[0] <= state_next[0];
             state[1] <= state_next[1];
-            write_index <= write_index_next;
             refusing <= refusing_next;
             if (start && pending_found) begin
                 read_bank <= pending_bank;
@@ -154,6 +174,22 @@
         end
     end
 
+    // write index, moved by sample writes only
+    clock_gate u_index_gate (
+        .clk(clk),
+        .enable(write),
+        .test_mode(test_mode),
+        .gated_clk(index_clk)
+    );
+
+    always_ff @(posedge index_clk or negedge reset_n) begin
+        if (!reset_n) begin
+            write_index <= '0;
+        end else begin
+            write_index <= write_index_next;
+        end
+    end
+
     // the full flag leaves with the last write into the bank
     always_ff @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
@@ -180,17 +216,55 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_comb begin
         for (int bank = 0; bank < 2; bank++) begin
             if (read_request && read_bank == 1'(bank)) begin
-                bank_address[bank] <= read_address;
+                address_next[bank] = read_address;
             end else begin
-                bank_address[bank] <= write_address;
+                address_next[bank] = write_address;
             end
         end
+    end
+
+    // bank addresses, clocked when either changes and throughout reset
+    assign address_change = !reset_n || address_next[0] != bank_address[0] || address_next[1] != bank_address[1];
+
+    clock_gate u_address_gate (
+        .clk(clk),
+        .enable(address_change),
+        .test_mode(test_mode),
+        .gated_clk(address_clk)
+    );
+
+    always_ff @(posedge address_clk) begin
+        for (int bank = 0; bank < 2; bank++) begin
+            bank_address[bank] <= address_next[bank];
+        end
+    end
+
+    // write data, clocked the same way one stage later
+    assign data_change = !reset_n || {in_phase, quadrature} != write_data;
+
+    clock_gate u_data_gate (
+        .clk(clk),
+        .enable(data_change),
+        .test_mode(test_mode),
+        .gated_clk(data_clk)
+    );
+
+    always_ff @(posedge data_clk) begin
         write_data <= {in_phase, quadrature};
     end
 
+    // a bank's output changes only on an edge that reads it
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            read_landed <= '0;
+        end else begin
+            read_landed <= bank_read;
+        end
+    end
+
     // banks and their read registers
     for (genvar bank = 0; bank < 2; bank++) begin : banks
         sram_512x32 u_bank (
@@ -202,7 +276,16 @@
             .rdata(read_data[bank])
         );
 
-        always_ff @(posedge clk) begin
+        // the capture register loads one edge after each read and throughout reset.
+        // the bank output holds in between, so the register keeps the value it would have loaded.
+        clock_gate u_capture_gate (
+            .clk(clk),
+            .enable(!reset_n || read_landed[bank]),
+            .test_mode(test_mode),
+            .gated_clk(capture_clk[bank])
+        );
+
+        always_ff @(posedge capture_clk[bank]) begin
             captured[bank] <= read_data[bank];
         end
     end
diff -ruN a/rtl/track_align.sv b/rtl/track_align.sv
--- a/rtl/track_align.sv	2026-12-25 11:41:37.214549761 +0000
+++ b/rtl/track_align.sv	2026-12-25 11:41:37.260909672 +0000
@@ -2,6 +2,7 @@
     parameter int PADDING = 0
 ) (
     input  logic               clk,
+    input  logic               test_mode,
     input  logic               hold_load,
     input  logic               from_hold,
     input  logic signed [18:0] x_in,
@@ -14,6 +15,7 @@
     logic signed [18:0] y_padded;
     logic signed [18:0] x_hold;
     logic signed [18:0] y_hold;
+    logic               hold_clk;
 
     // padding for derotators shorter or longer than 12 stages
     if (PADDING > 0) begin : padding
@@ -37,11 +39,21 @@
     end
 
     // antennas 0 and 1 wait in the hold register, 2 and 3 pass
-    always_ff @(posedge clk) begin
+    clock_gate u_hold_gate (
+        .clk(clk),
+        .enable(hold_load),
+        .test_mode(test_mode),
+        .gated_clk(hold_clk)
+    );
+
+    always_ff @(posedge hold_clk) begin
         if (hold_load) begin
             x_hold <= x_padded;
             y_hold <= y_padded;
         end
+    end
+
+    always_ff @(posedge clk) begin
         x_out <= from_hold ? x_hold : x_padded;
         y_out <= from_hold ? y_hold : y_padded;
     end
diff -ruN a/rtl/track_sequencer.sv b/rtl/track_sequencer.sv
--- a/rtl/track_sequencer.sv	2026-12-25 11:41:37.214600406 +0000
+++ b/rtl/track_sequencer.sv	2026-12-25 11:41:37.264683689 +0000
@@ -3,6 +3,7 @@
 ) (
     input  logic       clk,
     input  logic       reset_n,
+    input  logic       test_mode,
     input  logic       seq_start,
     output logic       start,
     output logic       running,
@@ -43,6 +44,8 @@
     logic [5:0] write_track;
     logic [7:0] read_address;
     logic [7:0] write_address;
+    logic       counting;
+    logic       window_clk;
 
     // start register
     always_ff @(posedge clk or negedge reset_n) begin
@@ -53,6 +56,17 @@
         end
     end
 
+    // between windows next is zero, and the registers below already hold the values it gives.
+    // spectrum_index idles at 510 but resets to 0, which opens the gate for the first edge after a reset.
+    assign counting = start || running || spectrum_index != 9'd510;
+
+    clock_gate u_gate (
+        .clk(clk),
+        .enable(counting),
+        .test_mode(test_mode),
+        .gated_clk(window_clk)
+    );
+
     // window counter, holding the number of the last edge
     always_comb begin
         if (start) begin
@@ -70,7 +84,7 @@
     assign read_address = {next[8:3], next[1:0]};
     assign write_address = {write_track, next[1:0]};
 
-    always_ff @(posedge clk or negedge reset_n) begin
+    always_ff @(posedge window_clk or negedge reset_n) begin
         if (!reset_n) begin
             cycle <= '0;
             running <= 1'b0;
@@ -83,7 +97,7 @@
     assign busy = start || running;
 
     // loop-state slots
-    always_ff @(posedge clk or negedge reset_n) begin
+    always_ff @(posedge window_clk or negedge reset_n) begin
         if (!reset_n) begin
             read_slot <= 1'b0;
             state_write_slot <= 1'b0;
@@ -101,7 +115,7 @@
     assign state_read = start || read_slot;
 
     // spectrum reads and errors
-    always_ff @(posedge clk or negedge reset_n) begin
+    always_ff @(posedge window_clk or negedge reset_n) begin
         if (!reset_n) begin
             spectrum_request <= 1'b0;
             spectrum_index <= '0;
@@ -120,7 +134,7 @@
     end
 
     // datapath selects
-    always_ff @(posedge clk) begin
+    always_ff @(posedge window_clk) begin
         predict_load <= !predict_phase[2];
         predict_antenna <= predict_phase[1:0];
         angle_antenna <= next[2:1] - 2'd2;
