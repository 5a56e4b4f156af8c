diff -ruN a/tb/host_access_cases.svh c/tb/host_access_cases.svh
--- a/tb/host_access_cases.svh
+++ c/tb/host_access_cases.svh
@@ -0,0 +1,529 @@
+    // table accesses against the window schedule, and a host reset over a held address phase
+
+    // Clk cycles from a start to the first report word of track 0 and to the end of its window, as the RTL
+    // has them. The ports do not show a start, so the stream places each window from its first report. These
+    // figures only pace the samples, and every outcome is judged on the ports.
+    localparam int REPORT_LEAD = 58;
+    localparam int WINDOW_CYCLES = 564;
+    localparam int BANK_HELD = 520;
+    localparam int HELD_TAIL = 12;
+    // one table access in a partition takes at most 6 cycles, and the engine adds its own two
+    localparam int ACCESS_CYCLES = 8;
+    localparam int READ_LIMIT = 800;
+    localparam logic [63:0] ORDER_TRACKS = (64'd1 << 0) | (64'd1 << 13) | (64'd1 << 38) | (64'd1 << 63);
+
+    localparam int ORDER_NONE = 0;
+    localparam int ORDER_READ = 1;
+    localparam int ORDER_WRITE = 2;
+    localparam int ORDER_READ_WRITE = 3;
+    localparam int ORDER_TWO_WRITES = 4;
+    localparam int ORDER_LOOP_READ = 5;
+
+    // report edges seen at the port, one entry per symbol
+    bit watching_reports = 0;
+    longint first_report_edges[$];
+    longint last_report_edges[$];
+    logic [17:0] first_report_count = '1;
+    int report_track = 0;
+    int spacing_alone = -1;
+    int order_failed = 0;
+
+    task automatic watch_reports();
+        while (watching_reports) begin
+            @(posedge clk);
+            if (report_valid && report_ready) begin
+                if (report_data[63:62] == 2'd0) begin
+                    report_track = report_data[61:56];
+                    if (report_data[53:36] != first_report_count) begin
+                        first_report_count = report_data[53:36];
+                        first_report_edges.push_back(cycle);
+                    end
+                end
+                if (report_data[63:62] == 2'd3 && report_track == TRACKS - 1) last_report_edges.push_back(cycle);
+            end
+        end
+    endtask
+
+    // waits for the first report of the symbol with this index
+    task automatic wait_first_report(int index, string label);
+        for (int k = 0; k < 1500 && first_report_edges.size() <= index; k++) clk_tick();
+        if (first_report_edges.size() <= index) fail($sformatf("%s: no report of symbol %0d", label, index));
+    endtask
+
+    // a start that the bench makes itself, for a symbol sent with SEND_MANUAL
+    function automatic void model_start(symbol_samples samples);
+        worlds_start(samples);
+        last_start_samples = samples;
+        last_start_edge = cycle;
+        starts_seen++;
+    endfunction
+
+    function automatic string order_name(int kind);
+        case (kind)
+            ORDER_NONE: return "no access";
+            ORDER_READ: return "CALIBRATION read";
+            ORDER_WRITE: return "LOOP_STATE write";
+            ORDER_READ_WRITE: return "CALIBRATION read, then LOOP_STATE write";
+            ORDER_LOOP_READ: return "LOOP_STATE read";
+            default: return "LOOP_STATE write, then CALIBRATION write";
+        endcase
+    endfunction
+
+    // the loop-state word after symbol B, read back and adopted
+    task automatic judge_loop_word(int track, int antenna, logic [63:0] written, string label);
+        logic [31:0] low;
+        logic [31:0] high;
+        logic [63:0] expected;
+        bit error;
+        bit aborted;
+        expected = worlds[0].loop_state[track][antenna];
+        ahb_transfer(1'b0, loop_state_address(track, antenna, 0), '0, 3'd2, low, error, aborted);
+        if (!error && !aborted) ahb_transfer(1'b0, loop_state_address(track, antenna, 1), '0, 3'd2, high, error, aborted);
+        if (error || aborted) begin
+            fail($sformatf("%s: loop-state read failed", label));
+            return;
+        end
+        if ({high, low} !== expected && {high, low} === written)
+            fail($sformatf("%s: LOOP_STATE (%0d, %0d) still holds the written word %h, so the write was made after symbol B's window and B's update of it was lost (expected %h)",
+                           label, track, antenna, written, expected));
+        else if ({high, low} !== expected)
+            fail($sformatf("%s: LOOP_STATE (%0d, %0d) reads %h, expected %h", label, track, antenna, {high, low}, expected));
+        foreach (worlds[w]) begin
+            worlds[w].loop_state[track][antenna] = {high, low};
+            worlds[w].read_hold = high;
+        end
+    endtask
+
+    // symbol A, then symbol B complete on all four ports before A's window ends, with host accesses offset
+    // clk cycles after A's completion
+    task automatic order_case(int kind, int offset);
+        symbol_samples first;
+        symbol_samples second;
+        timed_access_t read;
+        logic [63:0] word;
+        logic [15:0] read_address;
+        longint completed;
+        longint answered;
+        bit second_sent;
+        bit model_ready;
+        bit manual;
+        int track;
+        int antenna;
+        int index;
+        int spacing;
+        string label;
+        label = $sformatf("table_order %s at +%0d", order_name(kind), offset);
+        note(label);
+        first = make_samples();
+        second = make_samples();
+        track = ($urandom_range(1)) ? 13 : 38;
+        antenna = $urandom_range(15);
+        word = random_word();
+        read_address = calibration_address(9, $urandom_range(15));
+        index = first_report_edges.size();
+        second_sent = 0;
+        model_ready = 0;
+        answered = -1;
+        manual = kind == ORDER_WRITE || kind == ORDER_TWO_WRITES || kind == ORDER_LOOP_READ;
+        if (kind == ORDER_LOOP_READ) read_address = loop_state_address(track, antenna, 0);
+        send_together(first, 0);
+        completed = last_sample_edge[0];
+        fork
+            begin
+                send_together(second, 0, manual ? SEND_MANUAL : SEND_NORMAL);
+                second_sent = 1;
+            end
+            begin
+                while (cycle < completed + offset) clk_tick();
+                if (kind == ORDER_READ || kind == ORDER_READ_WRITE || kind == ORDER_LOOP_READ) begin
+                    timed_transfer(1'b0, read_address, '0, read);
+                    answered = cycle;
+                    if (read.error || read.aborted) fail($sformatf("%s: read answered ERROR", label));
+                    else check_read(read_address, read.data, (kind == ORDER_LOOP_READ) ? "LOOP_STATE" : "CALIBRATION");
+                end
+                if (kind == ORDER_WRITE || kind == ORDER_READ_WRITE || kind == ORDER_TWO_WRITES)
+                    write_loop_state(track, antenna, word);
+                model_ready = 1;
+                if (kind == ORDER_TWO_WRITES) begin
+                    while (!second_sent) clk_tick();
+                    host_write(calibration_address(3, $urandom_range(15)), $urandom);
+                end
+                if (kind == ORDER_LOOP_READ) begin
+                    while (manual) clk_tick();
+                    host_check(loop_state_address(track, antenna, 1));
+                end
+            end
+
+            // B enters the model after the accesses that must precede it, or at its first report where an
+            // access is late, so that a late access fails on its own check
+            if (manual) begin
+                while (!second_sent || !(model_ready || first_report_edges.size() > index + 1)) clk_tick();
+                model_start(second);
+                manual = 0;
+            end
+        join
+        wait_first_report(index + 1, label);
+        drain(750);
+
+        // B's start against A's, and the read against B's first report
+        if (first_report_edges.size() > index + 1) begin
+            spacing = int'(first_report_edges[index + 1] - first_report_edges[index]);
+            if (kind == ORDER_NONE) spacing_alone = spacing;
+            else if (spacing_alone < 0) fail("bench: no spacing measured without an access");
+            else if (spacing > spacing_alone + ACCESS_CYCLES)
+                fail($sformatf("%s: symbol B started %0d cycles after A, %0d without an access, more than one access went before it",
+                               label, spacing, spacing_alone));
+            if (answered >= 0 && answered > first_report_edges[index + 1])
+                fail($sformatf("%s: read answered at cycle %0d, after symbol B's first report at %0d, so it waited for B's window",
+                               label, answered, first_report_edges[index + 1]));
+            note($sformatf("%s: B started %0d cycles after A, completion to last report of B %0d cycles", label, spacing,
+                           last_report_edges.size() > 0 ? last_report_edges[$] - last_sample_edge[0] : -1));
+        end
+        if (answered >= 0) begin
+            if ((read.answered - read.address_phase) / clk_period > READ_LIMIT)
+                fail($sformatf("%s: read held the bus for %0d clk cycles, over %0d", label,
+                               int'((read.answered - read.address_phase) / clk_period), READ_LIMIT));
+            note($sformatf("%s: read answered after %0d clk cycles", label, int'((read.answered - read.address_phase) / clk_period)));
+        end
+        if (kind == ORDER_WRITE || kind == ORDER_READ_WRITE || kind == ORDER_TWO_WRITES) judge_loop_word(track, antenna, word, label);
+    endtask
+
+    // symbols sent back to back, each complete a little before the previous window ends, with a table read in
+    // the first window and table writes back to back after it
+    task automatic order_stream(int symbols);
+        timed_access_t read;
+        logic [15:0] read_address;
+        bit stream_sent;
+        int index;
+        int drops_before;
+        int writes;
+        int last_index;
+        longint completed[$];
+        index = first_report_edges.size();
+        last_index = last_report_edges.size();
+        drops_before = drops_seen;
+        stream_sent = 0;
+        writes = 0;
+        read_address = calibration_address(0, $urandom_range(15));
+        note($sformatf("table_order: %0d symbols, each complete before the previous window ends", symbols));
+        fork
+            begin
+                send_together(make_samples(), 0);
+                completed.push_back(last_sample_edge[0]);
+                for (int k = 1; k < symbols; k++) begin
+                    longint release_edge;
+                    int margin;
+                    symbol_samples samples;
+                    samples = make_samples();
+                    margin = $urandom_range(12, 40);
+                    if (k >= 2) while (cycle < first_report_edges[index + k - 2] - REPORT_LEAD + BANK_HELD) clk_tick();
+                    send_head(samples, SAMPLES - HELD_TAIL);
+                    wait_first_report(index + k - 1, "table_order stream");
+                    if (first_report_edges.size() <= index + k - 1) break;
+                    release_edge = first_report_edges[index + k - 1] - REPORT_LEAD + WINDOW_CYCLES - margin - HELD_TAIL;
+                    if (cycle > release_edge) fail($sformatf("bench: symbol %0d of the stream sent too late", k));
+                    while (cycle < release_edge) clk_tick();
+                    send_tail(samples, SAMPLES - HELD_TAIL);
+                    completed.push_back(last_sample_edge[0]);
+                end
+                stream_sent = 1;
+            end
+            begin
+                wait_first_report(index, "table_order stream");
+                clk_cycles($urandom_range(20, 300));
+                timed_transfer(1'b0, read_address, '0, read);
+                if (read.error || read.aborted) fail("table_order stream: read answered ERROR");
+                else check_read(read_address, read.data, "CALIBRATION");
+                if ((read.answered - read.address_phase) / clk_period > READ_LIMIT)
+                    fail($sformatf("table_order stream: CALIBRATION read in the first window held the bus for %0d clk cycles, over %0d",
+                                   int'((read.answered - read.address_phase) / clk_period), READ_LIMIT));
+                while (!stream_sent) begin
+                    if (writes % 2 == 0) write_loop_state((writes % 4 == 0) ? 13 : 38, $urandom_range(15), random_word());
+                    else host_write(calibration_address((writes % 4 == 1) ? 3 : 9, $urandom_range(15)), $urandom);
+                    writes++;
+                end
+            end
+        join
+        drain(900);
+
+        // every symbol started, none dropped, each start at most one access behind its window
+        if (drops_seen != drops_before) fail($sformatf("table_order stream: %0d symbols dropped", drops_seen - drops_before));
+        if (first_report_edges.size() != index + symbols)
+            fail($sformatf("table_order stream: %0d of %0d symbols reported", first_report_edges.size() - index, symbols));
+        for (int k = 1; k < symbols && index + k < first_report_edges.size(); k++) begin
+            int spacing;
+            spacing = int'(first_report_edges[index + k] - first_report_edges[index + k - 1]);
+            if (spacing > spacing_alone + ACCESS_CYCLES)
+                fail($sformatf("table_order stream: symbol %0d started %0d cycles after the one before, %0d without an access",
+                               k, spacing, spacing_alone));
+            if (k < completed.size() && last_index + k - 1 < last_report_edges.size()
+                && completed[k] >= last_report_edges[last_index + k - 1])
+                fail($sformatf("bench: stream symbol %0d completed at %0d, after the window before it ended", k, completed[k]));
+        end
+        host_check(ADDR_SYMBOL_DROPS);
+        note($sformatf("table_order stream: %0d table writes, read answered after %0d clk cycles", writes,
+                       int'((read.answered - read.address_phase) / clk_period)));
+    endtask
+
+    // all four ports together, up to sample count
+    task automatic send_head(symbol_samples samples, int count);
+        clk_tick();
+        for (int n = 0; n < count; n++) begin
+            for (int p = 0; p < PARTITIONS; p++) begin
+                sample_valid[p] = 1'b1;
+                sample_start[p] = (n == 0);
+                sample_i[p] = samples.word[p][n][31:16];
+                sample_q[p] = samples.word[p][n][15:0];
+            end
+            clk_tick();
+        end
+        foreach (sample_valid[p]) begin
+            sample_valid[p] = 1'b0;
+            sample_start[p] = 1'b0;
+        end
+    endtask
+
+    // the rest of the symbol, recorded as its completion
+    task automatic send_tail(symbol_samples samples, int first);
+        for (int n = first; n < SAMPLES; n++) begin
+            for (int p = 0; p < PARTITIONS; p++) begin
+                sample_valid[p] = 1'b1;
+                sample_start[p] = 1'b0;
+                sample_i[p] = samples.word[p][n][31:16];
+                sample_q[p] = samples.word[p][n][15:0];
+            end
+            if (n == SAMPLES - 1) begin
+                if (core_state(cycle) != 1) fail("bench: stream symbol completed in a core reset");
+                for (int p = 0; p < PARTITIONS; p++) begin
+                    completions.push_back('{p, cycle, samples});
+                    last_sample_edge[p] = cycle;
+                end
+            end
+            clk_tick();
+        end
+        foreach (sample_valid[p]) sample_valid[p] = 1'b0;
+        clk_tick();
+    endtask
+
+    task automatic test_table_order();
+        int offsets[$];
+        int kinds[$];
+        load_tracks(ORDER_TRACKS);
+        load_calibration(subbands_of(ORDER_TRACKS));
+        write_gains(16'h0800, 16'h0200, 12'h100);
+        write_enable(ORDER_TRACKS);
+        flush();
+        watching_reports = 1;
+        fork
+            watch_reports();
+        join_none
+
+        // single windows, the first without an access to give the undisturbed start spacing
+        kinds = '{ORDER_NONE, ORDER_READ, ORDER_WRITE, ORDER_READ, ORDER_WRITE, ORDER_READ, ORDER_WRITE,
+                  ORDER_READ_WRITE, ORDER_TWO_WRITES, ORDER_LOOP_READ, ORDER_LOOP_READ, ORDER_READ, ORDER_WRITE};
+        offsets = '{0, 10, 20, 200, 260, 380, 470, 250, 120, 150, 520, 538, 530};
+        foreach (kinds[k]) begin
+            int errors_before;
+            errors_before = errors;
+            order_case(kinds[k], offsets[k]);
+            if (errors != errors_before) begin
+                order_failed++;
+                note($sformatf("failed: table_order %s at +%0d", order_name(kinds[k]), offsets[k]));
+            end
+        end
+
+        order_stream(10);
+        check_counters();
+        watching_reports = 0;
+        note($sformatf("table_order: %0d of %0d window cases failed", order_failed, kinds.size()));
+    endtask
+
+
+    // host reset: a posted write with the next read queued and the address phase after it held, hresetn falling
+    // lead ns before the hclk edge that follows the request
+    localparam int PAYLOAD_CALIBRATION = 0;
+    localparam int PAYLOAD_LOOP_STATE = 1;
+    localparam int PAYLOAD_REGISTER = 2;
+    localparam int PAYLOAD_HELD_WRITE = 3;
+
+    int payload_failed = 0;
+
+    function automatic string payload_name(int variant);
+        case (variant)
+            PAYLOAD_CALIBRATION: return "CALIBRATION write, held CALIBRATION read";
+            PAYLOAD_LOOP_STATE: return "LOOP_STATE high half, held LOOP_KP read";
+            PAYLOAD_REGISTER: return "LOOP_KP write, held CALIBRATION read";
+            default: return "CALIBRATION write, held CALIBRATION write";
+        endcase
+    endfunction
+
+    task automatic payload_case(int variant, real lead, bit held);
+        logic [15:0] write_address;
+        logic [15:0] queued_address;
+        logic [15:0] held_address;
+        logic [31:0] value;
+        logic [31:0] held_value;
+        logic [31:0] old_value;
+        logic [31:0] old_held;
+        logic [63:0] old_word;
+        logic [63:0] new_word;
+        logic [31:0] data;
+        realtime request;
+        realtime fall;
+        real band;
+        bit ready;
+        bit response;
+        bit error;
+        bit aborted;
+        int outcome;
+        string label;
+        label = $sformatf("host_reset_payload %s, hresetn %.1f ns before the edge%s", payload_name(variant), lead,
+                          held ? "" : ", master IDLE at the edge");
+        value = $urandom;
+        held_value = $urandom;
+        new_word = random_word();
+        queued_address = calibration_address(0, 3);
+        held_address = calibration_address(0, 4);
+        case (variant)
+            PAYLOAD_LOOP_STATE: begin
+                write_address = loop_state_address(2, 5, 1);
+                held_address = ADDR_LOOP_KP;
+                value = new_word[63:32];
+                old_word = worlds[0].loop_state[2][5];
+                host_write(loop_state_address(2, 5, 0), new_word[31:0]);
+            end
+            PAYLOAD_REGISTER: begin
+                write_address = ADDR_LOOP_KP;
+                value = {16'd0, 16'($urandom)};
+            end
+            default: write_address = calibration_address(0, 1);
+        endcase
+        old_value = worlds[0].host_read(write_address, 1'b0);
+        old_held = worlds[0].host_read(held_address, 1'b0);
+
+        // write address phase, then its data phase with the read behind it
+        if ($realtime != hclk_aligned) hclk_tick();
+        ahb_sel = 1'b1;
+        ahb_trans = 2'b10;
+        ahb_size = 3'd2;
+        ahb_addr = write_address;
+        ahb_write = 1'b1;
+        @(posedge hclk);
+        ready = ahb_readyout;
+        #(SKEW);
+        if (!ready) fail($sformatf("bench: %s: write address phase not accepted", label));
+        ahb_wdata = value;
+        ahb_addr = queued_address;
+        ahb_write = 1'b0;
+        @(posedge hclk);
+        ready = ahb_readyout;
+        response = ahb_resp;
+        #(SKEW);
+        if (!ready || response) fail($sformatf("%s: write not answered OKAY at the end of its data phase", label));
+        ahb_addr = held_address;
+        ahb_write = variant == PAYLOAD_HELD_WRITE;
+        @(posedge hclk);
+        ready = ahb_readyout;
+        request = $realtime;
+        #(SKEW);
+        if (ready) fail($sformatf("bench: %s: read behind the write not queued", label));
+
+        // hresetn falls before the next edge, where the held address phase meets the slave in reset
+        fall = request + hclk_period - lead;
+        #(fall - $realtime);
+        hresetn = 1'b0;
+        host_reset_active = 1;
+        if (!held) ahb_idle();
+        foreach (worlds[w]) begin
+            worlds[w].write_hold = 'x;
+            worlds[w].read_hold = 'x;
+        end
+        @(posedge hclk);
+        #(SKEW);
+        ahb_idle();
+        if (variant == PAYLOAD_HELD_WRITE) ahb_wdata = held_value;
+        hclk_cycles(4);
+        hresetn = 1'b1;
+        host_reset_active = 0;
+        hclk_aligned = $realtime;
+        clk_cycles(20);
+        wait_status_clear(label);
+
+        // carried out if a clk edge comes between the request and the fall
+        band = 0.02 * clk_period;
+        outcome = 2;
+        if (clk_edge_after(request + band) < fall - band) outcome = 1;
+        else if (clk_edge_after(request - band) >= fall + band) outcome = 0;
+        if (variant == PAYLOAD_LOOP_STATE) begin
+            logic [63:0] choices[$];
+            logic [31:0] low;
+            logic [31:0] high;
+            ahb_transfer(1'b0, loop_state_address(2, 5, 0), '0, 3'd2, low, error, aborted);
+            if (!error && !aborted) ahb_transfer(1'b0, loop_state_address(2, 5, 1), '0, 3'd2, high, error, aborted);
+            if (error || aborted) fail($sformatf("%s: loop-state read failed", label));
+            else if (outcome == 1 && {high, low} !== new_word)
+                fail($sformatf("%s: the write answered OKAY was lost, LOOP_STATE (2, 5) reads %h, written %h", label,
+                               {high, low}, new_word));
+            else if (outcome == 0 && {high, low} !== old_word)
+                fail($sformatf("%s: the write was carried out after the clk side saw hresetn fall", label));
+            else if ({high, low} !== new_word && {high, low} !== old_word)
+                fail($sformatf("%s: LOOP_STATE (2, 5) reads %h, neither %h nor %h", label, {high, low}, old_word, new_word));
+            foreach (worlds[w]) begin
+                worlds[w].loop_state[2][5] = {high, low};
+                worlds[w].read_hold = high;
+            end
+        end else begin
+            ahb_transfer(1'b0, write_address, '0, 3'd2, data, error, aborted);
+            if (error || aborted) fail($sformatf("%s: read of 0x%04h failed", label, write_address));
+            else if (outcome == 1 && data !== value)
+                fail($sformatf("%s: the write answered OKAY was lost, 0x%04h reads %h, written %h", label,
+                               write_address, data, value));
+            else if (outcome == 0 && data !== old_value)
+                fail($sformatf("%s: the write was carried out after the clk side saw hresetn fall", label));
+            else if (data !== value && data !== old_value)
+                fail($sformatf("%s: 0x%04h reads %h, neither %h nor %h", label, write_address, data, old_value, value));
+            foreach (worlds[w]) worlds[w].host_write(write_address, data);
+        end
+
+        // the address phase held into the reset is never taken
+        ahb_transfer(1'b0, held_address, '0, 3'd2, data, error, aborted);
+        if (error || aborted) fail($sformatf("%s: read of 0x%04h failed", label, held_address));
+        else if (data !== old_held)
+            fail($sformatf("%s: 0x%04h reads %h after the reset, %h before, so the held address phase was taken",
+                           label, held_address, data, old_held));
+        host_check(queued_address);
+        wait_status_clear(label);
+        note($sformatf("%s: write %s", label, outcome == 1 ? "owed and carried out" : outcome == 0 ? "dropped" : "either"));
+    endtask
+
+    task automatic test_host_reset_payload();
+        real leads[6];
+        leads = '{0.3, 0.7, 1.1, 1.5, 1.9, 2.3};
+        load_tracks(64'd1 << 2);
+        load_calibration(16'h0001);
+        write_gains(16'h0800, 16'h0200, 12'h100);
+        write_enable(64'd1 << 2);
+        flush();
+        send_together(make_samples(), 0);
+        drain();
+
+        foreach (leads[k])
+            for (int variant = PAYLOAD_CALIBRATION; variant <= PAYLOAD_HELD_WRITE; variant++) begin
+                int errors_before;
+                if (variant == PAYLOAD_HELD_WRITE && k % 2 == 1) continue;
+                errors_before = errors;
+                payload_case(variant, leads[k], 1'b1);
+                if (errors != errors_before) begin
+                    payload_failed++;
+                    note($sformatf("failed: %s, hresetn %.1f ns before the edge", payload_name(variant), leads[k]));
+                end
+            end
+
+        // the same write with the master IDLE at the edge
+        payload_case(PAYLOAD_CALIBRATION, leads[0], 1'b0);
+        payload_case(PAYLOAD_CALIBRATION, leads[5], 1'b0);
+        send_together(make_samples(), 0);
+        drain();
+        check_counters();
+        note($sformatf("host_reset_payload: %0d held-phase cases failed", payload_failed));
+    endtask
diff -ruN a/tb/riverbed_tb.sv c/tb/riverbed_tb.sv
--- a/tb/riverbed_tb.sv
+++ c/tb/riverbed_tb.sv
@@ -1007,6 +1007,12 @@
     `include "riverbed_tests.svh"
     `include "reset_cases.svh"
 
+    // The host-access tests build only under this define, for the four-state simulator: in the one
+    // process that runs every test, they made the Verilator build over three times as long.
+`ifdef HOST_ACCESS_CASES
+    `include "host_access_cases.svh"
+`endif
+
     // watchdog
     initial begin
         longint limit_us;
@@ -1034,6 +1040,10 @@
             "reset_window": test_reset_window();
             "pickup": test_pickup();
             "reset_cases": test_reset_cases();
+`ifdef HOST_ACCESS_CASES
+            "table_order": test_table_order();
+            "host_reset_payload": test_host_reset_payload();
+`endif
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         clk_cycles(20);
