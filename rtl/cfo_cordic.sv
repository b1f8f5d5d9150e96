// Vectoring CORDIC shared by the CFO and timing vectors of every user, with its post-scale.
// A vector is first rotated into the right half plane, then runs sixteen iterations, two a
// stage. The angle is multiplied by the CFO scale or by the user's timing scale, rounded by 16
// bits and saturated to the width of its estimate. A zero vector gives a zero angle, which we
// get by forcing its scale to zero.
module cfo_cordic
  import cfo_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic                             seq_abort,

  input  logic                             vector_valid,
  input  logic                             vector_timing,
  input  logic [USER_BITS-1:0]             vector_user,
  input  logic signed [ACC_BITS-1:0]       vector_x,
  input  logic signed [ACC_BITS-1:0]       vector_y,

  input  logic [SCALE_BITS-1:0]            act_cfo_scale,
  input  logic [NUM_USERS*SCALE_BITS-1:0]  act_tscale,

  output logic                             result_valid,
  output logic                             result_timing,
  output logic [USER_BITS-1:0]             result_user,
  output logic signed [CFO_BITS-1:0]       result_cfo,
  output logic signed [TIMING_BITS-1:0]    result_timing_offset,

  output logic                             busy
);

  // The magnitude grows to at most 1.65 * sqrt(2) * 2^23, below 2^25
  localparam int WIDTH = 26;
  localparam int STAGES = 7;

  localparam logic [15:0][ANGLE_BITS-1:0] ARCTAN = {
    16'd0, 16'd1, 16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41,
    16'd81, 16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  typedef struct packed {
    logic signed [WIDTH-1:0]  x;
    logic signed [WIDTH-1:0]  y;
    logic [ANGLE_BITS-1:0]    z;
  } vector_t;

  function automatic vector_t rotate(input vector_t v, input int step);
    vector_t result;
    if (v.y >= 0) begin
      result.x = v.x + (v.y >>> step);
      result.y = v.y - (v.x >>> step);
      result.z = v.z + ARCTAN[step];
    end else begin
      result.x = v.x - (v.y >>> step);
      result.y = v.y + (v.x >>> step);
      result.z = v.z - ARCTAN[step];
    end
    return result;
  endfunction

  // Pre-rotation and iteration 0
  // Both only add or subtract x and y, so we form the four sums at once and pick by the signs.

  logic                    stage_valid [0:STAGES];
  logic                    stage_timing [0:STAGES];
  logic [USER_BITS-1:0]    stage_user [0:STAGES];
  logic                    stage_zero [0:STAGES-1];
  vector_t                 stage_vector [0:STAGES-1];
  vector_t                 entry;
  logic signed [WIDTH-1:0] sum;
  logic signed [WIDTH-1:0] difference;
  logic signed [WIDTH-1:0] reverse_difference;
  logic signed [WIDTH-1:0] negative_sum;

  assign sum = WIDTH'(vector_x) + WIDTH'(vector_y);
  assign difference = WIDTH'(vector_x) - WIDTH'(vector_y);
  assign reverse_difference = WIDTH'(vector_y) - WIDTH'(vector_x);
  assign negative_sum = -WIDTH'(vector_x) - WIDTH'(vector_y);

  always_comb begin
    if (vector_x >= 0 && vector_y >= 0) begin
      entry.x = sum;
      entry.y = reverse_difference;
      entry.z = 16'd8192;
    end else if (vector_x >= 0) begin
      entry.x = difference;
      entry.y = sum;
      entry.z = -16'sd8192;
    end else if (vector_y >= 0) begin
      entry.x = reverse_difference;
      entry.y = negative_sum;
      entry.z = 16'd24576;
    end else begin
      entry.x = negative_sum;
      entry.y = difference;
      entry.z = -16'sd24576;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || seq_abort) begin
      for (int s = 0; s <= STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= vector_valid;
      for (int s = 1; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  // Stage s runs iterations 2s-1 and 2s

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic                 stage_clock;
    logic                 timing;
    logic [USER_BITS-1:0] user;
    logic                 zero;
    vector_t              vector;

    cfo_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (s == 0 ? vector_valid : stage_valid[s - 1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    if (s == 0) begin : g_entry
      always_ff @(posedge stage_clock) begin
        timing <= vector_timing;
        user <= vector_user;
        zero <= vector_x == '0 && vector_y == '0;
        vector <= entry;
      end
    end else begin : g_iterate
      always_ff @(posedge stage_clock) begin
        timing <= stage_timing[s - 1];
        user <= stage_user[s - 1];
        zero <= stage_zero[s - 1];
        vector <= rotate(rotate(stage_vector[s - 1], 2*s - 1), 2*s);
      end
    end

    assign stage_timing[s] = timing;
    assign stage_user[s] = user;
    assign stage_zero[s] = zero;
    assign stage_vector[s] = vector;
  end

  // The last stage runs iteration 13 and iteration 14, of which only z is needed, and picks the
  // scale. Iteration 15 is dropped because its angle step is zero.

  vector_t                 before_last;
  logic signed [WIDTH-1:0] last_y;
  logic [ANGLE_BITS-1:0]   last_z;
  logic [ANGLE_BITS-1:0]   final_angle;
  logic [SCALE_BITS-1:0]   final_scale;
  logic [SCALE_BITS-1:0]   user_scale;
  logic [ANGLE_BITS-1:0]   angle;
  logic [SCALE_BITS-1:0]   scale;
  logic                    last_clock;
  logic                    last_timing;
  logic [USER_BITS-1:0]    last_user;

  assign before_last = stage_vector[STAGES - 1];
  assign last_y = before_last.y < 0 ? before_last.y + (before_last.x >>> (2*STAGES - 1))
                                    : before_last.y - (before_last.x >>> (2*STAGES - 1));
  assign last_z = before_last.y < 0 ? before_last.z - ARCTAN[2*STAGES - 1] : before_last.z + ARCTAN[2*STAGES - 1];
  assign final_angle = last_y < 0 ? last_z - ARCTAN[2*STAGES] : last_z + ARCTAN[2*STAGES];

  always_comb begin
    user_scale = '0;
    for (int u = 0; u < NUM_USERS; u++) begin
      if (stage_user[STAGES - 1] == USER_BITS'(u)) begin
        user_scale = act_tscale[u*SCALE_BITS +: SCALE_BITS];
      end
    end
  end

  assign final_scale = stage_zero[STAGES - 1] ? '0 : (stage_timing[STAGES - 1] ? user_scale : act_cfo_scale);

  cfo_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (stage_valid[STAGES - 1]),
    .test_enable (scan_en),
    .gated_clk   (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_timing <= stage_timing[STAGES - 1];
    last_user <= stage_user[STAGES - 1];
    angle <= final_angle;
    scale <= final_scale;
  end

  assign stage_timing[STAGES] = last_timing;
  assign stage_user[STAGES] = last_user;

  // Post-scale, as two 16 x 8 products that the write stage adds and rounds by 16 bits.
  // The rounded product always fits 16 bits, so only the timing offset saturates.

  logic signed [24:0]      low_product;
  logic signed [24:0]      high_product;
  logic signed [33:0]      scaled;
  logic signed [CFO_BITS-1:0] rounded;
  logic                    scale_valid;
  logic                    scale_clock;

  cfo_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (stage_valid[STAGES]),
    .test_enable (scan_en),
    .gated_clk   (scale_clock)
  );

  always_ff @(posedge clk) begin
    if (rst || seq_abort) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= stage_valid[STAGES];
    end
  end

  always_ff @(posedge scale_clock) begin
    result_timing <= stage_timing[STAGES];
    result_user <= stage_user[STAGES];
    low_product <= 25'($signed(angle)) * $signed({17'd0, scale[7:0]});
    high_product <= 25'($signed(angle)) * $signed({17'd0, scale[15:8]});
  end

  assign scaled = (34'(high_product) <<< 8) + 34'(low_product) + 34'sd32768;
  assign rounded = 16'(scaled >>> 16);
  assign result_valid = scale_valid;
  assign result_cfo = rounded;

  always_comb begin
    if (rounded > 16'sd2047) begin
      result_timing_offset = 12'sh7FF;
    end else if (rounded < -16'sd2048) begin
      result_timing_offset = 12'sh800;
    end else begin
      result_timing_offset = rounded[TIMING_BITS-1:0];
    end
  end

  always_comb begin
    busy = scale_valid;
    for (int s = 0; s <= STAGES; s++) begin
      busy = busy || stage_valid[s];
    end
  end

endmodule
