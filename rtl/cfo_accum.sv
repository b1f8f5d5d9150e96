// Per-user accumulators of the conjugate and pilot products, and the queue to the CORDIC.
// Each cycle the lanes' products of one antenna group are summed exactly and added to the
// saturating sums C and Q. After the last group of a user's last tone both sums enter a small
// queue and the accumulators restart. The queue hands the CORDIC one vector a cycle, the CFO
// vector C first and then the timing vector Q of the same user.
module cfo_accum
  import cfo_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  input  logic                              ln_pass_start,
  input  logic                              seq_abort,

  input  logic [LANES-1:0]                  product_valid,
  input  logic [LANES*2-1:0]                product_group,
  input  logic [LANES*16-1:0]               conj_re,
  input  logic [LANES*16-1:0]               conj_im,
  input  logic [LANES-1:0]                  pilot_active,
  input  logic [LANES*16-1:0]               pilot1_re,
  input  logic [LANES*16-1:0]               pilot1_im,
  input  logic [LANES*16-1:0]               pilot2_re,
  input  logic [LANES*16-1:0]               pilot2_im,

  input  logic [USER_BITS-1:0]              close_user,
  input  logic                              close_last,

  output logic                              vector_valid,
  output logic                              vector_timing,
  output logic [USER_BITS-1:0]              vector_user,
  output logic signed [ACC_BITS-1:0]        vector_x,
  output logic signed [ACC_BITS-1:0]        vector_y,

  output logic                              busy
);

  localparam int GROUPS = 4 / LANES;

  // At four lanes the flush after the last RU, or a run of users with one used tone each, can
  // close four users in four cycles, and the next close comes at least two cycles later. The
  // CORDIC takes one vector a cycle, so at most five vectors wait at once, and three users
  // fill six places.
  localparam int DEPTH = 3;

  function automatic logic signed [ACC_BITS-1:0] saturate_sum(input logic signed [ACC_BITS-1:0] sum,
                                                              input logic signed [19:0] group_sum);
    logic signed [ACC_BITS:0] total;
    total = (ACC_BITS+1)'(sum) + (ACC_BITS+1)'(group_sum);
    if (total > (ACC_BITS+1)'(2**(ACC_BITS-1) - 1)) begin
      return ACC_BITS'(2**(ACC_BITS-1) - 1);
    end
    if (total < -(ACC_BITS+1)'(2**(ACC_BITS-1))) begin
      return ACC_BITS'(-(2**(ACC_BITS-1)));
    end
    return total[ACC_BITS-1:0];
  endfunction

  // Lane sum

  logic                              sum_valid;
  logic [1:0]                        sum_group;
  logic [USER_BITS-1:0]              sum_user;
  logic                              sum_last;
  logic signed [19:0]                sum_conj_re;
  logic signed [19:0]                sum_conj_im;
  logic signed [19:0]                sum_pilot_re;
  logic signed [19:0]                sum_pilot_im;
  logic signed [19:0]                lanes_conj_re;
  logic signed [19:0]                lanes_conj_im;
  logic signed [19:0]                lanes_pilot_re;
  logic signed [19:0]                lanes_pilot_im;
  logic                              sum_clock;

  always_comb begin
    lanes_conj_re = '0;
    lanes_conj_im = '0;
    lanes_pilot_re = '0;
    lanes_pilot_im = '0;
    for (int j = 0; j < LANES; j++) begin
      lanes_conj_re = lanes_conj_re + 20'($signed(conj_re[j*16 +: 16]));
      lanes_conj_im = lanes_conj_im + 20'($signed(conj_im[j*16 +: 16]));
      if (pilot_active[j]) begin
        lanes_pilot_re = lanes_pilot_re + 20'($signed(pilot1_re[j*16 +: 16])) + 20'($signed(pilot2_re[j*16 +: 16]));
        lanes_pilot_im = lanes_pilot_im + 20'($signed(pilot1_im[j*16 +: 16])) + 20'($signed(pilot2_im[j*16 +: 16]));
      end
    end
  end

  cfo_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge clk) begin
    if (rst || seq_abort) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid[0];
    end
  end

  always_ff @(posedge sum_clock) begin
    sum_group <= product_group[1:0];
    sum_user <= close_user;
    sum_last <= close_last;
    sum_conj_re <= lanes_conj_re;
    sum_conj_im <= lanes_conj_im;
    sum_pilot_re <= lanes_pilot_re;
    sum_pilot_im <= lanes_pilot_im;
  end

  // Accumulate

  logic signed [ACC_BITS-1:0]        conj_acc_re;
  logic signed [ACC_BITS-1:0]        conj_acc_im;
  logic signed [ACC_BITS-1:0]        pilot_acc_re;
  logic signed [ACC_BITS-1:0]        pilot_acc_im;
  logic signed [ACC_BITS-1:0]        next_conj_re;
  logic signed [ACC_BITS-1:0]        next_conj_im;
  logic signed [ACC_BITS-1:0]        next_pilot_re;
  logic signed [ACC_BITS-1:0]        next_pilot_im;
  logic                              close;

  assign next_conj_re = saturate_sum(conj_acc_re, sum_conj_re);
  assign next_conj_im = saturate_sum(conj_acc_im, sum_conj_im);
  assign next_pilot_re = saturate_sum(pilot_acc_re, sum_pilot_re);
  assign next_pilot_im = saturate_sum(pilot_acc_im, sum_pilot_im);
  assign close = sum_valid && sum_last && sum_group == 2'(GROUPS - 1);

  always_ff @(posedge clk) begin
    if (rst || seq_abort || ln_pass_start || close) begin
      conj_acc_re <= '0;
      conj_acc_im <= '0;
      pilot_acc_re <= '0;
      pilot_acc_im <= '0;
    end else if (sum_valid) begin
      conj_acc_re <= next_conj_re;
      conj_acc_im <= next_conj_im;
      pilot_acc_re <= next_pilot_re;
      pilot_acc_im <= next_pilot_im;
    end
  end

  // CORDIC queue
  // A close writes two vectors, CFO then timing, and the CORDIC takes one a cycle from entry 0.
  // Entries move toward entry 0 as the head leaves, so the CORDIC reads its vector straight
  // from flops.

  localparam int PLACES = 2 * DEPTH;
  localparam int ENTRY_BITS = USER_BITS + 1 + 2 * ACC_BITS;

  logic [ENTRY_BITS-1:0]             queue [PLACES+1];
  logic [3:0]                        queue_count;
  logic [3:0]                        write_place;
  logic                              pop;

  assign vector_valid = queue_count != '0;
  assign pop = vector_valid;
  assign write_place = queue_count - 4'(pop);

  // One place past the end, never loaded, so that every entry has a successor to take
  assign queue[PLACES] = '0;

  for (genvar e = 0; e < PLACES; e++) begin : g_entry
    logic                  entry_clock;
    logic                  write_conj;
    logic                  write_pilot;
    logic [ENTRY_BITS-1:0] entry;

    assign write_conj = close && write_place == 4'(e);
    assign write_pilot = close && write_place + 1'b1 == 4'(e);

    cfo_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_conj || write_pilot || (pop && queue_count > 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (write_conj) begin
        entry <= {sum_user, 1'b0, next_conj_re, next_conj_im};
      end else if (write_pilot) begin
        entry <= {sum_user, 1'b1, next_pilot_re, next_pilot_im};
      end else begin
        entry <= queue[e + 1];
      end
    end

    assign queue[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst || seq_abort) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + (close ? 4'd2 : 4'd0) - 4'(pop);
    end
  end

  assign {vector_user, vector_timing, vector_x, vector_y} = queue[0];

  assign busy = sum_valid || vector_valid;

  // Every lane works on the same group; the queue never overflows
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int j = 1; j < LANES; j++) begin
        assert (product_valid[j] == product_valid[0]
                && (!product_valid[0] || product_group[j*2 +: 2] == product_group[1:0]))
          else $error("lane %0d out of step with lane 0", j);
      end
      assert (!(close && write_place > 4'(PLACES - 2)))
        else $error("CORDIC queue overflow");
    end
  end

endmodule
