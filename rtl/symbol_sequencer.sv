module symbol_sequencer (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [3:0]       seq_full,
    input  logic [3:0]       seq_refused,
    input  logic             table_busy,
    input  logic             window_done,
    output logic             start_now,
    output logic             seq_start,
    output logic [3:0]       seq_drop,
    output logic [3:0]       seq_gap,
    output logic             window,
    output logic [17:0]      start_symbol,
    output logic [17:0]      symbol_count,
    output logic [15:0]      symbol_drops,
    output logic [3:0][15:0] sample_refused
);

    logic [3:0]      pending;
    logic [3:0][7:0] age;
    logic [3:0]      expired;
    logic            drop_now;
    logic [3:0]      gap;

    // start and drop decisions
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            expired[p] = pending[p] && age[p] == 8'd255;
        end
    end

    assign start_now = &pending && !window && !table_busy;
    assign drop_now = |expired && !(&pending);

    // pending flags and ages
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pending <= '0;
            age <= '0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                if (seq_full[p]) begin
                    pending[p] <= 1'b1;
                    age[p] <= '0;
                end else if (start_now || drop_now) begin
                    pending[p] <= 1'b0;
                end else if (pending[p] && age[p] != 8'd255) begin
                    age[p] <= age[p] + 8'd1;
                end
            end
        end
    end

    // a bank that becomes full as the drop is decided has already replaced the pending one, so it is kept
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            seq_start <= 1'b0;
            seq_drop <= '0;
            seq_gap <= 4'd1;
            start_symbol <= '0;
        end else begin
            seq_start <= start_now;
            seq_drop <= drop_now ? pending & ~seq_full : 4'd0;
            if (start_now) begin
                seq_gap <= gap;
                start_symbol <= symbol_count;
            end
        end
    end

    // window, from a start to the last report word of its symbol
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            window <= 1'b0;
        end else if (start_now) begin
            window <= 1'b1;
        end else if (window_done) begin
            window <= 1'b0;
        end
    end

    // gap and symbol counts
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            gap <= 4'd1;
            symbol_count <= '0;
            symbol_drops <= '0;
        end else if (start_now) begin
            gap <= 4'd1;
            symbol_count <= symbol_count + 18'd1;
        end else if (drop_now) begin
            if (gap != 4'd15) begin
                gap <= gap + 4'd1;
            end
            if (symbol_drops != 16'hffff) begin
                symbol_drops <= symbol_drops + 16'd1;
            end
        end
    end

    // refused samples
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sample_refused <= '0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                if (seq_refused[p] && sample_refused[p] != 16'hffff) begin
                    sample_refused[p] <= sample_refused[p] + 16'd1;
                end
            end
        end
    end

endmodule
