module cross_aiding (
    input  logic             clk,
    input  logic             window_clk,
    input  logic             reset_n,
    input  logic             start,
    input  logic [63:0]      track_enable,
    input  logic [11:0]      aid_gain,
    input  logic [3:0]       aid_valid,
    input  logic [3:0][17:0] aid_sum,
    output logic             term_strobe,
    output logic [5:0]       term_track,
    output logic             term_valid,
    output logic [19:0]      term
);

    logic [63:0]      enable_shadow;
    logic             aid_ready;
    logic [3:0][17:0] aid_input;
    logic [5:0]       track;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [31:0] product;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [21:0] scaled;
    logic [19:0]      saturated;

    // enable shadow, loaded at each start
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            enable_shadow <= '0;
        end else if (start) begin
            enable_shadow <= track_enable;
        end
    end

    // aiding input registers (recursion cycle 2)
    always_ff @(posedge window_clk or negedge reset_n) begin
        if (!reset_n) begin
            aid_ready <= 1'b0;
            track <= '0;
        end else begin
            aid_ready <= aid_valid[0];
            if (start) begin
                track <= '0;
            end else if (aid_ready) begin
                track <= track + 6'd1;
            end
        end
    end

    always_ff @(posedge window_clk) begin
        aid_input <= aid_sum;
    end

    // the four sums and the gain form one carry-save tree
    assign product = $signed(aid_input[0]) * $signed({1'b0, aid_gain})
                   + $signed(aid_input[1]) * $signed({1'b0, aid_gain})
                   + $signed(aid_input[2]) * $signed({1'b0, aid_gain})
                   + $signed(aid_input[3]) * $signed({1'b0, aid_gain});
    assign scaled = product[31:10];

    always_comb begin
        if (scaled[21:19] == 3'b000 || scaled[21:19] == 3'b111) begin
            saturated = scaled[19:0];
        end else if (scaled[21]) begin
            saturated = 20'h80000;
        end else begin
            saturated = 20'h7ffff;
        end
    end

    // common-term register (recursion cycle 3)
    always_ff @(posedge window_clk or negedge reset_n) begin
        if (!reset_n) begin
            term_strobe <= 1'b0;
            term_valid <= 1'b0;
            term_track <= '0;
            term <= '0;
        end else begin
            term_strobe <= aid_ready;
            term_valid <= aid_ready && enable_shadow[track];
            term_track <= track;
            term <= saturated;
        end
    end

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
            assert (aid_valid == 4'b0000 || aid_valid == 4'b1111);
        end
    end

endmodule
