module spectrum_buffer (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        sample_valid,
    input  logic        sample_start,
    input  logic [15:0] sample_i,
    input  logic [15:0] sample_q,
    input  logic        seq_drop,
    input  logic        start,
    input  logic        read_request,
    input  logic [8:0]  read_index,
    output logic        seq_full,
    output logic        seq_refused,
    output logic [31:0] sample_word
);

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] FILLING = 2'd1;
    localparam logic [1:0] FULL = 2'd2;
    localparam logic [1:0] BUSY = 2'd3;

    logic        valid;
    logic        first;
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    logic        drop;

    logic [1:0]  state [2];
    logic [1:0]  state_next [2];
    logic [8:0]  write_index;
    logic [8:0]  write_index_next;
    logic        refusing;
    logic        refusing_next;
    logic        read_bank;
    logic        complete;
    logic        completed;

    logic        filling_found;
    logic        filling_bank;
    logic        free_found;
    logic        free_bank;
    logic        pending_found;
    logic        pending_bank;
    logic        open;
    logic        restart;
    logic        append;
    logic        refuse;
    logic        write;
    logic        write_bank;
    logic [8:0]  write_address;
    logic [8:0]  read_address;
    logic        read_done;

    logic [1:0]  bank_read;
    logic [1:0]  bank_write;
    logic [8:0]  bank_address [2];
    logic [31:0] write_data;
    logic [31:0] read_data [2];
    logic [31:0] captured [2];

    // port registers
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid <= 1'b0;
            first <= 1'b0;
            drop <= 1'b0;
        end else begin
            valid <= sample_valid;
            first <= sample_start;
            drop <= seq_drop;
        end
    end

    always_ff @(posedge clk) begin
        in_phase <= sample_i;
        quadrature <= sample_q;
    end

    // bank search
    assign filling_found = state[0] == FILLING || state[1] == FILLING;
    assign filling_bank = state[1] == FILLING;
    assign free_found = state[0] == FREE || state[1] == FREE;
    assign free_bank = state[0] != FREE;
    assign pending_found = state[0] == FULL || state[1] == FULL;
    assign pending_bank = state[1] == FULL;

    // sample events
    assign open = valid && first && !filling_found && free_found;
    assign restart = valid && first && filling_found;
    assign append = valid && !first && filling_found;
    assign complete = append && write_index == 9'd511;
    assign write = open || restart || append;
    assign write_bank = filling_found ? filling_bank : free_bank;
    assign write_address = first ? 9'd0 : write_index;

    // a refused start refuses the rest of its symbol
    always_comb begin
        refusing_next = refusing;
        refuse = 1'b0;
        if (valid && first) begin
            refusing_next = !filling_found && !free_found;
            refuse = !filling_found && !free_found;
        end else if (valid && !filling_found) begin
            refuse = refusing;
        end
    end

    always_comb begin
        write_index_next = write_index;
        if (open || restart) begin
            write_index_next = 9'd1;
        end else if (append) begin
            write_index_next = write_index + 9'd1;
        end
    end

    // bank states
    assign read_done = read_request && read_index == 9'd511;

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            state_next[bank] = state[bank];
            if (state[bank] == BUSY && read_done) begin
                state_next[bank] = FREE;
            end else if (state[bank] == FULL && start) begin
                state_next[bank] = BUSY;
            end else if (state[bank] == FULL && (drop || complete)) begin
                state_next[bank] = FREE;
            end else if (open && free_bank == 1'(bank)) begin
                state_next[bank] = FILLING;
            end else if (complete && filling_bank == 1'(bank)) begin
                state_next[bank] = FULL;
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state[0] <= FREE;
            state[1] <= FREE;
            write_index <= '0;
            refusing <= 1'b0;
            read_bank <= 1'b0;
            seq_refused <= 1'b0;
        end else begin
            state[0] <= state_next[0];
            state[1] <= state_next[1];
            write_index <= write_index_next;
            refusing <= refusing_next;
            if (start && pending_found) begin
                read_bank <= pending_bank;
            end
            seq_refused <= refuse;
        end
    end

    // the full flag leaves with the last write into the bank
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            completed <= 1'b0;
            seq_full <= 1'b0;
        end else begin
            completed <= complete;
            seq_full <= completed;
        end
    end

    // bank access registers
    assign read_address = {read_index[2:1], read_index[8:3], read_index[0]};

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bank_read <= '0;
            bank_write <= '0;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                bank_read[bank] <= read_request && read_bank == 1'(bank);
                bank_write[bank] <= write && write_bank == 1'(bank);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (read_request && read_bank == 1'(bank)) begin
                bank_address[bank] <= read_address;
            end else begin
                bank_address[bank] <= write_address;
            end
        end
        write_data <= {in_phase, quadrature};
    end

    // banks and their read registers
    for (genvar bank = 0; bank < 2; bank++) begin : banks
        sram_512x32 u_bank (
            .clk(clk),
            .read(bank_read[bank]),
            .write(bank_write[bank]),
            .addr(bank_address[bank]),
            .wdata(write_data),
            .rdata(read_data[bank])
        );

        always_ff @(posedge clk) begin
            captured[bank] <= read_data[bank];
        end
    end

    assign sample_word = read_bank ? captured[1] : captured[0];

endmodule
