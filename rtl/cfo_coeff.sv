// Canceller coefficient unit, shared by every lane.
// We keep one tag window of seven used-tone entries (positions -3 to +3) that shifts with the
// tone stream, once per tone slot. After a shift the entry at position 0 is the tone being
// corrected: we pick its neighbour positions by the boundary rules, fetch the neighbour user's
// canceller CFO and the reciprocal of each distance, and form the two coefficients. Results and
// the center's flags leave on registers that each lane samples a fixed number of cycles after
// its own sample, so that one set serves every antenna group of the slot.
module cfo_coeff
  import cfo_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           ln_valid,
  input  logic [1:0]                     ln_group,
  input  logic                           ln_shift,
  input  logic                           ln_used,
  input  logic [TONE_BITS-1:0]           ln_tone,
  input  logic [USER_BITS-1:0]           ln_user,
  input  logic                           ln_ltf_neg,
  input  logic                           ln_pilot,
  input  logic                           ln_psign,
  input  logic                           ln_pass_start,
  input  logic                           seq_abort,

  input  logic [NUM_USERS*CFO_BITS-1:0]  canceller_cfo,

  // lane neighbour select, one copy a lane
  output logic [LANES-1:0]               select_process,
  output logic [LANES*2-1:0]             select_rule,
  output logic [LANES-1:0]               select_near_used,
  output logic [LANES-1:0]               select_far_used,

  // lane multiply, one copy a lane
  output logic [LANES*16-1:0]            near_coef,
  output logic [LANES*16-1:0]            far_coef,

  // lane sign strip
  output logic                           strip_ltf_neg,
  output logic                           strip_psign,

  // lane products
  output logic                           product_pilot,
  output logic                           product_first,

  // accumulators
  output logic [USER_BITS-1:0]           close_user,
  output logic                           close_last,

  output logic                           busy
);

  // Rule codes, with the near and far neighbour positions
  localparam logic [1:0] RULE_LAST        = 2'd0;   // +1, +2
  localparam logic [1:0] RULE_SECOND_LAST = 2'd1;   // +2, +3
  localparam logic [1:0] RULE_FIRST       = 2'd2;   // -1, -2
  localparam logic [1:0] RULE_SECOND      = 2'd3;   // -2, -3

  localparam int REACH = 63;

  // R[n] = 32768 / n rounded, R[0] unused
  function automatic logic [63:0][15:0] reciprocal_table();
    logic [63:0][15:0] table_values;
    table_values[0] = '0;
    for (int n = 1; n < 64; n++) begin
      table_values[n] = 16'((65536 + n) / (2 * n));
    end
    return table_values;
  endfunction

  localparam logic [63:0][15:0] RECIPROCAL = reciprocal_table();

  function automatic logic [15:0] reciprocal_of_gap(input logic [TONE_BITS-1:0] gap);
    if (gap > TONE_BITS'(REACH)) begin
      return '0;
    end
    return RECIPROCAL[gap[5:0]];
  endfunction

  // Tag input register

  logic                  tag_in_valid;
  logic                  slot_start;
  logic                  tag_in_shift;
  logic                  tag_in_used;
  logic [TONE_BITS-1:0]  tag_in_tone;
  logic [USER_BITS-1:0]  tag_in_user;
  logic                  tag_in_ltf_neg;
  logic                  tag_in_pilot;
  logic                  tag_in_psign;

  always_ff @(posedge clk) begin
    if (rst || seq_abort) begin
      tag_in_valid <= 1'b0;
      slot_start <= 1'b0;
    end else begin
      tag_in_valid <= ln_valid;
      slot_start <= ln_valid && ln_group == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    tag_in_shift <= ln_shift;
    tag_in_used <= ln_used;
    tag_in_tone <= ln_tone;
    tag_in_user <= ln_user;
    tag_in_ltf_neg <= ln_ltf_neg;
    tag_in_pilot <= ln_pilot;
    tag_in_psign <= ln_psign;
  end

  // Tag window, index 0 to 6 for positions -3 to +3. Each field is kept only where it is read.

  logic                  tag_valid [0:6];
  logic [USER_BITS-1:0]  tag_user [0:6];
  logic [TONE_BITS-1:0]  tag_tone [4:6];
  logic                  tag_ltf_neg [3:6];
  logic                  tag_pilot [3:6];
  logic                  tag_psign [3:6];
  logic [15:0]           tag_back1 [3:6];    // reciprocal of the distance to the entry one place back
  logic [15:0]           tag_back2 [3:6];
  logic [15:0]           tag_back3 [3:6];

  logic                  window_shift;
  logic                  window_clock;

  assign window_shift = slot_start && tag_in_shift;

  cfo_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_shift),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge clk) begin
    if (rst || seq_abort || ln_pass_start) begin
      for (int p = 0; p <= 6; p++) begin
        tag_valid[p] <= 1'b0;
      end
    end else if (window_shift) begin
      for (int p = 0; p < 6; p++) begin
        tag_valid[p] <= tag_valid[p + 1];
      end
      tag_valid[6] <= tag_in_used;
    end
  end

  always_ff @(posedge window_clock) begin
    for (int p = 0; p < 6; p++) begin
      tag_user[p] <= tag_user[p + 1];
    end
    tag_user[6] <= tag_in_user;

    tag_tone[4] <= tag_tone[5];
    tag_tone[5] <= tag_tone[6];
    tag_tone[6] <= tag_in_tone;

    for (int p = 3; p < 6; p++) begin
      tag_ltf_neg[p] <= tag_ltf_neg[p + 1];
      tag_pilot[p] <= tag_pilot[p + 1];
      tag_psign[p] <= tag_psign[p + 1];
      tag_back1[p] <= tag_back1[p + 1];
      tag_back2[p] <= tag_back2[p + 1];
      tag_back3[p] <= tag_back3[p + 1];
    end
    tag_ltf_neg[6] <= tag_in_ltf_neg;
    tag_pilot[6] <= tag_in_pilot;
    tag_psign[6] <= tag_in_psign;
    tag_back1[6] <= reciprocal_of_gap(tag_in_tone - tag_tone[6]);
    tag_back2[6] <= reciprocal_of_gap(tag_in_tone - tag_tone[5]);
    tag_back3[6] <= reciprocal_of_gap(tag_in_tone - tag_tone[4]);
  end

  // Boundary rule of the next center
  // We decide the rule in the slot's first cycle from the window as it will stand after the
  // shift: today's +1 becomes the center, so the comparisons run on the registers directly.

  logic                  rule_active;
  logic [1:0]            rule;
  logic [USER_BITS-1:0]  rule_neighbour;
  logic                  center_process;
  logic                  center_ltf_neg;
  logic                  center_pilot;
  logic                  center_psign;
  logic                  center_first;
  logic                  center_last;
  logic [USER_BITS-1:0]  center_user;

  logic                  same_after1;
  logic                  same_after2;
  logic                  same_before1;
  logic                  same_before2;

  assign same_after1 = tag_valid[5] && tag_user[5] == tag_user[4];
  assign same_after2 = tag_valid[6] && tag_user[6] == tag_user[4];
  assign same_before1 = tag_valid[3] && tag_user[3] == tag_user[4];
  assign same_before2 = tag_valid[2] && tag_user[2] == tag_user[4];

  always_ff @(posedge clk) begin
    if (rst || seq_abort || ln_pass_start) begin
      center_process <= 1'b0;
    end else if (slot_start) begin
      center_process <= tag_in_shift && tag_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      rule_active <= !same_after1 || !same_after2 || !same_before1 || !same_before2;
      if (!same_after1) begin
        rule <= RULE_LAST;
        rule_neighbour <= tag_user[4] + 1'b1;
      end else if (!same_after2) begin
        rule <= RULE_SECOND_LAST;
        rule_neighbour <= tag_user[4] + 1'b1;
      end else if (!same_before1) begin
        rule <= RULE_FIRST;
        rule_neighbour <= tag_user[4] - 1'b1;
      end else begin
        rule <= RULE_SECOND;
        rule_neighbour <= tag_user[4] - 1'b1;
      end
      center_user <= tag_user[4];
      center_ltf_neg <= tag_ltf_neg[4];
      center_pilot <= tag_pilot[4];
      center_psign <= tag_psign[4];
      center_first <= !same_before1;
      center_last <= !same_after1;
    end
  end

  // Neighbour select and operand fetch

  logic [2:0]            near_position;
  logic [2:0]            far_position;
  logic [15:0]           near_reciprocal;
  logic [15:0]           far_reciprocal;
  logic                  near_used;
  logic                  far_used;
  logic signed [15:0]    neighbour_cfo;

  always_comb begin
    unique case (rule)
      RULE_LAST: begin
        near_position = 3'd4;
        far_position = 3'd5;
        near_reciprocal = tag_back1[4];
        far_reciprocal = tag_back2[5];
      end
      RULE_SECOND_LAST: begin
        near_position = 3'd5;
        far_position = 3'd6;
        near_reciprocal = tag_back2[5];
        far_reciprocal = tag_back3[6];
      end
      RULE_FIRST: begin
        near_position = 3'd2;
        far_position = 3'd1;
        near_reciprocal = tag_back1[3];
        far_reciprocal = tag_back2[3];
      end
      default: begin
        near_position = 3'd1;
        far_position = 3'd0;
        near_reciprocal = tag_back2[3];
        far_reciprocal = tag_back3[3];
      end
    endcase
  end

  always_comb begin
    near_used = 1'b0;
    far_used = 1'b0;
    for (int p = 0; p <= 6; p++) begin
      if (near_position == 3'(p)) begin
        near_used = rule_active && tag_valid[p] && tag_user[p] == rule_neighbour;
      end
      if (far_position == 3'(p)) begin
        far_used = rule_active && tag_valid[p] && tag_user[p] == rule_neighbour;
      end
    end
  end

  always_comb begin
    neighbour_cfo = '0;
    for (int u = 0; u < NUM_USERS; u++) begin
      if (rule_neighbour == USER_BITS'(u)) begin
        neighbour_cfo = canceller_cfo[u*CFO_BITS +: CFO_BITS];
      end
    end
  end

  // A negative distance negates the rounded product. We fold that into the multiplier:
  // -rnd(e*R, 15) = (~e*R + R + 2^14 - 1) >> 15, so only the operand is inverted here.
  logic                  operand_negate;
  logic signed [15:0]    operand_cfo;
  logic [15:0]           operand_near;
  logic [15:0]           operand_far;
  logic                  select_clock;

  cfo_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (center_process),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  // The select and coefficient registers reach every multiplier and neighbour select of a lane,
  // so each lane gets its own copy.
  logic                  coef_enable;

  always_ff @(posedge clk) begin
    if (rst || seq_abort) begin
      select_process <= '0;
      coef_enable <= 1'b0;
    end else begin
      select_process <= {LANES{center_process}};
      coef_enable <= center_process;
    end
  end

  always_ff @(posedge select_clock) begin
    select_rule <= {LANES{rule}};
    select_near_used <= {LANES{near_used}};
    select_far_used <= {LANES{far_used}};
    operand_negate <= rule[1];
    operand_cfo <= rule[1] ? ~neighbour_cfo : neighbour_cfo;
    operand_near <= near_used ? near_reciprocal : '0;
    operand_far <= far_used ? far_reciprocal : '0;
  end

  // Coefficients

  logic signed [33:0]    near_product;
  logic signed [33:0]    far_product;
  logic signed [33:0]    round_constant;
  logic                  near_saturates;
  logic                  coef_clock;

  assign round_constant = operand_negate ? 34'sd16383 : 34'sd16384;

  assign near_product = 34'(operand_cfo) * $signed({18'd0, operand_near})
                      + (operand_negate ? $signed({18'd0, operand_near}) : 34'sd0)
                      + round_constant;
  assign far_product = 34'(operand_cfo) * $signed({18'd0, operand_far})
                     + (operand_negate ? $signed({18'd0, operand_far}) : 34'sd0)
                     + round_constant;

  // Only eps = -32768 at distance -1 reaches +32768, which saturates to 32767
  assign near_saturates = operand_negate && operand_cfo == 16'sh7FFF && operand_near == 16'h8000;

  cfo_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_clock)
  );

  always_ff @(posedge coef_clock) begin
    near_coef <= {LANES{near_saturates ? 16'sh7FFF : 16'(near_product >>> 15)}};
    far_coef <= {LANES{16'(far_product >>> 15)}};
  end

  // Center flags, delayed to the lane stage that reads them

  logic                  strip_delay_ltf_neg [4:6];
  logic                  strip_delay_psign [4:6];
  logic                  product_delay_pilot [4:7];
  logic                  product_delay_first [4:7];
  logic [USER_BITS-1:0]  close_delay_user [4:8];
  logic                  close_delay_last [4:8];
  logic                  flag_ltf_neg;
  logic                  flag_psign;
  logic                  flag_pilot;
  logic                  flag_first;
  logic [USER_BITS-1:0]  flag_user;
  logic                  flag_last;

  always_ff @(posedge select_clock) begin
    flag_ltf_neg <= center_ltf_neg;
    flag_psign <= center_psign;
    flag_pilot <= center_pilot;
    flag_first <= center_first;
    flag_user <= center_user;
    flag_last <= center_last;
  end

  always_ff @(posedge clk) begin
    strip_delay_ltf_neg[4] <= flag_ltf_neg;
    strip_delay_psign[4] <= flag_psign;
    product_delay_pilot[4] <= flag_pilot;
    product_delay_first[4] <= flag_first;
    close_delay_user[4] <= flag_user;
    close_delay_last[4] <= flag_last;
    for (int s = 5; s <= 6; s++) begin
      strip_delay_ltf_neg[s] <= strip_delay_ltf_neg[s - 1];
      strip_delay_psign[s] <= strip_delay_psign[s - 1];
    end
    for (int s = 5; s <= 7; s++) begin
      product_delay_pilot[s] <= product_delay_pilot[s - 1];
      product_delay_first[s] <= product_delay_first[s - 1];
    end
    for (int s = 5; s <= 8; s++) begin
      close_delay_user[s] <= close_delay_user[s - 1];
      close_delay_last[s] <= close_delay_last[s - 1];
    end
  end

  assign strip_ltf_neg = strip_delay_ltf_neg[6];
  assign strip_psign = strip_delay_psign[6];
  assign product_pilot = product_delay_pilot[7];
  assign product_first = product_delay_first[7];
  assign close_user = close_delay_user[8];
  assign close_last = close_delay_last[8];

  // Status

  always_comb begin
    busy = tag_in_valid || center_process || coef_enable;
    for (int p = 0; p <= 6; p++) begin
      busy = busy || tag_valid[p];
    end
  end

  // Tones of the used-tone list ascend
  always_ff @(posedge clk) begin
    if (!rst && window_shift && tag_in_used && tag_valid[6]) begin
      assert (tag_in_tone > tag_tone[6])
        else $error("used tone %0d follows tone %0d", tag_in_tone, tag_tone[6]);
    end
  end

endmodule
