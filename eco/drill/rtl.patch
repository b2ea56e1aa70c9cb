diff --git a/rtl/usfd.sv b/rtl/usfd.sv
index 743065c..421a7c7 100644
--- a/rtl/usfd.sv
+++ b/rtl/usfd.sv
@@ -202,6 +202,8 @@ module usfd #(
   logic                 est_event;
   logic                 burst_event;
   logic                 result_event;
+  logic                 res_taken;
+  logic                 res_phase;
   logic [15:0]          search_cy;
   logic [15:0]          busy_cy;
 
@@ -467,6 +469,8 @@ module usfd #(
     .irq_level    (irq_level),
     .buf_state    (buf_state),
     .res_full     (res_valid),
+    .res_taken    (res_taken),
+    .res_phase    (res_phase),
     .busy_seq     (busy_seq),
     .drop_count   (drop_count),
     .search_cy    (search_cy),
@@ -519,6 +523,8 @@ module usfd #(
     .res_data      (res_data),
     .res_valid     (res_valid),
     .res_ready     (res_ready),
+    .res_taken     (res_taken),
+    .res_phase     (res_phase),
     .mac_enable    (mac_enable),
     .search_enable (search_enable),
     .trace_enable  (trace_enable),
diff --git a/rtl/usfd_ctrl.sv b/rtl/usfd_ctrl.sv
index 7219daa..bbcdc06 100644
--- a/rtl/usfd_ctrl.sv
+++ b/rtl/usfd_ctrl.sv
@@ -53,6 +53,8 @@ module usfd_ctrl (
   output logic [31:0] res_data,
   output logic        res_valid,
   input  logic        res_ready,
+  output logic        res_taken,
+  output logic        res_phase,
 
   // Root clock gate enables
   output logic        mac_enable,
@@ -223,7 +225,12 @@ module usfd_ctrl (
   always_ff @(posedge clk) begin
     if (rst) begin
       res_valid <= 1'b0;
+      res_taken <= 1'b0;
     end else begin
+      if (res_valid && res_ready) begin
+        res_taken <= 1'b1;
+      end
+
       if (decide_write) begin
         res_valid <= 1'b1;
       end else if (res_ready) begin
@@ -244,11 +251,13 @@ module usfd_ctrl (
 
   always_ff @(posedge result_clk) begin
     if (rst) begin
-      res_data <= '0;
-      block_q  <= '0;
+      res_data  <= '0;
+      block_q   <= '0;
+      res_phase <= 1'b0;
     end else if (decide_write) begin
-      res_data <= {block_q, dec_usf, dec_margin};
-      block_q  <= block_q + 5'd1;
+      res_data  <= {block_q, dec_usf, dec_margin};
+      block_q   <= block_q + 5'd1;
+      res_phase <= ~res_phase;
     end
   end
 
diff --git a/rtl/usfd_regs.sv b/rtl/usfd_regs.sv
index e8a5079..3d5f252 100644
--- a/rtl/usfd_regs.sv
+++ b/rtl/usfd_regs.sv
@@ -53,6 +53,8 @@ module usfd_regs #(
   // Status sources
   input  logic [1:0][1:0]      buf_state,
   input  logic                 res_full,
+  input  logic                 res_taken,
+  input  logic                 res_phase,
   input  logic [7:0]           busy_seq,
   input  logic [7:0]           drop_count,
   input  logic [15:0]          search_cy,
@@ -321,7 +323,7 @@ module usfd_regs #(
   logic [31:0] low_word;
   logic [31:0] table_word;
 
-  assign status_word = {6'd0, index_q, drop_count, busy_seq, res_full, buf_state[1], buf_state[0], state};
+  assign status_word = {1'b0, res_taken, res_phase, 3'd0, index_q, drop_count, busy_seq, res_full, buf_state[1], buf_state[0], state};
 
   always_comb begin
     unique case (reg_addr[3:0])
