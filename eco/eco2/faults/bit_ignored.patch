Planted fault of ECO 2's RTL patch for the testbench: the swaps ignore CANCEL_OFF.
--- a/rtl/anianiau_cfo.sv
+++ b/rtl/anianiau_cfo.sv
@@ -160,6 +160,7 @@
   logic                est_last_done;
   logic                sums_saturated;
   logic                seq_final;
+  logic                cancel_off;
 
   cfo_table #(
     .LANES (LANES)
@@ -178,6 +179,7 @@
     .ctl_table_commit (ctl_table_commit),
     .start_q          (start_q),
     .table_ready      (table_ready),
+    .cancel_off       (cancel_off),
     .busy             (busy),
     .phase            (phase),
     .pass             (pass),
@@ -408,6 +410,7 @@
     .seq_final     (seq_final),
     .seq_abort     (seq_abort),
     .close_errors  (close_errors),
+    .cancel_off    (cancel_off),
     .sram_words    (sram_words),
     .act_count     (act_count),
     .act_cfo_scale (act_cfo_scale),
--- a/rtl/cfo_datapath.sv
+++ b/rtl/cfo_datapath.sv
@@ -27,6 +27,7 @@
   input  logic                 seq_final,
   input  logic                 seq_abort,
   input  logic [1:0]           close_errors,
+  input  logic                 cancel_off,
 
   // word of antenna a, symbol s at [(a*2+s-1)*128 +: 128]
   input  logic [1023:0]        sram_words,
@@ -242,6 +243,7 @@
     .ln_pass              (ln_pass),
     .seq_swap             (seq_swap),
     .seq_final            (seq_final),
+    .cancel_off           (cancel_off),
     .close_errors         (close_errors),
     .act_count            (act_count),
     .result_valid         (result_valid),
--- a/rtl/cfo_estimates.sv
+++ b/rtl/cfo_estimates.sv
@@ -1,8 +1,9 @@
 // Estimate sets and the estimate port.
 // The CORDIC writes the working set during a pass. The swap after passes 1 and 2 copies the
-// working CFOs into the canceller set, and the end of pass 3 copies the working set into the
-// output set, which the port then sends user by user. Error transfers are counted and sent
-// after whatever is sending, so PPDUs close in the order in which they started.
+// working CFOs into the canceller set, or clears it while CANCEL_OFF is set, and the end of pass 3
+// copies the working set into the output set, which the port then sends user by user. Error
+// transfers are counted and sent after whatever is sending, so PPDUs close in the order in which
+// they started.
 module cfo_estimates
   import cfo_pkg::*;
 #(
@@ -16,6 +17,7 @@
   input  logic [1:0]                       ln_pass,
   input  logic                             seq_swap,
   input  logic                             seq_final,
+  input  logic                             cancel_off,
   input  logic [1:0]                       close_errors,
   input  logic [USER_BITS-1:0]             act_count,
 
--- a/rtl/cfo_table.sv
+++ b/rtl/cfo_table.sv
@@ -25,6 +25,7 @@
   input  logic                     ctl_table_commit,
   input  logic                     start_q,
   output logic                     table_ready,
+  output logic                     cancel_off,
 
   // status sources
   input  logic                     busy,
@@ -58,7 +59,7 @@
   output logic [31:0]              map_first_word
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h43464f02;
+  localparam logic [31:0] BLOCK_ID = 32'h43464f03;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -247,12 +248,14 @@
   logic [5:0]  shadow_count_q;
   logic [15:0] shadow_cfo_scale_q;
   logic        map_valid_q;
+  logic        cancel_off_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       shadow_count_q <= '0;
       shadow_cfo_scale_q <= '0;
       map_valid_q <= 1'b0;
+      cancel_off_q <= 1'b0;
     end else begin
       if (shadow_write && count_hit && access_strobe_q[0]) begin
         shadow_count_q <= access_data_q[5:0];
@@ -265,12 +268,15 @@
       end
       if (ctrl_write && access_strobe_q[0]) begin
         map_valid_q <= access_data_q[0];
+        cancel_off_q <= access_data_q[1];
       end else if (map_write && (access_strobe_q != 4'd0)) begin
         map_valid_q <= 1'b0;
       end
     end
   end
 
+  assign cancel_off = cancel_off_q;
+
   // Commit check, one flag a user from the next shadow value
   logic [36:0] user_ok_q;
   logic [36:0] user_counted;
@@ -401,7 +407,7 @@
     case (access_address_q[3:0])
       4'd0: low_value = BLOCK_ID;
       4'd1: low_value = 32'(LANES);
-      4'd2: low_value = {31'd0, map_valid_q};
+      4'd2: low_value = {30'd0, cancel_off_q, map_valid_q};
       4'd3: low_value = status_word;
       4'd4: low_value = {20'd0, captured_count};
       4'd5: low_value = {16'd0, tlast_count_q};
