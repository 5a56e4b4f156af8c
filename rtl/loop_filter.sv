module loop_filter #(
    parameter int DELAY = 0
) (
    input  logic               clk,
    input  logic               gated_clk,
    input  logic               reset_n,
    input  logic [3:0][63:0]   predicted,
    input  logic               row_shift,
    input  logic [1:0]         filter_antenna,
    input  logic signed [15:0] error,
    input  logic               error_valid,
    input  logic               error_first,
    input  logic               error_last,
    input  logic [15:0]        kp,
    input  logic [15:0]        ki,
    input  logic               aid_in_valid,
    input  logic [19:0]        aid_in_term,
    input  logic               write_slot,
    input  logic               write_first,
    output logic               aid_out_valid,
    output logic [17:0]        aid_out_sum,
    output logic               phase_valid,
    output logic               phase_slip,
    output logic [15:0]        phase_value,
    output logic               state_write,
    output logic [63:0]        state_wdata
);

    localparam int ROWS = 5 + DELAY / 8;
    localparam logic signed [21:0] FREQ_MAX = 22'sh07ffff;
    localparam logic signed [21:0] FREQ_MIN = -22'sh080000;

    logic [3:0][63:0]   carried [ROWS];
    logic signed [15:0] error_delay [4];
    logic signed [15:0] error_late;

    logic signed [23:0] kp_low;
    logic signed [23:0] kp_high;
    logic signed [23:0] ki_low;
    logic signed [23:0] ki_high;
    logic               product_slip;
    logic signed [23:0] ki_scaled;
    logic signed [23:0] corr_p;
    logic signed [19:0] corr_i;
    logic               correction_slip;

    logic [63:0]        oldest;
    logic signed [19:0] freq;
    logic [31:0]        p_sum;
    logic signed [20:0] f_sum;
    logic [11:0]        ramp;
    logic               slip;

    logic               aid_valid;
    logic signed [19:0] term;
    logic               track_enabled;
    logic signed [21:0] freq_sum;
    logic signed [19:0] freq_new;
    logic [31:0]        phase_new;

    // carried state, one row of four antennas per track slot
    always_ff @(posedge gated_clk) begin
        if (row_shift) begin
            carried[0] <= predicted;
            for (int row = 1; row < ROWS; row++) begin
                carried[row] <= carried[row - 1];
            end
        end
    end

    // phase error waits for the aiding round trip
    always_ff @(posedge gated_clk) begin
        error_delay[0] <= error;
        for (int i = 1; i < 4; i++) begin
            error_delay[i] <= error_delay[i - 1];
        end
    end

    assign error_late = error_delay[3];

    // gain products, split by gain byte
    always_ff @(posedge gated_clk) begin
        kp_low <= error_late * $signed({1'b0, kp[7:0]});
        kp_high <= error_late * $signed({1'b0, kp[15:8]});
        ki_low <= error_late * $signed({1'b0, ki[7:0]});
        ki_high <= error_late * $signed({1'b0, ki[15:8]});
        product_slip <= error_late[15] != error_late[14];
    end

    assign ki_scaled = ki_high + (ki_low >>> 8);

    always_ff @(posedge gated_clk) begin
        corr_p <= kp_high + (kp_low >>> 8);
        corr_i <= 20'(ki_scaled >>> 4);
        correction_slip <= product_slip;
    end

    // proportional and integral updates
    assign oldest = carried[ROWS - 1][filter_antenna];
    assign freq = oldest[31:12];

    always_ff @(posedge gated_clk) begin
        p_sum <= oldest[63:32] + 32'(corr_p);
        f_sum <= 21'(freq) + 21'(corr_i);
        ramp <= oldest[11:0];
        slip <= correction_slip;
    end

    // aiding sum, port register
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            aid_out_valid <= 1'b0;
        end else begin
            aid_out_valid <= error_valid && error_last;
        end
    end

    always_ff @(posedge clk) begin
        if (error_valid) begin
            aid_out_sum <= (error_first ? 18'd0 : aid_out_sum) + 18'(error);
        end
    end

    // common term port registers
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            aid_valid <= 1'b0;
            track_enabled <= 1'b0;
        end else begin
            aid_valid <= aid_in_valid;
            if (write_first) begin
                track_enabled <= aid_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (aid_in_valid) begin
            term <= aid_in_term;
        end
    end

    // final stage, unregistered into the loop-state write
    assign freq_sum = 22'(f_sum) + 22'(term);

    always_comb begin
        if (freq_sum > FREQ_MAX) begin
            freq_new = 20'(FREQ_MAX);
        end else if (freq_sum < FREQ_MIN) begin
            freq_new = 20'(FREQ_MIN);
        end else begin
            freq_new = 20'(freq_sum);
        end
    end

    assign phase_new = p_sum + {{8{freq_new[19]}}, freq_new, 4'b0000};
    assign state_write = write_slot && (write_first ? aid_valid : track_enabled);
    assign state_wdata = {phase_new[23:0], freq_new, ramp, phase_new[31:24]};

    // phase port registers
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            phase_valid <= 1'b0;
        end else begin
            phase_valid <= state_write;
        end
    end

    always_ff @(posedge clk) begin
        phase_slip <= slip;
        phase_value <= phase_new[23:8];
    end

endmodule
