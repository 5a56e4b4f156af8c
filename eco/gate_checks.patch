diff -ruN a/tb/gate_checks.sv b/tb/gate_checks.sv
--- a/tb/gate_checks.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/gate_checks.sv	2026-12-25 13:44:36.407191293 +0000
@@ -0,0 +1,213 @@
+module gate_partition #(
+    parameter string NAME = ""
+) (
+    input logic        clk,
+    input logic        reset_n,
+    input logic        address_clk,
+    input logic [8:0]  address_next [2],
+    input logic [8:0]  bank_address [2],
+    input logic        sample_clk,
+    input logic [15:0] sample_i,
+    input logic [15:0] sample_q,
+    input logic [15:0] in_phase,
+    input logic [15:0] quadrature,
+    input logic        data_clk,
+    input logic [31:0] write_data,
+    input logic        gain_clk,
+    input logic [15:0] cfg_kp,
+    input logic [15:0] cfg_ki,
+    input logic [15:0] kp,
+    input logic [15:0] ki,
+    input logic        window_clk,
+    input logic        start,
+    input logic        running,
+    input logic [8:0]  spectrum_index
+);
+    timeunit 1ns;
+    timeprecision 1ps;
+
+    bit armed = 0;
+    longint loads = 0;
+    longint gated = 0;
+    longint idle = 0;
+
+    // every value is taken at the falling edge, because the gated clocks of one rising edge run in
+    // an order of the simulator's choosing and the bench drives its ports just after the rising edge
+    logic [8:0] address_then [2];
+    logic [31:0] sample_then;
+    logic [31:0] data_then;
+    logic [31:0] gain_then;
+    bit address_same = 0;
+    bit sample_same = 0;
+    bit data_same = 0;
+    bit gain_same = 0;
+    bit window_idle = 0;
+
+    function automatic void complain(string message);
+        riverbed_tb.fail($sformatf("gate check %s: %s", NAME, message));
+    endfunction
+
+    function automatic bit unchanged(logic [31:0] next, logic [31:0] held);
+        return armed && reset_n === 1'b1 && !$isunknown(next) && next === held;
+    endfunction
+
+    // each register group holds the next value of the previous edge
+    always @(negedge clk) begin
+        if (armed) begin
+            loads++;
+            for (int bank = 0; bank < 2; bank++)
+                if (bank_address[bank] !== address_then[bank])
+                    complain($sformatf("bank_address[%0d] is %h, its next value was %h", bank,
+                                       bank_address[bank], address_then[bank]));
+            if ({in_phase, quadrature} !== sample_then)
+                complain($sformatf("sample registers are %h, the port was %h", {in_phase, quadrature}, sample_then));
+            if (write_data !== data_then)
+                complain($sformatf("write_data is %h, its next value was %h", write_data, data_then));
+            if ({kp, ki} !== gain_then)
+                complain($sformatf("gains are %h, the ports were %h", {kp, ki}, gain_then));
+        end
+
+        address_then = address_next;
+        sample_then = {sample_i, sample_q};
+        data_then = {in_phase, quadrature};
+        gain_then = {cfg_kp, cfg_ki};
+        address_same = unchanged({address_next[0], address_next[1]}, {bank_address[0], bank_address[1]});
+        sample_same = unchanged({sample_i, sample_q}, {in_phase, quadrature});
+        data_same = unchanged({in_phase, quadrature}, write_data);
+        gain_same = unchanged({cfg_kp, cfg_ki}, {kp, ki});
+        window_idle = armed && start === 1'b0 && running === 1'b0 && spectrum_index === 9'd510;
+        if (reset_n === 1'b0) armed = 1;
+    end
+
+    // a "next value differs" gate stays shut while nothing differs
+    always @(posedge address_clk) if (address_same) complain("u_address_gate opened with no address changing");
+    always @(posedge sample_clk) if (sample_same) complain("u_sample_gate opened with the sample port unchanged");
+    always @(posedge data_clk) if (data_same) complain("u_data_gate opened with the write data unchanged");
+    always @(posedge gain_clk) if (gain_same) complain("u_gain_gate opened with the gain ports unchanged");
+
+    // the window clock stays low between windows
+    always @(posedge clk) if (window_idle) idle++;
+
+    always @(posedge window_clk) begin
+        if (armed) gated++;
+        if (window_idle) complain("window_clk rose with the sequencer idle");
+    end
+
+    function automatic void report();
+        $display("gate checks %s: %0d edges of gated registers, %0d window clock edges, %0d idle edges",
+                 NAME, loads, gated, idle);
+        if (loads == 0 || gated == 0 || idle == 0) complain("no edge of some check was seen");
+    endfunction
+
+endmodule
+
+module gate_checks;
+    timeunit 1ns;
+    timeprecision 1ps;
+
+    gate_partition #(.NAME("u_quad0")) quad0 (
+        .clk(riverbed_tb.clk),
+        .reset_n(riverbed_tb.dut.u_quad0.reset_n),
+        .address_clk(riverbed_tb.dut.u_quad0.u_spectrum.address_clk),
+        .address_next(riverbed_tb.dut.u_quad0.u_spectrum.address_next),
+        .bank_address(riverbed_tb.dut.u_quad0.u_spectrum.bank_address),
+        .sample_clk(riverbed_tb.dut.u_quad0.u_spectrum.sample_clk),
+        .sample_i(riverbed_tb.dut.u_quad0.u_spectrum.sample_i),
+        .sample_q(riverbed_tb.dut.u_quad0.u_spectrum.sample_q),
+        .in_phase(riverbed_tb.dut.u_quad0.u_spectrum.in_phase),
+        .quadrature(riverbed_tb.dut.u_quad0.u_spectrum.quadrature),
+        .data_clk(riverbed_tb.dut.u_quad0.u_spectrum.data_clk),
+        .write_data(riverbed_tb.dut.u_quad0.u_spectrum.write_data),
+        .gain_clk(riverbed_tb.dut.u_quad0.u_config.gain_clk),
+        .cfg_kp(riverbed_tb.dut.u_quad0.u_config.cfg_kp),
+        .cfg_ki(riverbed_tb.dut.u_quad0.u_config.cfg_ki),
+        .kp(riverbed_tb.dut.u_quad0.u_config.kp),
+        .ki(riverbed_tb.dut.u_quad0.u_config.ki),
+        .window_clk(riverbed_tb.dut.u_quad0.u_sequencer.window_clk),
+        .start(riverbed_tb.dut.u_quad0.u_sequencer.start),
+        .running(riverbed_tb.dut.u_quad0.u_sequencer.running),
+        .spectrum_index(riverbed_tb.dut.u_quad0.u_sequencer.spectrum_index)
+    );
+
+    gate_partition #(.NAME("u_quad1")) quad1 (
+        .clk(riverbed_tb.clk),
+        .reset_n(riverbed_tb.dut.u_quad1.reset_n),
+        .address_clk(riverbed_tb.dut.u_quad1.u_spectrum.address_clk),
+        .address_next(riverbed_tb.dut.u_quad1.u_spectrum.address_next),
+        .bank_address(riverbed_tb.dut.u_quad1.u_spectrum.bank_address),
+        .sample_clk(riverbed_tb.dut.u_quad1.u_spectrum.sample_clk),
+        .sample_i(riverbed_tb.dut.u_quad1.u_spectrum.sample_i),
+        .sample_q(riverbed_tb.dut.u_quad1.u_spectrum.sample_q),
+        .in_phase(riverbed_tb.dut.u_quad1.u_spectrum.in_phase),
+        .quadrature(riverbed_tb.dut.u_quad1.u_spectrum.quadrature),
+        .data_clk(riverbed_tb.dut.u_quad1.u_spectrum.data_clk),
+        .write_data(riverbed_tb.dut.u_quad1.u_spectrum.write_data),
+        .gain_clk(riverbed_tb.dut.u_quad1.u_config.gain_clk),
+        .cfg_kp(riverbed_tb.dut.u_quad1.u_config.cfg_kp),
+        .cfg_ki(riverbed_tb.dut.u_quad1.u_config.cfg_ki),
+        .kp(riverbed_tb.dut.u_quad1.u_config.kp),
+        .ki(riverbed_tb.dut.u_quad1.u_config.ki),
+        .window_clk(riverbed_tb.dut.u_quad1.u_sequencer.window_clk),
+        .start(riverbed_tb.dut.u_quad1.u_sequencer.start),
+        .running(riverbed_tb.dut.u_quad1.u_sequencer.running),
+        .spectrum_index(riverbed_tb.dut.u_quad1.u_sequencer.spectrum_index)
+    );
+
+    gate_partition #(.NAME("u_quad2")) quad2 (
+        .clk(riverbed_tb.clk),
+        .reset_n(riverbed_tb.dut.u_quad2.reset_n),
+        .address_clk(riverbed_tb.dut.u_quad2.u_spectrum.address_clk),
+        .address_next(riverbed_tb.dut.u_quad2.u_spectrum.address_next),
+        .bank_address(riverbed_tb.dut.u_quad2.u_spectrum.bank_address),
+        .sample_clk(riverbed_tb.dut.u_quad2.u_spectrum.sample_clk),
+        .sample_i(riverbed_tb.dut.u_quad2.u_spectrum.sample_i),
+        .sample_q(riverbed_tb.dut.u_quad2.u_spectrum.sample_q),
+        .in_phase(riverbed_tb.dut.u_quad2.u_spectrum.in_phase),
+        .quadrature(riverbed_tb.dut.u_quad2.u_spectrum.quadrature),
+        .data_clk(riverbed_tb.dut.u_quad2.u_spectrum.data_clk),
+        .write_data(riverbed_tb.dut.u_quad2.u_spectrum.write_data),
+        .gain_clk(riverbed_tb.dut.u_quad2.u_config.gain_clk),
+        .cfg_kp(riverbed_tb.dut.u_quad2.u_config.cfg_kp),
+        .cfg_ki(riverbed_tb.dut.u_quad2.u_config.cfg_ki),
+        .kp(riverbed_tb.dut.u_quad2.u_config.kp),
+        .ki(riverbed_tb.dut.u_quad2.u_config.ki),
+        .window_clk(riverbed_tb.dut.u_quad2.u_sequencer.window_clk),
+        .start(riverbed_tb.dut.u_quad2.u_sequencer.start),
+        .running(riverbed_tb.dut.u_quad2.u_sequencer.running),
+        .spectrum_index(riverbed_tb.dut.u_quad2.u_sequencer.spectrum_index)
+    );
+
+    gate_partition #(.NAME("u_quad3")) quad3 (
+        .clk(riverbed_tb.clk),
+        .reset_n(riverbed_tb.dut.u_quad3.reset_n),
+        .address_clk(riverbed_tb.dut.u_quad3.u_spectrum.address_clk),
+        .address_next(riverbed_tb.dut.u_quad3.u_spectrum.address_next),
+        .bank_address(riverbed_tb.dut.u_quad3.u_spectrum.bank_address),
+        .sample_clk(riverbed_tb.dut.u_quad3.u_spectrum.sample_clk),
+        .sample_i(riverbed_tb.dut.u_quad3.u_spectrum.sample_i),
+        .sample_q(riverbed_tb.dut.u_quad3.u_spectrum.sample_q),
+        .in_phase(riverbed_tb.dut.u_quad3.u_spectrum.in_phase),
+        .quadrature(riverbed_tb.dut.u_quad3.u_spectrum.quadrature),
+        .data_clk(riverbed_tb.dut.u_quad3.u_spectrum.data_clk),
+        .write_data(riverbed_tb.dut.u_quad3.u_spectrum.write_data),
+        .gain_clk(riverbed_tb.dut.u_quad3.u_config.gain_clk),
+        .cfg_kp(riverbed_tb.dut.u_quad3.u_config.cfg_kp),
+        .cfg_ki(riverbed_tb.dut.u_quad3.u_config.cfg_ki),
+        .kp(riverbed_tb.dut.u_quad3.u_config.kp),
+        .ki(riverbed_tb.dut.u_quad3.u_config.ki),
+        .window_clk(riverbed_tb.dut.u_quad3.u_sequencer.window_clk),
+        .start(riverbed_tb.dut.u_quad3.u_sequencer.start),
+        .running(riverbed_tb.dut.u_quad3.u_sequencer.running),
+        .spectrum_index(riverbed_tb.dut.u_quad3.u_sequencer.spectrum_index)
+    );
+
+    function automatic void report();
+        quad0.report();
+        quad1.report();
+        quad2.report();
+        quad3.report();
+    endfunction
+
+endmodule
+
+bind riverbed_tb gate_checks gates ();
diff -ruN a/tb/riverbed_tb.sv b/tb/riverbed_tb.sv
--- a/tb/riverbed_tb.sv	2026-12-25 13:43:38.624559652 +0000
+++ b/tb/riverbed_tb.sv	2026-12-25 14:02:47.711277633 +0000
@@ -1037,6 +1037,9 @@
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         clk_cycles(20);
+`ifdef GATE_CHECKS
+        gates.report();
+`endif
         if (snap_beats == 0) fail("no snapshot beat seen");
         $display("%s: %0d reports, %0d starts, %0d drops, %0d snapshot beats, %0d to %0d model states", test_name,
                  reports_seen, starts_seen, drops_seen, snap_beats, most_worlds, worlds.size());
@@ -1063,3 +1066,9 @@
     initial trace_reads = $test$plusargs("trace_reads");
 
 endmodule
+
+
+// clock-gate checks, for runs on the RTL alone: they look into the partitions by name
+`ifdef GATE_CHECKS
+`include "gate_checks.sv"
+`endif
