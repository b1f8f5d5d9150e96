// One 256x128 single-port SRAM with its read capture register
module cfo_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_data;
  logic         read_pending;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // The macro's output is valid only in the cycle after a read, so it is captured then and held
  always_ff @(posedge clk) begin
    read_pending <= enable && !write;
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
