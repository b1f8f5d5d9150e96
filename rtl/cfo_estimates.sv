// Estimate sets and the estimate port.
// The CORDIC writes the working set during a pass. The swap after passes 1 and 2 copies the
// working CFOs into the canceller set, and the end of pass 3 copies the working set into the
// output set, which the port then sends user by user. Error transfers are counted and sent
// after whatever is sending, so PPDUs close in the order in which they started.
module cfo_estimates
  import cfo_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic                             ln_pass_start,
  input  logic [1:0]                       ln_pass,
  input  logic                             seq_swap,
  input  logic                             seq_final,
  input  logic [1:0]                       close_errors,
  input  logic [USER_BITS-1:0]             act_count,

  input  logic                             result_valid,
  input  logic                             result_timing,
  input  logic [USER_BITS-1:0]             result_user,
  input  logic signed [CFO_BITS-1:0]       result_cfo,
  input  logic signed [TIMING_BITS-1:0]    result_timing_offset,

  input  logic [LANES-1:0]                 lane_busy,
  input  logic                             coeff_busy,
  input  logic                             accum_busy,
  input  logic                             cordic_busy,

  output logic [NUM_USERS*CFO_BITS-1:0]    canceller_cfo,

  output logic                             dp_idle,
  output logic                             dp_overrun,
  output logic                             dp_lost,
  output logic                             est_sending,
  output logic                             est_last_done,

  output logic                             est_valid_q,
  input  logic                             est_ready,
  output logic [USER_BITS-1:0]             est_user,
  output logic [CFO_BITS-1:0]              est_cfo,
  output logic [TIMING_BITS-1:0]           est_timing,
  output logic                             est_last,
  output logic                             est_error
);

  logic [CFO_BITS-1:0]     output_cfo [NUM_USERS];
  logic [TIMING_BITS-1:0]  output_timing [NUM_USERS];
  logic [USER_BITS-1:0]    output_count;
  logic                    canceller_clear;
  logic                    canceller_load;
  logic                    output_load;

  assign canceller_clear = rst || (ln_pass_start && ln_pass == 2'd1);
  assign canceller_load = canceller_clear || seq_swap;
  assign output_load = seq_final && !est_sending;

  // Estimate sets, one clock gate per user and field

  for (genvar u = 0; u < NUM_USERS; u++) begin : g_user
    logic cfo_clock;
    logic timing_clock;
    logic canceller_clock;
    logic output_clock;
    logic this_user;

    assign this_user = result_valid && result_user == USER_BITS'(u);

    cfo_clock_gate u_cfo_gate (
      .clk         (clk),
      .enable      (ln_pass_start || (this_user && !result_timing)),
      .test_enable (scan_en),
      .gated_clk   (cfo_clock)
    );

    cfo_clock_gate u_timing_gate (
      .clk         (clk),
      .enable      (ln_pass_start || (this_user && result_timing)),
      .test_enable (scan_en),
      .gated_clk   (timing_clock)
    );

    cfo_clock_gate u_canceller_gate (
      .clk         (clk),
      .enable      (canceller_load),
      .test_enable (scan_en),
      .gated_clk   (canceller_clock)
    );

    cfo_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (scan_en),
      .gated_clk   (output_clock)
    );

    logic [CFO_BITS-1:0]    work_cfo;
    logic [TIMING_BITS-1:0] work_timing;
    logic [CFO_BITS-1:0]    cancel_cfo;
    logic [CFO_BITS-1:0]    send_cfo;
    logic [TIMING_BITS-1:0] send_timing;

    always_ff @(posedge cfo_clock) begin
      work_cfo <= ln_pass_start ? '0 : result_cfo;
    end

    always_ff @(posedge timing_clock) begin
      work_timing <= ln_pass_start ? '0 : result_timing_offset;
    end

    always_ff @(posedge canceller_clock) begin
      cancel_cfo <= canceller_clear ? '0 : work_cfo;
    end

    always_ff @(posedge output_clock) begin
      send_cfo <= work_cfo;
      send_timing <= work_timing;
    end

    assign canceller_cfo[u*CFO_BITS +: CFO_BITS] = cancel_cfo;
    assign output_cfo[u] = send_cfo;
    assign output_timing[u] = send_timing;
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_count <= act_count;
    end
  end

  // Error closes waiting, the one on the port included, at most 255

  logic [7:0]              error_count;
  logic [9:0]              error_total;
  logic [1:0]              lost_now;
  logic [2:0]              lost_waiting;
  logic                    error_accepted;
  logic                    error_next;

  assign dp_overrun = seq_final && est_sending;
  assign error_total = 10'(error_count) + 10'(close_errors) + 10'(dp_overrun);
  assign lost_now = error_total > 10'd255 ? 2'(error_total - 10'd255) : 2'd0;
  assign error_accepted = est_valid_q && est_ready && est_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_count <= '0;
    end else begin
      error_count <= (lost_now != '0 ? 8'd255 : error_total[7:0]) - 8'(error_accepted);
    end
  end

  // Up to three closes can be lost in one cycle, and dp_lost counts one a cycle, so the others
  // wait and follow in the next cycles.
  assign dp_lost = lost_now != '0 || lost_waiting != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_waiting <= '0;
    end else begin
      lost_waiting <= lost_waiting + 3'(lost_now) - 3'(dp_lost);
    end
  end

  // Estimate port

  logic                    burst_active;
  logic [USER_BITS-1:0]    burst_user;
  logic                    burst_last;
  logic                    advance;
  logic [CFO_BITS-1:0]     burst_cfo;
  logic [TIMING_BITS-1:0]  burst_timing;

  assign burst_last = burst_user == output_count - 1'b1;
  assign advance = !est_valid_q || est_ready;

  // A further error transfer is ready when one more waits than the port shows
  assign error_next = (est_valid_q && est_error) ? error_count > 8'd1 : error_count != '0;

  always_comb begin
    burst_cfo = '0;
    burst_timing = '0;
    for (int u = 0; u < NUM_USERS; u++) begin
      if (burst_user == USER_BITS'(u)) begin
        burst_cfo = output_cfo[u];
        burst_timing = output_timing[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_active <= 1'b0;
      burst_user <= '0;
    end else if (output_load) begin
      burst_active <= 1'b1;
      burst_user <= '0;
    end else if (advance && burst_active) begin
      burst_active <= !burst_last;
      burst_user <= burst_user + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid_q <= 1'b0;
      est_user <= '0;
      est_cfo <= '0;
      est_timing <= '0;
      est_last <= 1'b0;
      est_error <= 1'b0;
    end else if (advance) begin
      if (burst_active) begin
        est_valid_q <= 1'b1;
        est_user <= burst_user;
        est_cfo <= burst_cfo;
        est_timing <= burst_timing;
        est_last <= burst_last;
        est_error <= 1'b0;
      end else begin
        est_valid_q <= error_next;
        est_user <= '0;
        est_cfo <= '0;
        est_timing <= '0;
        est_last <= error_next;
        est_error <= error_next;
      end
    end
  end

  assign est_sending = burst_active || est_valid_q || error_count != '0;
  assign est_last_done = est_valid_q && est_ready && est_last && !est_error;

  // Datapath idle, registered

  always_ff @(posedge clk) begin
    if (rst) begin
      dp_idle <= 1'b1;
    end else begin
      dp_idle <= !(|lane_busy || coeff_busy || accum_busy || cordic_busy);
    end
  end

  // Rules the sequencer keeps
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(seq_swap || seq_final) || dp_idle)
        else $error("swap or final while the datapath is busy");
      assert (!output_load || act_count != '0)
        else $error("output set loaded with no users");
      assert (!(lost_waiting == 3'd7 && lost_now != '0))
        else $error("lost closes arrive faster than they are counted");
    end
  end

endmodule
