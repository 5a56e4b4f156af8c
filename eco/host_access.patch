diff -ruN a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -49,6 +49,7 @@
     logic        loop_low;
     logic        loop_high;
     logic        crossing_free;
+    logic        read_free;
     logic        post_now;
     logic        read_now;
     logic        queued_now;
@@ -57,6 +58,7 @@
     logic        pending_low;
     logic [31:0] write_holding;
     logic [31:0] read_holding;
+    logic        running;
 
     // address phase decode
     assign accept = ahb_sel && ahb_trans[1] && ahb_ready;
@@ -82,9 +84,22 @@
     // the crossing is taken at the end of a posted write's data phase
     assign crossing_free = host_free && state != WRITE_POST;
 
+    // A read raises its request in its address phase, so it is held off while hresetn is low and in
+    // the first cycle after, or the slave in reset would load the crossing's payload under a write
+    // that the clk side may be capturing. A read held off is queued instead.
+    always_ff @(posedge hclk or negedge hresetn) begin
+        if (!hresetn) begin
+            running <= 1'b0;
+        end else begin
+            running <= 1'b1;
+        end
+    end
+
+    assign read_free = crossing_free && running;
+
     // a write answered OKAY is always posted; the crossing drops a register write if the core resets
     assign post_now = state == WRITE_POST;
-    assign read_now = accept && ahb_readyout && !error && !ahb_write && !is_local && !loop_high && crossing_free;
+    assign read_now = accept && ahb_readyout && !error && !ahb_write && !is_local && !loop_high && read_free;
     assign queued_now = (state == WRITE_WAIT || state == READ_QUEUED) && host_free && !core_busy_seen;
 
     assign host_request = post_now || read_now || queued_now;
@@ -134,7 +149,7 @@
                     end else if (is_local || loop_high) begin
                         state <= IDLE;
                     end else begin
-                        state <= crossing_free ? READ_WAIT : READ_QUEUED;
+                        state <= read_free ? READ_WAIT : READ_QUEUED;
                     end
                 end
             endcase
diff -ruN a/rtl/config_engine.sv b/rtl/config_engine.sv
--- a/rtl/config_engine.sv
+++ b/rtl/config_engine.sv
@@ -158,7 +158,8 @@
         end
     end
 
-    // table accesses wait for the end of the window
+    // a table access waits for the end of the window and holds the next start from its arrival, so
+    // an access that arrives during a window is carried out before the next symbol's start
     assign table_ack = table_loop_state ? cfg_ack[table_partition] : cal_done;
 
     always_ff @(posedge clk or negedge reset_n) begin
@@ -199,7 +200,7 @@
         end
     end
 
-    assign table_busy = state == ACTIVE;
+    assign table_busy = state == WAITING || state == ACTIVE;
 
     // access details, held until the next request
     always_ff @(posedge request_clk or negedge reset_n) begin
