module combiner (
    input  logic             clk,
    input  logic             window_clk,
    input  logic             reset_n,
    input  logic             start,
    input  logic [3:0]       seq_gap,
    input  logic [17:0]      start_symbol,
    input  logic             term_strobe,
    input  logic [5:0]       term_track,
    input  logic [19:0]      term,
    input  logic [3:0]       phase_valid,
    input  logic [3:0]       phase_slip,
    input  logic [3:0][15:0] phase_value,
    input  logic             cal_access,
    input  logic             cal_write,
    input  logic [7:0]       cal_address,
    input  logic [31:0]      cal_wdata,
    output logic             cal_done,
    output logic [31:0]      cal_rdata,
    output logic             report_valid,
    output logic [3:0][63:0] report_words,
    output logic             window_done
);

    localparam logic [4:0] FINISH_CYCLES = 5'd15;

    logic              load_active;
    logic [3:0]        load_subband;
    logic [3:0]        load_entry;
    logic              sram_read;
    logic              sram_write;
    logic [7:0]        sram_address;
    logic [31:0]       sram_wdata;
    logic [31:0]       sram_rdata;
    logic [31:0]       cal_capture;
    logic              fill_request;
    logic              fill_read;
    logic              fill_ready;
    logic [4:0]        fill_tag_request;
    logic [4:0]        fill_tag_read;
    logic [4:0]        fill_tag_ready;
    logic              access_request;
    logic              access_read;
    logic [1:0][15:0][15:0] cal_set;
    logic [5:0]        pending_track;
    logic [19:0]       pending_term;
    logic              phase_ready;
    logic [3:0]        slip_input;
    logic [3:0][15:0]  phase_input;
    logic [1:0]        beat;
    logic [3:0][15:0]  calibrated;
    logic [15:0][15:0] psi;
    logic              slip_seen;
    logic              track_ready;
    logic [5:0]        report_track;
    logic [19:0]       report_term;
    logic              report_slip;
    logic [15:1][15:0] delta;
    logic [15:1][11:0] difference;
    logic              skipped;
    logic [4:0]        finish_count;

    // calibration loads, subband 0 after a start and the next subband from the first track of each
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            load_active <= 1'b0;
            load_subband <= '0;
            load_entry <= '0;
        end else if (start) begin
            load_active <= 1'b1;
            load_subband <= '0;
            load_entry <= '0;
        end else if (term_strobe && term_track[1:0] == 2'd0 && term_track[5:2] != 4'd15) begin
            load_active <= 1'b1;
            load_subband <= term_track[5:2] + 4'd1;
            load_entry <= '0;
        end else if (load_active) begin
            load_entry <= load_entry + 4'd1;
            if (load_entry == 4'd15) begin
                load_active <= 1'b0;
            end
        end
    end

    // sram access registers
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sram_read <= 1'b0;
            sram_write <= 1'b0;
            fill_request <= 1'b0;
            fill_read <= 1'b0;
            fill_ready <= 1'b0;
            access_request <= 1'b0;
            access_read <= 1'b0;
            cal_done <= 1'b0;
        end else begin
            sram_read <= load_active || (cal_access && !cal_write);
            sram_write <= cal_access && cal_write;
            fill_request <= load_active;
            fill_read <= fill_request;
            fill_ready <= fill_read;
            access_request <= cal_access;
            access_read <= access_request;
            cal_done <= access_read;
        end
    end

    always_ff @(posedge clk) begin
        sram_address <= load_active ? {load_subband, load_entry} : cal_address;
        sram_wdata <= cal_wdata;
        fill_tag_request <= {load_subband[0], load_entry};
        fill_tag_read <= fill_tag_request;
        fill_tag_ready <= fill_tag_read;
    end

    sram_256x32 u_calibration (
        .clk(clk),
        .read(sram_read),
        .write(sram_write),
        .addr(sram_address),
        .wdata(sram_wdata),
        .rdata(sram_rdata)
    );

    always_ff @(posedge clk) begin
        cal_capture <= sram_rdata;
    end

    assign cal_rdata = cal_capture;

    // double-buffered subband set
    always_ff @(posedge window_clk) begin
        if (fill_ready) begin
            cal_set[fill_tag_ready[4]][fill_tag_ready[3:0]] <= cal_capture[15:0];
        end
    end

    // track of the next phases
    always_ff @(posedge window_clk) begin
        if (term_strobe) begin
            pending_track <= term_track;
            pending_term <= term;
        end
    end

    // phase input registers
    always_ff @(posedge window_clk or negedge reset_n) begin
        if (!reset_n) begin
            phase_ready <= 1'b0;
        end else begin
            phase_ready <= phase_valid[0];
        end
    end

    always_ff @(posedge window_clk) begin
        slip_input <= phase_slip;
        phase_input <= phase_value;
    end

    // calibrated phases into the track register
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            calibrated[p] = phase_input[p] + cal_set[pending_track[2]][{2'(p), beat}];
        end
    end

    always_ff @(posedge window_clk) begin
        if (phase_ready) begin
            for (int p = 0; p < 4; p++) begin
                psi[{2'(p), beat}] <= calibrated[p];
            end
        end
    end

    always_ff @(posedge window_clk or negedge reset_n) begin
        if (!reset_n) begin
            beat <= '0;
            track_ready <= 1'b0;
        end else begin
            if (start) begin
                beat <= '0;
            end else if (phase_ready) begin
                beat <= beat + 2'd1;
            end
            track_ready <= phase_ready && beat == 2'd3;
        end
    end

    always_ff @(posedge window_clk) begin
        if (phase_ready) begin
            slip_seen <= (beat != 2'd0 && slip_seen) || |slip_input;
        end
        if (phase_ready && beat == 2'd3) begin
            report_track <= pending_track;
            report_term <= pending_term;
            report_slip <= slip_seen || |slip_input;
        end
    end

    // differences to antenna 0
    always_comb begin
        for (int g = 1; g < 16; g++) begin
            delta[g] = psi[g] - psi[0];
            difference[g] = delta[g][15:4];
        end
    end

    assign skipped = seq_gap > 4'd1;

    // report words
    always_ff @(posedge window_clk or negedge reset_n) begin
        if (!reset_n) begin
            report_valid <= 1'b0;
        end else begin
            report_valid <= track_ready;
        end
    end

    always_ff @(posedge window_clk) begin
        if (track_ready) begin
            report_words[0] <= {2'd0, report_track, report_slip, skipped, start_symbol, report_term, psi[0]};
            report_words[1] <= {2'd1, 2'd0, difference[1], difference[2], difference[3], difference[4], difference[5]};
            report_words[2] <= {2'd2, 2'd0, difference[6], difference[7], difference[8], difference[9], difference[10]};
            report_words[3] <= {2'd3, 2'd0, difference[11], difference[12], difference[13], difference[14], difference[15]};
        end
    end

    // the last queue write of track 63 comes a fixed 16 cycles after its common term
    always_ff @(posedge window_clk or negedge reset_n) begin
        if (!reset_n) begin
            finish_count <= '0;
        end else if (start) begin
            finish_count <= '0;
        end else if (term_strobe && term_track == 6'd63) begin
            finish_count <= FINISH_CYCLES;
        end else if (finish_count != 5'd0) begin
            finish_count <= finish_count - 5'd1;
        end
    end

    assign window_done = finish_count == 5'd1;

    // checked only once a reset has been seen: before it the state is the random start's
    logic reset_seen = 1'b0;

    always_ff @(posedge window_clk) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    // the partitions run in lockstep
    always_ff @(posedge window_clk) begin
        if (reset_n && reset_seen) begin
            assert (phase_valid == 4'b0000 || phase_valid == 4'b1111);
        end
    end

endmodule
