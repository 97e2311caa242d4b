// 256 x 128 single-port SRAM with its clock gated apart from its enable
module adf_sram_256x128 (
  input  logic clk,
  input  logic scan_en,
  input  logic clock_enable,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic clk_gated;

  // The gate may open in cycles without an access, in which the macro's
  // own enable keeps it idle. Its enable needs less logic than the access
  // enable, since the gate stands beside the macro, far from the request
  // pins, and takes an early clock.
  adf_clock_gate clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_en(scan_en),
    .clk_gated(clk_gated)
  );

  fakeram_256x128 macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk_gated),
    .ce_in(enable)
  );

endmodule
