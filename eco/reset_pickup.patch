diff -ru a/tb/reset_cases.svh b/tb/reset_cases.svh
--- a/tb/reset_cases.svh
+++ b/tb/reset_cases.svh
@@ -3,9 +3,12 @@
     localparam int CASE_CORE_LOW = 16;
     localparam real CASE_BAND = 0.02;
 
-    // the interface reference's pickup of a held table write, in clk cycles after rst_n rises
-    int pickup_early = 30;
-    int pickup_late = 32;
+    // the interface reference's cut-off of a host reset over a held table write, in clk cycles after rst_n rises
+    int pickup_early = 28;
+    int pickup_late = 29;
+
+    // the clk side starts a held write at the 31st clk edge after rst_n rises and samples hresetn two edges earlier
+    localparam int CUTOFF_EDGE = 29;
 
     initial begin
         void'($value$plusargs("pickup_early=%d", pickup_early));
@@ -112,6 +115,94 @@
         adopt_register(address, choices, label);
     endtask
 
+    // as held_write, with rst_n rising a given fraction of a clk cycle after an edge
+    task automatic held_write_at(logic [15:0] address, logic [31:0] value, real rise_point, string label,
+                                 output realtime rise, output bit posted);
+        timed_access_t access;
+        open_window();
+        timed_transfer(1'b1, address, value, access);
+        posted = !access.error && !access.aborted;
+        if (!posted) fail($sformatf("%s: write in a window answered ERROR", label));
+        clk_cycles(24);
+        expect_status(2'b10, {label, ", before rst_n"});
+        clk_tick();
+        rst_n = 1'b0;
+        clk_cycles(CASE_CORE_LOW);
+        #(rise_point * clk_period - SKEW);
+        rst_n = 1'b1;
+        rise = $realtime;
+    endtask
+
+    // hresetn on each side of both ends of the cut-off. rst_n rising just after a clk edge puts the sampling edge
+    // near the latest cut-off, and rising just before one puts it near the earliest
+    task automatic pickup_edges();
+        real rise_points[2];
+        real edge_after[2];
+        rise_points = '{SKEW / clk_period, 0.9};
+        foreach (rise_points[r])
+            for (int k = 0; k < 4; k++) begin
+                logic [15:0] address;
+                logic [31:0] old_value;
+                logic [31:0] new_value;
+                logic [31:0] data;
+                realtime rise;
+                realtime cutoff;
+                realtime fall;
+                real offset;
+                bit posted;
+                bit error;
+                bit aborted;
+                bit carried;
+                bit expected;
+                string label;
+                label = $sformatf("pickup edge, rst_n %.2f cycles after a clk edge, case %0d", rise_points[r], k);
+                case_begin();
+                address = calibration_address(CASE_SUBBAND, 4 * r + k);
+                old_value = worlds[0].calibration[16 * CASE_SUBBAND + 4 * r + k];
+                new_value = old_value ^ (32'($urandom) | 32'h1);
+                held_write_at(address, new_value, rise_points[r], label, rise, posted);
+                cutoff = clk_edge_after(rise) + (CUTOFF_EDGE - 1) * clk_period;
+                edge_after[r] = cycles_since(rise, cutoff);
+                case (k)
+                    0: fall = cycles_after(rise, pickup_early - 1);
+                    1: fall = cutoff - 0.25 * clk_period;
+                    2: fall = cutoff + 0.25 * clk_period;
+                    default: fall = cycles_after(rise, pickup_late);
+                endcase
+                offset = cycles_since(rise, fall);
+                expected = fall > cutoff;
+                label = $sformatf("%s, hresetn %.2f cycles after rst_n rose", label, offset);
+                host_reset_at(fall);
+                wait_status_clear(label);
+                ahb_transfer(1'b0, address, '0, 3'd2, data, error, aborted);
+                if (error || aborted) begin
+                    fail($sformatf("%s: table read failed", label));
+                    continue;
+                end
+                if (data === new_value) carried = 1;
+                else if (data === old_value) carried = 0;
+                else begin
+                    fail($sformatf("%s: word reads 0x%08h, neither 0x%08h nor 0x%08h", label, data, old_value,
+                                   new_value));
+                    continue;
+                end
+                foreach (worlds[w]) worlds[w].host_write(address, data);
+                if (carried != expected)
+                    fail($sformatf("%s: %s, where hresetn fell %s clk edge %0d (%.2f cycles after rst_n rose)", label,
+                                   carried ? "carried out" : "dropped", expected ? "after" : "before", CUTOFF_EDGE,
+                                   edge_after[r]));
+                if (carried && offset < pickup_early - CASE_BAND)
+                    fail($sformatf("%s: carried out, where the interface drops it up to %0d cycles", label,
+                                   pickup_early));
+                if (!carried && offset > pickup_late + CASE_BAND)
+                    fail($sformatf("%s: dropped, where the interface carries it out from %0d cycles", label,
+                                   pickup_late));
+                case_end(label);
+            end
+        note($sformatf("pickup edges: clk edge %0d came %.2f and %.2f cycles after rst_n rose", CUTOFF_EDGE,
+                       edge_after[0], edge_after[1]));
+    endtask
+
     // pickup: STATUS bit 1 in every hclk cycle while a held write waits, then hresetn swept over the pickup
     task automatic test_pickup();
         status_sample_t samples[$];
@@ -235,6 +326,7 @@
         if (first_carried < pickup_early - CASE_BAND || first_carried > pickup_late + 0.25 + CASE_BAND)
             fail($sformatf("pickup: held write picked up at %.2f cycles after rst_n rose, interface gives %0d to %0d",
                            first_carried, pickup_early, pickup_late));
+        pickup_edges();
         check_counters();
         note($sformatf("pickup: %0d cases, %0d failed; a host reset drops the held write up to %.2f cycles after rst_n rises and not from %.2f; STATUS bit 1 reads 0 at most %.1f cycles after rst_n rises, %.1f after the request of a plain write",
                        case_count, case_failed, last_dropped, first_carried, clear_after, plain_tail));
