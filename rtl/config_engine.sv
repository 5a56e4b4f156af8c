module config_engine (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             request,
    input  logic             request_write,
    input  logic [13:0]      request_address,
    input  logic [63:0]      request_data,
    output logic             done,
    output logic [63:0]      read_data,
    input  logic             start,
    input  logic             start_now,
    input  logic             window,
    output logic             table_busy,
    input  logic [17:0]      symbol_count,
    input  logic [15:0]      symbol_drops,
    input  logic [15:0]      report_drops,
    input  logic [3:0][15:0] sample_refused,
    output logic [15:0]      kp_shadow,
    output logic [15:0]      ki_shadow,
    output logic [11:0]      aid_gain_shadow,
    output logic [63:0]      track_enable,
    output logic             cal_access,
    output logic             cal_write,
    output logic [7:0]       cal_address,
    output logic [31:0]      cal_wdata,
    input  logic             cal_done,
    input  logic [31:0]      cal_rdata,
    output logic [3:0]       cfg_req,
    output logic             cfg_write,
    output logic [7:0]       cfg_addr,
    output logic [63:0]      cfg_wdata,
    input  logic [3:0]       cfg_ack,
    input  logic [3:0][63:0] cfg_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        WAITING,
        ACTIVE
    } state_t;

    state_t      state;
    logic        is_loop_state;
    logic        is_calibration;
    logic        is_register;
    logic [31:0] register_value;
    logic [15:0] loop_kp;
    logic [15:0] loop_ki;
    logic [11:0] aid_gain;
    logic        table_loop_state;
    logic        table_write;
    logic [1:0]  table_partition;
    logic        table_ack;

    // address decode, in words
    assign is_loop_state = request_address[13:11] == 3'b001;
    assign is_calibration = request_address[13:8] == 6'b000100;
    assign is_register = !is_loop_state && !is_calibration;

    always_comb begin
        case (request_address)
            14'h004: register_value = {16'd0, loop_kp};
            14'h005: register_value = {16'd0, loop_ki};
            14'h006: register_value = {20'd0, aid_gain};
            14'h008: register_value = track_enable[31:0];
            14'h009: register_value = track_enable[63:32];
            14'h00c: register_value = {14'd0, symbol_count};
            14'h00d: register_value = {16'd0, symbol_drops};
            14'h00e: register_value = {16'd0, report_drops};
            14'h010: register_value = {16'd0, sample_refused[0]};
            14'h011: register_value = {16'd0, sample_refused[1]};
            14'h012: register_value = {16'd0, sample_refused[2]};
            14'h013: register_value = {16'd0, sample_refused[3]};
            default: register_value = '0;
        endcase
    end

    // register writes
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            loop_kp <= '0;
            loop_ki <= '0;
            aid_gain <= '0;
            track_enable <= '0;
        end else if (state == IDLE && request && request_write) begin
            case (request_address)
                14'h004: loop_kp <= request_data[15:0];
                14'h005: loop_ki <= request_data[15:0];
                14'h006: aid_gain <= request_data[11:0];
                14'h008: track_enable[31:0] <= request_data[31:0];
                14'h009: track_enable[63:32] <= request_data[31:0];
                default: ;
            endcase
        end
    end

    // shadows for the symbol being started
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            kp_shadow <= '0;
            ki_shadow <= '0;
            aid_gain_shadow <= '0;
        end else if (start) begin
            kp_shadow <= loop_kp;
            ki_shadow <= loop_ki;
            aid_gain_shadow <= aid_gain;
        end
    end

    // table accesses wait for the end of the window
    assign table_ack = table_loop_state ? cfg_ack[table_partition] : cal_done;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            done <= 1'b0;
            cfg_req <= '0;
            cal_access <= 1'b0;
        end else begin
            done <= 1'b0;
            cfg_req <= '0;
            cal_access <= 1'b0;
            case (state)
                IDLE: begin
                    if (request && is_register) begin
                        done <= 1'b1;
                    end else if (request) begin
                        state <= WAITING;
                    end
                end
                WAITING: begin
                    if (!window && !start_now) begin
                        state <= ACTIVE;
                        cfg_req[table_partition] <= table_loop_state;
                        cal_access <= !table_loop_state;
                    end
                end
                ACTIVE: begin
                    if (table_ack) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign table_busy = state == ACTIVE;

    // access details, held until the next request
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            table_loop_state <= 1'b0;
            table_write <= 1'b0;
            table_partition <= '0;
            cfg_addr <= '0;
            cal_address <= '0;
            cfg_wdata <= '0;
        end else if (state == IDLE && request) begin
            table_loop_state <= is_loop_state;
            table_write <= request_write;
            table_partition <= request_address[4:3];
            cfg_addr <= {request_address[10:5], request_address[2:1]};
            cal_address <= request_address[7:0];
            cfg_wdata <= request_data;
        end
    end

    assign cfg_write = table_write;
    assign cal_write = table_write;
    assign cal_wdata = cfg_wdata[31:0];

    // read data, held while the crossing acknowledges
    always_ff @(posedge clk) begin
        if (state == IDLE && request) begin
            read_data <= {32'd0, register_value};
        end else if (state == ACTIVE && table_ack) begin
            read_data <= table_loop_state ? cfg_rdata[table_partition] : {32'd0, cal_rdata};
        end
    end

endmodule
