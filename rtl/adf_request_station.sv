// Request stations of both lanes: each request is registered and passed on
// with its hop counts one lower
module adf_request_station
  import adf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  lane0_request_t lane0_in,
  input  lane1_request_t lane1_in,
  output lane0_request_t lane0_out,
  output lane1_request_t lane1_out
);

  lane0_request_t lane0_next;
  lane1_request_t lane1_next;

  // Only the valid and sweep flags are reset
  always_comb begin
    lane0_next = lane0_in;
    lane0_next.hop = lane0_in.hop - 3'd1;
    lane0_next.count_update.hop = lane0_in.count_update.hop - 3'd1;
    lane1_next = lane1_in;
    lane1_next.hop = lane1_in.hop - 3'd1;
    lane1_next.evict_update.hop = lane1_in.evict_update.hop - 3'd1;
    if (!rst_n) begin
      lane0_next.valid = 1'b0;
      lane0_next.count_update.valid = 1'b0;
      lane1_next.valid = 1'b0;
      lane1_next.evict_update.valid = 1'b0;
      lane1_next.sweep = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    lane0_out <= lane0_next;
    lane1_out <= lane1_next;
  end

endmodule
