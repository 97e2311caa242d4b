// Four-state reset of adf_engine: registers start unknown, both resets low, then control outputs known and registers at reset values
`timescale 1ns/1ps

module reset_check_tb;

  // Both clocks from one source, rising edges aligned
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  initial begin
    #0.42;
    forever begin
      clk = 1'b1;
      #0.42;
      clk = 1'b0;
      #0.42;
    end
  end
  initial begin
    #0.42;
    forever begin
      axi_clk = 1'b1;
      #0.84;
      axi_clk = 1'b0;
      #0.84;
    end
  end

  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic verdict_ready = 1'b1;
  logic punt_ready = 1'b1;
  logic s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 1'b0;
  logic s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rready = 1'b0;
  logic [36:0] scan_in = '0;

  wire desc_ready;
  wire verdict_valid;
  wire [127:0] verdict_data;
  wire punt_valid;
  wire [127:0] punt_data;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [36:0] scan_out;

  adf_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .verdict_valid(verdict_valid),
    .verdict_ready(verdict_ready),
    .verdict_data(verdict_data),
    .punt_valid(punt_valid),
    .punt_ready(punt_ready),
    .punt_data(punt_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Control outputs
  localparam int OUTPUTS = 8;
  string names [OUTPUTS];
  initial
    names = '{"desc_ready", "verdict_valid", "punt_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
      "s_axi_arready", "s_axi_rvalid"};
  wire [OUTPUTS-1:0] controls = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
    punt_valid, verdict_valid, desc_ready};

  int reset_cycles;
  int cycles_after;
  int cycle = 0;
  int release_cycle = -1;
  int core_release_cycle = -1;
  int first_known [OUTPUTS];
  int failures = 0;
  string first_failure;
  int desc_ready_high = -1;
  bit core_reset_acting = 1'b0;
  bit station_reset_acting = 1'b0;
  bit axi_reset_acting = 1'b0;

  // Outputs sampled in the middle of each clk cycle, cycle n after the n-th edge. The
  // verdict and punt stations take the core reset, one edge after rst_n.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_reset_acting <= !rst_n;
    station_reset_acting <= core_reset_acting;
  end
  always @(posedge axi_clk)
    axi_reset_acting <= !axi_rst_n;

  task automatic fail(input string what);
    if (failures < 20)
      $display("reset check: %s in cycle %0d", what, cycle);
    if (failures == 0)
      first_failure = $sformatf("%s in cycle %0d", what, cycle);
    failures++;
  endtask

  always @(negedge clk) begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      if (!$isunknown(controls[output_index]) && first_known[output_index] < 0)
        first_known[output_index] = cycle;
    if (release_cycle >= 0) begin
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        if ($isunknown(controls[output_index]))
          fail($sformatf("%s is %b", names[output_index], controls[output_index]));
      if (desc_ready === 1'b1 && desc_ready_high < 0)
        desc_ready_high = cycle - core_release_cycle;
    end

    // Responses and read data count while their valid is high
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
      fail($sformatf("s_axi_bresp is %b with s_axi_bvalid", s_axi_bresp));
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
      fail($sformatf("s_axi_rresp is %b with s_axi_rvalid", s_axi_rresp));
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata))
      fail($sformatf("s_axi_rdata is %h with s_axi_rvalid", s_axi_rdata));

    // Values that the specification fixes while a reset acts: the first three
    // outputs are on clk, the others on axi_clk. verdict_valid and punt_valid
    // are fixed from the edge after the first that samples rst_n low.
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      if ((output_index == 0 ? core_reset_acting : output_index < 3 ? station_reset_acting : axi_reset_acting)
          && controls[output_index] !== 1'b0)
        fail($sformatf("%s is %b during %s", names[output_index], controls[output_index],
          output_index < 3 ? "rst_n" : "axi_rst_n"));
  end

  // AXI accesses, each started just after a falling axi_clk edge and answered
  // within 200 axi_clk cycles. After the first that is not, the port is taken
  // as hung and no more are made.
  bit axi_hung = 1'b0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int wait_cycles;
    response = 2'bxx;
    if (axi_hung)
      return;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    for (wait_cycles = 0; wait_cycles < 200 && (s_axi_awvalid || s_axi_wvalid || s_axi_bready); wait_cycles++) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1)
        s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1)
        s_axi_wvalid <= 1'b0;
      if (s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        s_axi_bready <= 1'b0;
      end
      @(negedge axi_clk);
    end
    $display("write 0x%03h: bresp %b in cycle %0d", address, response, cycle);
    if (wait_cycles == 200) begin
      fail($sformatf("no write response to 0x%03h", address));
      axi_hung = 1'b1;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int wait_cycles;
    data = 'x;
    response = 2'bxx;
    if (axi_hung)
      return;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    for (wait_cycles = 0; wait_cycles < 200 && (s_axi_arvalid || s_axi_rready); wait_cycles++) begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1)
        s_axi_arvalid <= 1'b0;
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        s_axi_rready <= 1'b0;
      end
      @(negedge axi_clk);
    end
    $display("read 0x%03h: rresp %b, data 0x%08h in cycle %0d", address, response, data, cycle);
    if (wait_cycles == 200) begin
      fail($sformatf("no read response from 0x%03h", address));
      axi_hung = 1'b1;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Reset value of each register, and the answer to a read of it
  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (axi_hung)
      return;
    if (response !== expected || data !== value)
      fail($sformatf("read 0x%03h gives %b 0x%08h, expected %b 0x%08h", address, response, data, expected, value));
  endtask

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic [1:0] response;

  initial begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      first_known[output_index] = -1;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 1;
    if (!$value$plusargs("cycles_after=%d", cycles_after))
      cycles_after = 400;

    // Both resets low for reset_cycles edges of clk, axi_rst_n for at least one
    // edge of axi_clk, released between edges
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    if (!axi_reset_acting)
      @(posedge axi_clk);
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
    release_cycle = cycle;
    $display("rst_n low for %0d clk edges, axi_rst_n released in cycle %0d", reset_cycles, release_cycle);

    // The first read is offered in the first axi_clk cycle after the release.
    // Accesses before the tables are cleared get SLVERR, then every register
    // is read back at its reset value.
    fork
      begin
        expect_read(12'h000, '0, SLVERR);
        axi_write(12'h010, 32'h0A00_0000, response);
        if (!axi_hung && response !== SLVERR)
          fail($sformatf("write 0x010 before ready gives %b", response));
        expect_read(12'h004, '0, SLVERR);
        for (int wait_cycles = 0; wait_cycles < 400 && desc_ready_high < 0; wait_cycles++)
          @(negedge axi_clk);
        @(negedge axi_clk);
        expect_read(12'h000, 32'hADF0_0001, OKAY);
        expect_read(12'h004, 32'h0000_0003, OKAY);
        for (logic [11:0] address = 12'h010; address <= 12'h038; address += 4)
          expect_read(address, '0, address == 12'h030 ? SLVERR : OKAY);
        for (logic [11:0] address = 12'h080; address <= 12'h0AC; address += 4)
          expect_read(address, '0, OKAY);
        axi_write(12'h004, 32'h0000_0002, response);
        if (!axi_hung && response !== OKAY)
          fail($sformatf("write 0x004 gives %b", response));
        expect_read(12'h004, 32'h0000_0001, OKAY);
        expect_read(12'h123, '0, SLVERR);
      end
      begin
        repeat (cycles_after) @(posedge clk);
      end
    join
    @(negedge clk);

    $display("%-14s %s", "output", "first known in cycle");
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      $display("%-14s %0d", names[output_index], first_known[output_index]);
    $display("desc_ready first high %0d cycles after rst_n rose", desc_ready_high);
    if (desc_ready_high < 0)
      fail("desc_ready never high");
    else if (desc_ready_high > 288)
      fail($sformatf("desc_ready first high %0d cycles after rst_n rose, at most 288", desc_ready_high));
    if (failures)
      $display("reset check: FAIL %s, %0d findings in %0d cycles after release", first_failure, failures, cycle - release_cycle);
    else
      $display("reset check: PASS, every control output known and every register at its reset value in %0d cycles after release",
        cycle - release_cycle);
    $finish;
  end

endmodule
