// Register file of the core: shadow and active user tables, tone map, commit, status and counters.
// Accesses arrive from the AXI4-Lite slave through a four-phase request and acknowledge. A request
// is captured in one cycle, decoded in the next and executed in the third, which also loads the
// response. A commit copies the shadow into the active table in one cycle once the check passes.
module cfo_table
  import cfo_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // core side of the request handshake
  input  logic                     request,
  input  logic                     request_write,
  input  logic [9:0]               request_address,
  input  logic [31:0]              request_data,
  input  logic [3:0]               request_strobe,
  output logic                     acknowledge,
  output logic [31:0]              response_data,
  output logic [1:0]               response_code,

  // commit and start
  input  logic                     ctl_table_commit,
  input  logic                     start_q,
  output logic                     table_ready,

  // status sources
  input  logic                     busy,
  input  logic [1:0]               phase,
  input  logic [1:0]               pass,
  input  logic                     est_sending,
  input  logic                     fail_tlast,
  input  logic                     fail_abort,
  input  logic                     fail_table,
  input  logic                     dp_overrun,
  input  logic                     dp_lost,
  input  logic [11:0]              captured_count,
  input  logic [7:0]               loop_worst,
  input  logic [15:0]              last_latency,

  // active table and tone map
  output logic [5:0]               act_count,
  output logic [15:0]              act_cfo_scale,
  output logic [NUM_USERS*10-1:0]  act_first,
  output logic [NUM_USERS*10-1:0]  act_last,
  output logic [36:0]              act_psign,
  output logic [NUM_USERS*16-1:0]  act_tscale,
  output logic [1023:0]            act_pilot,

  // tone map read port, shared with register reads
  input  logic [5:0]               map_index,
  output logic [31:0]              map_word,
  output logic                     map_granted,
  output logic [31:0]              map_first_word
);

  localparam logic [31:0] BLOCK_ID = 32'h43464f01;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Request capture
  logic        request_seen_q;
  logic        access_valid_q;
  logic        execute_q;
  logic        access_write_q;
  logic [9:0]  access_address_q;
  logic [31:0] access_data_q;
  logic [3:0]  access_strobe_q;
  logic        capture;

  assign capture = request_seen_q && !acknowledge && !access_valid_q && !execute_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen_q <= 1'b0;
      access_valid_q <= 1'b0;
      execute_q <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen_q <= request;
      access_valid_q <= capture;
      execute_q <= access_valid_q;
      if (execute_q) begin
        acknowledge <= 1'b1;
      end else if (!request_seen_q) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The payload is stable while the request is high, so it is taken without a reset
  always_ff @(posedge clk) begin
    if (capture) begin
      access_write_q <= request_write;
      access_address_q <= request_address;
      access_data_q <= request_data;
      access_strobe_q <= request_strobe;
    end
  end

  // Address decode, registered ahead of the execute cycle
  logic [5:0]  word_index;
  logic [63:0] word_select_q;
  logic        low_hit;
  logic        ctrl_hit;
  logic        count_hit;
  logic        scale_hit;
  logic        ru_hit;
  logic        tscale_hit;
  logic        pilot_hit;
  logic        map_hit;
  logic        shadow_hit;
  logic        read_only_hit;
  logic        mapped;

  assign word_index = access_address_q[5:0];

  always_ff @(posedge clk) begin
    if (access_valid_q) begin
      low_hit <= (access_address_q[9:4] == 6'd0) && (access_address_q[3:0] <= 4'd12);
      ctrl_hit <= (access_address_q == 10'd2);
      count_hit <= (access_address_q == 10'd16);
      scale_hit <= (access_address_q == 10'd17);
      ru_hit <= (access_address_q[9:6] == 4'd1) && (word_index < 6'd37);
      tscale_hit <= (access_address_q[9:6] == 4'd2) && (word_index < 6'd37);
      pilot_hit <= (access_address_q[9:5] == 5'd6);
      map_hit <= (access_address_q[9:6] == 4'd4);
      for (int word = 0; word < 64; word++) begin
        word_select_q[word] <= (word_index == 6'(word));
      end
    end
  end

  assign shadow_hit = count_hit || scale_hit || ru_hit || tscale_hit || pilot_hit;
  assign read_only_hit = low_hit && !ctrl_hit;
  assign mapped = low_hit || shadow_hit || map_hit;

  // Write permission. Shadow writes are refused while a commit is held, and tone-map writes while
  // a PPDU is busy or starts in this cycle, so that the map never changes under a PPDU.
  logic        commit_pending_q;
  logic        write_access;
  logic        write_refused;
  logic        shadow_write;
  logic        map_write;
  logic        ctrl_write;
  logic [31:0] write_bus;

  assign write_access = execute_q && access_write_q;
  assign write_refused = !mapped || read_only_hit || (shadow_hit && commit_pending_q) || (map_hit && (busy || start_q));
  assign shadow_write = write_access && shadow_hit && !commit_pending_q;
  assign map_write = write_access && map_hit && !busy && !start_q;
  assign ctrl_write = write_access && ctrl_hit;

  // One write bus feeds every table register; it carries zeros during reset
  assign write_bus = rst ? 32'd0 : access_data_q;

  // Byte registers behind clock gates: tone map words 0 to 63, shadow pilot words 0 to 31 and
  // shadow timing scales 0 to 36 (two bytes each)
  localparam int MAP_BYTES = 64 * 4;
  localparam int PILOT_BYTES = 32 * 4;
  localparam int TSCALE_BYTES = NUM_USERS * 2;
  localparam int GATED_BYTES = MAP_BYTES + PILOT_BYTES + TSCALE_BYTES;

  logic [GATED_BYTES-1:0]   byte_enable;
  logic [GATED_BYTES*8-1:0] byte_value;
  logic [2047:0]            tone_map;
  logic [1023:0]            shadow_pilot;
  logic [NUM_USERS*16-1:0]  shadow_tscale;

  for (genvar index = 0; index < GATED_BYTES; index++) begin : g_byte
    localparam int LANE = (index < MAP_BYTES + PILOT_BYTES) ? index % 4 : (index - MAP_BYTES - PILOT_BYTES) % 2;

    logic gated_clk;
    logic [7:0] value_q;

    cfo_clock_gate u_byte_gate (
      .clk         (clk),
      .enable      (byte_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= write_bus[LANE*8 +: 8];
    end

    assign byte_value[index*8 +: 8] = value_q;
  end

  always_comb begin
    byte_enable = '0;
    for (int word = 0; word < 64; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        byte_enable[word*4 + lane] = rst || (map_write && word_select_q[word] && access_strobe_q[lane]);
      end
    end
    for (int word = 0; word < 32; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        byte_enable[MAP_BYTES + word*4 + lane] = rst || (shadow_write && pilot_hit && word_select_q[word] && access_strobe_q[lane]);
      end
    end
    for (int user = 0; user < NUM_USERS; user++) begin
      for (int lane = 0; lane < 2; lane++) begin
        byte_enable[MAP_BYTES + PILOT_BYTES + user*2 + lane] = rst || (shadow_write && tscale_hit && word_select_q[user] && access_strobe_q[lane]);
      end
    end
  end

  assign tone_map = byte_value[0 +: MAP_BYTES*8];
  assign shadow_pilot = byte_value[MAP_BYTES*8 +: PILOT_BYTES*8];
  assign shadow_tscale = byte_value[(MAP_BYTES+PILOT_BYTES)*8 +: TSCALE_BYTES*8];

  // Shadow RU registers. They load through plain enables because the commit check is computed
  // from their next value, so that the check is settled in the cycle after any write.
  logic [9:0]  shadow_first_q [NUM_USERS];
  logic [9:0]  shadow_last_q [NUM_USERS];
  logic [36:0] shadow_psign_q;
  logic [9:0]  first_d [NUM_USERS];
  logic [9:0]  last_d [NUM_USERS];
  logic [36:0] psign_d;
  logic [3:0]  ru_lane_load [NUM_USERS];

  always_comb begin
    for (int user = 0; user < NUM_USERS; user++) begin
      for (int lane = 0; lane < 4; lane++) begin
        ru_lane_load[user][lane] = rst || (shadow_write && ru_hit && word_select_q[user] && access_strobe_q[lane]);
      end
      first_d[user][7:0] = ru_lane_load[user][0] ? write_bus[7:0] : shadow_first_q[user][7:0];
      first_d[user][9:8] = ru_lane_load[user][1] ? write_bus[9:8] : shadow_first_q[user][9:8];
      last_d[user][7:0] = ru_lane_load[user][2] ? write_bus[23:16] : shadow_last_q[user][7:0];
      last_d[user][9:8] = ru_lane_load[user][3] ? write_bus[25:24] : shadow_last_q[user][9:8];
      psign_d[user] = ru_lane_load[user][3] ? write_bus[31] : shadow_psign_q[user];
    end
  end

  always_ff @(posedge clk) begin
    shadow_first_q <= first_d;
    shadow_last_q <= last_d;
    shadow_psign_q <= psign_d;
  end

  // User count, CFO scale and CTRL
  logic [5:0]  shadow_count_q;
  logic [15:0] shadow_cfo_scale_q;
  logic        map_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_count_q <= '0;
      shadow_cfo_scale_q <= '0;
      map_valid_q <= 1'b0;
    end else begin
      if (shadow_write && count_hit && access_strobe_q[0]) begin
        shadow_count_q <= access_data_q[5:0];
      end
      if (shadow_write && scale_hit && access_strobe_q[0]) begin
        shadow_cfo_scale_q[7:0] <= access_data_q[7:0];
      end
      if (shadow_write && scale_hit && access_strobe_q[1]) begin
        shadow_cfo_scale_q[15:8] <= access_data_q[15:8];
      end
      if (ctrl_write && access_strobe_q[0]) begin
        map_valid_q <= access_data_q[0];
      end else if (map_write && (access_strobe_q != 4'd0)) begin
        map_valid_q <= 1'b0;
      end
    end
  end

  // Commit check, one flag a user from the next shadow value
  logic [36:0] user_ok_q;
  logic [36:0] user_counted;
  logic        check_ok;

  always_ff @(posedge clk) begin
    for (int user = 0; user < NUM_USERS; user++) begin
      user_ok_q[user] <= (first_d[user] >= 10'd12)
                         && (last_d[user] <= 10'd1012)
                         && ({1'b0, last_d[user]} >= {1'b0, first_d[user]} + 11'd25)
                         && ((user == 0) || (first_d[user] > last_d[(user == 0) ? 0 : user - 1]));
    end
  end

  always_comb begin
    for (int user = 0; user < NUM_USERS; user++) begin
      user_counted[user] = (shadow_count_q > 6'(user));
    end
  end

  assign check_ok = map_valid_q && (shadow_count_q != 6'd0) && (shadow_count_q <= 6'd37) && ((user_ok_q | ~user_counted) == '1);

  // Commit: taken at once when no PPDU is busy, else held until the busy span ends or the next
  // start, which applies it before the new PPDU looks at the table
  logic commit_q;
  logic commit_request;
  logic commit_apply;
  logic commit_accept;
  logic commit_refuse;
  logic table_valid_q;
  logic commit_refused_q;

  assign commit_request = commit_q || commit_pending_q;
  assign commit_apply = commit_request && (!busy || start_q);
  assign commit_accept = commit_apply && check_ok;
  assign commit_refuse = commit_apply && !check_ok;
  assign table_ready = map_valid_q && (table_valid_q || (commit_request && check_ok));

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_q <= 1'b0;
      commit_pending_q <= 1'b0;
      table_valid_q <= 1'b0;
      commit_refused_q <= 1'b0;
    end else begin
      commit_q <= ctl_table_commit;
      if (commit_apply) begin
        commit_pending_q <= 1'b0;
      end else if (commit_q && busy) begin
        commit_pending_q <= 1'b1;
      end
      if (commit_accept) begin
        table_valid_q <= 1'b1;
        commit_refused_q <= 1'b0;
      end else if (commit_refuse) begin
        commit_refused_q <= 1'b1;
      end
    end
  end

  // Active table. It needs no reset, because TABLE_VALID guards every use of it.
  logic active_clk;

  cfo_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (commit_accept),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    act_count <= shadow_count_q;
    act_cfo_scale <= shadow_cfo_scale_q;
    act_psign <= shadow_psign_q;
    act_tscale <= shadow_tscale;
    act_pilot <= shadow_pilot;
    for (int user = 0; user < NUM_USERS; user++) begin
      act_first[user*10 +: 10] <= shadow_first_q[user];
      act_last[user*10 +: 10] <= shadow_last_q[user];
    end
  end

  // Failure counters, saturating
  function automatic logic [15:0] count_up(input logic [15:0] value, input logic event_seen);
    return (event_seen && (value != 16'hffff)) ? value + 16'd1 : value;
  endfunction

  logic [15:0] tlast_count_q;
  logic [15:0] abort_count_q;
  logic [15:0] overrun_count_q;
  logic [15:0] table_count_q;
  logic [15:0] refused_count_q;
  logic [15:0] lost_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tlast_count_q <= '0;
      abort_count_q <= '0;
      overrun_count_q <= '0;
      table_count_q <= '0;
      refused_count_q <= '0;
      lost_count_q <= '0;
    end else begin
      tlast_count_q <= count_up(tlast_count_q, fail_tlast);
      abort_count_q <= count_up(abort_count_q, fail_abort);
      overrun_count_q <= count_up(overrun_count_q, dp_overrun);
      table_count_q <= count_up(table_count_q, fail_table);
      refused_count_q <= count_up(refused_count_q, commit_refuse);
      lost_count_q <= count_up(lost_count_q, dp_lost);
    end
  end

  // Read data
  logic [31:0] status_word;
  logic [31:0] low_value;
  logic [31:0] ru_value;
  logic [15:0] tscale_value;
  logic [31:0] pilot_value;
  logic [31:0] map_value;
  logic [31:0] read_value;

  assign status_word = {22'd0, pass, phase, est_sending, commit_refused_q, map_valid_q, table_valid_q, commit_pending_q, busy};

  always_comb begin
    case (access_address_q[3:0])
      4'd0: low_value = BLOCK_ID;
      4'd1: low_value = 32'(LANES);
      4'd2: low_value = {31'd0, map_valid_q};
      4'd3: low_value = status_word;
      4'd4: low_value = {20'd0, captured_count};
      4'd5: low_value = {16'd0, tlast_count_q};
      4'd6: low_value = {16'd0, abort_count_q};
      4'd7: low_value = {16'd0, overrun_count_q};
      4'd8: low_value = {16'd0, table_count_q};
      4'd9: low_value = {16'd0, refused_count_q};
      4'd10: low_value = {16'd0, lost_count_q};
      4'd11: low_value = {16'd0, last_latency};
      4'd12: low_value = {24'd0, loop_worst};
      default: low_value = 32'd0;
    endcase
  end

  always_comb begin
    ru_value = '0;
    tscale_value = '0;
    for (int user = 0; user < NUM_USERS; user++) begin
      if (word_select_q[user]) begin
        ru_value = {shadow_psign_q[user], 5'd0, shadow_last_q[user], 6'd0, shadow_first_q[user]};
        tscale_value = shadow_tscale[user*16 +: 16];
      end
    end
  end

  assign pilot_value = shadow_pilot[{word_index[4:0], 5'd0} +: 32];
  // One read mux serves the sequencer and register reads. A register read takes it for its
  // execute cycle, and the sequencer loads its next word in the cycle after.
  logic       map_read;
  logic [5:0] map_read_index;

  assign map_read = execute_q && !access_write_q && map_hit;
  assign map_read_index = map_read ? word_index : map_index;
  assign map_value = tone_map[{map_read_index, 5'd0} +: 32];
  assign map_word = map_value;
  assign map_granted = !map_read;
  assign map_first_word = tone_map[31:0];

  always_comb begin
    read_value = '0;
    if (low_hit) begin
      read_value = low_value;
    end
    if (count_hit) begin
      read_value = {26'd0, shadow_count_q};
    end
    if (scale_hit) begin
      read_value = {16'd0, shadow_cfo_scale_q};
    end
    if (ru_hit) begin
      read_value = ru_value;
    end
    if (tscale_hit) begin
      read_value = {16'd0, tscale_value};
    end
    if (pilot_hit) begin
      read_value = pilot_value;
    end
    if (map_hit) begin
      read_value = map_value;
    end
  end

  // Response, loaded in the execute cycle together with the acknowledge
  always_ff @(posedge clk) begin
    if (execute_q) begin
      if (access_write_q) begin
        response_data <= 32'd0;
        response_code <= write_refused ? SLVERR : OKAY;
      end else begin
        response_data <= read_value;
        response_code <= mapped ? OKAY : SLVERR;
      end
    end
  end

endmodule
