// One tone lane, serving antennas g*LANES+lane for the antenna groups g of each tone slot.
// A sample is picked from the captured SRAM words, rounded to 12 bits and shifted into its
// antenna's seven-entry window. The window center is then corrected with the two neighbour
// entries and the coefficients of cfo_coeff, its signs are stripped, and the conjugate product
// and the pilot products with the antenna's previous pilot tone leave for the accumulators.
module cfo_lane
  import cfo_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic                                  ln_valid,
  input  logic [1:0]                            ln_group,
  input  logic [1:0]                            ln_slot,
  input  logic                                  ln_shift,
  input  logic                                  ln_pass_start,
  input  logic                                  seq_abort,

  // word of group g, symbol s at [(g*2+s-1)*128 +: 128]
  input  logic [(4/LANES)*2*WORD_BITS-1:0]      lane_words,

  input  logic                                  select_process,
  input  logic [1:0]                            select_rule,
  input  logic                                  select_near_used,
  input  logic                                  select_far_used,
  input  logic signed [15:0]                    near_coef,
  input  logic signed [15:0]                    far_coef,
  input  logic                                  strip_ltf_neg,
  input  logic                                  strip_psign,
  input  logic                                  product_pilot,
  input  logic                                  product_first,

  output logic                                  product_valid,
  output logic [1:0]                            product_group,
  output logic signed [15:0]                    conj_re,
  output logic signed [15:0]                    conj_im,
  output logic                                  pilot_active,
  output logic signed [15:0]                    pilot1_re,
  output logic signed [15:0]                    pilot1_im,
  output logic signed [15:0]                    pilot2_re,
  output logic signed [15:0]                    pilot2_im,

  output logic                                  busy
);

  localparam int GROUPS = 4 / LANES;

  // Components of one tone: 0 symbol 1 I, 1 symbol 1 Q, 2 symbol 2 I, 3 symbol 2 Q
  typedef logic [3:0][TONE_SAMPLE_BITS-1:0] tone_t;

  function automatic logic [TONE_SAMPLE_BITS-1:0] round_sample(input logic [SAMPLE_BITS-1:0] sample);
    logic signed [SAMPLE_BITS:0] sum;
    logic signed [12:0] shifted;
    sum = $signed({sample[SAMPLE_BITS-1], sample}) + 17'sd8;
    shifted = 13'(sum >>> 4);
    if (shifted > 13'sd2047) begin
      return 12'h7FF;
    end
    return shifted[11:0];
  endfunction

  function automatic logic [TONE_SAMPLE_BITS-1:0] negate(input logic [TONE_SAMPLE_BITS-1:0] value);
    if (value == 12'h800) begin
      return 12'h7FF;
    end
    return -value;
  endfunction

  function automatic logic [12:0] cancel_term(input logic signed [15:0] coef,
                                              input logic [TONE_SAMPLE_BITS-1:0] neighbour);
    logic signed [27:0] product;
    product = 28'(coef) * 28'($signed(neighbour)) + 28'sd16384;
    return 13'(product >>> 15);
  endfunction

  // conj(a) * b, each part rounded by 9 bits
  function automatic logic [31:0] conj_round(input logic [TONE_SAMPLE_BITS-1:0] a_i,
                                             input logic [TONE_SAMPLE_BITS-1:0] a_q,
                                             input logic [TONE_SAMPLE_BITS-1:0] b_i,
                                             input logic [TONE_SAMPLE_BITS-1:0] b_q);
    logic signed [24:0] real_part;
    logic signed [24:0] imag_part;
    real_part = 25'($signed(a_i)) * 25'($signed(b_i)) + 25'($signed(a_q)) * 25'($signed(b_q)) + 25'sd256;
    imag_part = 25'($signed(a_i)) * 25'($signed(b_q)) - 25'($signed(a_q)) * 25'($signed(b_i)) + 25'sd256;
    return {16'(real_part >>> 9), 16'(imag_part >>> 9)};
  endfunction

  // Tone select

  logic                    raw_valid;
  logic [1:0]              raw_group;
  logic                    raw_shift;
  logic [3:0][SAMPLE_BITS-1:0] raw_sample;
  logic [3:0][SAMPLE_BITS-1:0] picked_sample;
  logic                    raw_clock;

  always_comb begin
    picked_sample = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (ln_group == 2'(g)) begin
        for (int s = 0; s < 2; s++) begin
          picked_sample[2*s] = lane_words[(g*2+s)*WORD_BITS + 32*ln_slot +: SAMPLE_BITS];
          picked_sample[2*s+1] = lane_words[(g*2+s)*WORD_BITS + 32*ln_slot + SAMPLE_BITS +: SAMPLE_BITS];
        end
      end
    end
  end

  cfo_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (ln_valid),
    .test_enable (scan_en),
    .gated_clk   (raw_clock)
  );

  always_ff @(posedge clk) begin
    if (rst || seq_abort) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= ln_valid;
    end
  end

  always_ff @(posedge raw_clock) begin
    raw_group <= ln_group;
    raw_shift <= ln_shift;
    raw_sample <= picked_sample;
  end

  // Rounding

  logic                    rounded_valid;
  logic [1:0]              rounded_group;
  logic                    rounded_shift;
  tone_t                   rounded;
  logic                    rounded_clock;

  cfo_clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (raw_valid),
    .test_enable (scan_en),
    .gated_clk   (rounded_clock)
  );

  always_ff @(posedge clk) begin
    if (rst || seq_abort) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= raw_valid;
    end
  end

  always_ff @(posedge rounded_clock) begin
    rounded_group <= raw_group;
    rounded_shift <= raw_shift;
    for (int c = 0; c < 4; c++) begin
      rounded[c] <= round_sample(raw_sample[c]);
    end
  end

  // Canceller windows, one per antenna group, index 0 to 6 for positions -3 to +3

  tone_t                   window [GROUPS][0:6];
  logic                    window_valid;
  logic [1:0]              window_group;

  for (genvar g = 0; g < GROUPS; g++) begin : g_window
    logic shift_clock;

    cfo_clock_gate u_shift_gate (
      .clk         (clk),
      .enable      (rounded_valid && rounded_shift && rounded_group == 2'(g)),
      .test_enable (scan_en),
      .gated_clk   (shift_clock)
    );

    tone_t entry [0:6];

    always_ff @(posedge shift_clock) begin
      for (int p = 0; p < 6; p++) begin
        entry[p] <= entry[p + 1];
      end
      entry[6] <= rounded;
    end

    assign window[g] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst || seq_abort) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= rounded_valid;
    end
    window_group <= rounded_group;
  end

  // Neighbour select

  logic                    select_valid;
  logic [1:0]              select_group;
  tone_t                   center;
  tone_t                   near;
  tone_t                   far;
  tone_t                   picked_center;
  tone_t                   picked_near;
  tone_t                   picked_far;
  logic                    select_enable;
  logic                    select_clock;

  // Neighbours by rule: last (+1, +2), second to last (+2, +3), first (-1, -2), second (-2, -3)
  tone_t                   near_choice [GROUPS][4];
  tone_t                   far_choice [GROUPS][4];

  for (genvar g = 0; g < GROUPS; g++) begin : g_choice
    assign near_choice[g] = '{window[g][4], window[g][5], window[g][2], window[g][1]};
    assign far_choice[g] = '{window[g][5], window[g][6], window[g][1], window[g][0]};
  end

  always_comb begin
    picked_center = '0;
    picked_near = '0;
    picked_far = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (window_group == 2'(g)) begin
        picked_center = window[g][3];
        if (select_near_used) begin
          picked_near = near_choice[g][select_rule];
        end
        if (select_far_used) begin
          picked_far = far_choice[g][select_rule];
        end
      end
    end
  end

  assign select_enable = window_valid && select_process;

  cfo_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge clk) begin
    if (rst || seq_abort) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= select_enable;
    end
  end

  always_ff @(posedge select_clock) begin
    select_group <= window_group;
    center <= picked_center;
    near <= picked_near;
    far <= picked_far;
  end

  // Cancel terms

  logic                    term_valid;
  logic [1:0]              term_group;
  tone_t                   term_center;
  logic [3:0][12:0]        near_term;
  logic [3:0][12:0]        far_term;
  logic                    term_clock;

  cfo_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clock)
  );

  always_ff @(posedge clk) begin
    if (rst || seq_abort) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= select_valid;
    end
  end

  always_ff @(posedge term_clock) begin
    term_group <= select_group;
    term_center <= center;
    for (int c = 0; c < 4; c++) begin
      near_term[c] <= cancel_term(near_coef, near[c]);
      far_term[c] <= cancel_term(far_coef, far[c]);
    end
  end

  // Subtract

  logic                    corrected_valid;
  logic [1:0]              corrected_group;
  tone_t                   corrected;
  logic                    corrected_clock;

  function automatic logic [TONE_SAMPLE_BITS-1:0] subtract(input logic [TONE_SAMPLE_BITS-1:0] value,
                                                           input logic [12:0] first_term,
                                                           input logic [12:0] second_term);
    logic signed [13:0] difference;
    difference = 14'($signed(value)) - 14'($signed(first_term)) - 14'($signed(second_term));
    if (difference > 14'sd2047) begin
      return 12'h7FF;
    end
    if (difference < -14'sd2048) begin
      return 12'h800;
    end
    return difference[11:0];
  endfunction

  cfo_clock_gate u_corrected_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (corrected_clock)
  );

  always_ff @(posedge clk) begin
    if (rst || seq_abort) begin
      corrected_valid <= 1'b0;
    end else begin
      corrected_valid <= term_valid;
    end
  end

  always_ff @(posedge corrected_clock) begin
    corrected_group <= term_group;
    for (int c = 0; c < 4; c++) begin
      corrected[c] <= subtract(term_center[c], near_term[c], far_term[c]);
    end
  end

  // Sign strip: L on both symbols, then P on symbol 2, each negation saturating

  logic                    stripped_valid;
  logic [1:0]              stripped_group;
  tone_t                   stripped;
  tone_t                   ltf_stripped;
  logic                    stripped_clock;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ltf_stripped[c] = strip_ltf_neg ? negate(corrected[c]) : corrected[c];
    end
  end

  cfo_clock_gate u_stripped_gate (
    .clk         (clk),
    .enable      (corrected_valid),
    .test_enable (scan_en),
    .gated_clk   (stripped_clock)
  );

  always_ff @(posedge clk) begin
    if (rst || seq_abort) begin
      stripped_valid <= 1'b0;
    end else begin
      stripped_valid <= corrected_valid;
    end
  end

  always_ff @(posedge stripped_clock) begin
    stripped_group <= corrected_group;
    stripped[0] <= ltf_stripped[0];
    stripped[1] <= ltf_stripped[1];
    stripped[2] <= strip_psign ? negate(ltf_stripped[2]) : ltf_stripped[2];
    stripped[3] <= strip_psign ? negate(ltf_stripped[3]) : ltf_stripped[3];
  end

  // Previous pilot tone of each antenna, forgotten at a user's first tone

  logic                    previous_pilot_valid [GROUPS];
  tone_t                   previous_pilot [GROUPS];
  tone_t                   earlier;
  logic                    earlier_valid;

  for (genvar g = 0; g < GROUPS; g++) begin : g_pilot
    logic pilot_clock;
    logic this_group;

    assign this_group = stripped_valid && stripped_group == 2'(g);

    cfo_clock_gate u_pilot_gate (
      .clk         (clk),
      .enable      (this_group && product_pilot),
      .test_enable (scan_en),
      .gated_clk   (pilot_clock)
    );

    always_ff @(posedge clk) begin
      if (rst || ln_pass_start) begin
        previous_pilot_valid[g] <= 1'b0;
      end else if (this_group && product_pilot) begin
        previous_pilot_valid[g] <= 1'b1;
      end else if (this_group && product_first) begin
        previous_pilot_valid[g] <= 1'b0;
      end
    end

    tone_t pilot_value;

    always_ff @(posedge pilot_clock) begin
      pilot_value <= stripped;
    end

    assign previous_pilot[g] = pilot_value;
  end

  always_comb begin
    earlier = '0;
    earlier_valid = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (stripped_group == 2'(g)) begin
        earlier = previous_pilot[g];
        earlier_valid = previous_pilot_valid[g];
      end
    end
  end

  // Conjugate and pilot products

  logic                    product_clock;

  cfo_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stripped_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge clk) begin
    if (rst || seq_abort) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= stripped_valid;
    end
  end

  always_ff @(posedge product_clock) begin
    product_group <= stripped_group;
    {conj_re, conj_im} <= conj_round(stripped[0], stripped[1], stripped[2], stripped[3]);
    {pilot1_re, pilot1_im} <= conj_round(earlier[0], earlier[1], stripped[0], stripped[1]);
    {pilot2_re, pilot2_im} <= conj_round(earlier[2], earlier[3], stripped[2], stripped[3]);
    pilot_active <= product_pilot && earlier_valid && !product_first;
  end

  assign busy = raw_valid || rounded_valid || window_valid || select_valid || term_valid
             || corrected_valid || stripped_valid || product_valid;

endmodule
