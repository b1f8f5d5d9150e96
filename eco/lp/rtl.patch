--- a/rtl/anianiau_cfo.sv
+++ b/rtl/anianiau_cfo.sv
@@ -317,6 +317,7 @@
 
   cfo_sram u_sram_a0_s1 (
     .clk        (clk_core),
+    .scan_en    (scan_en),
     .enable     (sram_enable_sym1[0]),
     .write      (sram_write[0]),
     .address    (sram_address[7:0]),
@@ -326,6 +327,7 @@
 
   cfo_sram u_sram_a0_s2 (
     .clk        (clk_core),
+    .scan_en    (scan_en),
     .enable     (sram_enable_sym2[0]),
     .write      (sram_write[0]),
     .address    (sram_address[7:0]),
@@ -335,6 +337,7 @@
 
   cfo_sram u_sram_a1_s1 (
     .clk        (clk_core),
+    .scan_en    (scan_en),
     .enable     (sram_enable_sym1[1]),
     .write      (sram_write[1]),
     .address    (sram_address[15:8]),
@@ -344,6 +347,7 @@
 
   cfo_sram u_sram_a1_s2 (
     .clk        (clk_core),
+    .scan_en    (scan_en),
     .enable     (sram_enable_sym2[1]),
     .write      (sram_write[1]),
     .address    (sram_address[15:8]),
@@ -353,6 +357,7 @@
 
   cfo_sram u_sram_a2_s1 (
     .clk        (clk_core),
+    .scan_en    (scan_en),
     .enable     (sram_enable_sym1[2]),
     .write      (sram_write[2]),
     .address    (sram_address[23:16]),
@@ -362,6 +367,7 @@
 
   cfo_sram u_sram_a2_s2 (
     .clk        (clk_core),
+    .scan_en    (scan_en),
     .enable     (sram_enable_sym2[2]),
     .write      (sram_write[2]),
     .address    (sram_address[23:16]),
@@ -371,6 +377,7 @@
 
   cfo_sram u_sram_a3_s1 (
     .clk        (clk_core),
+    .scan_en    (scan_en),
     .enable     (sram_enable_sym1[3]),
     .write      (sram_write[3]),
     .address    (sram_address[31:24]),
@@ -380,6 +387,7 @@
 
   cfo_sram u_sram_a3_s2 (
     .clk        (clk_core),
+    .scan_en    (scan_en),
     .enable     (sram_enable_sym2[3]),
     .write      (sram_write[3]),
     .address    (sram_address[31:24]),
--- a/rtl/cfo_sram.sv
+++ b/rtl/cfo_sram.sv
@@ -1,6 +1,7 @@
 // One 256x128 single-port SRAM with its read capture register
 module cfo_sram (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -9,10 +10,22 @@
 );
 
   logic [127:0] macro_data;
+  logic         macro_clock;
   logic         read_pending;
+  logic         capture_clock;
+
+  // The macro takes a clock edge only in its access cycles. The enable flops are scan flops and
+  // carry chain data while scan_en is high, so the gate stays closed then and the macro is never
+  // clocked or written during shift.
+  cfo_clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (enable && !scan_en),
+    .test_enable (1'b0),
+    .gated_clk   (macro_clock)
+  );
 
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
@@ -20,12 +33,20 @@
     .rd_out  (macro_data)
   );
 
-  // The macro's output is valid only in the cycle after a read, so it is captured then and held
   always_ff @(posedge clk) begin
     read_pending <= enable && !write;
-    if (read_pending) begin
-      read_data <= macro_data;
-    end
+  end
+
+  // The macro's output is valid only in the cycle after a read, so it is captured then and held
+  cfo_clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (read_pending),
+    .test_enable (scan_en),
+    .gated_clk   (capture_clock)
+  );
+
+  always_ff @(posedge capture_clock) begin
+    read_data <= macro_data;
   end
 
 endmodule
