--- a/rtl/anianiau_cfo.sv
+++ b/rtl/anianiau_cfo.sv
@@ -260,6 +260,7 @@
   ) u_sequencer (
     .clk              (clk_core),
     .rst              (core_reset),
+    .scan_en          (scan_en),
     .ctl_ppdu_start   (ctl_ppdu_start),
     .start_q          (start_q),
     .table_ready      (table_ready),
@@ -317,6 +318,7 @@
 
   cfo_sram u_sram_a0_s1 (
     .clk        (clk_core),
+    .scan_en    (scan_en),
     .enable     (sram_enable_sym1[0]),
     .write      (sram_write[0]),
     .address    (sram_address[7:0]),
@@ -326,6 +328,7 @@
 
   cfo_sram u_sram_a0_s2 (
     .clk        (clk_core),
+    .scan_en    (scan_en),
     .enable     (sram_enable_sym2[0]),
     .write      (sram_write[0]),
     .address    (sram_address[7:0]),
@@ -335,6 +338,7 @@
 
   cfo_sram u_sram_a1_s1 (
     .clk        (clk_core),
+    .scan_en    (scan_en),
     .enable     (sram_enable_sym1[1]),
     .write      (sram_write[1]),
     .address    (sram_address[15:8]),
@@ -344,6 +348,7 @@
 
   cfo_sram u_sram_a1_s2 (
     .clk        (clk_core),
+    .scan_en    (scan_en),
     .enable     (sram_enable_sym2[1]),
     .write      (sram_write[1]),
     .address    (sram_address[15:8]),
@@ -353,6 +358,7 @@
 
   cfo_sram u_sram_a2_s1 (
     .clk        (clk_core),
+    .scan_en    (scan_en),
     .enable     (sram_enable_sym1[2]),
     .write      (sram_write[2]),
     .address    (sram_address[23:16]),
@@ -362,6 +368,7 @@
 
   cfo_sram u_sram_a2_s2 (
     .clk        (clk_core),
+    .scan_en    (scan_en),
     .enable     (sram_enable_sym2[2]),
     .write      (sram_write[2]),
     .address    (sram_address[23:16]),
@@ -371,6 +378,7 @@
 
   cfo_sram u_sram_a3_s1 (
     .clk        (clk_core),
+    .scan_en    (scan_en),
     .enable     (sram_enable_sym1[3]),
     .write      (sram_write[3]),
     .address    (sram_address[31:24]),
@@ -380,6 +388,7 @@
 
   cfo_sram u_sram_a3_s2 (
     .clk        (clk_core),
+    .scan_en    (scan_en),
     .enable     (sram_enable_sym2[3]),
     .write      (sram_write[3]),
     .address    (sram_address[31:24]),
--- a/rtl/cfo_ingress.sv
+++ b/rtl/cfo_ingress.sv
@@ -32,6 +32,7 @@
   logic         window_beat;
   logic         last_expected;
   logic [3:0]   slot_load;
+  logic         window_clk;
 
   // Port registers
   always_ff @(posedge clk) begin
@@ -56,7 +57,14 @@
   assign tlast_error = window_beat && (beat_last_q != last_expected);
   assign capture_done = window_beat && !tlast_error && beat_index_q[10] && last_expected;
 
-  always_ff @(posedge clk) begin
+  cfo_clock_gate u_window_gate (
+    .clk         (clk),
+    .enable      (rst || window_stop || window_beat),
+    .test_enable (scan_en),
+    .gated_clk   (window_clk)
+  );
+
+  always_ff @(posedge window_clk) begin
     if (rst) begin
       window_q <= 1'b0;
       beat_index_q <= '0;
--- a/rtl/cfo_sequencer.sv
+++ b/rtl/cfo_sequencer.sv
@@ -10,6 +10,7 @@
 ) (
   input  logic                     clk,
   input  logic                     rst,
+  input  logic                     scan_en,
 
   input  logic                     ctl_ppdu_start,
   output logic                     start_q,
@@ -91,6 +92,7 @@
   logic [9:0]  tone_q;
   logic [1:0]  group_q;
   logic        tone_step;
+  logic        stream_step;
   logic        stream_end;
   logic        drain_done;
   logic        in_passes;
@@ -117,6 +119,7 @@
   assign table_fail = start_q && !table_ready;
   assign tlast_fail = !start_q && (state_q == CAPTURE) && tlast_error;
   assign tone_step = (group_q == LAST_GROUP);
+  assign stream_step = (state_q == STREAM) && tone_step;
   assign stream_end = (state_q == STREAM) && tone_step && (tone_q == 10'd1023);
   assign drain_done = (state_q == DRAIN) && (drain_count_q == 3'(DRAIN_WAIT)) && dp_idle;
   assign first_pass_setup = !start_q && (state_q == CAPTURE) && capture_done;
@@ -251,14 +254,39 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Address and write copies load only with an access. The macros and their wrappers read them
+  // only in a cycle whose enable copy is set, and that enable was loaded on the same edge.
+  logic       access_d;
+  logic [3:0] copy_clk;
+
+  assign access_d = read_issue || write_request;
+
+  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
+    cfo_clock_gate u_copy_gate (
+      .clk         (clk),
+      .enable      (access_d),
+      .test_enable (scan_en),
+      .gated_clk   (copy_clk[pair])
+    );
+  end
+
+  always_ff @(posedge copy_clk[0]) begin
     sram_write_pair0 <= write_request;
-    sram_write_pair1 <= write_request;
-    sram_write_pair2 <= write_request;
-    sram_write_pair3 <= write_request;
     sram_address_pair0 <= address_d;
+  end
+
+  always_ff @(posedge copy_clk[1]) begin
+    sram_write_pair1 <= write_request;
     sram_address_pair1 <= address_d;
+  end
+
+  always_ff @(posedge copy_clk[2]) begin
+    sram_write_pair2 <= write_request;
     sram_address_pair2 <= address_d;
+  end
+
+  always_ff @(posedge copy_clk[3]) begin
+    sram_write_pair3 <= write_request;
     sram_address_pair3 <= address_d;
   end
 
@@ -282,8 +310,11 @@
   logic [9:0] next_last_q;
   logic       next_psign_q;
   logic       in_range;
+  logic       user_step;
+  logic       user_clk;
 
   assign next_user = user_q + 6'd1;
+  assign user_step = stream_step && !after_last_q && (tone_q == last_q);
 
   always_comb begin
     next_first = '0;
@@ -304,14 +335,21 @@
     next_psign_q <= next_psign;
   end
 
-  always_ff @(posedge clk) begin
+  cfo_clock_gate u_user_gate (
+    .clk         (clk),
+    .enable      (pass_setup || user_step),
+    .test_enable (scan_en),
+    .gated_clk   (user_clk)
+  );
+
+  always_ff @(posedge user_clk) begin
     if (pass_setup) begin
       user_q <= '0;
       first_q <= act_first[9:0];
       last_q <= act_last[9:0];
       psign_q <= act_psign[0];
       after_last_q <= 1'b0;
-    end else if ((state_q == STREAM) && tone_step && !after_last_q && (tone_q == last_q)) begin
+    end else if (user_step) begin
       if (user_q == act_count - 6'd1) begin
         after_last_q <= 1'b1;
       end else begin
@@ -333,6 +371,8 @@
   logic [31:0] pilot_word_q;
   logic [31:0] pilot_next_q;
   logic [4:0]  pilot_next_index;
+  logic        pilot_next_clk;
+  logic        word_clk;
 
   assign map_index = tone_q[9:4] + 6'd1;
   assign pilot_next_index = tone_q[9:5] + 5'd1;
@@ -341,14 +381,33 @@
     if (map_granted) begin
       map_next_q <= map_word;
     end
+  end
+
+  // The next pilot word is read only on the step out of tone 31 of a word, so it is fetched on
+  // the step out of tone 30 of the same word. The active table cannot change during a pass.
+  cfo_clock_gate u_pilot_next_gate (
+    .clk         (clk),
+    .enable      (stream_step && (tone_q[4:0] == 5'd30)),
+    .test_enable (scan_en),
+    .gated_clk   (pilot_next_clk)
+  );
+
+  always_ff @(posedge pilot_next_clk) begin
     pilot_next_q <= act_pilot[{pilot_next_index, 5'd0} +: 32];
   end
 
-  always_ff @(posedge clk) begin
+  cfo_clock_gate u_word_gate (
+    .clk         (clk),
+    .enable      (pass_setup || stream_step),
+    .test_enable (scan_en),
+    .gated_clk   (word_clk)
+  );
+
+  always_ff @(posedge word_clk) begin
     if (pass_setup) begin
       map_word_q <= map_first_word;
       pilot_word_q <= act_pilot[31:0];
-    end else if ((state_q == STREAM) && tone_step) begin
+    end else if (stream_step) begin
       if (tone_q[3:0] == 4'd15) begin
         map_word_q <= map_next_q;
       end else begin
@@ -481,14 +540,13 @@
   logic [15:0] burst_latency_q;
   logic        burst_active_q;
   logic        last_done_q;
+  logic        burst_clk;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       pass_latency_q <= '0;
-      burst_latency_q <= '0;
       burst_active_q <= 1'b0;
       last_done_q <= 1'b0;
-      last_latency <= '0;
     end else begin
       last_done_q <= est_last_done;
       if (first_pass_setup) begin
@@ -496,15 +554,33 @@
       end else if (in_passes && (pass_latency_q != 16'hffff)) begin
         pass_latency_q <= pass_latency_q + 16'd1;
       end
+      if (seq_final && !est_sending) begin
+        burst_active_q <= 1'b1;
+      end else if (last_done_q) begin
+        burst_active_q <= 1'b0;
+      end
+    end
+  end
+
+  // Burst count and its result, clocked from the final command to the end of the burst
+  cfo_clock_gate u_burst_gate (
+    .clk         (clk),
+    .enable      (rst || seq_final || burst_active_q),
+    .test_enable (scan_en),
+    .gated_clk   (burst_clk)
+  );
+
+  always_ff @(posedge burst_clk) begin
+    if (rst) begin
+      burst_latency_q <= '0;
+      last_latency <= '0;
+    end else begin
       if (burst_active_q && last_done_q) begin
         last_latency <= burst_latency_q;
       end
       if (seq_final && !est_sending) begin
-        burst_active_q <= 1'b1;
         burst_latency_q <= pass_latency_q;
-      end else if (last_done_q) begin
-        burst_active_q <= 1'b0;
-      end else if (burst_active_q && (burst_latency_q != 16'hffff)) begin
+      end else if (burst_active_q && !last_done_q && (burst_latency_q != 16'hffff)) begin
         burst_latency_q <= burst_latency_q + 16'd1;
       end
     end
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
--- a/rtl/cfo_table.sv
+++ b/rtl/cfo_table.sv
@@ -94,13 +94,20 @@
   end
 
   // The payload is stable while the request is high, so it is taken without a reset
-  always_ff @(posedge clk) begin
-    if (capture) begin
-      access_write_q <= request_write;
-      access_address_q <= request_address;
-      access_data_q <= request_data;
-      access_strobe_q <= request_strobe;
-    end
+  logic capture_clk;
+
+  cfo_clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (capture),
+    .test_enable (scan_en),
+    .gated_clk   (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
+    access_write_q <= request_write;
+    access_address_q <= request_address;
+    access_data_q <= request_data;
+    access_strobe_q <= request_strobe;
   end
 
   // Address decode, registered ahead of the execute cycle
@@ -117,22 +124,28 @@
   logic        shadow_hit;
   logic        read_only_hit;
   logic        mapped;
+  logic        decode_clk;
 
   assign word_index = access_address_q[5:0];
 
-  always_ff @(posedge clk) begin
-    if (access_valid_q) begin
-      low_hit <= (access_address_q[9:4] == 6'd0) && (access_address_q[3:0] <= 4'd13);
-      ctrl_hit <= (access_address_q == 10'd2);
-      count_hit <= (access_address_q == 10'd16);
-      scale_hit <= (access_address_q == 10'd17);
-      ru_hit <= (access_address_q[9:6] == 4'd1) && (word_index < 6'd37);
-      tscale_hit <= (access_address_q[9:6] == 4'd2) && (word_index < 6'd37);
-      pilot_hit <= (access_address_q[9:5] == 5'd6);
-      map_hit <= (access_address_q[9:6] == 4'd4);
-      for (int word = 0; word < 64; word++) begin
-        word_select_q[word] <= (word_index == 6'(word));
-      end
+  cfo_clock_gate u_decode_gate (
+    .clk         (clk),
+    .enable      (access_valid_q),
+    .test_enable (scan_en),
+    .gated_clk   (decode_clk)
+  );
+
+  always_ff @(posedge decode_clk) begin
+    low_hit <= (access_address_q[9:4] == 6'd0) && (access_address_q[3:0] <= 4'd13);
+    ctrl_hit <= (access_address_q == 10'd2);
+    count_hit <= (access_address_q == 10'd16);
+    scale_hit <= (access_address_q == 10'd17);
+    ru_hit <= (access_address_q[9:6] == 4'd1) && (word_index < 6'd37);
+    tscale_hit <= (access_address_q[9:6] == 4'd2) && (word_index < 6'd37);
+    pilot_hit <= (access_address_q[9:5] == 5'd6);
+    map_hit <= (access_address_q[9:6] == 4'd4);
+    for (int word = 0; word < 64; word++) begin
+      word_select_q[word] <= (word_index == 6'(word));
     end
   end
 
@@ -215,8 +228,9 @@
   assign shadow_pilot = byte_value[MAP_BYTES*8 +: PILOT_BYTES*8];
   assign shadow_tscale = byte_value[(MAP_BYTES+PILOT_BYTES)*8 +: TSCALE_BYTES*8];
 
-  // Shadow RU registers. They load through plain enables because the commit check is computed
-  // from their next value, so that the check is settled in the cycle after any write.
+  // Shadow RU registers. They keep their lane enables in the data path because the commit check
+  // is computed from their next value, so that the check is settled in the cycle after any write.
+  // The gate opens on every RU write and in reset, which covers each lane enable.
   logic [9:0]  shadow_first_q [NUM_USERS];
   logic [9:0]  shadow_last_q [NUM_USERS];
   logic [36:0] shadow_psign_q;
@@ -224,6 +238,10 @@
   logic [9:0]  last_d [NUM_USERS];
   logic [36:0] psign_d;
   logic [3:0]  ru_lane_load [NUM_USERS];
+  logic        ru_write;
+  logic        ru_clk;
+
+  assign ru_write = rst || (shadow_write && ru_hit);
 
   always_comb begin
     for (int user = 0; user < NUM_USERS; user++) begin
@@ -238,7 +256,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  cfo_clock_gate u_ru_gate (
+    .clk         (clk),
+    .enable      (ru_write),
+    .test_enable (scan_en),
+    .gated_clk   (ru_clk)
+  );
+
+  always_ff @(posedge ru_clk) begin
     shadow_first_q <= first_d;
     shadow_last_q <= last_d;
     shadow_psign_q <= psign_d;
@@ -249,8 +274,16 @@
   logic [15:0] shadow_cfo_scale_q;
   logic        map_valid_q;
   logic        cancel_off_q;
+  logic        settings_clk;
 
-  always_ff @(posedge clk) begin
+  cfo_clock_gate u_settings_gate (
+    .clk         (clk),
+    .enable      (write_access),
+    .test_enable (scan_en),
+    .gated_clk   (settings_clk)
+  );
+
+  always_ff @(posedge settings_clk) begin
     if (rst) begin
       shadow_count_q <= '0;
       shadow_cfo_scale_q <= '0;
@@ -282,7 +315,9 @@
   logic [36:0] user_counted;
   logic        check_ok;
 
-  always_ff @(posedge clk) begin
+  // The flags take the RU gate. Their inputs change only on an RU write or in reset, so between
+  // those the flags already hold the check of the shadow registers.
+  always_ff @(posedge ru_clk) begin
     for (int user = 0; user < NUM_USERS; user++) begin
       user_ok_q[user] <= (first_d[user] >= 10'd12)
                          && (last_d[user] <= 10'd1012)
@@ -371,8 +406,19 @@
   logic [15:0] refused_count_q;
   logic [15:0] lost_count_q;
   logic [15:0] saturated_count_q;
+  logic        count_event;
+  logic        count_clk;
 
-  always_ff @(posedge clk) begin
+  assign count_event = fail_tlast || fail_abort || dp_overrun || fail_table || commit_refuse || dp_lost || (seq_final && sums_saturated);
+
+  cfo_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (rst || count_event),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
     if (rst) begin
       tlast_count_q <= '0;
       abort_count_q <= '0;
@@ -473,15 +519,22 @@
   end
 
   // Response, loaded in the execute cycle together with the acknowledge
-  always_ff @(posedge clk) begin
-    if (execute_q) begin
-      if (access_write_q) begin
-        response_data <= 32'd0;
-        response_code <= write_refused ? SLVERR : OKAY;
-      end else begin
-        response_data <= read_value;
-        response_code <= mapped ? OKAY : SLVERR;
-      end
+  logic response_clk;
+
+  cfo_clock_gate u_response_gate (
+    .clk         (clk),
+    .enable      (execute_q),
+    .test_enable (scan_en),
+    .gated_clk   (response_clk)
+  );
+
+  always_ff @(posedge response_clk) begin
+    if (access_write_q) begin
+      response_data <= 32'd0;
+      response_code <= write_refused ? SLVERR : OKAY;
+    end else begin
+      response_data <= read_value;
+      response_code <= mapped ? OKAY : SLVERR;
     end
   end
 
