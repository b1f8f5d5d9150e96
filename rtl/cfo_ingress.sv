// Tone-stream ingress: port registers, capture window and SRAM word packing.
// Every accepted beat lands in the port registers. Inside a window of 2,048 beats the beats are
// checked for tone_tlast and packed four tones per antenna into one 128-bit word, and the write
// of the four antenna words is requested when the fourth tone of a word is in the port register.
module cfo_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tone_tvalid,
  input  logic [127:0] tone_tdata,
  input  logic         tone_tlast,
  output logic         ready_q,

  input  logic         window_stop,
  input  logic         window_open,

  output logic         capture_done,
  output logic         tlast_error,
  output logic         write_request,
  output logic [7:0]   write_address,
  output logic         write_symbol,
  output logic [511:0] write_data,
  output logic [11:0]  captured_count
);

  logic         beat_valid_q;
  logic         beat_last_q;
  logic [127:0] beat_data_q;
  logic         window_q;
  logic [10:0]  beat_index_q;
  logic         window_beat;
  logic         last_expected;
  logic [3:0]   slot_load;

  // Port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      beat_valid_q <= tone_tvalid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_last_q <= tone_tlast;
    beat_data_q <= tone_tdata;
  end

  // Window check. A start in this cycle closes the window first, so the beat in the port register
  // belongs to no window: the old PPDU is aborted and the new window takes later beats only.
  assign window_beat = beat_valid_q && window_q && !window_stop;
  assign last_expected = (beat_index_q[9:0] == 10'd1023);
  assign tlast_error = window_beat && (beat_last_q != last_expected);
  assign capture_done = window_beat && !tlast_error && beat_index_q[10] && last_expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_q <= 1'b0;
      beat_index_q <= '0;
      captured_count <= '0;
    end else if (window_stop) begin
      window_q <= window_open;
      if (window_open) begin
        beat_index_q <= '0;
        captured_count <= '0;
      end
    end else if (window_beat) begin
      beat_index_q <= beat_index_q + 11'd1;
      captured_count <= captured_count + 12'd1;
      if (tlast_error || capture_done) begin
        window_q <= 1'b0;
      end
    end
  end

  // SRAM write request, registered by the SRAM control in the same cycle as the fourth tone
  assign write_request = window_beat && !tlast_error && (beat_index_q[1:0] == 2'd3);
  assign write_address = beat_index_q[9:2];
  assign write_symbol = beat_index_q[10];

  // Packing registers, one gated bank per antenna and tone slot
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_load[slot] = window_beat && (beat_index_q[1:0] == slot);

    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
      logic gated_clk;
      logic [31:0] tone_q;

      cfo_clock_gate u_pack_gate (
        .clk         (clk),
        .enable      (slot_load[slot]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        tone_q <= beat_data_q[antenna*32 +: 32];
      end

      assign write_data[antenna*128 + slot*32 +: 32] = tone_q;
    end
  end

endmodule
