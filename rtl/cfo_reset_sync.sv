// Two-stage reset synchronizer: assertion and release both follow the clock
module cfo_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  // No asynchronous clear here, on purpose. An asynchronous assertion would reach the D logic of
  // synchronously reset flops between edges, and some of them could see it a cycle before others.
  always_ff @(posedge clk) begin
    stage1_n <= reset_n;
    stage2_n <= stage1_n;
  end

  // Scan test drives the resets straight from the pin
  assign reset = test_mode ? !reset_n : !stage2_n;

endmodule
