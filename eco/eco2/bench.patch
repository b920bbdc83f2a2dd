--- a/tb/epp_tb.sv
+++ b/tb/epp_tb.sv
@@ -20,6 +20,8 @@
   localparam int EVENT_RING_RESET = 3;
   localparam int EVENT_CHECK_STATUS = 4;
   localparam int EVENT_SHIFT_PROBE = 5;
+  localparam int EVENT_RING_RESET_PULSE = 6;
+  localparam int EVENT_RING_RESET_STOPPED = 7;
 
   // ports
   logic                   chclk = 1'b0;
@@ -134,7 +136,9 @@
     end
   end
 
-  // ring_clk, asynchronous to chclk
+  // ring_clk, asynchronous to chclk, held low at a rising edge while ring_clock_hold is set
+  bit ring_clock_hold = 1'b0;
+  bit ring_clock_stopped = 1'b0;
   initial begin
     #(RING_PHASE_NS);
     forever begin
@@ -142,6 +146,11 @@
       #(RING_PERIOD_NS / 2.0);
       ring_clk = 1'b0;
       #(RING_PERIOD_NS / 2.0);
+      if (ring_clock_hold) begin
+        ring_clock_stopped = 1'b1;
+        wait (!ring_clock_hold);
+        ring_clock_stopped = 1'b0;
+      end
     end
   end
 
@@ -313,7 +322,7 @@
         $display("ERROR event %0d at cycle %0d comes before event %0d", i, events[i][31:0], i - 1);
         ok = 1'b0;
       end
-      if (action < EVENT_SHIFT_CONFIG || action > EVENT_SHIFT_PROBE) begin
+      if (action < EVENT_SHIFT_CONFIG || action > EVENT_RING_RESET_STOPPED) begin
         $display("ERROR event %0d has unknown action %0d", i, action);
         ok = 1'b0;
       end
@@ -325,6 +334,15 @@
         $display("ERROR event %0d resets the ring for 0 cycles", i);
         ok = 1'b0;
       end
+      if (action == EVENT_RING_RESET_PULSE && (argument == 0 || argument > 1000.0 * (RING_PERIOD_NS - 2.0 * RING_DRIVE_NS)))
+      begin
+        $display("ERROR event %0d pulses ring_rst_n for %0d ps, which does not fit between two ring edges", i, argument);
+        ok = 1'b0;
+      end
+      if (action == EVENT_RING_RESET_STOPPED && argument == 0) begin
+        $display("ERROR event %0d stops ring_clk for 0 periods", i);
+        ok = 1'b0;
+      end
     end
     return ok;
   endfunction
@@ -347,7 +365,10 @@
   bit   ring_reset_seen = 1'b0;
   bit   ring_reset_at_last_edge = 1'b0;
   int   ring_quiet_edges = 0;
-  logic [2:0] ring_reset_edges = 3'b111;
+  bit   ring_reset_sampled = 1'b0;
+  bit   ring_reset_since_edge = 1'b0;
+  int   ring_released_edges = 2;
+  bit   ring_in_reset = 1'b0;
   logic [7:0] shadow [1024];
   bit   shadow_known = 1'b0;
   bit   dout_known = 1'b0;
@@ -389,19 +410,30 @@
       @(posedge ring_clk);
       ring_edges++;
       ring_reset_at_last_edge = !ring_rst_n;
-      if (ring_rst_n === 1'b1 && ring_shift === 1'b0)
+
+      // the reset synchronizer clears at once, so a pulse between two edges counts as low at
+      // the next edge, and it releases on the second edge with ring_rst_n high
+      ring_reset_sampled = ring_rst_n !== 1'b1 || ring_reset_since_edge;
+      ring_in_reset = ring_reset_sampled || ring_released_edges < 2;
+      if (ring_rst_n !== 1'b1)
+        ring_released_edges = 0;
+      else if (ring_reset_since_edge)
+        ring_released_edges = 1;
+      else if (ring_released_edges < 2)
+        ring_released_edges++;
+      ring_reset_since_edge = 1'b0;
+
+      if (!ring_reset_sampled && ring_shift === 1'b0)
         ring_quiet_edges++;
       else
         ring_quiet_edges = 0;
-      if (ring_rst_n == 1'b0) begin
+      if (ring_reset_sampled) begin
         ring_armed = 1'b1;
         ring_reset_seen = 1'b1;
       end
 
-      // shadow chain model: the chain takes a shift only when ring_rst_n was high at this edge
-      // and the two before, and clears while it is held in reset
-      ring_reset_edges = {ring_reset_edges[1:0], ring_rst_n};
-      if (ring_reset_edges != 3'b111) begin
+      // shadow chain model: the chain takes a shift only out of reset, and clears in it
+      if (ring_in_reset) begin
         for (int k = 0; k < cfg_bytes; k++)
           shadow[k] = 8'h00;
         shadow_known = 1'b1;
@@ -465,6 +497,36 @@
       ring_rst_n = 1'b1;
   endtask
 
+  always @(negedge ring_rst_n)
+    ring_reset_since_edge = 1'b1;
+
+  // low between two rising edges, from one drive delay after an edge
+  task automatic ring_reset_pulse(input int width_ps);
+    ring_resets_active++;
+    @(posedge ring_clk);
+    #(RING_DRIVE_NS);
+    ring_rst_n = 1'b0;
+    #(width_ps / 1000.0);
+    ring_resets_active--;
+    if (ring_resets_active == 0)
+      ring_rst_n = 1'b1;
+  endtask
+
+  // ring_clk stops low at its next rising edge, ring_rst_n falls and rises while it is stopped,
+  // and the clock restarts half a period after the release
+  task automatic ring_reset_stopped(input int ring_periods);
+    ring_resets_active++;
+    ring_clock_hold = 1'b1;
+    wait (ring_clock_stopped);
+    ring_rst_n = 1'b0;
+    #(ring_periods * RING_PERIOD_NS);
+    if (ring_resets_active == 1)
+      ring_rst_n = 1'b1;
+    #(RING_PERIOD_NS / 2.0);
+    ring_clock_hold = 1'b0;
+    ring_resets_active--;
+  endtask
+
   // chclk side state
   logic [255:0] wpn_data_delayed [2];
   logic [7:0]   wpn_side_delayed [2];
@@ -538,6 +600,16 @@
             ring_reset(argument);
           join_none
         end
+        EVENT_RING_RESET_PULSE: begin
+          fork
+            ring_reset_pulse(argument);
+          join_none
+        end
+        EVENT_RING_RESET_STOPPED: begin
+          fork
+            ring_reset_stopped(argument);
+          join_none
+        end
         EVENT_CHECK_STATUS:
           status_checks.push_back(next_event);
         default: ;
@@ -799,6 +871,8 @@
           EVENT_SHIFT_CONFIG: ring_event_ns += (cfg_bytes + 4) * RING_PERIOD_NS;
           EVENT_SHIFT_PROBE: ring_event_ns += (argument + 4) * RING_PERIOD_NS;
           EVENT_RING_RESET: ring_event_ns += (argument + 2) * RING_PERIOD_NS;
+          EVENT_RING_RESET_PULSE: ring_event_ns += 3 * RING_PERIOD_NS;
+          EVENT_RING_RESET_STOPPED: ring_event_ns += (argument + 3) * RING_PERIOD_NS;
           default: ring_event_ns += 5 * RING_PERIOD_NS;
         endcase
       end
