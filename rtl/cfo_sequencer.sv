// PPDU sequencer: capture, three passes over the SRAMs, swap and final commands to the datapath.
// A pass issues one SRAM read per word and presents every tone for 4/LANES cycles, one antenna
// group a cycle, with the tags of the tone (used, user, L sign, pilot, P sign) tracked from the
// active table and the tone map. After the last sample it waits for the datapath to go idle and
// then swaps the canceller set (passes 1 and 2) or hands the results to the estimate port.
module cfo_sequencer
  import cfo_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     ctl_ppdu_start,
  output logic                     start_q,
  input  logic                     table_ready,

  // ingress
  output logic                     window_stop,
  output logic                     window_open,
  input  logic                     capture_done,
  input  logic                     tlast_error,
  input  logic                     write_request,
  input  logic [7:0]               write_address,
  input  logic                     write_symbol,

  // SRAM control, pair a at [a] and [8a +: 8]
  output logic [3:0]               sram_enable_sym1,
  output logic [3:0]               sram_enable_sym2,
  output logic [3:0]               sram_write,
  output logic [31:0]              sram_address,

  // active table and tone map
  input  logic [5:0]               act_count,
  input  logic [NUM_USERS*10-1:0]  act_first,
  input  logic [NUM_USERS*10-1:0]  act_last,
  input  logic [36:0]              act_psign,
  input  logic [1023:0]            act_pilot,
  output logic [5:0]               map_index,
  input  logic [31:0]              map_word,
  input  logic                     map_granted,
  input  logic [31:0]              map_first_word,

  // tone stream to the datapath
  output logic                     ln_valid,
  output logic [1:0]               ln_group,
  output logic [1:0]               ln_slot,
  output logic                     ln_shift,
  output logic                     ln_used,
  output logic [9:0]               ln_tone,
  output logic [5:0]               ln_user,
  output logic                     ln_ltf_neg,
  output logic                     ln_pilot,
  output logic                     ln_psign,
  output logic                     ln_pass_start,
  output logic [1:0]               ln_pass,

  output logic                     seq_swap,
  output logic                     seq_final,
  output logic                     seq_abort,
  output logic [1:0]               close_errors,
  input  logic                     dp_idle,
  input  logic                     est_sending,
  input  logic                     est_last_done,

  // status
  output logic                     busy,
  output logic [1:0]               phase,
  output logic [1:0]               pass,
  output logic                     fail_tlast,
  output logic                     fail_abort,
  output logic                     fail_table,
  output logic [7:0]               loop_worst,
  output logic [15:0]              last_latency
);

  localparam int GROUPS = 4 / LANES;
  localparam logic [1:0] LAST_GROUP = 2'(GROUPS - 1);
  localparam int DRAIN_WAIT = 4;

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    STREAM,
    DRAIN
  } state_t;

  state_t      state_q;
  logic [1:0]  pass_q;
  logic [2:0]  drain_count_q;
  logic [9:0]  tone_q;
  logic [1:0]  group_q;
  logic        tone_step;
  logic        stream_end;
  logic        drain_done;
  logic        in_passes;
  logic        abort;
  logic        table_fail;
  logic        tlast_fail;
  logic        first_pass_setup;
  logic        next_pass_setup;
  logic        pass_setup;
  logic        read_issue;

  // Control inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
    end else begin
      start_q <= ctl_ppdu_start;
    end
  end

  // PPDU state
  assign in_passes = (state_q == STREAM) || (state_q == DRAIN);
  assign abort = start_q && (state_q != IDLE);
  assign table_fail = start_q && !table_ready;
  assign tlast_fail = !start_q && (state_q == CAPTURE) && tlast_error;
  assign tone_step = (group_q == LAST_GROUP);
  assign stream_end = (state_q == STREAM) && tone_step && (tone_q == 10'd1023);
  assign drain_done = (state_q == DRAIN) && (drain_count_q == 3'(DRAIN_WAIT)) && dp_idle;
  assign first_pass_setup = !start_q && (state_q == CAPTURE) && capture_done;
  assign next_pass_setup = !start_q && drain_done && (pass_q != 2'd3);
  assign pass_setup = first_pass_setup || next_pass_setup;

  assign window_stop = start_q;
  assign window_open = start_q && table_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      pass_q <= 2'd0;
      drain_count_q <= '0;
      seq_swap <= 1'b0;
      seq_final <= 1'b0;
      seq_abort <= 1'b0;
    end else begin
      seq_swap <= next_pass_setup;
      seq_final <= !start_q && drain_done && (pass_q == 2'd3);
      seq_abort <= start_q && in_passes;
      if (start_q) begin
        state_q <= table_ready ? CAPTURE : IDLE;
        pass_q <= 2'd0;
      end else if (tlast_fail) begin
        state_q <= IDLE;
      end else if (first_pass_setup) begin
        state_q <= STREAM;
        pass_q <= 2'd1;
      end else if (stream_end) begin
        state_q <= DRAIN;
        drain_count_q <= '0;
      end else if (drain_done) begin
        if (pass_q == 2'd3) begin
          state_q <= IDLE;
          pass_q <= 2'd0;
        end else begin
          state_q <= STREAM;
          pass_q <= pass_q + 2'd1;
        end
      end else if ((state_q == DRAIN) && (drain_count_q != 3'(DRAIN_WAIT))) begin
        drain_count_q <= drain_count_q + 3'd1;
      end
    end
  end

  // Failures and their error closes
  always_ff @(posedge clk) begin
    if (rst) begin
      close_errors <= 2'd0;
      fail_tlast <= 1'b0;
      fail_abort <= 1'b0;
      fail_table <= 1'b0;
    end else begin
      close_errors <= 2'(abort) + 2'(table_fail) + 2'(tlast_fail);
      fail_tlast <= tlast_fail;
      fail_abort <= abort;
      fail_table <= table_fail;
    end
  end

  assign busy = (state_q != IDLE);
  assign phase = (state_q == IDLE) ? 2'd0 : ((state_q == CAPTURE) ? 2'd1 : 2'd2);
  assign pass = pass_q;

  // Tone and antenna group of the issue stage
  always_ff @(posedge clk) begin
    if (rst) begin
      tone_q <= '0;
      group_q <= '0;
    end else if (pass_setup) begin
      tone_q <= '0;
      group_q <= '0;
    end else if (state_q == STREAM) begin
      if (tone_step) begin
        tone_q <= tone_q + 10'd1;
        group_q <= '0;
      end else begin
        group_q <= group_q + 2'd1;
      end
    end
  end

  // SRAM control. Each pair gets its own copy of address, write and enables so that the copies
  // can be placed in the channels. A read issued here shows on the read data two cycles later.
  assign read_issue = (state_q == STREAM) && (group_q == 2'd0) && (tone_q[1:0] == 2'd0);

  logic       enable_sym1_d;
  logic       enable_sym2_d;
  logic [7:0] address_d;

  assign enable_sym1_d = read_issue || (write_request && !write_symbol);
  assign enable_sym2_d = read_issue || (write_request && write_symbol);
  assign address_d = write_request ? write_address : tone_q[9:2];

  logic       sram_enable_sym1_pair0;
  logic       sram_enable_sym1_pair1;
  logic       sram_enable_sym1_pair2;
  logic       sram_enable_sym1_pair3;
  logic       sram_enable_sym2_pair0;
  logic       sram_enable_sym2_pair1;
  logic       sram_enable_sym2_pair2;
  logic       sram_enable_sym2_pair3;
  logic       sram_write_pair0;
  logic       sram_write_pair1;
  logic       sram_write_pair2;
  logic       sram_write_pair3;
  logic [7:0] sram_address_pair0;
  logic [7:0] sram_address_pair1;
  logic [7:0] sram_address_pair2;
  logic [7:0] sram_address_pair3;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable_sym1_pair0 <= 1'b0;
      sram_enable_sym1_pair1 <= 1'b0;
      sram_enable_sym1_pair2 <= 1'b0;
      sram_enable_sym1_pair3 <= 1'b0;
      sram_enable_sym2_pair0 <= 1'b0;
      sram_enable_sym2_pair1 <= 1'b0;
      sram_enable_sym2_pair2 <= 1'b0;
      sram_enable_sym2_pair3 <= 1'b0;
    end else begin
      sram_enable_sym1_pair0 <= enable_sym1_d;
      sram_enable_sym1_pair1 <= enable_sym1_d;
      sram_enable_sym1_pair2 <= enable_sym1_d;
      sram_enable_sym1_pair3 <= enable_sym1_d;
      sram_enable_sym2_pair0 <= enable_sym2_d;
      sram_enable_sym2_pair1 <= enable_sym2_d;
      sram_enable_sym2_pair2 <= enable_sym2_d;
      sram_enable_sym2_pair3 <= enable_sym2_d;
    end
  end

  always_ff @(posedge clk) begin
    sram_write_pair0 <= write_request;
    sram_write_pair1 <= write_request;
    sram_write_pair2 <= write_request;
    sram_write_pair3 <= write_request;
    sram_address_pair0 <= address_d;
    sram_address_pair1 <= address_d;
    sram_address_pair2 <= address_d;
    sram_address_pair3 <= address_d;
  end

  assign sram_enable_sym1 = {sram_enable_sym1_pair3, sram_enable_sym1_pair2, sram_enable_sym1_pair1, sram_enable_sym1_pair0};
  assign sram_enable_sym2 = {sram_enable_sym2_pair3, sram_enable_sym2_pair2, sram_enable_sym2_pair1, sram_enable_sym2_pair0};
  assign sram_write = {sram_write_pair3, sram_write_pair2, sram_write_pair1, sram_write_pair0};
  assign sram_address = {sram_address_pair3, sram_address_pair2, sram_address_pair1, sram_address_pair0};

  // User tracking. The RU of the next user is fetched ahead, which is safe because every RU
  // spans at least 26 tones.
  logic [5:0] user_q;
  logic [9:0] first_q;
  logic [9:0] last_q;
  logic       psign_q;
  logic       after_last_q;
  logic [5:0] next_user;
  logic [9:0] next_first;
  logic [9:0] next_last;
  logic       next_psign;
  logic [9:0] next_first_q;
  logic [9:0] next_last_q;
  logic       next_psign_q;
  logic       in_range;

  assign next_user = user_q + 6'd1;

  always_comb begin
    next_first = '0;
    next_last = '0;
    next_psign = 1'b0;
    for (int u = 0; u < NUM_USERS; u++) begin
      if (next_user == 6'(u)) begin
        next_first = act_first[u*10 +: 10];
        next_last = act_last[u*10 +: 10];
        next_psign = act_psign[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    next_first_q <= next_first;
    next_last_q <= next_last;
    next_psign_q <= next_psign;
  end

  always_ff @(posedge clk) begin
    if (pass_setup) begin
      user_q <= '0;
      first_q <= act_first[9:0];
      last_q <= act_last[9:0];
      psign_q <= act_psign[0];
      after_last_q <= 1'b0;
    end else if ((state_q == STREAM) && tone_step && !after_last_q && (tone_q == last_q)) begin
      if (user_q == act_count - 6'd1) begin
        after_last_q <= 1'b1;
      end else begin
        user_q <= next_user;
        first_q <= next_first_q;
        last_q <= next_last_q;
        psign_q <= next_psign_q;
      end
    end
  end

  assign in_range = !after_last_q && (tone_q >= first_q) && (tone_q <= last_q);

  // Tone map and pilot flags, streamed from their register words. The next word is fetched
  // while the current one shifts down by one tone a step. The tone-map read port may be taken by
  // a register read for a cycle, which is safe because a word lasts at least 16 cycles.
  logic [31:0] map_word_q;
  logic [31:0] map_next_q;
  logic [31:0] pilot_word_q;
  logic [31:0] pilot_next_q;
  logic [4:0]  pilot_next_index;

  assign map_index = tone_q[9:4] + 6'd1;
  assign pilot_next_index = tone_q[9:5] + 5'd1;

  always_ff @(posedge clk) begin
    if (map_granted) begin
      map_next_q <= map_word;
    end
    pilot_next_q <= act_pilot[{pilot_next_index, 5'd0} +: 32];
  end

  always_ff @(posedge clk) begin
    if (pass_setup) begin
      map_word_q <= map_first_word;
      pilot_word_q <= act_pilot[31:0];
    end else if ((state_q == STREAM) && tone_step) begin
      if (tone_q[3:0] == 4'd15) begin
        map_word_q <= map_next_q;
      end else begin
        map_word_q <= map_word_q >> 2;
      end
      if (tone_q[4:0] == 5'd31) begin
        pilot_word_q <= pilot_next_q;
      end else begin
        pilot_word_q <= pilot_word_q >> 1;
      end
    end
  end

  // Tag stage, then an alignment stage that covers the second cycle of the SRAM read
  typedef struct packed {
    logic [9:0] tone;
    logic [1:0] group;
    logic       used;
    logic       shift;
    logic [5:0] user;
    logic       ltf_neg;
    logic       pilot;
    logic       psign;
  } tag_t;

  logic tone_used;
  tag_t tag_d;
  tag_t tag_q;
  tag_t align_q;
  logic tag_valid_q;
  logic tag_first_q;
  logic align_valid_q;

  // L[k] is 00 for 0, 01 for +1 and 11 for -1; 10 reads as 0
  assign tone_used = in_range && map_word_q[0];

  assign tag_d.tone = tone_q;
  assign tag_d.group = group_q;
  assign tag_d.used = tone_used;
  assign tag_d.shift = tone_used || after_last_q;
  assign tag_d.user = user_q;
  assign tag_d.ltf_neg = tone_used && map_word_q[1];
  assign tag_d.pilot = tone_used && pilot_word_q[0];
  assign tag_d.psign = psign_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_q <= 1'b0;
      tag_first_q <= 1'b0;
      align_valid_q <= 1'b0;
    end else begin
      tag_valid_q <= (state_q == STREAM) && !start_q;
      tag_first_q <= (state_q == STREAM) && !start_q && (tone_q == 10'd0) && (group_q == 2'd0);
      align_valid_q <= tag_valid_q && !start_q;
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= tag_d;
    align_q <= tag_q;
  end

  // Tone stream registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ln_valid <= 1'b0;
      ln_pass_start <= 1'b0;
      ln_pass <= 2'd0;
    end else begin
      ln_valid <= align_valid_q && !start_q;
      ln_pass_start <= tag_first_q && !start_q;
      if (start_q) begin
        ln_pass <= 2'd0;
      end else if (tag_first_q) begin
        ln_pass <= pass_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    ln_tone <= align_q.tone;
    ln_group <= align_q.group;
    ln_slot <= align_q.tone[1:0];
    ln_used <= align_q.used;
    ln_shift <= align_q.shift;
    ln_user <= align_q.user;
    ln_ltf_neg <= align_q.ltf_neg;
    ln_pilot <= align_q.pilot;
    ln_psign <= align_q.psign;
  end

  // Loop turnaround, counted from the read of word 255 to the swap
  logic [7:0] turnaround_q;
  logic [7:0] ppdu_worst_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      turnaround_q <= 8'hff;
      ppdu_worst_q <= '0;
      loop_worst <= '0;
    end else begin
      if (read_issue && (tone_q[9:2] == 8'd255)) begin
        turnaround_q <= 8'd0;
      end else if (turnaround_q != 8'hff) begin
        turnaround_q <= turnaround_q + 8'd1;
      end
      if (first_pass_setup) begin
        ppdu_worst_q <= '0;
      end else if (seq_swap && (turnaround_q > ppdu_worst_q)) begin
        ppdu_worst_q <= turnaround_q;
      end
      if (seq_final) begin
        loop_worst <= ppdu_worst_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && seq_swap) begin
      assert (turnaround_q <= 8'd32)
      else $error("loop turnaround of %0d cycles exceeds 32", turnaround_q);
    end
  end

  // Deadline, counted from the edge that accepted beat 2047. The count of the PPDU in its passes
  // moves to the burst count when its results are loaded into the idle estimate port. The end of
  // the burst is taken one cycle late, to keep est_ready off the counter, so the burst count runs
  // one behind the cycle.
  logic [15:0] pass_latency_q;
  logic [15:0] burst_latency_q;
  logic        burst_active_q;
  logic        last_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_latency_q <= '0;
      burst_latency_q <= '0;
      burst_active_q <= 1'b0;
      last_done_q <= 1'b0;
      last_latency <= '0;
    end else begin
      last_done_q <= est_last_done;
      if (first_pass_setup) begin
        pass_latency_q <= 16'd2;
      end else if (in_passes && (pass_latency_q != 16'hffff)) begin
        pass_latency_q <= pass_latency_q + 16'd1;
      end
      if (burst_active_q && last_done_q) begin
        last_latency <= burst_latency_q;
      end
      if (seq_final && !est_sending) begin
        burst_active_q <= 1'b1;
        burst_latency_q <= pass_latency_q;
      end else if (last_done_q) begin
        burst_active_q <= 1'b0;
      end else if (burst_active_q && (burst_latency_q != 16'hffff)) begin
        burst_latency_q <= burst_latency_q + 16'd1;
      end
    end
  end

endmodule
