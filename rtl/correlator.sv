module correlator (
    input  logic               clk,
    input  logic               correlate,
    input  logic signed [17:0] x_in,
    input  logic signed [17:0] y_in,
    output logic signed [18:0] x_sum,
    output logic signed [18:0] y_sum
);

    logic signed [17:0] x_previous;
    logic signed [17:0] y_previous;

    // subcarrier 2t waits for 2t + 1
    always_ff @(posedge clk) begin
        x_previous <= x_in;
        y_previous <= y_in;
        if (correlate) begin
            x_sum <= 19'(x_previous) + 19'(x_in);
            y_sum <= 19'(y_previous) + 19'(y_in);
        end
    end

endmodule
