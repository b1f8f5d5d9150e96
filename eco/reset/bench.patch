--- a/tb/anianiau_cfo_tb.sv
+++ b/tb/anianiau_cfo_tb.sv
@@ -51,6 +51,11 @@
   // Limits and lengths
   localparam int DEADLINE_CYCLES = 13440;
   localparam int LOOP_LIMIT_CYCLES = 32;
+  // The core is in reset from clk_core edge CORE_RESET_ENTRY_EDGE with rst_core_n low (the first
+  // edge that samples the pin low is 1) through edge CORE_RESET_EXIT_EDGES after the pin rises.
+  // The entry is late because the core's synchronizer holds the assertion back by two stages.
+  localparam int CORE_RESET_ENTRY_EDGE = 5;
+  localparam int CORE_RESET_EXIT_EDGES = 2;
   localparam int CORE_RESET_CYCLES = 8;
   localparam int CFG_RESET_CYCLES = 4;
   localparam int WAITING_ERRORS = 255;
@@ -344,7 +349,6 @@
   transfer_t received [$];
   int core_resets = 0;
   int cfg_resets = 0;
-  int core_low_edges = 0;
   int core_high_edges = 0;
   bit checks_on = 1'b0;
   bit port_held = 1'b0;
@@ -375,7 +379,6 @@
 
   always @(posedge clk_core) begin
     if (!rst_core_n) begin
-      core_low_edges++;
       core_high_edges = 0;
       port_held = 1'b0;
       if (cycle > 0 && (tone_tready !== 1'b0 || est_valid !== 1'b0)) begin
@@ -384,7 +387,6 @@
       end
     end else begin
       core_high_edges++;
-      core_low_edges = 0;
       if (core_high_edges == 1) core_release_cycle = cycle;
     end
     if (rst_core_n && checks_on) begin
@@ -418,13 +420,33 @@
     end
   end
 
-  // Estimate outputs are zero whenever est_valid is low. The first three edges of a core reset
-  // are skipped, because the outputs clear through the core's reset synchronizer.
+  // clk_core edges with rst_core_n low and high. They are counted with nonblocking assignments,
+  // so that a check on either clock reads the counts from before its own edge, whichever block
+  // runs first.
+  int pin_low_edges = 0;
+  int pin_high_edges = 0;
+  int last_low_edges = 0;
+
+  always @(posedge clk_core) begin
+    pin_low_edges <= rst_core_n ? 0 : pin_low_edges + 1;
+    pin_high_edges <= rst_core_n ? pin_high_edges + 1 : 0;
+    if (!rst_core_n) last_low_edges <= pin_low_edges + 1;
+  end
+
+  // On a clock edge: whether the core's flops take reset on it
+  function automatic bit core_in_reset();
+    if (!rst_core_n) return pin_low_edges + 1 >= CORE_RESET_ENTRY_EDGE;
+    return last_low_edges >= CORE_RESET_ENTRY_EDGE && pin_high_edges < CORE_RESET_EXIT_EDGES;
+  endfunction
+
+  // Estimate outputs are zero whenever est_valid is low. The edges of a core reset up to the one
+  // at which the core takes it are skipped, because the outputs clear only then.
   int reset_edges = 0;
 
   always @(posedge clk_core) begin
     reset_edges = rst_core_n ? 0 : reset_edges + 1;
-    if (checks_on && est_valid !== 1'b1 && !(reset_edges >= 1 && reset_edges <= 3) &&
+    if (checks_on && est_valid !== 1'b1 &&
+        !(reset_edges >= 1 && reset_edges <= CORE_RESET_ENTRY_EDGE) &&
         {est_user, est_cfo, est_timing, est_last, est_error} !== '0) begin
       fail($sformatf("estimate outputs %h with est_valid %b", {est_user, est_cfo, est_timing,
                                                                est_last, est_error}, est_valid));
@@ -480,7 +502,7 @@
       if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid})) begin
         fail("AXI ready or response valid unknown after reset");
       end
-      if (!rst_core_n && core_low_edges >= CORE_RESET_CYCLES &&
+      if (core_in_reset() &&
           (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1)) begin
         fail("AXI ready high while the core is in reset");
       end
@@ -545,6 +567,7 @@
 
   // AXI4-Lite master. Every task starts and returns at a falling edge of clk_core. A positive
   // data_lag sends the data that many clk_cfg cycles after the address, a negative one before it.
+  int unsigned write_started_cycle = 0;
   int unsigned write_taken_cycle = 0;
   int unsigned read_taken_cycle = 0;
   int write_taken_core_low = 0;
@@ -575,11 +598,12 @@
         dropped = 1'b1;
         break;
       end
+      if (!address_done && !data_done) write_started_cycle = cycle;
       if (axil_awvalid && axil_awready === 1'b1) address_done = 1'b1;
       if (axil_wvalid && axil_wready === 1'b1) data_done = 1'b1;
       if (address_done && data_done) begin
         write_taken_cycle = cycle;
-        write_taken_core_low = rst_core_n ? 0 : core_low_edges;
+        write_taken_core_low = rst_core_n ? 0 : pin_low_edges + 1;
       end
       if (address_wait > 0) address_wait--;
       if (data_wait > 0) data_wait--;
@@ -648,7 +672,7 @@
       end
       if (axil_arready === 1'b1) begin
         read_taken_cycle = cycle;
-        read_taken_core_low = rst_core_n ? 0 : core_low_edges;
+        read_taken_core_low = rst_core_n ? 0 : pin_low_edges + 1;
         break;
       end
       waited++;
@@ -1001,11 +1025,13 @@
     end
   endtask
 
-  // Each ready is seen high within limit clk_cfg edges (a waiting access may take it at once)
+  // Each ready is seen high within limit clk_cfg edges (a waiting access may take it at once).
+  // A write half held alone is the first half of a write split by a core reset, and its channel
+  // stays busy until that write's response, so its ready is not waited for.
   task automatic wait_axi_ready(input int limit, input string label);
     int edges = 0;
-    bit address_seen = 1'b0;
-    bit data_seen = 1'b0;
+    bit address_seen = write_address_open && !write_data_open;
+    bit data_seen = write_data_open && !write_address_open;
     bit read_seen = 1'b0;
     forever begin
       @(posedge clk_cfg);
@@ -1956,10 +1982,11 @@
       end
     join
     if (dropped || read_dropped) fail("access across a core reset without a response");
-    if (write_taken_core_low >= 3 && response !== SLVERR) begin
+    if (write_taken_core_low >= CORE_RESET_ENTRY_EDGE && response !== SLVERR) begin
       fail($sformatf("write taken in core reset answered %b", response));
     end
-    if (read_taken_core_low >= 3 && (read_response !== SLVERR || read_data !== '0)) begin
+    if (read_taken_core_low >= CORE_RESET_ENTRY_EDGE &&
+        (read_response !== SLVERR || read_data !== '0)) begin
       fail($sformatf("read taken in core reset answered %b with %h", read_response, read_data));
     end
     if (read_taken_core_low == 0 && (read_response !== OKAY || read_data !== ID_VALUE)) begin
@@ -2054,6 +2081,143 @@
     check_counters("cfg reset");
   endtask
 
+  // Entry into a core reset. A write of SHADOW_TSCALE and a read of CTRL are raised together 0 to 7
+  // clk_core cycles after rst_core_n falls, which it does just after an edge on which clk_cfg
+  // rises, or just after one on which it does not. CTRL is set before each reset, so a read that
+  // the core served before the reset returns 1 and one served after it returns 0.
+  typedef enum {BEFORE_RESET, IN_RESET, AFTER_RESET} reset_time_t;
+
+  function automatic reset_time_t reset_time();
+    if (core_in_reset()) return IN_RESET;
+    return rst_core_n ? AFTER_RESET : BEFORE_RESET;
+  endfunction
+
+  // Handshakes of the address, data and read channels, dated against the core reset
+  reset_time_t entry_times [3];
+  string channel_names [3] = '{"write address", "write data", "read"};
+
+  task automatic entry_access(input logic [11:0] address, input logic [31:0] value,
+                              output logic [1:0] write_response, output logic [1:0] read_response,
+                              output logic [31:0] read_data);
+    int resets = cfg_resets;
+    bit taken [3] = '{1'b0, 1'b0, 1'b0};
+    bit ready [3];
+    bit dropped;
+    logic [31:0] unused_data;
+    int waited = 0;
+    write_response = 2'bxx;
+    read_response = 2'bxx;
+    read_data = 'x;
+    axil_awaddr = address;
+    axil_wdata = value;
+    axil_wstrb = 4'hF;
+    axil_araddr = CTRL_ADDRESS;
+    axil_awvalid = 1'b1;
+    axil_wvalid = 1'b1;
+    axil_arvalid = 1'b1;
+    while (!(taken[0] && taken[1] && taken[2])) begin
+      @(posedge clk_cfg);
+      ready = '{axil_awready === 1'b1, axil_wready === 1'b1, axil_arready === 1'b1};
+      for (int i = 0; i < 3; i++) begin
+        if (!taken[i] && ready[i]) begin
+          taken[i] = 1'b1;
+          entry_times[i] = reset_time();
+        end
+      end
+      @(negedge clk_core);
+      axil_awvalid = !taken[0];
+      axil_wvalid = !taken[1];
+      axil_arvalid = !taken[2];
+      waited++;
+      if (waited > 4000) begin
+        fail($sformatf("write to %h or read of CTRL not taken", address));
+        axil_awvalid = 1'b0;
+        axil_wvalid = 1'b0;
+        axil_arvalid = 1'b0;
+        return;
+      end
+    end
+    axil_bready = 1'b1;
+    await_response(1'b0, address, resets, write_response, unused_data, dropped);
+    axil_bready = 1'b0;
+    axil_rready = 1'b1;
+    await_response(1'b1, CTRL_ADDRESS, resets, read_response, read_data, dropped);
+    axil_rready = 1'b0;
+  endtask
+
+  task automatic reset_entry_cases();
+    logic [11:0] address;
+    logic [31:0] value;
+    logic [31:0] read_data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    bit write_after;
+    bit write_before;
+    string answers;
+    string label;
+    string phase_name;
+    for (int phase = 0; phase < 2; phase++) begin
+      phase_name = phase == 0 ? "after a clk_cfg edge" : "between clk_cfg edges";
+      answers = "";
+      for (int delay = 0; delay < CORE_RESET_CYCLES; delay++) begin
+        label = $sformatf("core reset entry %s, access %0d cycles after the pin", phase_name,
+                          delay);
+        address = SHADOW_TSCALE_ADDRESS + 12'(4 * (CORE_RESET_CYCLES * phase + delay));
+        value = 32'h5A00 + 32'(CORE_RESET_CYCLES * phase + delay);
+        write_expect(CTRL_ADDRESS, 32'h1, OKAY, label);
+        while (clk_cfg !== (phase == 0)) @(negedge clk_core);
+        fork
+          core_reset(CORE_RESET_CYCLES);
+          begin
+            core_wait(delay);
+            entry_access(address, value, write_response, read_response, read_data);
+          end
+        join
+        forget_tables();
+
+        // held off in reset, served normally after it
+        foreach (entry_times[i]) begin
+          if (entry_times[i] == IN_RESET) begin
+            fail($sformatf("%s: %s taken while the core is in reset", label, channel_names[i]));
+          end
+        end
+        write_after = entry_times[0] == AFTER_RESET && entry_times[1] == AFTER_RESET;
+        write_before = entry_times[0] == BEFORE_RESET && entry_times[1] == BEFORE_RESET;
+        if (write_after && write_response !== OKAY) begin
+          fail($sformatf("%s: write after the reset answered %b", label, write_response));
+        end
+        if (!write_after && !write_before && write_response !== SLVERR) begin
+          fail($sformatf("%s: write split by the reset answered %b", label, write_response));
+        end
+        if (write_before && write_response !== OKAY && write_response !== SLVERR) begin
+          fail($sformatf("%s: write before the reset answered %b", label, write_response));
+        end
+        read_expect(address, write_after ? value : 32'h0, '1, label);
+        if (entry_times[2] == AFTER_RESET && (read_response !== OKAY || read_data !== 32'h0)) begin
+          fail($sformatf("%s: read of CTRL after the reset answered %b with %h", label,
+                         read_response, read_data));
+        end
+        if (entry_times[2] == BEFORE_RESET &&
+            !(read_response === OKAY && read_data === 32'h1 ||
+              read_response === SLVERR && read_data === 32'h0)) begin
+          fail($sformatf("%s: read of CTRL before the reset answered %b with %h", label,
+                         read_response, read_data));
+        end
+        answers = {answers, delay > 0 ? " " : "",
+                   response_letter(write_response, 1'b0, !write_before),
+                   response_letter(read_response, 1'b0, entry_times[2] != BEFORE_RESET)};
+      end
+      $display("core reset entry %s, write and read answers by delay: %s", phase_name, answers);
+    end
+    check_counters("core reset entry");
+  endtask
+
+  task automatic run_reset_entry();
+    watchdog_cycles = 100000;
+    power_on(0, 24);
+    reset_entry_cases();
+  endtask
+
   // Each reset swept across every cycle of a transfer, and both resets together
   task automatic run_reset_sweep();
     logic [31:0] old_value;
@@ -2084,15 +2248,20 @@
         end
       join
       if (dropped || response === 2'bxx) fail($sformatf("core reset at %0d: write lost", offset));
-      if (write_taken_core_low >= 3 && response !== SLVERR) begin
+      if (write_taken_core_low >= CORE_RESET_ENTRY_EDGE && response !== SLVERR) begin
         fail($sformatf("core reset at %0d: write taken in reset answered %b", offset, response));
       end
-      if (write_taken_cycle > core_release_cycle && response !== OKAY) begin
+      if (write_started_cycle > core_release_cycle && response !== OKAY) begin
         fail($sformatf("core reset at %0d: write after the reset answered %b", offset, response));
       end
+      if (write_started_cycle <= core_release_cycle && write_taken_cycle > core_release_cycle &&
+          response !== SLVERR) begin
+        fail($sformatf("core reset at %0d: write split by the reset answered %b", offset,
+                       response));
+      end
       answers = {answers, response_letter(response, dropped,
                                           write_taken_cycle > core_release_cycle)};
-      read_expect(SHADOW_CFO_SCALE_ADDRESS, write_taken_cycle > core_release_cycle ? new_value :
+      read_expect(SHADOW_CFO_SCALE_ADDRESS, write_started_cycle > core_release_cycle ? new_value :
                   32'h0, '1, $sformatf("core reset at %0d of a write", offset));
       write_expect(SHADOW_CFO_SCALE_ADDRESS, new_value, OKAY, "after a core reset");
       read_expect(SHADOW_CFO_SCALE_ADDRESS, new_value, '1, "after a core reset");
@@ -2114,7 +2283,7 @@
         fail($sformatf("core reset at %0d: read answered %b with %h", offset, read_response,
                        read_data));
       end
-      if (read_taken_core_low >= 3 && read_response !== SLVERR) begin
+      if (read_taken_core_low >= CORE_RESET_ENTRY_EDGE && read_response !== SLVERR) begin
         fail($sformatf("core reset at %0d: read taken in reset answered %b", offset,
                        read_response));
       end
@@ -2299,6 +2468,10 @@
     read_expect(SHADOW_CFO_SCALE_ADDRESS, 32'h0, '1, "core reset in test mode");
     test_mode = 1'b0;
     check_counters("test mode");
+
+    // Accesses raised around the entry into a core reset, also runnable alone as reset_entry
+    watchdog_cycles = cycle + 100000;
+    reset_entry_cases();
   endtask
 
   // Sweep letters: O for OKAY, E for SLVERR, D for dropped, lower case when taken after the reset
@@ -2346,6 +2519,7 @@
       "commits": run_commits();
       "refusals": run_refusals();
       "axil": run_axil();
+      "reset_entry": run_reset_entry();
       "core_reset": run_core_reset();
       "cfg_reset": run_cfg_reset();
       "reset_sweep": run_reset_sweep();
