module phase_predictor (
    input  logic            clk,
    input  logic            gated_clk,
    input  logic [3:0]      seq_gap,
    input  logic            start,
    input  logic [63:0]     state_rdata,
    input  logic            predict_load,
    input  logic [1:0]      predict_antenna,
    input  logic [1:0]      angle_antenna,
    input  logic            angle_odd,
    output logic [63:0]     prefetch,
    output logic [3:0][63:0] predicted,
    output logic [15:0]     angle
);

    logic [3:0]         gap;
    logic [3:0]         gap_step;
    logic [31:0]        unwrapped;
    logic signed [19:0] freq;
    logic [11:0]        ramp;
    logic signed [23:0] advance;
    logic [31:0]        predicted_phase;
    logic [15:0]        selected_phase;
    logic [11:0]        selected_ramp;
    logic [11:0]        theta_high;
    logic [15:0]        theta;

    // gap port register and its shadow
    always_ff @(posedge clk) begin
        gap <= seq_gap;
        if (start) begin
            gap_step <= gap - 4'd1;
        end
    end

    // prefetch register
    always_ff @(posedge clk) begin
        prefetch <= state_rdata;
    end

    // predicted unwrapped phase
    assign unwrapped = {prefetch[7:0], prefetch[63:40]};
    assign freq = prefetch[39:20];
    assign ramp = prefetch[19:8];
    assign advance = $signed({1'b0, gap_step}) * freq;
    assign predicted_phase = unwrapped + {{4{advance[23]}}, advance, 4'b0000};

    always_ff @(posedge gated_clk) begin
        for (int antenna = 0; antenna < 4; antenna++) begin
            if (predict_load && predict_antenna == 2'(antenna)) begin
                predicted[antenna] <= {predicted_phase, freq, ramp};
            end
        end
    end

    // derotation angle, phi = -theta[23:8]
    assign selected_phase = predicted[angle_antenna][55:40];
    assign selected_ramp = predicted[angle_antenna][11:0];
    assign theta_high = angle_odd ? selected_phase[15:4] + selected_ramp : selected_phase[15:4];
    assign theta = {theta_high, selected_phase[3:0]};

    always_ff @(posedge gated_clk) begin
        angle <= -theta;
    end

endmodule
