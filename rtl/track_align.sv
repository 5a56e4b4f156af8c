module track_align #(
    parameter int PADDING = 0
) (
    input  logic               clk,
    input  logic               hold_load,
    input  logic               from_hold,
    input  logic signed [18:0] x_in,
    input  logic signed [18:0] y_in,
    output logic signed [18:0] x_out,
    output logic signed [18:0] y_out
);

    logic signed [18:0] x_padded;
    logic signed [18:0] y_padded;
    logic signed [18:0] x_hold;
    logic signed [18:0] y_hold;

    // padding for derotators shorter or longer than 12 stages
    if (PADDING > 0) begin : padding
        logic signed [18:0] x_delay [PADDING];
        logic signed [18:0] y_delay [PADDING];

        always_ff @(posedge clk) begin
            x_delay[0] <= x_in;
            y_delay[0] <= y_in;
            for (int i = 1; i < PADDING; i++) begin
                x_delay[i] <= x_delay[i - 1];
                y_delay[i] <= y_delay[i - 1];
            end
        end

        assign x_padded = x_delay[PADDING - 1];
        assign y_padded = y_delay[PADDING - 1];
    end else begin : direct
        assign x_padded = x_in;
        assign y_padded = y_in;
    end

    // antennas 0 and 1 wait in the hold register, 2 and 3 pass
    always_ff @(posedge clk) begin
        if (hold_load) begin
            x_hold <= x_padded;
            y_hold <= y_padded;
        end
        x_out <= from_hold ? x_hold : x_padded;
        y_out <= from_hold ? y_hold : y_padded;
    end

endmodule
