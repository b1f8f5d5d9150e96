// Anianiau-CFO top level
module anianiau_cfo #(
  parameter int LANES = 1
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         tone_tvalid,
  output logic         tone_tready,
  input  logic [127:0] tone_tdata,
  input  logic         tone_tlast,

  output logic         est_valid,
  input  logic         est_ready,
  output logic [5:0]   est_user,
  output logic [15:0]  est_cfo,
  output logic [11:0]  est_timing,
  output logic         est_last,
  output logic         est_error,

  input  logic         ctl_ppdu_start,
  input  logic         ctl_table_commit,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Byte lanes of the address are ignored
  input  logic [11:0]  axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [1:0]   axil_rresp,
  output logic [31:0]  axil_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched into scan_in after placement
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Scan chains
  assign scan_out = 16'd0;

  // Resets
  logic core_reset;
  logic cfg_reset;

  cfo_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .reset_n   (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  cfo_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .reset_n   (rst_cfg_n),
    .test_mode (test_mode),
    .reset     (cfg_reset)
  );

  // Configuration slave
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        ar_ready_q;
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        acknowledge;
  logic [31:0] response_data;
  logic [1:0]  response_code;

  cfo_axil u_axil (
    .clk             (clk_cfg),
    .rst             (cfg_reset),
    .core_reset      (core_reset),
    .axil_awvalid    (axil_awvalid),
    .axil_awaddr     (axil_awaddr[11:2]),
    .axil_wvalid     (axil_wvalid),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bready     (axil_bready),
    .axil_arvalid    (axil_arvalid),
    .axil_araddr     (axil_araddr[11:2]),
    .axil_rready     (axil_rready),
    .aw_ready_q      (aw_ready_q),
    .w_ready_q       (w_ready_q),
    .ar_ready_q      (ar_ready_q),
    .axil_bvalid     (axil_bvalid),
    .axil_bresp      (axil_bresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rresp      (axil_rresp),
    .axil_rdata      (axil_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_code   (response_code)
  );

  // Raw reset pins gate the readies and the valid of their own domain at the port
  logic tone_ready_q;
  logic est_valid_q;

  assign tone_tready = tone_ready_q && rst_core_n;
  assign est_valid = est_valid_q && rst_core_n;
  assign axil_awready = aw_ready_q && rst_cfg_n;
  assign axil_wready = w_ready_q && rst_cfg_n;
  assign axil_arready = ar_ready_q && rst_cfg_n;

  // Tables, ingress and sequencer
  logic                start_q;
  logic                table_ready;
  logic                busy;
  logic [1:0]          phase;
  logic [1:0]          pass;
  logic                fail_tlast;
  logic                fail_abort;
  logic                fail_table;
  logic [11:0]         captured_count;
  logic [7:0]          loop_worst;
  logic [15:0]         last_latency;
  logic [5:0]          act_count;
  logic [15:0]         act_cfo_scale;
  logic [37*10-1:0]    act_first;
  logic [37*10-1:0]    act_last;
  logic [36:0]         act_psign;
  logic [37*16-1:0]    act_tscale;
  logic [1023:0]       act_pilot;
  logic [5:0]          map_index;
  logic [31:0]         map_word;
  logic                map_granted;
  logic [31:0]         map_first_word;
  logic                dp_idle;
  logic                dp_overrun;
  logic                dp_lost;
  logic                est_sending;
  logic                est_last_done;

  cfo_table #(
    .LANES (LANES)
  ) u_table (
    .clk              (clk_core),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_code    (response_code),
    .ctl_table_commit (ctl_table_commit),
    .start_q          (start_q),
    .table_ready      (table_ready),
    .busy             (busy),
    .phase            (phase),
    .pass             (pass),
    .est_sending      (est_sending),
    .fail_tlast       (fail_tlast),
    .fail_abort       (fail_abort),
    .fail_table       (fail_table),
    .dp_overrun       (dp_overrun),
    .dp_lost          (dp_lost),
    .captured_count   (captured_count),
    .loop_worst       (loop_worst),
    .last_latency     (last_latency),
    .act_count        (act_count),
    .act_cfo_scale    (act_cfo_scale),
    .act_first        (act_first),
    .act_last         (act_last),
    .act_psign        (act_psign),
    .act_tscale       (act_tscale),
    .act_pilot        (act_pilot),
    .map_index        (map_index),
    .map_word         (map_word),
    .map_granted      (map_granted),
    .map_first_word   (map_first_word)
  );

  logic         window_stop;
  logic         window_open;
  logic         capture_done;
  logic         tlast_error;
  logic         write_request;
  logic [7:0]   write_address;
  logic         write_symbol;
  logic [511:0] write_data;

  cfo_ingress u_ingress (
    .clk            (clk_core),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .tone_tvalid    (tone_tvalid),
    .tone_tdata     (tone_tdata),
    .tone_tlast     (tone_tlast),
    .ready_q        (tone_ready_q),
    .window_stop    (window_stop),
    .window_open    (window_open),
    .capture_done   (capture_done),
    .tlast_error    (tlast_error),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_symbol   (write_symbol),
    .write_data     (write_data),
    .captured_count (captured_count)
  );

  logic [3:0]  sram_enable_sym1;
  logic [3:0]  sram_enable_sym2;
  logic [3:0]  sram_write;
  logic [31:0] sram_address;
  logic        ln_valid;
  logic [1:0]  ln_group;
  logic [1:0]  ln_slot;
  logic        ln_shift;
  logic        ln_used;
  logic [9:0]  ln_tone;
  logic [5:0]  ln_user;
  logic        ln_ltf_neg;
  logic        ln_pilot;
  logic        ln_psign;
  logic        ln_pass_start;
  logic [1:0]  ln_pass;
  logic        seq_swap;
  logic        seq_final;
  logic        seq_abort;
  logic [1:0]  close_errors;

  cfo_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk_core),
    .rst              (core_reset),
    .ctl_ppdu_start   (ctl_ppdu_start),
    .start_q          (start_q),
    .table_ready      (table_ready),
    .window_stop      (window_stop),
    .window_open      (window_open),
    .capture_done     (capture_done),
    .tlast_error      (tlast_error),
    .write_request    (write_request),
    .write_address    (write_address),
    .write_symbol     (write_symbol),
    .sram_enable_sym1 (sram_enable_sym1),
    .sram_enable_sym2 (sram_enable_sym2),
    .sram_write       (sram_write),
    .sram_address     (sram_address),
    .act_count        (act_count),
    .act_first        (act_first),
    .act_last         (act_last),
    .act_psign        (act_psign),
    .act_pilot        (act_pilot),
    .map_index        (map_index),
    .map_word         (map_word),
    .map_granted      (map_granted),
    .map_first_word   (map_first_word),
    .ln_valid         (ln_valid),
    .ln_group         (ln_group),
    .ln_slot          (ln_slot),
    .ln_shift         (ln_shift),
    .ln_used          (ln_used),
    .ln_tone          (ln_tone),
    .ln_user          (ln_user),
    .ln_ltf_neg       (ln_ltf_neg),
    .ln_pilot         (ln_pilot),
    .ln_psign         (ln_psign),
    .ln_pass_start    (ln_pass_start),
    .ln_pass          (ln_pass),
    .seq_swap         (seq_swap),
    .seq_final        (seq_final),
    .seq_abort        (seq_abort),
    .close_errors     (close_errors),
    .dp_idle          (dp_idle),
    .est_sending      (est_sending),
    .est_last_done    (est_last_done),
    .busy             (busy),
    .phase            (phase),
    .pass             (pass),
    .fail_tlast       (fail_tlast),
    .fail_abort       (fail_abort),
    .fail_table       (fail_table),
    .loop_worst       (loop_worst),
    .last_latency     (last_latency)
  );

  // SRAMs, one pair per antenna: word of antenna a, symbol s on sram_words[(a*2+s-1)*128 +: 128]
  logic [1023:0] sram_words;

  cfo_sram u_sram_a0_s1 (
    .clk        (clk_core),
    .enable     (sram_enable_sym1[0]),
    .write      (sram_write[0]),
    .address    (sram_address[7:0]),
    .write_data (write_data[127:0]),
    .read_data  (sram_words[127:0])
  );

  cfo_sram u_sram_a0_s2 (
    .clk        (clk_core),
    .enable     (sram_enable_sym2[0]),
    .write      (sram_write[0]),
    .address    (sram_address[7:0]),
    .write_data (write_data[127:0]),
    .read_data  (sram_words[255:128])
  );

  cfo_sram u_sram_a1_s1 (
    .clk        (clk_core),
    .enable     (sram_enable_sym1[1]),
    .write      (sram_write[1]),
    .address    (sram_address[15:8]),
    .write_data (write_data[255:128]),
    .read_data  (sram_words[383:256])
  );

  cfo_sram u_sram_a1_s2 (
    .clk        (clk_core),
    .enable     (sram_enable_sym2[1]),
    .write      (sram_write[1]),
    .address    (sram_address[15:8]),
    .write_data (write_data[255:128]),
    .read_data  (sram_words[511:384])
  );

  cfo_sram u_sram_a2_s1 (
    .clk        (clk_core),
    .enable     (sram_enable_sym1[2]),
    .write      (sram_write[2]),
    .address    (sram_address[23:16]),
    .write_data (write_data[383:256]),
    .read_data  (sram_words[639:512])
  );

  cfo_sram u_sram_a2_s2 (
    .clk        (clk_core),
    .enable     (sram_enable_sym2[2]),
    .write      (sram_write[2]),
    .address    (sram_address[23:16]),
    .write_data (write_data[383:256]),
    .read_data  (sram_words[767:640])
  );

  cfo_sram u_sram_a3_s1 (
    .clk        (clk_core),
    .enable     (sram_enable_sym1[3]),
    .write      (sram_write[3]),
    .address    (sram_address[31:24]),
    .write_data (write_data[511:384]),
    .read_data  (sram_words[895:768])
  );

  cfo_sram u_sram_a3_s2 (
    .clk        (clk_core),
    .enable     (sram_enable_sym2[3]),
    .write      (sram_write[3]),
    .address    (sram_address[31:24]),
    .write_data (write_data[511:384]),
    .read_data  (sram_words[1023:896])
  );

  // Datapath
  cfo_datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk           (clk_core),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .ln_valid      (ln_valid),
    .ln_group      (ln_group),
    .ln_slot       (ln_slot),
    .ln_shift      (ln_shift),
    .ln_used       (ln_used),
    .ln_tone       (ln_tone),
    .ln_user       (ln_user),
    .ln_ltf_neg    (ln_ltf_neg),
    .ln_pilot      (ln_pilot),
    .ln_psign      (ln_psign),
    .ln_pass_start (ln_pass_start),
    .ln_pass       (ln_pass),
    .seq_swap      (seq_swap),
    .seq_final     (seq_final),
    .seq_abort     (seq_abort),
    .close_errors  (close_errors),
    .sram_words    (sram_words),
    .act_count     (act_count),
    .act_cfo_scale (act_cfo_scale),
    .act_tscale    (act_tscale),
    .dp_idle       (dp_idle),
    .dp_overrun    (dp_overrun),
    .dp_lost       (dp_lost),
    .est_sending   (est_sending),
    .est_last_done (est_last_done),
    .est_valid_q   (est_valid_q),
    .est_ready     (est_ready),
    .est_user      (est_user),
    .est_cfo       (est_cfo),
    .est_timing    (est_timing),
    .est_last      (est_last),
    .est_error     (est_error)
  );

  // The deadline count relies on est_last_done marking the cycle of the transfer itself
  always_ff @(posedge clk_core) begin
    if (!core_reset) begin
      assert (est_last_done == (est_valid_q && est_ready && est_last && !est_error))
      else $error("est_last_done is not the cycle of a good est_last transfer");
    end
  end

endmodule
