module cordic_rotate #(
    parameter int STAGES = 12
) (
    input  logic               clk,
    input  logic signed [15:0] sample_i,
    input  logic signed [15:0] sample_q,
    input  logic [15:0]        angle,
    output logic signed [17:0] x_out,
    output logic signed [17:0] y_out
);

    localparam logic signed [15:0] ATAN [14] = '{
        16'sd8192, 16'sd4836, 16'sd2555, 16'sd1297, 16'sd651, 16'sd326, 16'sd163,
        16'sd81, 16'sd41, 16'sd20, 16'sd10, 16'sd5, 16'sd3, 16'sd1
    };

    logic signed [17:0] in_phase;
    logic signed [17:0] quadrature;
    logic [1:0]         quadrant;

    logic signed [17:0] x [STAGES + 1];
    logic signed [17:0] y [STAGES + 1];
    logic signed [15:0] z [STAGES];

    // pre-rotation by quarter turns
    assign in_phase = 18'(sample_i);
    assign quadrature = 18'(sample_q);
    assign quadrant = angle[15:14] + 2'(angle[13]);

    always_ff @(posedge clk) begin
        case (quadrant)
            2'd0: begin
                x[0] <= in_phase;
                y[0] <= quadrature;
            end
            2'd1: begin
                x[0] <= -quadrature;
                y[0] <= in_phase;
            end
            2'd2: begin
                x[0] <= -in_phase;
                y[0] <= -quadrature;
            end
            default: begin
                x[0] <= quadrature;
                y[0] <= -in_phase;
            end
        endcase
        z[0] <= 16'(signed'(angle[13:0]));
    end

    // rotation stages
    for (genvar i = 0; i < STAGES; i++) begin : stage
        always_ff @(posedge clk) begin
            if (!z[i][15]) begin
                x[i + 1] <= x[i] - (y[i] >>> i);
                y[i + 1] <= y[i] + (x[i] >>> i);
            end else begin
                x[i + 1] <= x[i] + (y[i] >>> i);
                y[i + 1] <= y[i] - (x[i] >>> i);
            end
        end

        if (i < STAGES - 1) begin : residual
            always_ff @(posedge clk) begin
                if (!z[i][15]) begin
                    z[i + 1] <= z[i] - ATAN[i];
                end else begin
                    z[i + 1] <= z[i] + ATAN[i];
                end
            end
        end
    end

    assign x_out = x[STAGES];
    assign y_out = y[STAGES];

endmodule
