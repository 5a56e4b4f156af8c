module quad_config (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [15:0] cfg_kp,
    input  logic [15:0] cfg_ki,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [63:0] cfg_wdata,
    input  logic        busy,
    input  logic [63:0] read_data,
    output logic [15:0] kp,
    output logic [15:0] ki,
    output logic        access_read,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [63:0] access_wdata,
    output logic        cfg_ack,
    output logic [63:0] cfg_rdata
);

    logic request;
    logic write;
    logic pending;
    logic waiting;
    logic accessed;
    logic returned;

    // port registers, request fields held until the next request
    always_ff @(posedge clk) begin
        kp <= cfg_kp;
        ki <= cfg_ki;
        if (cfg_req) begin
            write <= cfg_write;
            access_address <= cfg_addr;
            access_wdata <= cfg_wdata;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request <= 1'b0;
        end else begin
            request <= cfg_req;
        end
    end

    // a request that meets a window waits for its end
    assign waiting = request || pending;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pending <= 1'b0;
            access_read <= 1'b0;
            access_write <= 1'b0;
            accessed <= 1'b0;
            returned <= 1'b0;
            cfg_ack <= 1'b0;
        end else begin
            pending <= waiting && busy;
            access_read <= waiting && !busy && !write;
            access_write <= waiting && !busy && write;
            accessed <= access_read || access_write;
            returned <= accessed;
            cfg_ack <= returned;
        end
    end

    // read data from the prefetch register
    always_ff @(posedge clk) begin
        if (returned) begin
            cfg_rdata <= read_data;
        end
    end

endmodule
