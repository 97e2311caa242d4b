// Response stations of both lanes. A response of this shard replaces the
// idle one passing in its slot; drained and stepped bitmaps shift by one
// station, and the shard's pending events (eviction notices, error flags)
// take any slot whose field arrives empty. A notice takes the first of the
// two notice fields that is empty.
module adf_response_station
  import adf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  lane0_response_t lane0_in,
  input  lane1_response_t lane1_in,
  input  logic map_respond,
  // verilator lint_off UNUSEDSIGNAL
  // Only the fields of a served request are taken from the banks
  input  lane0_response_t map_response,
  // verilator lint_on UNUSEDSIGNAL
  input  logic map_drained,
  input  logic parity_event,
  output logic parity_event_taken,
  input  logic filter_respond,
  // verilator lint_off UNUSEDSIGNAL
  input  lane1_response_t filter_response,
  // verilator lint_on UNUSEDSIGNAL
  input  logic filter_drained,
  input  logic filter_stepped,
  input  logic notice_valid,
  input  notice_t notice,
  output logic notice_taken,
  input  logic corrected_event,
  output logic corrected_taken,
  input  logic uncorrectable_event,
  output logic uncorrectable_taken,
  output lane0_response_t lane0_out,
  output lane1_response_t lane1_out
);

  lane0_response_t lane0_next;
  lane1_response_t lane1_next;

  assign parity_event_taken = parity_event && !lane0_in.parity_dropped;
  assign notice_taken = notice_valid && !(lane1_in.evict_valid && lane1_in.second_evict_valid);
  assign corrected_taken = corrected_event && !lane1_in.sweep_corrected;
  assign uncorrectable_taken = uncorrectable_event && !lane1_in.sweep_uncorrectable;

  // Lane 0
  always_comb begin
    lane0_next = lane0_in;
    if (map_respond) begin
      lane0_next.valid = 1'b1;
      lane0_next.hit = map_response.hit;
      lane0_next.way = map_response.way;
      lane0_next.error = map_response.error;
      lane0_next.write_queued = map_response.write_queued;
      lane0_next.word = map_response.word;
      lane0_next.echo = map_response.echo;
    end
    lane0_next.drained = {lane0_in.drained[6:0], map_drained};
    lane0_next.parity_dropped = lane0_in.parity_dropped || parity_event;
    lane0_next.zero = '0;
    if (!rst_n) begin
      lane0_next.valid = 1'b0;
      lane0_next.drained = '0;
      lane0_next.parity_dropped = 1'b0;
    end
  end

  // Lane 1
  always_comb begin
    lane1_next = lane1_in;
    if (filter_respond) begin
      lane1_next.valid = 1'b1;
      lane1_next.hit = filter_response.hit;
      lane1_next.inserted = filter_response.inserted;
      lane1_next.refused_full = filter_response.refused_full;
      lane1_next.refused_limit = filter_response.refused_limit;
      lane1_next.uncorrectable = filter_response.uncorrectable;
      lane1_next.corrected = filter_response.corrected;
      lane1_next.write_queued = filter_response.write_queued;
    end
    if (notice_taken && !lane1_in.evict_valid) begin
      lane1_next.evict_valid = 1'b1;
      lane1_next.evict_map_id = notice.map_id;
      lane1_next.evict_generation = notice.generation;
    end else if (notice_taken) begin
      lane1_next.second_evict_valid = 1'b1;
      lane1_next.second_evict_map_id = notice.map_id;
      lane1_next.second_evict_generation = notice.generation;
    end
    lane1_next.sweep_corrected = lane1_in.sweep_corrected || corrected_event;
    lane1_next.sweep_uncorrectable = lane1_in.sweep_uncorrectable || uncorrectable_event;
    lane1_next.drained = {lane1_in.drained[6:0], filter_drained};
    lane1_next.stepped = {lane1_in.stepped[6:0], filter_stepped};
    lane1_next.zero = '0;
    if (!rst_n) begin
      lane1_next.valid = 1'b0;
      lane1_next.evict_valid = 1'b0;
      lane1_next.second_evict_valid = 1'b0;
      lane1_next.sweep_corrected = 1'b0;
      lane1_next.sweep_uncorrectable = 1'b0;
      lane1_next.drained = '0;
      lane1_next.stepped = '0;
    end
  end

  always_ff @(posedge clk) begin
    lane0_out <= lane0_next;
    lane1_out <= lane1_next;
  end

endmodule
