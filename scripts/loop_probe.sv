// Cycle probe of the routed netlist: loop turnaround and deadline of every PPDU
module loop_probe (
  input logic        clk,
  input logic        reset_n,
  input logic [7:0]  macro_enable,
  input logic [7:0]  macro_write,
  input logic [63:0] macro_address,
  input logic        swap_n,
  input logic        final_n,
  input logic        ppdu_start,
  input logic        tone_valid,
  input logic        tone_ready,
  input logic        tone_last,
  input logic        est_valid,
  input logic        est_ready,
  input logic        est_last,
  input logic        est_error
);

  localparam int BEATS = 2048;
  localparam int LAST_WORD = 255;
  localparam int SETTLE_EDGES = 4;
  localparam int FAULTS_SHOWN = 10;

  int unsigned cycle = 0;
  int unsigned high_edges = 0;
  int unsigned faults = 0;
  int started = 0;
  int closed = 0;

  // Current PPDU
  bit          open = 1'b0;
  bit          window = 1'b0;
  int          beats = 0;
  int unsigned start_cycle = 0;
  int unsigned last_beat_cycle = 0;
  int          reads = 0;
  bit          read_pending = 1'b0;
  int unsigned read_cycle = 0;
  int          swaps = 0;
  int          first_turnaround = -1;
  int          second_turnaround = -1;
  int          final_cycles = -1;
  int          worst = 0;
  int          users = 0;
  int          ready_low = 0;

  // The scan flops of the sequencer have only QN, so the swap and final commands are active low
  logic swap;
  logic final_load;
  logic swap_q = 1'b0;
  logic final_q = 1'b0;

  assign swap = !swap_n;
  assign final_load = !final_n;

  function automatic void fault(string message);
    faults++;
    if (faults <= FAULTS_SHOWN) begin
      $display("PROBE FAIL: %s (cycle %0d)", message, cycle);
    end
  endfunction

  // Macros reading word 255
  function automatic int last_word_reads();
    int count = 0;
    for (int m = 0; m < 8; m++) begin
      if (macro_enable[m] && !macro_write[m] && macro_address[8*m +: 8] == 8'(LAST_WORD)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Cycles from the last read of the pass to a load, -1 where none is pending
  function automatic int since_read(string load);
    int cycles = -1;
    if (!open || !read_pending) begin
      fault($sformatf("PPDU %0d: %s without a read of the last word", started, load));
    end else begin
      cycles = int'(cycle - read_cycle);
    end
    read_pending = 1'b0;
    return cycles;
  endfunction

  always @(posedge clk) begin
    int read_macros;
    int turnaround;
    cycle++;

    if (!reset_n) begin
      high_edges = 0;
      open = 1'b0;
      window = 1'b0;
      swap_q = 1'b0;
      final_q = 1'b0;
    end else begin
      high_edges++;
    end

    if (reset_n && high_edges > SETTLE_EDGES) begin

      // Command pulses
      if (swap && swap_q) fault("swap command held for two cycles");
      if (final_load && final_q) fault("final command held for two cycles");
      swap_q = swap;
      final_q = final_load;

      // Capture window
      if (window && tone_valid && tone_ready) begin
        beats++;
        if ((beats == BEATS / 2 || beats == BEATS) && !tone_last) begin
          fault($sformatf("PPDU %0d: beat %0d without tone_tlast", started, beats - 1));
        end
        if (beats == BEATS) begin
          last_beat_cycle = cycle;
          window = 1'b0;
        end
      end

      if (ppdu_start) begin
        if (open) fault($sformatf("PPDU %0d started before PPDU %0d closed", started + 1, started));
        started++;
        open = 1'b1;
        window = 1'b1;
        start_cycle = cycle;
        beats = 0;
        reads = 0;
        read_pending = 1'b0;
        swaps = 0;
        first_turnaround = -1;
        second_turnaround = -1;
        final_cycles = -1;
        worst = 0;
        users = 0;
        ready_low = 0;
      end

      // Last word of a pass. The read counts in the cycle that the macro pins present it and a
      // load in the cycle that its command is high. The sequencer's own counter starts one edge
      // earlier, at the control register, and stops one edge earlier too, so the counts agree.
      read_macros = last_word_reads();
      if (read_macros != 0 && read_macros != 8) begin
        fault($sformatf("%0d of 8 macros read word %0d", read_macros, LAST_WORD));
      end
      if (read_macros == 8 && open) begin
        if (read_pending) begin
          fault($sformatf("PPDU %0d: read of the last word again before a swap or output load",
                          started));
        end
        reads++;
        read_pending = 1'b1;
        read_cycle = cycle;
      end

      // Canceller set and output set loads
      if (swap) begin
        turnaround = since_read("swap");
        if (turnaround >= 0) begin
          swaps++;
          if (swaps == 1) first_turnaround = turnaround;
          if (swaps == 2) second_turnaround = turnaround;
          if (turnaround > worst) worst = turnaround;
          $display("PROBE swap: PPDU %0d pass %0d, read at cycle %0d, swap at cycle %0d, turnaround %0d",
                   started, reads, read_cycle, cycle, turnaround);
        end
      end

      if (final_load) begin
        final_cycles = since_read("output set load");
        if (final_cycles >= 0) begin
          $display("PROBE final: PPDU %0d pass %0d, read at cycle %0d, output set at cycle %0d, %0d cycles",
                   started, reads, read_cycle, cycle, final_cycles);
        end
      end

      // Estimate burst
      if (open && final_cycles >= 0 && est_valid && !est_ready) ready_low++;
      if (open && est_valid && est_ready) begin
        if (est_error) fault($sformatf("PPDU %0d: error transfer", started));
        users++;
        if (est_last) begin
          if (beats != BEATS) fault($sformatf("PPDU %0d: %0d beats captured", started, beats));
          $display("PROBE PPDU %0d: start %0d, last beat %0d, est_last %0d, users %0d, %s",
                   started, start_cycle, last_beat_cycle, cycle, users,
                   $sformatf("swaps %0d, turnaround %0d %0d, final %0d, worst %0d, %s", swaps,
                             first_turnaround, second_turnaround, final_cycles, worst,
                             $sformatf("deadline %0d, ready low %0d",
                                       int'(cycle - last_beat_cycle), ready_low)));
          open = 1'b0;
          closed++;
        end
      end
    end
  end

  final begin
    $display("PROBE end: %0d PPDUs started, %0d closed, %0d faults", started, closed, faults);
  end

endmodule

// Instance names of the routed netlist
bind anianiau_cfo loop_probe u_loop_probe (
  .clk           (clk_core),
  .reset_n       (rst_core_n),
  .macro_enable  ({\u_sram_a3_s2.u_macro .ce_in, \u_sram_a3_s1.u_macro .ce_in,
                   \u_sram_a2_s2.u_macro .ce_in, \u_sram_a2_s1.u_macro .ce_in,
                   \u_sram_a1_s2.u_macro .ce_in, \u_sram_a1_s1.u_macro .ce_in,
                   \u_sram_a0_s2.u_macro .ce_in, \u_sram_a0_s1.u_macro .ce_in }),
  .macro_write   ({\u_sram_a3_s2.u_macro .we_in, \u_sram_a3_s1.u_macro .we_in,
                   \u_sram_a2_s2.u_macro .we_in, \u_sram_a2_s1.u_macro .we_in,
                   \u_sram_a1_s2.u_macro .we_in, \u_sram_a1_s1.u_macro .we_in,
                   \u_sram_a0_s2.u_macro .we_in, \u_sram_a0_s1.u_macro .we_in }),
  .macro_address ({\u_sram_a3_s2.u_macro .addr_in, \u_sram_a3_s1.u_macro .addr_in,
                   \u_sram_a2_s2.u_macro .addr_in, \u_sram_a2_s1.u_macro .addr_in,
                   \u_sram_a1_s2.u_macro .addr_in, \u_sram_a1_s1.u_macro .addr_in,
                   \u_sram_a0_s2.u_macro .addr_in, \u_sram_a0_s1.u_macro .addr_in }),
  .swap_n        (\u_sequencer.seq_swap$_DFF_P_ .QN),
  .final_n       (\u_sequencer.seq_final$_DFF_P_ .QN),
  .ppdu_start    (ctl_ppdu_start),
  .tone_valid    (tone_tvalid),
  .tone_ready    (tone_tready),
  .tone_last     (tone_tlast),
  .est_valid     (est_valid),
  .est_ready     (est_ready),
  .est_last      (est_last),
  .est_error     (est_error)
);
