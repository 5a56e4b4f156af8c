module reset_pipe (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode,
    output logic       core_reset_n,
    output logic [3:0] quad_reset_n,
    output logic       core_busy
);

    logic       synced;
    logic       rst_pipe_common;
    logic       rst_pipe_top;
    logic       rst_pipe_top_final;
    logic [3:0] rst_pipe_quad;

    // no clear on the synchronizer, so assertion is synchronous as well
    sync_bit u_sync (
        .clk(clk),
        .reset_n(1'b1),
        .in(rst_n),
        .out(synced)
    );

    // three equal stages to every reset net
    always_ff @(posedge clk) begin
        rst_pipe_common <= synced;
        rst_pipe_top <= rst_pipe_common;
        rst_pipe_quad <= {4{rst_pipe_common}};
        rst_pipe_top_final <= rst_pipe_top;
    end

    // reset state for the hclk side
    always_ff @(posedge clk) begin
        core_busy <= !(synced && rst_pipe_common && rst_pipe_top && rst_pipe_top_final);
    end

    // shift mode takes the port directly
    assign core_reset_n = test_mode ? rst_n : rst_pipe_top_final;
    assign quad_reset_n = test_mode ? {4{rst_n}} : rst_pipe_quad;

endmodule
