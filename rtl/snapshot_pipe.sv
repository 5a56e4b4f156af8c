module snapshot_pipe (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         test_mode,
    input  logic         in_valid,
    input  logic [255:0] in_data,
    output logic         out_valid,
    output logic [255:0] out_data
);

    logic [2:0]   valid;
    logic         first_clk;
    logic         second_clk;
    logic         third_clk;
    logic [255:0] first_data;
    logic [255:0] second_data;
    logic [255:0] third_data;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[1:0], in_valid};
        end
    end

    // each data stage is clocked only by a beat of the stage before
    clock_gate u_first_gate (
        .clk(clk),
        .enable(in_valid),
        .test_mode(test_mode),
        .gated_clk(first_clk)
    );

    clock_gate u_second_gate (
        .clk(clk),
        .enable(valid[0]),
        .test_mode(test_mode),
        .gated_clk(second_clk)
    );

    clock_gate u_third_gate (
        .clk(clk),
        .enable(valid[1]),
        .test_mode(test_mode),
        .gated_clk(third_clk)
    );

    always_ff @(posedge first_clk) begin
        first_data <= in_data;
    end

    always_ff @(posedge second_clk) begin
        second_data <= first_data;
    end

    always_ff @(posedge third_clk) begin
        third_data <= second_data;
    end

    assign out_valid = valid[2];
    assign out_data = third_data;

endmodule
