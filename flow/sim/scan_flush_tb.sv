// Scan shift of a gate netlist with scan_en held high, one clock domain at a time
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = `CHAINS;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are left open: in shift every flop takes SI
  `TOP dut (
    .clk(clk),
`ifdef AXI_CLK
    .axi_clk(axi_clk),
`endif
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int trace;
  string trace_name;
  int cycles;

  // Random bits into every chain. scan_out is sampled before each edge, so
  // a chain of n flops returns the bit applied n edges earlier.
  task automatic shift(input string domain, input int count);
    for (int cycle = 0; cycle < count; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $urandom % 2;
      #0.2;
      $fwrite(trace, "%s %0d %b %b\n", domain, cycle, scan_in, scan_out);
      if (domain == "clk")
        clk = 1'b1;
      else
        axi_clk = 1'b1;
      #0.42;
      clk = 1'b0;
      axi_clk = 1'b0;
      #0.22;
    end
  endtask

  initial begin
    if (!$value$plusargs("trace=%s", trace_name))
      $fatal(1, "no +trace=FILE");
    trace = $fopen(trace_name, "w");
    if ($value$plusargs("cycles_clk=%d", cycles))
      shift("clk", cycles);
    if ($value$plusargs("cycles_axi_clk=%d", cycles))
      shift("axi_clk", cycles);
    $fclose(trace);
    $finish;
  end

endmodule
