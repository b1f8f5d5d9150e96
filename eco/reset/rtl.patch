--- a/rtl/anianiau_cfo.sv
+++ b/rtl/anianiau_cfo.sv
@@ -60,26 +60,33 @@
 
   // Resets
   logic core_reset;
+  logic core_reset_ahead;
   logic cfg_reset;
 
-  cfo_reset_sync u_core_reset_sync (
-    .clk       (clk_core),
-    .reset_n   (rst_core_n),
-    .test_mode (test_mode),
-    .reset     (core_reset)
+  cfo_reset_sync #(
+    .HOLD_ASSERTION (1'b1)
+  ) u_core_reset_sync (
+    .clk         (clk_core),
+    .reset_n     (rst_core_n),
+    .test_mode   (test_mode),
+    .reset       (core_reset),
+    .reset_ahead (core_reset_ahead)
   );
 
+  /* verilator lint_off PINCONNECTEMPTY */
   cfo_reset_sync u_cfg_reset_sync (
-    .clk       (clk_cfg),
-    .reset_n   (rst_cfg_n),
-    .test_mode (test_mode),
-    .reset     (cfg_reset)
+    .clk         (clk_cfg),
+    .reset_n     (rst_cfg_n),
+    .test_mode   (test_mode),
+    .reset       (cfg_reset),
+    .reset_ahead ()
   );
+  /* verilator lint_on PINCONNECTEMPTY */
 
   // Configuration slave
-  logic        aw_ready_q;
-  logic        w_ready_q;
-  logic        ar_ready_q;
+  logic        aw_ready;
+  logic        w_ready;
+  logic        ar_ready;
   logic        request;
   logic        request_write;
   logic [9:0]  request_address;
@@ -93,6 +100,7 @@
     .clk             (clk_cfg),
     .rst             (cfg_reset),
     .core_reset      (core_reset),
+    .core_reset_ahead (core_reset_ahead),
     .axil_awvalid    (axil_awvalid),
     .axil_awaddr     (axil_awaddr[11:2]),
     .axil_wvalid     (axil_wvalid),
@@ -102,9 +110,9 @@
     .axil_arvalid    (axil_arvalid),
     .axil_araddr     (axil_araddr[11:2]),
     .axil_rready     (axil_rready),
-    .aw_ready_q      (aw_ready_q),
-    .w_ready_q       (w_ready_q),
-    .ar_ready_q      (ar_ready_q),
+    .aw_ready        (aw_ready),
+    .w_ready         (w_ready),
+    .ar_ready        (ar_ready),
     .axil_bvalid     (axil_bvalid),
     .axil_bresp      (axil_bresp),
     .axil_rvalid     (axil_rvalid),
@@ -126,9 +134,9 @@
 
   assign tone_tready = tone_ready_q && rst_core_n;
   assign est_valid = est_valid_q && rst_core_n;
-  assign axil_awready = aw_ready_q && rst_cfg_n;
-  assign axil_wready = w_ready_q && rst_cfg_n;
-  assign axil_arready = ar_ready_q && rst_cfg_n;
+  assign axil_awready = aw_ready && rst_cfg_n;
+  assign axil_wready = w_ready && rst_cfg_n;
+  assign axil_arready = ar_ready && rst_cfg_n;
 
   // Tables, ingress and sequencer
   logic                start_q;
--- a/rtl/cfo_axil.sv
+++ b/rtl/cfo_axil.sv
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        core_reset,
+  input  logic        core_reset_ahead,
 
   input  logic        axil_awvalid,
   input  logic [9:0]  axil_awaddr,
@@ -16,9 +17,9 @@
   input  logic        axil_arvalid,
   input  logic [9:0]  axil_araddr,
   input  logic        axil_rready,
-  output logic        aw_ready_q,
-  output logic        w_ready_q,
-  output logic        ar_ready_q,
+  output logic        aw_ready,
+  output logic        w_ready,
+  output logic        ar_ready,
   output logic        axil_bvalid,
   output logic [1:0]  axil_bresp,
   output logic        axil_rvalid,
@@ -40,6 +41,7 @@
 
   // Core state as seen on this clock
   logic core_reset_q;
+  logic core_reset_ahead_q;
   logic acknowledge_q;
 
   always_ff @(posedge clk) begin
@@ -52,6 +54,21 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    core_reset_ahead_q <= core_reset_ahead;
+  end
+
+  // The core's reset acts two clk_core cycles after reset_ahead rises, so this register is high on
+  // every edge at which the core is in reset. The readies are gated with it, since the registered
+  // readies below follow core_reset_q and would fall two edges too late.
+  logic aw_ready_q;
+  logic w_ready_q;
+  logic ar_ready_q;
+
+  assign aw_ready = aw_ready_q && !core_reset_ahead_q;
+  assign w_ready = w_ready_q && !core_reset_ahead_q;
+  assign ar_ready = ar_ready_q && !core_reset_ahead_q;
+
   // Address and data channels
   logic        aw_take;
   logic        w_take;
@@ -66,9 +83,9 @@
   logic [3:0]  w_strobe_q;
   logic [9:0]  ar_address_q;
 
-  assign aw_take = axil_awvalid && aw_ready_q;
-  assign w_take = axil_wvalid && w_ready_q;
-  assign ar_take = axil_arvalid && ar_ready_q;
+  assign aw_take = axil_awvalid && aw_ready;
+  assign w_take = axil_wvalid && w_ready;
+  assign ar_take = axil_arvalid && ar_ready;
   assign b_done = axil_bvalid && axil_bready;
   assign r_done = axil_rvalid && axil_rready;
 
--- a/rtl/cfo_reset_sync.sv
+++ b/rtl/cfo_reset_sync.sv
@@ -1,13 +1,17 @@
 // Two-stage reset synchronizer: assertion and release both follow the clock
-module cfo_reset_sync (
+module cfo_reset_sync #(
+  parameter bit HOLD_ASSERTION = 1'b0
+) (
   input  logic clk,
   input  logic reset_n,
   input  logic test_mode,
-  output logic reset
+  output logic reset,
+  output logic reset_ahead
 );
 
   logic stage1_n;
   logic stage2_n;
+  logic held_n;
 
   // No asynchronous clear here, on purpose. An asynchronous assertion would reach the D logic of
   // synchronously reset flops between edges, and some of them could see it a cycle before others.
@@ -16,7 +20,24 @@
     stage2_n <= stage1_n;
   end
 
+  // Held assertion. Two more stages delay the assertion alone, so that reset_ahead announces the
+  // reset two cycles before it acts, and the release keeps its two-stage timing.
+  if (HOLD_ASSERTION) begin : g_hold
+    logic stage3_n;
+    logic stage4_n;
+
+    always_ff @(posedge clk) begin
+      stage3_n <= stage2_n;
+      stage4_n <= stage3_n;
+    end
+
+    assign held_n = stage2_n || stage3_n || stage4_n;
+  end else begin : g_direct
+    assign held_n = stage2_n;
+  end
+
   // Scan test drives the resets straight from the pin
-  assign reset = test_mode ? !reset_n : !stage2_n;
+  assign reset = test_mode ? !reset_n : !held_n;
+  assign reset_ahead = !stage2_n;
 
 endmodule
