module track_sequencer #(
    parameter int DEROTATOR_STAGES = 10
) (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       seq_start,
    output logic       start,
    output logic       running,
    output logic       busy,
    output logic       state_read,
    output logic       state_write_slot,
    output logic       state_write_first,
    output logic [7:0] state_address,
    output logic       spectrum_request,
    output logic [8:0] spectrum_index,
    output logic       predict_load,
    output logic [1:0] predict_antenna,
    output logic [1:0] angle_antenna,
    output logic       angle_odd,
    output logic       correlate,
    output logic       align_hold,
    output logic       align_from_hold,
    output logic       error_valid,
    output logic       error_first,
    output logic       error_last,
    output logic [7:0] error_address,
    output logic       row_shift,
    output logic [1:0] filter_antenna
);

    localparam int DELAY = (DEROTATOR_STAGES > 12) ? 8 : 0;
    localparam int ERROR_FIRST = 37 + DELAY;
    localparam int ERROR_LAST = 544 + DELAY;
    localparam int WRITE_FIRST = 44 + DELAY;
    localparam int LAST = 551 + DELAY;
    localparam logic CORRELATE_PARITY = 1'((DEROTATOR_STAGES + 7) % 2);

    logic       read_slot;
    logic [9:0] cycle;
    logic [9:0] next;
    logic [2:0] predict_phase;
    logic [8:0] error_offset;
    logic [5:0] write_track;
    logic [7:0] read_address;
    logic [7:0] write_address;

    // start register
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            start <= 1'b0;
        end else begin
            start <= seq_start;
        end
    end

    // window counter, holding the number of the last edge
    always_comb begin
        if (start) begin
            next = 10'd1;
        end else if (cycle == '0 || cycle == 10'(LAST)) begin
            next = '0;
        end else begin
            next = cycle + 10'd1;
        end
    end

    assign predict_phase = next[2:0] - 3'd2;
    assign error_offset = 9'(next - 10'(ERROR_FIRST));
    assign write_track = 6'((next - 10'(WRITE_FIRST)) >> 3);
    assign read_address = {next[8:3], next[1:0]};
    assign write_address = {write_track, next[1:0]};

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            cycle <= '0;
            running <= 1'b0;
        end else begin
            cycle <= next;
            running <= next != '0;
        end
    end

    assign busy = start || running;

    // loop-state slots
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_slot <= 1'b0;
            state_write_slot <= 1'b0;
            state_write_first <= 1'b0;
            state_address <= '0;
        end else begin
            read_slot <= next != '0 && !next[2] && !next[9];
            state_write_slot <= next[2] && next >= 10'(WRITE_FIRST);
            state_write_first <= next[2:0] == 3'd4 && next >= 10'(WRITE_FIRST);
            state_address <= next[2] ? write_address : read_address;
        end
    end

    // the start register drives the first read itself, because no slot register can be loaded in time
    assign state_read = start || read_slot;

    // spectrum reads and errors
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            spectrum_request <= 1'b0;
            spectrum_index <= '0;
            error_valid <= 1'b0;
            error_first <= 1'b0;
            error_last <= 1'b0;
            error_address <= '0;
        end else begin
            spectrum_request <= next >= 10'd2 && next <= 10'd513;
            spectrum_index <= 9'(next - 10'd2);
            error_valid <= next >= 10'(ERROR_FIRST) && next <= 10'(ERROR_LAST) && !error_offset[2];
            error_first <= error_offset[2:0] == 3'd0;
            error_last <= error_offset[2:0] == 3'd3;
            error_address <= {error_offset[8:3], error_offset[1:0]};
        end
    end

    // datapath selects
    always_ff @(posedge clk) begin
        predict_load <= !predict_phase[2];
        predict_antenna <= predict_phase[1:0];
        angle_antenna <= next[2:1] - 2'd2;
        angle_odd <= next[0];
        correlate <= next[0] == CORRELATE_PARITY;
        align_hold <= next[2] && next[0];
        align_from_hold <= next[2:0] == 3'd7 || next[2:0] == 3'd0;
        row_shift <= next[2:0] == 3'd7;
        filter_antenna <= next[1:0] + 2'd1;
    end

endmodule
