// Output port buffer of two registers, the port register and a skid behind
// it. Only the ready input acts on it in the same cycle. Words arrive from
// the store's output register a cycle after they were sent, and the store
// learns of a transfer one cycle later, so it sends at most as many words
// as the buffer has room for. Both valid flags reset with the port's rst_n
// directly, and nothing is taken while the core reset has yet to take
// effect.
module adf_output_port (
  input  logic clk,
  input  logic port_rst_n,
  input  logic block,
  input  logic scan_en,

  // Word from the store
  input  logic in_valid,
  input  logic [127:0] in_word,

  // Port
  output logic out_valid,
  input  logic out_ready,
  output logic [127:0] out_data,

  output logic taken
);

  logic incoming_valid;
  logic skid_valid;
  logic [127:0] skid_word;
  logic out_free;
  logic out_load;
  logic out_clock;
  logic skid_clock;

  assign incoming_valid = in_valid && !block;
  assign out_free = !out_valid || out_ready;
  assign out_load = out_free && (skid_valid || incoming_valid);

  always_ff @(posedge clk) begin
    if (!port_rst_n || block) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || incoming_valid;
        skid_valid <= skid_valid && incoming_valid;
      end else begin
        skid_valid <= skid_valid || incoming_valid;
      end
    end
  end

  // Transfers for the store
  // The store and the descriptor count reset a cycle after rst_n falls, so block alone
  // clears this flag, which keeps rst_n off a path that already ends in the hub.
  always_ff @(posedge clk) begin
    if (block) begin
      taken <= 1'b0;
    end else begin
      taken <= out_valid && out_ready;
    end
  end

  // Data registers
  adf_clock_gate out_gate (
    .clk(clk),
    .enable(out_load),
    .scan_en(scan_en),
    .clk_gated(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= skid_valid ? skid_word : in_word;
  end

  // The skid takes every arriving word, which leaves the ready input out of
  // its enable. A word it holds is never overwritten, because the store's
  // credits allow no arrival while both registers are full.
  adf_clock_gate skid_gate (
    .clk(clk),
    .enable(incoming_valid),
    .scan_en(scan_en),
    .clk_gated(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_word <= in_word;
  end

endmodule
