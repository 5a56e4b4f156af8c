diff -ruN a/constraints/riverbed_cpc.func.sdc b/constraints/riverbed_cpc.func.sdc
--- a/constraints/riverbed_cpc.func.sdc
+++ b/constraints/riverbed_cpc.func.sdc
@@ -73,12 +73,13 @@
 set_false_path -hold -from [get_ports rst_n] -to $reset_sync
 
 # fabric to core crossing
-# request and host reset state enter two-stage synchronizers, and the payload registers hold
+# request, host reset state and the slave's hold on the next start enter two-stage
+# synchronizers, and the payload registers hold
 # still from one hclk edge before the request until the acknowledge, so each path is bounded
 # to less than a clk period and its hold check is dropped; the payload paths end only on the
 # engine registers that load in the idle state on the synchronized request, so that any other
 # clk register they reach is timed
-set request_sync [get_cells u_ahb_crossing.u_request_sync.first*]
+set request_sync [get_cells {u_ahb_crossing.u_request_sync.first* u_ahb_crossing.u_hold_sync.first*}]
 set request_payload [get_cells {u_ahb_crossing.core_write* u_ahb_crossing.core_address* u_ahb_crossing.core_data*}]
 set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
 set_false_path -hold -from [get_clocks hclk] -to $request_sync
@@ -97,10 +98,11 @@
 set_max_delay 12.0 -ignore_clock_latency -from [get_ports hresetn] -to $host_reset_sync
 set_false_path -hold -from [get_ports hresetn] -to $host_reset_sync
 # core to fabric crossing
-# acknowledge and core reset state enter two-stage synchronizers, and the read data register
+# acknowledge, window and core reset state enter two-stage synchronizers, and the read data register
 # holds still while the acknowledge crosses, so each path is bounded and its hold check is dropped;
 # the read data paths end only on the slave registers that load it once the acknowledge has crossed
-set fabric_syncs [get_cells {u_ahb_crossing.u_acknowledge_sync.first* u_ahb_crossing.u_core_busy_sync.first*}]
+set fabric_syncs [get_cells {u_ahb_crossing.u_acknowledge_sync.first* u_ahb_crossing.u_core_busy_sync.first*
+    u_ahb_crossing.u_window_sync.first*}]
 set read_payload [get_cells u_config_engine.read_data*]
 set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $fabric_syncs
 set_false_path -hold -from [get_clocks clk] -to $fabric_syncs
diff -ruN a/constraints/riverbed_cpc.shift.sdc b/constraints/riverbed_cpc.shift.sdc
--- a/constraints/riverbed_cpc.shift.sdc
+++ b/constraints/riverbed_cpc.shift.sdc
@@ -42,12 +42,13 @@
 set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_readyout ahb_resp ahb_rdata* scan_out[19]}]
 
 # fabric to core crossing
-# request and host reset state enter two-stage synchronizers, and the payload registers hold
+# request, host reset state and the slave's hold on the next start enter two-stage
+# synchronizers, and the payload registers hold
 # still from one hclk edge before the request until the acknowledge, so each path is bounded
 # to less than a clk period and its hold check is dropped; the payload paths end only on the
 # engine registers that load in the idle state on the synchronized request, so that any other
 # clk register they reach is timed
-set request_sync [get_cells u_ahb_crossing.u_request_sync.first*]
+set request_sync [get_cells {u_ahb_crossing.u_request_sync.first* u_ahb_crossing.u_hold_sync.first*}]
 set request_payload [get_cells {u_ahb_crossing.core_write* u_ahb_crossing.core_address* u_ahb_crossing.core_data*}]
 set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
 set_false_path -hold -from [get_clocks hclk] -to $request_sync
@@ -66,10 +67,11 @@
 set_max_delay 13.0 -ignore_clock_latency -from [get_ports hresetn] -to $host_reset_sync
 set_false_path -hold -from [get_ports hresetn] -to $host_reset_sync
 # core to fabric crossing
-# acknowledge and core reset state enter two-stage synchronizers, and the read data register
+# acknowledge, window and core reset state enter two-stage synchronizers, and the read data register
 # holds still while the acknowledge crosses, so each path is bounded and its hold check is dropped;
 # the read data paths end only on the slave registers that load it once the acknowledge has crossed
-set fabric_syncs [get_cells {u_ahb_crossing.u_acknowledge_sync.first* u_ahb_crossing.u_core_busy_sync.first*}]
+set fabric_syncs [get_cells {u_ahb_crossing.u_acknowledge_sync.first* u_ahb_crossing.u_core_busy_sync.first*
+    u_ahb_crossing.u_window_sync.first*}]
 set read_payload [get_cells u_config_engine.read_data*]
 set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $fabric_syncs
 set_false_path -hold -from [get_clocks clk] -to $fabric_syncs
diff -ruN a/rtl/ahb_crossing.sv b/rtl/ahb_crossing.sv
--- a/rtl/ahb_crossing.sv
+++ b/rtl/ahb_crossing.sv
@@ -8,6 +8,8 @@
     output logic        host_free,
     output logic        host_done,
     output logic        core_busy_seen,
+    input  logic        host_hold,
+    output logic        window_seen,
     input  logic        clk,
     input  logic        core_reset_n,
     input  logic        core_busy,
@@ -15,7 +17,9 @@
     output logic        core_request,
     output logic        core_write,
     output logic [13:0] core_address,
-    output logic [63:0] core_data
+    output logic [63:0] core_data,
+    input  logic        core_window,
+    output logic        core_hold
 );
 
     typedef enum logic [1:0] {
@@ -35,6 +39,7 @@
     logic   posting;
     logic   table_write;
     logic   [3:0] settle;
+    logic   hold_seen;
 
     // reset states exchanged between the domains
     assign host_reset = !hresetn;
@@ -104,6 +109,24 @@
         .out(acknowledge_seen)
     );
 
+    // window state for the slave, and its hold on the next start
+    sync_bit u_window_sync (
+        .clk(hclk),
+        .reset_n(hresetn),
+        .in(core_window),
+        .out(window_seen)
+    );
+
+    sync_bit u_hold_sync (
+        .clk(clk),
+        .reset_n(core_reset_n),
+        .in(host_hold),
+        .out(hold_seen)
+    );
+
+    // a request not yet taken by the engine holds the start as well
+    assign core_hold = hold_seen || (state == IDLE && request_seen) || core_request;
+
     // After a core reset the clk side waits 15 cycles before it starts a request, until the hclk side
     // has seen the core out of reset, so a table write held through the reset is taken a fixed time
     // after rst_n rises.
diff -ruN a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -17,10 +17,12 @@
     input  logic        host_done,
     input  logic        core_busy_seen,
     input  logic [63:0] host_rdata,
+    input  logic        window_seen,
     output logic        host_request,
     output logic        host_write,
     output logic [13:0] host_address,
-    output logic [63:0] host_data
+    output logic [63:0] host_data,
+    output logic        host_hold
 );
 
     localparam logic [31:0] IDENTIFICATION = 32'h52435043;
@@ -59,6 +61,11 @@
     logic [31:0] write_holding;
     logic [31:0] read_holding;
     logic        running;
+    logic        queued;
+    logic        held_over;
+    logic        marked;
+    logic [1:0]  hand_over;
+    logic [1:0]  hand_over_next;
 
     // address phase decode
     assign accept = ahb_sel && ahb_trans[1] && ahb_ready;
@@ -100,7 +107,8 @@
     // a write answered OKAY is always posted; the crossing drops a register write if the core resets
     assign post_now = state == WRITE_POST;
     assign read_now = accept && ahb_readyout && !error && !ahb_write && !is_local && !loop_high && read_free;
-    assign queued_now = (state == WRITE_WAIT || state == READ_QUEUED) && host_free && !core_busy_seen;
+    assign queued = state == WRITE_WAIT || state == READ_QUEUED;
+    assign queued_now = queued && host_free && !core_busy_seen;
 
     assign host_request = post_now || read_now || queued_now;
     assign host_write = state == WRITE_POST || state == WRITE_WAIT;
@@ -156,6 +164,25 @@
         end
     end
 
+    // A transfer queued behind another while a window is seen must reach the engine before the next
+    // start, so host_hold stays up from then until three hclk edges after its request is taken. That
+    // outlasts both synchronizers, and the crossing's pending request covers the rest. A queued
+    // transfer always leaves through another state, so held_over never passes to the next one.
+    assign marked = queued && (held_over || window_seen);
+    assign hand_over_next = marked && queued_now ? 2'd3 : hand_over != 2'd0 ? hand_over - 2'd1 : 2'd0;
+
+    always_ff @(posedge hclk or negedge hresetn) begin
+        if (!hresetn) begin
+            held_over <= 1'b0;
+            hand_over <= '0;
+            host_hold <= 1'b0;
+        end else begin
+            held_over <= marked;
+            hand_over <= hand_over_next;
+            host_hold <= marked || hand_over_next != 2'd0;
+        end
+    end
+
     assign ahb_readyout = state == IDLE || state == HOLD_WRITE || state == WRITE_POST || state == ERROR_LAST;
     assign ahb_resp = state == ERROR_FIRST || state == ERROR_LAST;
 
diff -ruN a/rtl/config_engine.sv b/rtl/config_engine.sv
--- a/rtl/config_engine.sv
+++ b/rtl/config_engine.sv
@@ -11,6 +11,7 @@
     input  logic             start,
     input  logic             start_now,
     input  logic             window,
+    input  logic             host_hold,
     output logic             table_busy,
     input  logic [17:0]      symbol_count,
     input  logic [15:0]      symbol_drops,
@@ -158,8 +159,9 @@
         end
     end
 
-    // a table access waits for the end of the window and holds the next start from its arrival, so
-    // an access that arrives during a window is carried out before the next symbol's start
+    // a table access waits for the end of the window and holds the next start from its arrival, as
+    // does an access that the crossing holds or that waits behind one, so an access that arrives
+    // during a window is carried out before the next symbol's start
     assign table_ack = table_loop_state ? cfg_ack[table_partition] : cal_done;
 
     always_ff @(posedge clk or negedge reset_n) begin
@@ -200,7 +202,7 @@
         end
     end
 
-    assign table_busy = state == WAITING || state == ACTIVE;
+    assign table_busy = state == WAITING || state == ACTIVE || host_hold;
 
     // access details, held until the next request
     always_ff @(posedge request_clk or negedge reset_n) begin
diff -ruN a/rtl/riverbed_cpc.sv b/rtl/riverbed_cpc.sv
--- a/rtl/riverbed_cpc.sv
+++ b/rtl/riverbed_cpc.sv
@@ -103,6 +103,9 @@
     logic             host_free;
     logic             host_done;
     logic             core_busy_seen;
+    logic             host_hold;
+    logic             window_seen;
+    logic             core_hold;
 
     // resets
     reset_pipe u_reset_pipe (
@@ -342,6 +345,7 @@
         .start(seq_start),
         .start_now(start_now),
         .window(window),
+        .host_hold(core_hold),
         .table_busy(table_busy),
         .symbol_count(symbol_count),
         .symbol_drops(symbol_drops),
@@ -377,6 +381,8 @@
         .host_free(host_free),
         .host_done(host_done),
         .core_busy_seen(core_busy_seen),
+        .host_hold(host_hold),
+        .window_seen(window_seen),
         .clk(clk),
         .core_reset_n(core_reset_n),
         .core_busy(core_busy),
@@ -384,7 +390,9 @@
         .core_request(core_request),
         .core_write(core_write),
         .core_address(core_address),
-        .core_data(core_data)
+        .core_data(core_data),
+        .core_window(window),
+        .core_hold(core_hold)
     );
 
     ahb_slave u_ahb_slave (
@@ -404,10 +412,12 @@
         .host_done(host_done),
         .core_busy_seen(core_busy_seen),
         .host_rdata(core_rdata),
+        .window_seen(window_seen),
         .host_request(host_request),
         .host_write(host_write),
         .host_address(host_address),
-        .host_data(host_data)
+        .host_data(host_data),
+        .host_hold(host_hold)
     );
 
     // snapshot bus
