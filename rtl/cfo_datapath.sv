// Estimation datapath: coefficient unit, tone lanes, accumulators, CORDIC and estimate sets
module cfo_datapath
  import cfo_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // tone stream from the sequencer
  input  logic                 ln_valid,
  input  logic [1:0]           ln_group,
  input  logic [1:0]           ln_slot,
  input  logic                 ln_shift,
  input  logic                 ln_used,
  input  logic [9:0]           ln_tone,
  input  logic [5:0]           ln_user,
  input  logic                 ln_ltf_neg,
  input  logic                 ln_pilot,
  input  logic                 ln_psign,
  input  logic                 ln_pass_start,
  input  logic [1:0]           ln_pass,

  // sequencer commands
  input  logic                 seq_swap,
  input  logic                 seq_final,
  input  logic                 seq_abort,
  input  logic [1:0]           close_errors,

  // word of antenna a, symbol s at [(a*2+s-1)*128 +: 128]
  input  logic [1023:0]        sram_words,

  // active table
  input  logic [5:0]           act_count,
  input  logic [15:0]          act_cfo_scale,
  input  logic [37*16-1:0]     act_tscale,

  // status
  output logic                 dp_idle,
  output logic                 dp_overrun,
  output logic                 dp_lost,
  output logic                 est_sending,
  output logic                 est_last_done,

  // estimate port
  output logic                 est_valid_q,
  input  logic                 est_ready,
  output logic [5:0]           est_user,
  output logic [15:0]          est_cfo,
  output logic [11:0]          est_timing,
  output logic                 est_last,
  output logic                 est_error
);

  localparam int GROUPS = 4 / LANES;

  // Coefficient unit

  logic [NUM_USERS*CFO_BITS-1:0] canceller_cfo;
  logic [LANES-1:0]            select_process;
  logic [LANES*2-1:0]          select_rule;
  logic [LANES-1:0]            select_near_used;
  logic [LANES-1:0]            select_far_used;
  logic [LANES*16-1:0]         near_coef;
  logic [LANES*16-1:0]         far_coef;
  logic                        strip_ltf_neg;
  logic                        strip_psign;
  logic                        product_pilot;
  logic                        product_first;
  logic [USER_BITS-1:0]        close_user;
  logic                        close_last;
  logic                        coeff_busy;

  cfo_coeff #(
    .LANES (LANES)
  ) u_coeff (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .ln_valid         (ln_valid),
    .ln_group         (ln_group),
    .ln_shift         (ln_shift),
    .ln_used          (ln_used),
    .ln_tone          (ln_tone),
    .ln_user          (ln_user),
    .ln_ltf_neg       (ln_ltf_neg),
    .ln_pilot         (ln_pilot),
    .ln_psign         (ln_psign),
    .ln_pass_start    (ln_pass_start),
    .seq_abort        (seq_abort),
    .canceller_cfo    (canceller_cfo),
    .select_process   (select_process),
    .select_rule      (select_rule),
    .select_near_used (select_near_used),
    .select_far_used  (select_far_used),
    .near_coef        (near_coef),
    .far_coef         (far_coef),
    .strip_ltf_neg    (strip_ltf_neg),
    .strip_psign      (strip_psign),
    .product_pilot    (product_pilot),
    .product_first    (product_first),
    .close_user       (close_user),
    .close_last       (close_last),
    .busy             (coeff_busy)
  );

  // Tone lanes

  logic [LANES-1:0]            product_valid;
  logic [LANES*2-1:0]          product_group;
  logic [LANES*16-1:0]         conj_re;
  logic [LANES*16-1:0]         conj_im;
  logic [LANES-1:0]            pilot_active;
  logic [LANES*16-1:0]         pilot1_re;
  logic [LANES*16-1:0]         pilot1_im;
  logic [LANES*16-1:0]         pilot2_re;
  logic [LANES*16-1:0]         pilot2_im;
  logic [LANES-1:0]            lane_busy;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [GROUPS*2*WORD_BITS-1:0] lane_words;

    // antenna g*LANES+j of each group g
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign lane_words[g*2*WORD_BITS +: 2*WORD_BITS] = sram_words[(g*LANES+j)*2*WORD_BITS +: 2*WORD_BITS];
    end

    cfo_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .ln_valid         (ln_valid),
      .ln_group         (ln_group),
      .ln_slot          (ln_slot),
      .ln_shift         (ln_shift),
      .ln_pass_start    (ln_pass_start),
      .seq_abort        (seq_abort),
      .lane_words       (lane_words),
      .select_process   (select_process[j]),
      .select_rule      (select_rule[j*2 +: 2]),
      .select_near_used (select_near_used[j]),
      .select_far_used  (select_far_used[j]),
      .near_coef        (near_coef[j*16 +: 16]),
      .far_coef         (far_coef[j*16 +: 16]),
      .strip_ltf_neg    (strip_ltf_neg),
      .strip_psign      (strip_psign),
      .product_pilot    (product_pilot),
      .product_first    (product_first),
      .product_valid    (product_valid[j]),
      .product_group    (product_group[j*2 +: 2]),
      .conj_re          (conj_re[j*16 +: 16]),
      .conj_im          (conj_im[j*16 +: 16]),
      .pilot_active     (pilot_active[j]),
      .pilot1_re        (pilot1_re[j*16 +: 16]),
      .pilot1_im        (pilot1_im[j*16 +: 16]),
      .pilot2_re        (pilot2_re[j*16 +: 16]),
      .pilot2_im        (pilot2_im[j*16 +: 16]),
      .busy             (lane_busy[j])
    );
  end

  // Accumulators and CORDIC queue

  logic                        vector_valid;
  logic                        vector_timing;
  logic [USER_BITS-1:0]        vector_user;
  logic signed [ACC_BITS-1:0]  vector_x;
  logic signed [ACC_BITS-1:0]  vector_y;
  logic                        accum_busy;

  cfo_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .ln_pass_start (ln_pass_start),
    .seq_abort     (seq_abort),
    .product_valid (product_valid),
    .product_group (product_group),
    .conj_re       (conj_re),
    .conj_im       (conj_im),
    .pilot_active  (pilot_active),
    .pilot1_re     (pilot1_re),
    .pilot1_im     (pilot1_im),
    .pilot2_re     (pilot2_re),
    .pilot2_im     (pilot2_im),
    .close_user    (close_user),
    .close_last    (close_last),
    .vector_valid  (vector_valid),
    .vector_timing (vector_timing),
    .vector_user   (vector_user),
    .vector_x      (vector_x),
    .vector_y      (vector_y),
    .busy          (accum_busy)
  );

  // CORDIC and post-scale

  logic                        result_valid;
  logic                        result_timing;
  logic [USER_BITS-1:0]        result_user;
  logic signed [CFO_BITS-1:0]  result_cfo;
  logic signed [TIMING_BITS-1:0] result_timing_offset;
  logic                        cordic_busy;

  cfo_cordic u_cordic (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .seq_abort            (seq_abort),
    .vector_valid         (vector_valid),
    .vector_timing        (vector_timing),
    .vector_user          (vector_user),
    .vector_x             (vector_x),
    .vector_y             (vector_y),
    .act_cfo_scale        (act_cfo_scale),
    .act_tscale           (act_tscale),
    .result_valid         (result_valid),
    .result_timing        (result_timing),
    .result_user          (result_user),
    .result_cfo           (result_cfo),
    .result_timing_offset (result_timing_offset),
    .busy                 (cordic_busy)
  );

  // Estimate sets and port

  cfo_estimates #(
    .LANES (LANES)
  ) u_estimates (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .ln_pass_start        (ln_pass_start),
    .ln_pass              (ln_pass),
    .seq_swap             (seq_swap),
    .seq_final            (seq_final),
    .close_errors         (close_errors),
    .act_count            (act_count),
    .result_valid         (result_valid),
    .result_timing        (result_timing),
    .result_user          (result_user),
    .result_cfo           (result_cfo),
    .result_timing_offset (result_timing_offset),
    .lane_busy            (lane_busy),
    .coeff_busy           (coeff_busy),
    .accum_busy           (accum_busy),
    .cordic_busy          (cordic_busy),
    .canceller_cfo        (canceller_cfo),
    .dp_idle              (dp_idle),
    .dp_overrun           (dp_overrun),
    .dp_lost              (dp_lost),
    .est_sending          (est_sending),
    .est_last_done        (est_last_done),
    .est_valid_q          (est_valid_q),
    .est_ready            (est_ready),
    .est_user             (est_user),
    .est_cfo              (est_cfo),
    .est_timing           (est_timing),
    .est_last             (est_last),
    .est_error            (est_error)
  );

endmodule
