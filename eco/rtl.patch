--- a/rtl/anianiau_cfo.sv
+++ b/rtl/anianiau_cfo.sv
@@ -158,6 +158,8 @@
   logic                dp_lost;
   logic                est_sending;
   logic                est_last_done;
+  logic                sums_saturated;
+  logic                seq_final;
 
   cfo_table #(
     .LANES (LANES)
@@ -188,6 +190,8 @@
     .captured_count   (captured_count),
     .loop_worst       (loop_worst),
     .last_latency     (last_latency),
+    .seq_final        (seq_final),
+    .sums_saturated   (sums_saturated),
     .act_count        (act_count),
     .act_cfo_scale    (act_cfo_scale),
     .act_first        (act_first),
@@ -246,7 +250,6 @@
   logic        ln_pass_start;
   logic [1:0]  ln_pass;
   logic        seq_swap;
-  logic        seq_final;
   logic        seq_abort;
   logic [1:0]  close_errors;
 
@@ -414,6 +417,7 @@
     .dp_lost       (dp_lost),
     .est_sending   (est_sending),
     .est_last_done (est_last_done),
+    .sums_saturated (sums_saturated),
     .est_valid_q   (est_valid_q),
     .est_ready     (est_ready),
     .est_user      (est_user),
--- a/rtl/cfo_accum.sv
+++ b/rtl/cfo_accum.sv
@@ -14,6 +14,7 @@
 
   input  logic                              ln_pass_start,
   input  logic                              seq_abort,
+  input  logic                              seq_final,
 
   input  logic [LANES-1:0]                  product_valid,
   input  logic [LANES*2-1:0]                product_group,
@@ -34,7 +35,8 @@
   output logic signed [ACC_BITS-1:0]        vector_x,
   output logic signed [ACC_BITS-1:0]        vector_y,
 
-  output logic                              busy
+  output logic                              busy,
+  output logic                              sums_saturated
 );
 
   localparam int GROUPS = 4 / LANES;
@@ -58,6 +60,13 @@
     return total[ACC_BITS-1:0];
   endfunction
 
+  function automatic logic sum_clamps(input logic signed [ACC_BITS-1:0] sum,
+                                      input logic signed [19:0] group_sum);
+    logic signed [ACC_BITS:0] total;
+    total = (ACC_BITS+1)'(sum) + (ACC_BITS+1)'(group_sum);
+    return (total > (ACC_BITS+1)'(2**(ACC_BITS-1) - 1)) || (total < -(ACC_BITS+1)'(2**(ACC_BITS-1)));
+  endfunction
+
   // Lane sum
 
   logic                              sum_valid;
@@ -146,6 +155,23 @@
     end
   end
 
+  // Saturation flag of the PPDU
+  // Only a cycle that adds can clamp. The compare also sees the last group sum while sum_valid is
+  // low (across the null tones of the DC gap, say), and that must not set the flag. The flag holds
+  // until the end of pass 3, where the table counts it, or until an abort.
+  logic clamp;
+
+  assign clamp = sum_clamps(conj_acc_re, sum_conj_re) || sum_clamps(conj_acc_im, sum_conj_im)
+                 || sum_clamps(pilot_acc_re, sum_pilot_re) || sum_clamps(pilot_acc_im, sum_pilot_im);
+
+  always_ff @(posedge clk) begin
+    if (rst || seq_abort || seq_final) begin
+      sums_saturated <= 1'b0;
+    end else if (sum_valid && clamp) begin
+      sums_saturated <= 1'b1;
+    end
+  end
+
   // CORDIC queue
   // A close writes two vectors, CFO then timing, and the CORDIC takes one a cycle from entry 0.
   // Entries move toward entry 0 as the head leaves, so the CORDIC reads its vector straight
--- a/rtl/cfo_datapath.sv
+++ b/rtl/cfo_datapath.sv
@@ -42,6 +42,7 @@
   output logic                 dp_lost,
   output logic                 est_sending,
   output logic                 est_last_done,
+  output logic                 sums_saturated,
 
   // estimate port
   output logic                 est_valid_q,
@@ -179,6 +180,7 @@
     .scan_en       (scan_en),
     .ln_pass_start (ln_pass_start),
     .seq_abort     (seq_abort),
+    .seq_final     (seq_final),
     .product_valid (product_valid),
     .product_group (product_group),
     .conj_re       (conj_re),
@@ -195,7 +197,8 @@
     .vector_user   (vector_user),
     .vector_x      (vector_x),
     .vector_y      (vector_y),
-    .busy          (accum_busy)
+    .busy          (accum_busy),
+    .sums_saturated (sums_saturated)
   );
 
   // CORDIC and post-scale
--- a/rtl/cfo_table.sv
+++ b/rtl/cfo_table.sv
@@ -39,6 +39,8 @@
   input  logic [11:0]              captured_count,
   input  logic [7:0]               loop_worst,
   input  logic [15:0]              last_latency,
+  input  logic                     seq_final,
+  input  logic                     sums_saturated,
 
   // active table and tone map
   output logic [5:0]               act_count,
@@ -56,7 +58,7 @@
   output logic [31:0]              map_first_word
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h43464f01;
+  localparam logic [31:0] BLOCK_ID = 32'h43464f02;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -119,7 +121,7 @@
 
   always_ff @(posedge clk) begin
     if (access_valid_q) begin
-      low_hit <= (access_address_q[9:4] == 6'd0) && (access_address_q[3:0] <= 4'd12);
+      low_hit <= (access_address_q[9:4] == 6'd0) && (access_address_q[3:0] <= 4'd13);
       ctrl_hit <= (access_address_q == 10'd2);
       count_hit <= (access_address_q == 10'd16);
       scale_hit <= (access_address_q == 10'd17);
@@ -362,6 +364,7 @@
   logic [15:0] table_count_q;
   logic [15:0] refused_count_q;
   logic [15:0] lost_count_q;
+  logic [15:0] saturated_count_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -371,6 +374,7 @@
       table_count_q <= '0;
       refused_count_q <= '0;
       lost_count_q <= '0;
+      saturated_count_q <= '0;
     end else begin
       tlast_count_q <= count_up(tlast_count_q, fail_tlast);
       abort_count_q <= count_up(abort_count_q, fail_abort);
@@ -378,6 +382,7 @@
       table_count_q <= count_up(table_count_q, fail_table);
       refused_count_q <= count_up(refused_count_q, commit_refuse);
       lost_count_q <= count_up(lost_count_q, dp_lost);
+      saturated_count_q <= count_up(saturated_count_q, seq_final && sums_saturated);
     end
   end
 
@@ -407,6 +412,7 @@
       4'd10: low_value = {16'd0, lost_count_q};
       4'd11: low_value = {16'd0, last_latency};
       4'd12: low_value = {24'd0, loop_worst};
+      4'd13: low_value = {16'd0, saturated_count_q};
       default: low_value = 32'd0;
     endcase
   end
