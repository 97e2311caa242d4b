// Shard partition: one mapping bank on lane 0 and one filter bank on lane 1,
// with the request and response stations that carry both lanes through to
// the next shard. A request whose hop count arrives at zero is served here;
// its response joins this shard's response station three cycles later.
module adf_shard
  import adf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [REQ_BITS-1:0] req_in_lane0,
  input  logic [REQ_LANE1_BITS-1:0] req_in_lane1,
  input  logic [RSP_BITS-1:0] rsp_in_lane0,
  input  logic [RSP_BITS-1:0] rsp_in_lane1,
  output logic [REQ_BITS-1:0] req_out_lane0,
  output logic [REQ_LANE1_BITS-1:0] req_out_lane1,
  output logic [RSP_BITS-1:0] rsp_out_lane0,
  output logic [RSP_BITS-1:0] rsp_out_lane1,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan chains are stitched after synthesis
  input  logic [SHARD_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SHARD_SCAN_CHAINS-1:0] scan_out
);

  logic reset_n;
  logic clearing;
  logic clear_write;
  logic [INDEX_BITS-1:0] clear_index;

  lane0_request_t lane0_request;
  lane1_request_t lane1_request;
  lane0_request_t lane0_forward;
  lane1_request_t lane1_forward;
  lane0_response_t lane0_passing;
  lane1_response_t lane1_passing;
  lane0_response_t lane0_merged;
  lane1_response_t lane1_merged;

  logic map_respond;
  lane0_response_t map_response;
  logic map_drained;
  logic parity_event;
  logic parity_event_taken;
  logic filter_respond;
  lane1_response_t filter_response;
  logic filter_drained;
  logic filter_stepped;
  logic notice_valid;
  notice_t notice;
  logic notice_taken;
  logic corrected_event;
  logic corrected_taken;
  logic uncorrectable_event;
  logic uncorrectable_taken;

  assign lane0_request = lane0_request_t'(req_in_lane0);
  assign lane1_request = lane1_request_t'(req_in_lane1);
  assign lane0_passing = lane0_response_t'(rsp_in_lane0);
  assign lane1_passing = lane1_response_t'(rsp_in_lane1);
  assign req_out_lane0 = lane0_forward;
  assign req_out_lane1 = lane1_forward;
  assign rsp_out_lane0 = lane0_merged;
  assign rsp_out_lane1 = lane1_merged;
  assign scan_out = '0;

  adf_reset_pipe reset_pipe (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(reset_n)
  );

  adf_table_clear table_clear (
    .clk(clk),
    .rst_n(reset_n),
    .clearing(clearing),
    .clear_write(clear_write),
    .clear_index(clear_index)
  );

  adf_request_station request_station (
    .clk(clk),
    .rst_n(reset_n),
    .lane0_in(lane0_request),
    .lane1_in(lane1_request),
    .lane0_out(lane0_forward),
    .lane1_out(lane1_forward)
  );

  adf_mapping_bank mapping_bank (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .clearing(clearing),
    .clear_write(clear_write),
    .clear_index(clear_index),
    .request(lane0_request),
    .evict_update(lane1_request.evict_update),
    .write_grant(lane1_request.map_write_grant),
    .write_grant_far(lane1_request.map_write_grant_far),
    .respond(map_respond),
    .response(map_response),
    .drained(map_drained),
    .parity_event(parity_event),
    .parity_event_taken(parity_event_taken)
  );

  adf_filter_bank filter_bank (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .clearing(clearing),
    .clear_write(clear_write),
    .clear_index(clear_index),
    .request(lane1_request),
    .respond(filter_respond),
    .response(filter_response),
    .drained(filter_drained),
    .stepped(filter_stepped),
    .notice_valid(notice_valid),
    .notice(notice),
    .notice_taken(notice_taken),
    .corrected_event(corrected_event),
    .corrected_taken(corrected_taken),
    .uncorrectable_event(uncorrectable_event),
    .uncorrectable_taken(uncorrectable_taken)
  );

  adf_response_station response_station (
    .clk(clk),
    .rst_n(reset_n),
    .lane0_in(lane0_passing),
    .lane1_in(lane1_passing),
    .map_respond(map_respond),
    .map_response(map_response),
    .map_drained(map_drained),
    .parity_event(parity_event),
    .parity_event_taken(parity_event_taken),
    .filter_respond(filter_respond),
    .filter_response(filter_response),
    .filter_drained(filter_drained),
    .filter_stepped(filter_stepped),
    .notice_valid(notice_valid),
    .notice(notice),
    .notice_taken(notice_taken),
    .corrected_event(corrected_event),
    .corrected_taken(corrected_taken),
    .uncorrectable_event(uncorrectable_event),
    .uncorrectable_taken(uncorrectable_taken),
    .lane0_out(lane0_merged),
    .lane1_out(lane1_merged)
  );

endmodule
