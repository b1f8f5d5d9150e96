// AXI4-Lite slave on clk_cfg. It holds one write and one read, hands them one at a time to the
// core through a request register with a four-phase handshake, and returns the core's response
// on B or R. While the core is in reset it answers every held access with SLVERR. Addresses are
// word addresses, because the byte lanes are ignored.
module cfo_axil (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_reset,

  input  logic        axil_awvalid,
  input  logic [9:0]  axil_awaddr,
  input  logic        axil_wvalid,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_bready,
  input  logic        axil_arvalid,
  input  logic [9:0]  axil_araddr,
  input  logic        axil_rready,
  output logic        aw_ready_q,
  output logic        w_ready_q,
  output logic        ar_ready_q,
  output logic        axil_bvalid,
  output logic [1:0]  axil_bresp,
  output logic        axil_rvalid,
  output logic [1:0]  axil_rresp,
  output logic [31:0] axil_rdata,

  // request to the core and its response
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic [1:0]  response_code
);

  localparam logic [1:0] SLVERR = 2'b10;

  // Core state as seen on this clock
  logic core_reset_q;
  logic acknowledge_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset_q <= 1'b1;
      acknowledge_q <= 1'b0;
    end else begin
      core_reset_q <= core_reset;
      acknowledge_q <= acknowledge;
    end
  end

  // Address and data channels
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic [9:0]  aw_address_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic [9:0]  ar_address_q;

  assign aw_take = axil_awvalid && aw_ready_q;
  assign w_take = axil_wvalid && w_ready_q;
  assign ar_take = axil_arvalid && ar_ready_q;
  assign b_done = axil_bvalid && axil_bready;
  assign r_done = axil_rvalid && axil_rready;

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_address_q <= axil_awaddr;
    end
    if (w_take) begin
      w_data_q <= axil_wdata;
      w_strobe_q <= axil_wstrb;
    end
    if (ar_take) begin
      ar_address_q <= axil_araddr;
    end
  end

  // A write is complete once address and data are both held. An access goes to the core no
  // earlier than two cycles after it completed: a handshake that the raw reset pin had already
  // hidden from the host is then cleared by the synchronized reset before the core can see it.
  logic write_complete;
  logic write_waiting_q;
  logic write_aged_q;
  logic write_failed_q;
  logic read_waiting_q;
  logic read_aged_q;
  logic read_failed_q;
  logic read_first_q;
  logic channel_free;
  logic send_write;
  logic send_read;
  logic response_taken;

  assign write_complete = (aw_held_q || aw_take) && (w_held_q || w_take) && !(aw_held_q && w_held_q);
  assign channel_free = !request && !acknowledge_q && !core_reset_q;
  assign send_write = channel_free && write_aged_q && !(read_aged_q && read_first_q);
  assign send_read = channel_free && read_aged_q && !send_write;
  assign response_taken = request && acknowledge_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      ar_held_q <= 1'b0;
      write_waiting_q <= 1'b0;
      write_aged_q <= 1'b0;
      write_failed_q <= 1'b0;
      read_waiting_q <= 1'b0;
      read_aged_q <= 1'b0;
      read_failed_q <= 1'b0;
      read_first_q <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held_q <= 1'b1;
      end else if (b_done) begin
        aw_held_q <= 1'b0;
      end
      if (w_take) begin
        w_held_q <= 1'b1;
      end else if (b_done) begin
        w_held_q <= 1'b0;
      end
      if (ar_take) begin
        ar_held_q <= 1'b1;
      end else if (r_done) begin
        ar_held_q <= 1'b0;
      end

      // Order of a waiting write and read; on the same edge the write goes first
      if (ar_take) begin
        read_first_q <= !(write_waiting_q || write_complete);
      end

      if (write_complete) begin
        write_waiting_q <= 1'b1;
      end else if (send_write || core_reset_q || write_failed_q) begin
        write_waiting_q <= 1'b0;
      end
      write_aged_q <= write_waiting_q && !send_write && !core_reset_q && !write_failed_q;

      if (ar_take) begin
        read_waiting_q <= 1'b1;
      end else if (send_read || core_reset_q || read_failed_q) begin
        read_waiting_q <= 1'b0;
      end
      read_aged_q <= read_waiting_q && !send_read && !core_reset_q && !read_failed_q;

      // A core reset fails every held access that has no response yet
      if (b_done) begin
        write_failed_q <= 1'b0;
      end else if (core_reset_q && (aw_held_q || w_held_q) && !axil_bvalid && !(response_taken && request_write)) begin
        write_failed_q <= 1'b1;
      end
      if (r_done) begin
        read_failed_q <= 1'b0;
      end else if (core_reset_q && ar_held_q && !axil_rvalid && !(response_taken && !request_write)) begin
        read_failed_q <= 1'b1;
      end
    end
  end

  // Request register to the core; the payload has no reset
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else if (send_write || send_read) begin
      request <= 1'b1;
    end else if (response_taken || core_reset_q) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_write) begin
      request_write <= 1'b1;
      request_address <= aw_address_q;
      request_data <= w_data_q;
      request_strobe <= w_strobe_q;
    end else if (send_read) begin
      request_write <= 1'b0;
      request_address <= ar_address_q;
    end
  end

  // Responses
  logic write_fail_now;
  logic read_fail_now;

  assign write_fail_now = !axil_bvalid && aw_held_q && w_held_q && (write_failed_q || core_reset_q) && !(response_taken && request_write);
  assign read_fail_now = !axil_rvalid && ar_held_q && (read_failed_q || core_reset_q) && !(response_taken && !request_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      axil_bvalid <= 1'b0;
      axil_bresp <= 2'b00;
      axil_rvalid <= 1'b0;
      axil_rresp <= 2'b00;
    end else begin
      if (response_taken && request_write) begin
        axil_bvalid <= 1'b1;
        axil_bresp <= response_code;
      end else if (write_fail_now) begin
        axil_bvalid <= 1'b1;
        axil_bresp <= SLVERR;
      end else if (b_done) begin
        axil_bvalid <= 1'b0;
      end
      if (response_taken && !request_write) begin
        axil_rvalid <= 1'b1;
        axil_rresp <= response_code;
        axil_rdata <= response_data;
      end else if (read_fail_now) begin
        axil_rvalid <= 1'b1;
        axil_rresp <= SLVERR;
        axil_rdata <= 32'd0;
      end else if (r_done) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  // Registered readies, low while the core is in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      ar_ready_q <= 1'b0;
    end else begin
      aw_ready_q <= !core_reset_q && !((aw_held_q || aw_take) && !b_done);
      w_ready_q <= !core_reset_q && !((w_held_q || w_take) && !b_done);
      ar_ready_q <= !core_reset_q && !((ar_held_q || ar_take) && !r_done);
    end
  end

endmodule
