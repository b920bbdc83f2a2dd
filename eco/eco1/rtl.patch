--- a/rtl/epp.sv
+++ b/rtl/epp.sv
@@ -202,6 +202,7 @@
   logic [1:0]       res_bank;
   logic [1:0][31:0] res_r;
   logic [1:0][3:0]  res_hard;
+  logic [1:0]       zero_start;
   logic [1:0]       win_valid;
   logic [1:0]       win_lead;
   logic [1:0][5:0]  win_beat;
@@ -225,26 +226,29 @@
       .TRACK       (t),
       .JOINT_TYPES (JOINT_TYPES)
     ) u_residual (
-      .clk            (chclk),
-      .rst_n          (ch_rst_sync_n),
-      .cfg_bank_a     (cfg_bank_a),
-      .cfg_bank_b     (cfg_bank_b),
-      .fmt_valid      (fmt_valid[t]),
-      .fmt_first      (fmt_first[t]),
-      .fmt_last       (fmt_last[t]),
-      .fmt_beat       (fmt_beat[t]),
-      .fmt_sample     (fmt_sample[t]),
-      .fmt_hard       (fmt_hard[t]),
-      .fmt_partner    (fmt_partner[t]),
-      .fmt_bank       (fmt_bank[t]),
-      .fmt_other_hard (fmt_hard[1 - t]),
-      .res_valid      (res_valid[t]),
-      .res_last       (res_last[t]),
-      .res_beat       (res_beat[t]),
-      .res_partner    (res_partner[t]),
-      .res_bank       (res_bank[t]),
-      .res_r          (res_r[t]),
-      .res_hard       (res_hard[t])
+      .clk              (chclk),
+      .rst_n            (ch_rst_sync_n),
+      .cfg_bank_a       (cfg_bank_a),
+      .cfg_bank_b       (cfg_bank_b),
+      .fmt_valid        (fmt_valid[t]),
+      .fmt_first        (fmt_first[t]),
+      .fmt_last         (fmt_last[t]),
+      .fmt_beat         (fmt_beat[t]),
+      .fmt_sample       (fmt_sample[t]),
+      .fmt_hard         (fmt_hard[t]),
+      .fmt_partner      (fmt_partner[t]),
+      .fmt_bank         (fmt_bank[t]),
+      .fmt_other_valid  (fmt_valid[1 - t]),
+      .fmt_other_hard   (fmt_hard[1 - t]),
+      .other_zero_start (zero_start[1 - t]),
+      .zero_start       (zero_start[t]),
+      .res_valid        (res_valid[t]),
+      .res_last         (res_last[t]),
+      .res_beat         (res_beat[t]),
+      .res_partner      (res_partner[t]),
+      .res_bank         (res_bank[t]),
+      .res_r            (res_r[t]),
+      .res_hard         (res_hard[t])
     );
 
     epp_window #(
--- a/rtl/epp_residual.sv
+++ b/rtl/epp_residual.sv
@@ -19,7 +19,10 @@
   input  logic [3:0]                       fmt_hard,
   input  logic                             fmt_partner,
   input  logic                             fmt_bank,
+  input  logic                             fmt_other_valid,
   input  logic [3:0]                       fmt_other_hard,
+  input  logic                             other_zero_start,
+  output logic                             zero_start,
   output logic                             res_valid,
   output logic                             res_last,
   output logic [5:0]                       res_beat,
@@ -31,6 +34,9 @@
 
   logic [1:0]                       own_history;
   logic [1:0]                       other_history;
+  logic                             zero_start_q;
+  logic                             own_start;
+  logic                             other_start;
   logic [5:0]                       own_decided;
   logic [5:0]                       other_decided;
   logic [5:0]                       own_level;
@@ -47,19 +53,33 @@
   logic                             bank_q;
   logic [3:0]                       hard_q;
 
-  // decisions of the two previous bits of this codeword
+  // decisions of the two previous framed bits of each lane
   always_ff @(posedge clk) begin
-    if (fmt_valid) begin
+    if (fmt_valid)
       own_history <= fmt_hard[3:2];
+  end
+
+  always_ff @(posedge clk) begin
+    if (fmt_other_valid)
       other_history <= fmt_other_hard[3:2];
-    end
   end
 
+  // At a codeword's first beat the two bits before it count only where the lane's previous
+  // codeword ended in the cycle just before. A gap or a dropped beat cannot be told from the
+  // start of a new read, so the bits then count as 0.
+  always_ff @(posedge clk) begin
+    zero_start_q <= !(fmt_valid && fmt_last);
+  end
+
+  assign zero_start = zero_start_q;
+  assign own_start = fmt_first && zero_start_q;
+  assign other_start = fmt_first && other_zero_start;
+
   // bits i-2 .. i+3 in positions 0 .. 5; a decision that does not count is level 0
   assign own_decided = {fmt_hard, own_history};
   assign other_decided = {fmt_other_hard, other_history};
-  assign own_level = {4'b1111, fmt_first ? 2'b00 : 2'b11};
-  assign other_level = fmt_partner ? {4'b1111, fmt_first ? 2'b00 : 2'b11} : 6'b000000;
+  assign own_level = {4'b1111, own_start ? 2'b00 : 2'b11};
+  assign other_level = fmt_partner ? {4'b1111, other_start ? 2'b00 : 2'b11} : 6'b000000;
 
   // stage 1: sums of h[k] d[i-k] and of g[k] d_o[i-k], each within +-96; they are formed
   // for both banks and the beat's bank picks one at the register, which keeps the bank
