diff -ruN a/tb/host_access_cases.svh c/tb/host_access_cases.svh
--- a/tb/host_access_cases.svh
+++ c/tb/host_access_cases.svh
@@ -1,14 +1,19 @@
     // table accesses against the window schedule, and a host reset over a held address phase
 
     // Clk cycles from a start to the first report word of track 0 and to the end of its window, as the RTL
-    // has them. The ports do not show a start, so the stream places each window from its first report. These
-    // figures only pace the samples, and every outcome is judged on the ports.
+    // has them. The ports do not show a start, so the stream places each start from its first report, both to
+    // pace the samples and to order its writes in the model.
     localparam int REPORT_LEAD = 58;
     localparam int WINDOW_CYCLES = 564;
     localparam int BANK_HELD = 520;
     localparam int HELD_TAIL = 12;
     // one table access in a partition takes at most 6 cycles, and the engine adds its own two
     localparam int ACCESS_CYCLES = 8;
+    // engine done to the waiting access taken: three synchronizer crossings and the posting, about 265 ns
+    localparam int HANDOFF_CYCLES = 32;
+    // A write shown this close to a window's end or to the next start may go on either side of that start.
+    // Its request reaches the clk side up to two hclk and three clk cycles after its address phase.
+    localparam int EDGE_SLACK = 8;
     localparam int READ_LIMIT = 800;
     localparam logic [63:0] ORDER_TRACKS = (64'd1 << 0) | (64'd1 << 13) | (64'd1 << 38) | (64'd1 << 63);
 
@@ -104,13 +109,16 @@
         logic [15:0] read_address;
         longint completed;
         longint answered;
+        longint shown;
         bit second_sent;
         bit model_ready;
         bit manual;
         int track;
         int antenna;
         int index;
+        int last_index;
         int spacing;
+        int bound;
         string label;
         label = $sformatf("table_order %s at +%0d", order_name(kind), offset);
         note(label);
@@ -121,9 +129,11 @@
         word = random_word();
         read_address = calibration_address(9, $urandom_range(15));
         index = first_report_edges.size();
+        last_index = last_report_edges.size();
         second_sent = 0;
         model_ready = 0;
         answered = -1;
+        shown = -1;
         manual = kind == ORDER_WRITE || kind == ORDER_TWO_WRITES || kind == ORDER_LOOP_READ;
         if (kind == ORDER_LOOP_READ) read_address = loop_state_address(track, antenna, 0);
         send_together(first, 0);
@@ -143,11 +153,14 @@
                 end
                 if (kind == ORDER_WRITE || kind == ORDER_READ_WRITE || kind == ORDER_TWO_WRITES)
                     write_loop_state(track, antenna, word);
-                model_ready = 1;
+
+                // the CALIBRATION write waits behind the LOOP_STATE write, late in A's window
                 if (kind == ORDER_TWO_WRITES) begin
                     while (!second_sent) clk_tick();
+                    shown = cycle;
                     host_write(calibration_address(3, $urandom_range(15)), $urandom);
                 end
+                model_ready = 1;
                 if (kind == ORDER_LOOP_READ) begin
                     while (manual) clk_tick();
                     host_check(loop_state_address(track, antenna, 1));
@@ -168,11 +181,16 @@
         // B's start against A's, and the read against B's first report
         if (first_report_edges.size() > index + 1) begin
             spacing = int'(first_report_edges[index + 1] - first_report_edges[index]);
+            bound = spacing_alone + ACCESS_CYCLES;
+            if (kind == ORDER_TWO_WRITES) bound = spacing_alone + 2 * ACCESS_CYCLES + HANDOFF_CYCLES;
             if (kind == ORDER_NONE) spacing_alone = spacing;
             else if (spacing_alone < 0) fail("bench: no spacing measured without an access");
-            else if (spacing > spacing_alone + ACCESS_CYCLES)
-                fail($sformatf("%s: symbol B started %0d cycles after A, %0d without an access, more than one access went before it",
-                               label, spacing, spacing_alone));
+            else if (spacing > bound)
+                fail($sformatf("%s: symbol B started %0d cycles after A, %0d without an access, over %0d",
+                               label, spacing, spacing_alone, bound));
+            if (shown >= 0 && last_report_edges.size() > last_index && shown > last_report_edges[last_index] - EDGE_SLACK)
+                fail($sformatf("bench: %s: CALIBRATION write shown at +%0d, A's window ended at +%0d", label,
+                               shown - completed, last_report_edges[last_index] - completed));
             if (answered >= 0 && answered > first_report_edges[index + 1])
                 fail($sformatf("%s: read answered at cycle %0d, after symbol B's first report at %0d, so it waited for B's window",
                                label, answered, first_report_edges[index + 1]));
@@ -188,42 +206,79 @@
         if (kind == ORDER_WRITE || kind == ORDER_READ_WRITE || kind == ORDER_TWO_WRITES) judge_loop_word(track, antenna, word, label);
     endtask
 
+    // a table write of the stream and the clk edge of its address phase
+    typedef struct {
+        host_write_t write;
+        longint shown;
+    } shown_write_t;
+
+    shown_write_t stream_writes[$];
+
+    // The write is recorded before its address phase, so that the model can place it while it still waits
+    // behind another.
+    task automatic stream_write(logic [15:0] address, logic [31:0] data);
+        logic [31:0] unused;
+        bit error;
+        bit aborted;
+        if ($realtime != hclk_aligned) hclk_tick();
+        stream_writes.push_back('{'{address, data},
+                                  clk_edge_tick + longint'($ceil((hclk_edge_time + hclk_period - clk_edge_time) / clk_period))});
+        ahb_transfer(1'b1, address, data, 3'd2, unused, error, aborted);
+        if (error || aborted) fail($sformatf("table_order stream: write 0x%04h answered ERROR", address));
+    endtask
+
+    function automatic void model_write(host_write_t write);
+        worlds_write(write.address, write.data);
+        foreach (before_start[b]) before_start[b].host_write(write.address, write.data);
+    endfunction
+
+    function automatic bit crosses(logic [15:0] address);
+        return !(address >= ADDR_LOOP_STATE && !address[2]);
+    endfunction
+
     // symbols sent back to back, each complete a little before the previous window ends, with a table read in
     // the first window and table writes back to back after it
     task automatic order_stream(int symbols);
         timed_access_t read;
         logic [15:0] read_address;
+        symbol_samples sent[$];
         bit stream_sent;
         int index;
-        int drops_before;
         int writes;
         int last_index;
+        int ahead;
+        int either;
+        int after;
+        int differ;
+        int stream_tracks[2] = '{13, 38};
         longint completed[$];
         index = first_report_edges.size();
         last_index = last_report_edges.size();
-        drops_before = drops_seen;
         stream_sent = 0;
         writes = 0;
+        ahead = 0;
+        either = 0;
+        after = 0;
         read_address = calibration_address(0, $urandom_range(15));
         note($sformatf("table_order: %0d symbols, each complete before the previous window ends", symbols));
         fork
             begin
-                send_together(make_samples(), 0);
+                sent.push_back(make_samples());
+                send_together(sent[0], 0);
                 completed.push_back(last_sample_edge[0]);
                 for (int k = 1; k < symbols; k++) begin
                     longint release_edge;
                     int margin;
-                    symbol_samples samples;
-                    samples = make_samples();
+                    sent.push_back(make_samples());
                     margin = $urandom_range(12, 40);
                     if (k >= 2) while (cycle < first_report_edges[index + k - 2] - REPORT_LEAD + BANK_HELD) clk_tick();
-                    send_head(samples, SAMPLES - HELD_TAIL);
+                    send_head(sent[k], SAMPLES - HELD_TAIL);
                     wait_first_report(index + k - 1, "table_order stream");
                     if (first_report_edges.size() <= index + k - 1) break;
                     release_edge = first_report_edges[index + k - 1] - REPORT_LEAD + WINDOW_CYCLES - margin - HELD_TAIL;
                     if (cycle > release_edge) fail($sformatf("bench: symbol %0d of the stream sent too late", k));
                     while (cycle < release_edge) clk_tick();
-                    send_tail(samples, SAMPLES - HELD_TAIL);
+                    send_tail(sent[k], SAMPLES - HELD_TAIL);
                     completed.push_back(last_sample_edge[0]);
                 end
                 stream_sent = 1;
@@ -238,31 +293,104 @@
                     fail($sformatf("table_order stream: CALIBRATION read in the first window held the bus for %0d clk cycles, over %0d",
                                    int'((read.answered - read.address_phase) / clk_period), READ_LIMIT));
                 while (!stream_sent) begin
-                    if (writes % 2 == 0) write_loop_state((writes % 4 == 0) ? 13 : 38, $urandom_range(15), random_word());
-                    else host_write(calibration_address((writes % 4 == 1) ? 3 : 9, $urandom_range(15)), $urandom);
+                    if (writes % 2 == 0) begin
+                        logic [63:0] word;
+                        int track;
+                        int antenna;
+                        track = stream_tracks[(writes % 4 == 0) ? 0 : 1];
+                        antenna = $urandom_range(15);
+                        word = random_word();
+                        stream_write(loop_state_address(track, antenna, 0), word[31:0]);
+                        stream_write(loop_state_address(track, antenna, 1), word[63:32]);
+                    end else begin
+                        stream_write(calibration_address((writes % 4 == 1) ? 3 : 9, $urandom_range(15)), $urandom);
+                    end
                     writes++;
                 end
             end
+
+            // Each later symbol enters the model at its first report. A write shown inside the window before
+            // it goes ahead of its start, and one shown from that window's end to the start goes either side.
+            begin
+                wait_first_report(index, "table_order stream");
+                for (int k = 1; k < symbols; k++) begin
+                    longint start;
+                    longint window_end;
+                    wait_first_report(index + k, "table_order stream");
+                    if (first_report_edges.size() <= index + k || sent.size() <= k) break;
+                    start = first_report_edges[index + k] - REPORT_LEAD;
+                    window_end = start;
+                    if (last_report_edges.size() > last_index + k - 1) window_end = last_report_edges[last_index + k - 1];
+                    while (stream_writes.size() > 0 && stream_writes[0].shown <= start + EDGE_SLACK) begin
+                        if (stream_writes[0].shown < window_end - EDGE_SLACK) begin
+                            model_write(stream_writes[0].write);
+                            if (crosses(stream_writes[0].write.address)) ahead++;
+                        end else begin
+                            racy_writes.push_back(stream_writes[0].write);
+                            if (crosses(stream_writes[0].write.address)) either++;
+                        end
+                        void'(stream_writes.pop_front());
+                    end
+                    model_start(sent[k]);
+                end
+            end
         join
+        foreach (stream_writes[k]) begin
+            model_write(stream_writes[k].write);
+            if (crosses(stream_writes[k].write.address)) after++;
+        end
+        stream_writes.delete();
         drain(900);
 
-        // every symbol started, none dropped, each start at most one access behind its window
-        if (drops_seen != drops_before) fail($sformatf("table_order stream: %0d symbols dropped", drops_seen - drops_before));
+        // every symbol started and reported, each start at most two accesses and a hand-off behind its window
         if (first_report_edges.size() != index + symbols)
             fail($sformatf("table_order stream: %0d of %0d symbols reported", first_report_edges.size() - index, symbols));
         for (int k = 1; k < symbols && index + k < first_report_edges.size(); k++) begin
             int spacing;
             spacing = int'(first_report_edges[index + k] - first_report_edges[index + k - 1]);
-            if (spacing > spacing_alone + ACCESS_CYCLES)
-                fail($sformatf("table_order stream: symbol %0d started %0d cycles after the one before, %0d without an access",
-                               k, spacing, spacing_alone));
+            if (spacing > spacing_alone + 2 * ACCESS_CYCLES + HANDOFF_CYCLES)
+                fail($sformatf("table_order stream: symbol %0d started %0d cycles after the one before, %0d without an access, over %0d",
+                               k, spacing, spacing_alone, spacing_alone + 2 * ACCESS_CYCLES + HANDOFF_CYCLES));
             if (k < completed.size() && last_index + k - 1 < last_report_edges.size()
                 && completed[k] >= last_report_edges[last_index + k - 1])
                 fail($sformatf("bench: stream symbol %0d completed at %0d, after the window before it ended", k, completed[k]));
         end
+
+        // the model drops none of the stream
         host_check(ADDR_SYMBOL_DROPS);
-        note($sformatf("table_order stream: %0d table writes, read answered after %0d clk cycles", writes,
-                       int'((read.answered - read.address_phase) / clk_period)));
+
+        // A write carried out late leaves a word that no model state holds. The words of the stream's tracks
+        // are read back and adopted, so that the cases after the stream are judged on their own.
+        differ = 0;
+        foreach (stream_tracks[t]) begin
+            for (int g = 0; g < ANTENNAS; g++) begin
+                logic [31:0] low;
+                logic [31:0] high;
+                bit error;
+                bit aborted;
+                bit held;
+                ahb_transfer(1'b0, loop_state_address(stream_tracks[t], g, 0), '0, 3'd2, low, error, aborted);
+                if (!error && !aborted)
+                    ahb_transfer(1'b0, loop_state_address(stream_tracks[t], g, 1), '0, 3'd2, high, error, aborted);
+                if (error || aborted) begin
+                    fail($sformatf("table_order stream: LOOP_STATE (%0d, %0d) read failed", stream_tracks[t], g));
+                    continue;
+                end
+                held = 0;
+                foreach (worlds[w]) if (worlds[w].loop_state[stream_tracks[t]][g] === {high, low}) held = 1;
+                if (!held) differ++;
+                foreach (worlds[w]) begin
+                    worlds[w].loop_state[stream_tracks[t]][g] = {high, low};
+                    worlds[w].read_hold = high;
+                end
+            end
+        end
+        if (differ > 0)
+            fail($sformatf("table_order stream: %0d of %0d LOOP_STATE words of tracks 13 and 38 differ from the model after the stream",
+                           differ, stream_tracks.size() * ANTENNAS));
+        note($sformatf("table_order stream: %0d table writes, %0d ahead of the next start, %0d either side of it, %0d after the last start",
+                       writes, ahead, either, after));
+        note($sformatf("table_order stream: read answered after %0d clk cycles", int'((read.answered - read.address_phase) / clk_period)));
     endtask
 
     // all four ports together, up to sample count
@@ -283,7 +411,7 @@
         end
     endtask
 
-    // the rest of the symbol, recorded as its completion
+    // the rest of the symbol, which the stream enters into the model itself
     task automatic send_tail(symbol_samples samples, int first);
         for (int n = first; n < SAMPLES; n++) begin
             for (int p = 0; p < PARTITIONS; p++) begin
@@ -294,10 +422,7 @@
             end
             if (n == SAMPLES - 1) begin
                 if (core_state(cycle) != 1) fail("bench: stream symbol completed in a core reset");
-                for (int p = 0; p < PARTITIONS; p++) begin
-                    completions.push_back('{p, cycle, samples});
-                    last_sample_edge[p] = cycle;
-                end
+                foreach (last_sample_edge[p]) last_sample_edge[p] = cycle;
             end
             clk_tick();
         end
@@ -305,9 +430,206 @@
         clk_tick();
     endtask
 
+    // a CALIBRATION write with a table read in the next address phase, both shown in A's window while B
+    // completes before that window ends. Offsets count clk cycles from A's start to the end of the write's
+    // data phase
+    // the wait ends this many clk cycles early, as the write's data phase ends two hclk edges after it
+    localparam int PAIR_LEAD = 5;
+
+    int pair_failed = 0;
+
+    function automatic string pair_name(bit loop_read);
+        return loop_read ? "CALIBRATION write, then LOOP_STATE low-half read"
+                         : "CALIBRATION write, then CALIBRATION read";
+    endfunction
+
+    // The read's address phase is on the bus in the write's data phase. The write enters the model at its
+    // OKAY, because the read behind it may be answered after B has started
+    task automatic write_then_read(logic [15:0] write_address, logic [31:0] value, logic [15:0] read_address,
+                                   output timed_access_t write, output timed_access_t read);
+        bit ready;
+        int waits;
+        write = '{0.0, 0.0, 1'b0, 1'b0, '0};
+        read = '{0.0, 0.0, 1'b0, 1'b0, '0};
+        if ($realtime != hclk_aligned) hclk_tick();
+        ahb_sel = 1'b1;
+        ahb_trans = 2'b10;
+        ahb_size = 3'd2;
+        ahb_addr = write_address;
+        ahb_write = 1'b1;
+        do begin
+            @(posedge hclk);
+            ready = ahb_readyout;
+            #(SKEW);
+        end while (!ready);
+        write.address_phase = hclk_edge_time;
+
+        // write data phase, read address phase
+        ahb_wdata = value;
+        ahb_addr = read_address;
+        ahb_write = 1'b0;
+        waits = 0;
+        do begin
+            @(posedge hclk);
+            ready = ahb_readyout;
+            write.error = ahb_resp;
+            #(SKEW);
+            waits++;
+        end while (!ready && waits < 4000);
+        write.answered = hclk_edge_time;
+        read.address_phase = hclk_edge_time;
+        ahb_idle();
+        ahb_wdata = $urandom;
+        if (!ready) begin
+            fail($sformatf("AHB write to 0x%04h hangs", write_address));
+            write.aborted = 1;
+            read.aborted = 1;
+            hclk_aligned = $realtime;
+            return;
+        end
+        if (!write.error) begin
+            worlds_write(write_address, value);
+            foreach (before_start[b]) before_start[b].host_write(write_address, value);
+        end
+
+        // read data phase
+        waits = 0;
+        do begin
+            @(posedge hclk);
+            ready = ahb_readyout;
+            read.data = ahb_rdata;
+            read.error = ahb_resp;
+            #(SKEW);
+            waits++;
+        end while (!ready && waits < 4000);
+        read.answered = hclk_edge_time;
+        if (!ready) begin
+            fail($sformatf("AHB read of 0x%04h hangs", read_address));
+            read.aborted = 1;
+        end
+        hclk_aligned = $realtime;
+    endtask
+
+    task automatic pair_case(bit loop_read, int offset);
+        symbol_samples first;
+        symbol_samples second;
+        timed_access_t write;
+        timed_access_t read;
+        logic [15:0] write_address;
+        logic [15:0] read_address;
+        logic [31:0] value;
+        logic [31:0] data;
+        longint start;
+        longint answered;
+        longint second_done;
+        realtime start_time;
+        bit second_sent;
+        bit model_ready;
+        bit manual;
+        bit error;
+        bit aborted;
+        int track;
+        int antenna;
+        int index;
+        int last_index;
+        int spacing;
+        int posted;
+        int held;
+        string label;
+        label = $sformatf("table_order %s at S+%0d", pair_name(loop_read), offset);
+        note(label);
+        first = make_samples();
+        second = make_samples();
+        track = ($urandom_range(1)) ? 13 : 38;
+        antenna = $urandom_range(15);
+        write_address = calibration_address(track / 4, $urandom_range(15));
+        value = $urandom;
+        read_address = loop_read ? loop_state_address(track, antenna, 0) : write_address;
+        index = first_report_edges.size();
+        last_index = last_report_edges.size();
+        second_sent = 0;
+        model_ready = 0;
+        manual = 1;
+        answered = -1;
+        start = -1;
+        start_time = 0.0;
+        second_done = -1;
+        send_together(first, 0);
+        fork
+            begin
+                send_together(second, 0, SEND_MANUAL);
+                second_done = last_sample_edge[0];
+                second_sent = 1;
+            end
+            begin
+                wait_first_report(index, label);
+                start = (first_report_edges.size() > index) ? first_report_edges[index] - REPORT_LEAD : cycle;
+                start_time = clk_edge_time + (start - clk_edge_tick) * clk_period;
+                while (cycle < start + offset - PAIR_LEAD) clk_tick();
+                write_then_read(write_address, value, read_address, write, read);
+                answered = cycle;
+                if (read.error || read.aborted) fail($sformatf("%s: read answered ERROR", label));
+                else if (!loop_read && read.data !== value)
+                    fail($sformatf("%s: read of 0x%04h behind the write gave %h, written %h", label, read_address,
+                                   read.data, value));
+                else check_read(read_address, read.data, {label, loop_read ? ": LOOP_STATE" : ": CALIBRATION"});
+                model_ready = 1;
+                if (loop_read) begin
+                    while (manual) clk_tick();
+                    host_check(loop_state_address(track, antenna, 1));
+                end
+            end
+
+            // B enters the model after the read, or at its own first report where the read is late
+            begin
+                while (!second_sent || !(model_ready || first_report_edges.size() > index + 1)) clk_tick();
+                model_start(second);
+                manual = 0;
+            end
+        join
+        wait_first_report(index + 1, label);
+        drain(750);
+
+        // write answered at once, as the crossing held nothing
+        posted = int'((write.answered - start_time) / clk_period);
+        if (write.error) fail($sformatf("%s: write answered ERROR", label));
+        else if (write.answered > write.address_phase + hclk_period + 0.01)
+            fail($sformatf("%s: write waited %0d hclk cycles with no earlier access outstanding", label,
+                           int'((write.answered - write.address_phase) / hclk_period) - 1));
+
+        // bus hold of the read, and the read against B's start
+        held = int'((read.answered - read.address_phase) / clk_period);
+        if (!read.aborted && (read.answered - read.address_phase) / clk_period > READ_LIMIT)
+            fail($sformatf("%s: read posted at S+%0d held the bus for %0d clk cycles, answered at S+%0d, over %0d",
+                           label, posted, held, answered - start, READ_LIMIT));
+        if (first_report_edges.size() > index + 1) begin
+            spacing = int'(first_report_edges[index + 1] - first_report_edges[index]);
+            if (answered > first_report_edges[index + 1])
+                fail($sformatf("%s: read posted at S+%0d answered at S+%0d, after symbol B's first report at S+%0d, so it waited for B's window",
+                               label, posted, answered - start, first_report_edges[index + 1] - start));
+            if (spacing > spacing_alone + 2 * ACCESS_CYCLES + HANDOFF_CYCLES)
+                fail($sformatf("%s: symbol B started %0d cycles after A, %0d without an access, over %0d for the write, the read and their hand-off",
+                               label, spacing, spacing_alone, spacing_alone + 2 * ACCESS_CYCLES + HANDOFF_CYCLES));
+            if (last_report_edges.size() > last_index && second_done >= last_report_edges[last_index])
+                fail($sformatf("bench: %s: symbol B completed at S+%0d, after A's window ended at S+%0d", label,
+                               second_done - start, last_report_edges[last_index] - start));
+            note($sformatf("%s: write answered at S+%0d, read answered after %0d clk cycles at S+%0d, B started %0d cycles after A",
+                           label, posted, held, answered - start, spacing));
+        end
+
+        // the written word, as B found it
+        ahb_transfer(1'b0, write_address, '0, 3'd2, data, error, aborted);
+        if (error || aborted) fail($sformatf("%s: read of 0x%04h failed", label, write_address));
+        else if (data !== value)
+            fail($sformatf("%s: CALIBRATION word 0x%04h reads %h after symbol B, written %h", label, write_address,
+                           data, value));
+    endtask
+
     task automatic test_table_order();
         int offsets[$];
         int kinds[$];
+        int pair_offsets[$];
+        int errors_before;
         load_tracks(ORDER_TRACKS);
         load_calibration(subbands_of(ORDER_TRACKS));
         write_gains(16'h0800, 16'h0200, 12'h100);
@@ -323,7 +645,6 @@
                   ORDER_READ_WRITE, ORDER_TWO_WRITES, ORDER_LOOP_READ, ORDER_LOOP_READ, ORDER_READ, ORDER_WRITE};
         offsets = '{0, 10, 20, 200, 260, 380, 470, 250, 120, 150, 520, 538, 530};
         foreach (kinds[k]) begin
-            int errors_before;
             errors_before = errors;
             order_case(kinds[k], offsets[k]);
             if (errors != errors_before) begin
@@ -332,10 +653,25 @@
             end
         end
 
+        errors_before = errors;
         order_stream(10);
+        if (errors != errors_before) note("failed: table_order stream");
+
+        // write and read back to back in one window, the read kinds alternating
+        pair_offsets = '{108, 125, 160, 200, 245, 290, 335, 360, 400, 438};
+        foreach (pair_offsets[k]) begin
+            errors_before = errors;
+            pair_case(k % 2 == 1, pair_offsets[k]);
+            if (errors != errors_before) begin
+                pair_failed++;
+                note($sformatf("failed: table_order %s at S+%0d", pair_name(k % 2 == 1), pair_offsets[k]));
+            end
+        end
+
         check_counters();
         watching_reports = 0;
         note($sformatf("table_order: %0d of %0d window cases failed", order_failed, kinds.size()));
+        note($sformatf("table_order: %0d of %0d write-then-read cases failed", pair_failed, pair_offsets.size()));
     endtask
 
 
diff -ruN a/tb/riverbed_tb.sv c/tb/riverbed_tb.sv
--- a/tb/riverbed_tb.sv
+++ c/tb/riverbed_tb.sv
@@ -176,6 +176,10 @@
             before_start.push_back(worlds[w].clone());
             for (int split = 0; split <= racy_writes.size(); split++) begin
                 riverbed_state copy;
+                // no start reads the holding register, so a split just after a loop-state low half repeats the
+                // one before it
+                if (split > 0 && racy_writes[split - 1].address >= ADDR_LOOP_STATE && !racy_writes[split - 1].address[2])
+                    continue;
                 copy = worlds[w].clone();
                 for (int k = 0; k < split; k++) copy.host_write(racy_writes[k].address, racy_writes[k].data);
                 copy.start_symbol(samples);
