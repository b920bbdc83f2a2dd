--- a/rtl/epp_config_ring.sv
+++ b/rtl/epp_config_ring.sv
@@ -40,6 +40,7 @@
 
   logic                    toggle_sync;
   logic                    ring_live;
+  logic [1:0]              live_history;
   logic                    toggle_seen;
   logic                    copy_pulse;
   logic                    accept;
@@ -109,7 +110,9 @@
     update_previous <= ring_update;
   end
 
-  // the toggle clears on the second edge of a ring reset, after chclk has seen the reset through its synchronizer
+  // the toggle clears on the second edge of a ring reset that sees the synchronized reset low, which is
+  // the edge that releases it when the pin pulse holds no rising edge; the chclk side then meets the
+  // cleared toggle and the released reset in the same chclk cycle or one apart, and copies neither
   always_ff @(posedge ring_clk) begin
     reset_previous_n <= ring_rst_n;
     if (!ring_rst_n && !reset_previous_n)
@@ -135,6 +138,15 @@
     toggle_seen <= toggle_sync;
   end
 
+  // the synchronized ring reset in the two previous chclk cycles: a toggle change counts as a request
+  // only once ring_live has been high in both, so that the toggle's clear at a ring reset, which can
+  // pass the synchronizer a cycle before, with or a cycle after the reset's release, is followed by
+  // toggle_seen without a copy; the ring port takes no transfer before the third ring_clk edge after
+  // the release, so no request is lost
+  always_ff @(posedge chclk) begin
+    live_history <= {live_history[0], ring_live};
+  end
+
   // copy decision
   assign accept = copy_pulse && !busy && !cfg_tag;
   assign reject = copy_pulse && (busy || cfg_tag);
@@ -146,7 +158,7 @@
       copy_enable_a <= '0;
       copy_enable_b <= '0;
     end else begin
-      copy_pulse <= ring_live && (toggle_sync != toggle_seen);
+      copy_pulse <= ring_live && (&live_history) && (toggle_sync != toggle_seen);
       copy_write <= accept;
       copy_enable_a <= {ENABLE_COPIES{accept && cfg_bank_sel}};
       copy_enable_b <= {ENABLE_COPIES{accept && !cfg_bank_sel}};
