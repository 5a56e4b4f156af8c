module sync_bit (
    input  logic clk,
    input  logic reset_n,
    input  logic in,
    output logic out
);

    logic first;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first <= 1'b0;
            out <= 1'b0;
        end else begin
            first <= in;
            out <= first;
        end
    end

endmodule
