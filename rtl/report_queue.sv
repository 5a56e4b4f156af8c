module report_queue (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             in_valid,
    input  logic [3:0][63:0] in_words,
    input  logic             out_ready,
    output logic             out_valid,
    output logic [63:0]      out_data,
    output logic [15:0]      report_drops
);

    logic        accept;
    logic [2:0]  write_phase;
    logic        issue_write;
    logic [1:0]  write_index;
    logic        issue_read;
    logic        pop;
    logic [8:0]  stored;
    logic [1:0]  held;
    logic [7:0]  write_pointer;
    logic [7:0]  read_pointer;
    logic        sram_read;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [63:0] sram_wdata;
    logic [63:0] sram_rdata;
    logic        read_done;
    logic [63:0] capture;
    logic        capture_full;
    logic        move;
    logic        spare_valid;
    logic [63:0] spare_data;

    // a report is kept whole or dropped at its first word
    assign accept = in_valid && stored <= 9'd252;

    // writes go every other cycle, so reads keep pace in between
    assign issue_write = accept || (write_phase != 3'd0 && !write_phase[0]);
    assign write_index = accept ? 2'd0 : write_phase[2:1];

    // a read is issued only when its word has a place to wait
    assign pop = out_valid && out_ready;
    assign issue_read = !issue_write && stored != 9'd0 && (held != 2'd3 || pop);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_phase <= '0;
        end else if (accept) begin
            write_phase <= 3'd1;
        end else if (write_phase == 3'd6) begin
            write_phase <= '0;
        end else if (write_phase != 3'd0) begin
            write_phase <= write_phase + 3'd1;
        end
    end

    // pointers and counts
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
            held <= '0;
        end else begin
            if (issue_write) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (issue_read) begin
                read_pointer <= read_pointer + 8'd1;
            end
            stored <= stored + 9'(issue_write) - 9'(issue_read);
            held <= held + 2'(issue_read) - 2'(pop);
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            report_drops <= '0;
        end else if (in_valid && !accept && report_drops != 16'hffff) begin
            report_drops <= report_drops + 16'd1;
        end
    end

    // sram access registers
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sram_read <= 1'b0;
            sram_write <= 1'b0;
            read_done <= 1'b0;
        end else begin
            sram_read <= issue_read;
            sram_write <= issue_write;
            read_done <= sram_read;
        end
    end

    always_ff @(posedge clk) begin
        sram_address <= issue_write ? write_pointer : read_pointer;
        sram_wdata <= in_words[write_index];
    end

    sram_256x64 u_fifo (
        .clk(clk),
        .read(sram_read),
        .write(sram_write),
        .addr(sram_address),
        .wdata(sram_wdata),
        .rdata(sram_rdata)
    );

    // capture every cycle, because the macro holds its read data until the next read
    always_ff @(posedge clk) begin
        capture <= sram_rdata;
    end

    // output stage
    assign move = capture_full && (!out_valid || pop || !spare_valid);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            capture_full <= 1'b0;
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            capture_full <= read_done || (capture_full && !move);
            if (!out_valid || pop) begin
                out_valid <= spare_valid || move;
                spare_valid <= spare_valid && move;
            end else if (move) begin
                spare_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!out_valid || pop) begin
            if (spare_valid) begin
                out_data <= spare_data;
            end else if (move) begin
                out_data <= capture;
            end
        end
        if (move && (spare_valid || (out_valid && !pop))) begin
            spare_data <= capture;
        end
    end

    // checked only once a reset has been seen: before it the state is the random start's
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    // a read never overtakes a word still waiting in the capture register
    always_ff @(posedge clk) begin
        if (reset_n && reset_seen) begin
            assert (!(read_done && capture_full && !move));
        end
    end

endmodule
