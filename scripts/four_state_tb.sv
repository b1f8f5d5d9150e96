// Control outputs of the netlist after both resets at their minimum lengths, from an unknown state
`ifndef DUT_MODULE
`define DUT_MODULE anianiau_cfo
`endif
`timescale 1ns/1ps
module four_state_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 200;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] SHADOW_USERS_ADDRESS = 12'h040;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic tone_tvalid = 1'b0;
  logic tone_tready;
  logic [127:0] tone_tdata = '0;
  logic tone_tlast = 1'b0;
  logic est_valid;
  logic est_ready = 1'b1;
  logic [5:0] est_user;
  logic [15:0] est_cfo;
  logic [11:0] est_timing;
  logic est_last;
  logic est_error;
  logic ctl_ppdu_start = 1'b0;
  logic ctl_table_commit = 1'b0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b1;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b1;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  `DUT_MODULE dut (.*);

  // Clocks
  // clk_cfg toggles on every rising edge of clk_core, so both rise in one time step.
  always begin
    #0.447;
    clk_core = 1'b1;
    clk_cfg = !clk_cfg;
    #0.446;
    clk_core = 1'b0;
  end

  int unsigned unknowns = 0;
  int unsigned checked = 0;
  bit write_answered = 0;
  bit read_answered = 0;

  function automatic void expect_known(string name, logic [1:0] value, int width = 1);
    checked++;
    if (width == 1 ? $isunknown(value[0]) : $isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) $display("FOUR-STATE FAIL: %s is %s at %0t", name,
                                   width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value), $realtime);
    end
  endfunction

  // Output watch
  // Sampled on the falling edge of clk_core, half a cycle after the outputs move.
  task automatic watch();
    expect_known("tone_tready", tone_tready);
    expect_known("est_valid", est_valid);
    expect_known("est_last", est_last);
    expect_known("est_error", est_error);
    expect_known("axil_awready", axil_awready);
    expect_known("axil_wready", axil_wready);
    expect_known("axil_arready", axil_arready);
    expect_known("axil_bvalid", axil_bvalid);
    expect_known("axil_rvalid", axil_rvalid);
    if (axil_bvalid === 1'b1) begin
      expect_known("axil_bresp", axil_bresp, 2);
      write_answered = 1;
    end
    if (axil_rvalid === 1'b1) begin
      expect_known("axil_rresp", axil_rresp, 2);
      read_answered = 1;
    end
  endtask

  // Resets
  // Both resets are low from time zero and released on a falling edge of
  // clk_core, after exactly their minimum length in their own clock.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
    @(negedge clk_core);
    rst_cfg_n = 1'b1;
  end

  // One write and one read, so that bresp and rresp are seen while valid
  initial begin
    wait (rst_core_n && rst_cfg_n);
    repeat (8) @(negedge clk_core);
    @(negedge clk_core iff !clk_cfg);
    axil_awvalid = 1'b1;
    axil_awaddr = SHADOW_USERS_ADDRESS;
    axil_wvalid = 1'b1;
    axil_wdata = 32'd1;
    axil_wstrb = 4'hF;
    axil_arvalid = 1'b1;
    axil_araddr = ID_ADDRESS;
  end

  // Each request drops after the clk_cfg edge that finds its ready high
  always @(posedge clk_cfg) begin
    if (axil_awready === 1'b1) axil_awvalid <= 1'b0;
    if (axil_wready === 1'b1) axil_wvalid <= 1'b0;
    if (axil_arready === 1'b1) axil_arvalid <= 1'b0;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (rst_core_n && rst_cfg_n);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk_core);
      watch();
    end
    $display("four-state: %0d samples of the control outputs over %0d clk_core cycles after reset", checked, WATCH_CYCLES);
    if (!write_answered) begin
      unknowns++;
      $display("FOUR-STATE FAIL: no write response within %0d cycles, bresp not seen", WATCH_CYCLES);
    end
    if (!read_answered) begin
      unknowns++;
      $display("FOUR-STATE FAIL: no read response within %0d cycles, rresp not seen", WATCH_CYCLES);
    end
    if (unknowns != 0) $fatal(1, "four-state check failed: %0d unknown samples or missing responses", unknowns);
    $display("four-state check: no unknown control output after reset, bresp and rresp known while valid");
    $finish;
  end

endmodule
