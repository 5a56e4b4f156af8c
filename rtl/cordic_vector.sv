module cordic_vector (
    input  logic               clk,
    input  logic signed [18:0] x_in,
    input  logic signed [18:0] y_in,
    output logic signed [15:0] error
);

    localparam int STAGES = 12;
    localparam logic signed [15:0] ATAN [STAGES] = '{
        16'sd8192, 16'sd4836, 16'sd2555, 16'sd1297, 16'sd651, 16'sd326,
        16'sd163, 16'sd81, 16'sd41, 16'sd20, 16'sd10, 16'sd5
    };

    logic signed [20:0] x_wide;
    logic signed [20:0] y_wide;

    // the last two stages leave out what nothing reads
    logic signed [20:0] x [STAGES - 1];
    logic signed [20:0] y [STAGES];
    logic signed [15:0] z [STAGES + 1];

    // pre-rotation into the right half-plane
    assign x_wide = 21'(x_in);
    assign y_wide = 21'(y_in);

    always_ff @(posedge clk) begin
        if (x_in < 0) begin
            x[0] <= -x_wide;
            y[0] <= -y_wide;
            z[0] <= 16'sh8000;
        end else begin
            x[0] <= x_wide;
            y[0] <= y_wide;
            z[0] <= 16'sh0000;
        end
    end

    // vectoring stages
    for (genvar i = 0; i < STAGES; i++) begin : stage
        always_ff @(posedge clk) begin
            if (!y[i][20]) begin
                z[i + 1] <= z[i] + ATAN[i];
            end else begin
                z[i + 1] <= z[i] - ATAN[i];
            end
        end

        if (i < STAGES - 2) begin : magnitude
            always_ff @(posedge clk) begin
                if (!y[i][20]) begin
                    x[i + 1] <= x[i] + (y[i] >>> i);
                end else begin
                    x[i + 1] <= x[i] - (y[i] >>> i);
                end
            end
        end

        if (i < STAGES - 1) begin : remainder
            always_ff @(posedge clk) begin
                if (!y[i][20]) begin
                    y[i + 1] <= y[i] - (x[i] >>> i);
                end else begin
                    y[i + 1] <= y[i] + (x[i] >>> i);
                end
            end
        end
    end

    assign error = z[STAGES];

endmodule
