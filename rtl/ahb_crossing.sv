module ahb_crossing (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        host_request,
    input  logic        host_write,
    input  logic [13:0] host_address,
    input  logic [63:0] host_data,
    output logic        host_free,
    output logic        host_done,
    output logic        core_busy_seen,
    input  logic        clk,
    input  logic        core_reset_n,
    input  logic        core_busy,
    input  logic        core_done,
    output logic        core_request,
    output logic        core_write,
    output logic [13:0] core_address,
    output logic [63:0] core_data
);

    typedef enum logic [1:0] {
        IDLE,
        BUSY,
        ACKNOWLEDGE
    } state_t;

    logic   request;
    logic   request_seen;
    logic   acknowledge;
    logic   acknowledge_seen;
    logic   host_reset;
    logic   host_reset_seen;
    state_t state;
    logic   abandoned;

    // reset states exchanged between the domains
    assign host_reset = !hresetn;

    sync_bit u_host_reset_sync (
        .clk(clk),
        .reset_n(1'b1),
        .in(host_reset),
        .out(host_reset_seen)
    );

    sync_bit u_core_busy_sync (
        .clk(hclk),
        .reset_n(1'b1),
        .in(core_busy),
        .out(core_busy_seen)
    );

    // hclk side raises a new request only when the acknowledge is seen low
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            request <= 1'b0;
        end else if (core_busy_seen) begin
            request <= 1'b0;
        end else if (host_request) begin
            request <= 1'b1;
        end else if (acknowledge_seen) begin
            request <= 1'b0;
        end
    end

    // payload keeps its value through an hclk reset
    always_ff @(posedge hclk) begin
        if (host_request) begin
            core_write <= host_write;
            core_address <= host_address;
            core_data <= host_data;
        end
    end

    assign host_free = !request && !acknowledge_seen;
    assign host_done = request && acknowledge_seen && !core_busy_seen;

    sync_bit u_request_sync (
        .clk(clk),
        .reset_n(core_reset_n),
        .in(request),
        .out(request_seen)
    );

    sync_bit u_acknowledge_sync (
        .clk(hclk),
        .reset_n(hresetn),
        .in(acknowledge),
        .out(acknowledge_seen)
    );

    // an access started before an hclk reset completes without an acknowledge, so it never answers a later request
    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            state <= IDLE;
            core_request <= 1'b0;
            acknowledge <= 1'b0;
            abandoned <= 1'b0;
        end else begin
            core_request <= 1'b0;
            case (state)
                IDLE: begin
                    if (request_seen && !host_reset_seen) begin
                        state <= BUSY;
                        core_request <= 1'b1;
                    end
                end
                BUSY: begin
                    if (core_done) begin
                        state <= (abandoned || host_reset_seen) ? IDLE : ACKNOWLEDGE;
                        acknowledge <= !abandoned && !host_reset_seen;
                        abandoned <= 1'b0;
                    end else if (host_reset_seen) begin
                        abandoned <= 1'b1;
                    end
                end
                ACKNOWLEDGE: begin
                    if (host_reset_seen || !request_seen) begin
                        state <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                    acknowledge <= 1'b0;
                end
            endcase
        end
    end

endmodule
