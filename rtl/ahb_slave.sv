module ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        ahb_sel,
    input  logic        ahb_write,
    input  logic        ahb_ready,
    input  logic [15:0] ahb_addr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0]  ahb_trans,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [2:0]  ahb_size,
    input  logic [31:0] ahb_wdata,
    output logic        ahb_readyout,
    output logic        ahb_resp,
    output logic [31:0] ahb_rdata,
    input  logic        host_free,
    input  logic        host_done,
    input  logic        core_busy_seen,
    input  logic [63:0] host_rdata,
    output logic        host_request,
    output logic        host_write,
    output logic [13:0] host_address,
    output logic [63:0] host_data
);

    localparam logic [31:0] IDENTIFICATION = 32'h52435043;

    typedef enum logic [2:0] {
        IDLE,
        HOLD_WRITE,
        WRITE_POST,
        WRITE_WAIT,
        READ_QUEUED,
        READ_WAIT,
        ERROR_FIRST,
        ERROR_LAST
    } state_t;

    state_t      state;
    logic        accept;
    logic        is_id;
    logic        is_status;
    logic        is_register;
    logic        is_read_only;
    logic        is_calibration;
    logic        is_loop_state;
    logic        is_local;
    logic        error;
    logic        loop_low;
    logic        loop_high;
    logic        crossing_free;
    logic        post_now;
    logic        read_now;
    logic        queued_now;
    logic [13:0] pending_address;
    logic        pending_high;
    logic        pending_low;
    logic [31:0] write_holding;
    logic [31:0] read_holding;

    // address phase decode
    assign accept = ahb_sel && ahb_trans[1] && ahb_ready;

    assign is_id = ahb_addr == 16'h0000;
    assign is_status = ahb_addr == 16'h0004;
    assign is_register = ahb_addr == 16'h0010 || ahb_addr == 16'h0014 || ahb_addr == 16'h0018
                      || ahb_addr == 16'h0020 || ahb_addr == 16'h0024;
    assign is_read_only = ahb_addr == 16'h0030 || ahb_addr == 16'h0034 || ahb_addr == 16'h0038
                       || ahb_addr[15:4] == 12'h004;
    assign is_calibration = ahb_addr[15:10] == 6'b000100;
    assign is_loop_state = ahb_addr[15:13] == 3'b001;
    assign is_local = is_id || is_status;
    assign loop_low = is_loop_state && !ahb_addr[2];
    assign loop_high = is_loop_state && ahb_addr[2];

    assign error = ahb_size != 3'd2
                || ahb_addr[1:0] != 2'd0
                || !(is_local || is_register || is_read_only || is_calibration || is_loop_state)
                || (ahb_write && (is_local || is_read_only))
                || (!is_local && core_busy_seen);

    // the crossing is taken at the end of a posted write's data phase
    assign crossing_free = host_free && state != WRITE_POST;

    assign post_now = state == WRITE_POST && !core_busy_seen;
    assign read_now = accept && ahb_readyout && !error && !ahb_write && !is_local && !loop_high && crossing_free;
    assign queued_now = (state == WRITE_WAIT || state == READ_QUEUED) && host_free && !core_busy_seen;

    assign host_request = post_now || read_now || queued_now;
    assign host_write = state == WRITE_POST || state == WRITE_WAIT;
    assign host_address = read_now ? ahb_addr[15:2] : pending_address;
    assign host_data = pending_high ? {ahb_wdata, write_holding} : {32'd0, ahb_wdata};

    // data phase
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state <= IDLE;
        end else begin
            case (state)
                WRITE_WAIT: begin
                    if (core_busy_seen) begin
                        state <= ERROR_FIRST;
                    end else if (host_free) begin
                        state <= IDLE;
                    end
                end
                READ_QUEUED: begin
                    if (core_busy_seen) begin
                        state <= ERROR_FIRST;
                    end else if (host_free) begin
                        state <= READ_WAIT;
                    end
                end
                READ_WAIT: begin
                    if (core_busy_seen) begin
                        state <= ERROR_FIRST;
                    end else if (host_done) begin
                        state <= IDLE;
                    end
                end
                ERROR_FIRST: begin
                    state <= ERROR_LAST;
                end
                default: begin
                    if (!accept) begin
                        state <= IDLE;
                    end else if (error) begin
                        state <= ERROR_FIRST;
                    end else if (ahb_write && loop_low) begin
                        state <= HOLD_WRITE;
                    end else if (ahb_write) begin
                        state <= crossing_free ? WRITE_POST : WRITE_WAIT;
                    end else if (is_local || loop_high) begin
                        state <= IDLE;
                    end else begin
                        state <= crossing_free ? READ_WAIT : READ_QUEUED;
                    end
                end
            endcase
        end
    end

    assign ahb_readyout = state == IDLE || state == HOLD_WRITE || state == WRITE_POST || state == ERROR_LAST;
    assign ahb_resp = state == ERROR_FIRST || state == ERROR_LAST;

    // transfer details for the data phase
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            pending_address <= '0;
            pending_high <= 1'b0;
            pending_low <= 1'b0;
        end else if (accept && ahb_readyout) begin
            pending_address <= ahb_addr[15:2];
            pending_high <= loop_high;
            pending_low <= loop_low;
        end
    end

    // read data and holding registers
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_rdata <= '0;
            write_holding <= '0;
            read_holding <= '0;
        end else begin
            if (state == HOLD_WRITE) begin
                write_holding <= ahb_wdata;
            end
            if (accept && ahb_readyout && !error && !ahb_write) begin
                if (is_id) begin
                    ahb_rdata <= IDENTIFICATION;
                end else if (is_status) begin
                    ahb_rdata <= {30'd0, !host_free, core_busy_seen};
                end else if (loop_high) begin
                    ahb_rdata <= read_holding;
                end
            end
            if (state == READ_WAIT && host_done) begin
                ahb_rdata <= host_rdata[31:0];
                if (pending_low) begin
                    read_holding <= host_rdata[63:32];
                end
            end
        end
    end

endmodule
