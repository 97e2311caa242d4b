// Filtering and hairpin engine: the engine logic, the register block and
// eight shards chained on two lanes. Every descriptor crosses the chain
// twice, once for its mapping lookups and once for its filter operation,
// and leaves 26 cycles after acceptance as a verdict or a punt.
module adf_engine
  import adf_pkg::*;
  import adf_engine_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,

  // Descriptors
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [127:0] desc_data,

  // Verdicts
  output logic verdict_valid,
  input  logic verdict_ready,
  output logic [127:0] verdict_data,

  // Punts
  output logic punt_valid,
  input  logic punt_ready,
  output logic [127:0] punt_data,

  // Registers
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // Scan
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Chains 32 to 36 of the engine's own registers are stitched after synthesis
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Core reset copies
  localparam int RESET_HUB = 0;
  localparam int RESET_HELD = 1;
  localparam int RESET_SEQUENCE = 2;
  localparam int RESET_STORE = 3;
  localparam int RESET_VERDICT = 4;
  localparam int RESET_PUNT = 5;
  localparam int RESET_SHARDS = 6;
  logic [6:0] core_rst_n;

  // Register block
  logic command_toggle;
  logic command_write;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic [3:0] command_strobe;
  logic response_toggle;
  logic [31:0] response_data;
  logic response_error;
  logic axi_core_ready;
  logic [31:0] pool_base;
  logic [16:0] pool_size;
  logic [31:0] hash_seed;
  logic [31:0] sweep_interval;
  logic pool_apply;
  logic table_request;
  logic [127:0] table_word;
  logic [2:0] table_shard;
  logic table_way;
  logic [7:0] table_index;
  logic table_invert_parity;
  logic table_done;
  logic echo_request;
  logic [2:0] echo_shard;
  logic echo_done;
  logic [7:0] echo_cycles;
  logic inject_arm_a;
  logic [5:0] inject_bit_a;
  logic inject_arm_b;
  logic [5:0] inject_bit_b;
  logic inject_taken;
  logic core_ready;
  logic tables_cleared;
  logic [0:0] event_descriptor;
  logic [0:0] event_forwarded;
  logic [0:0] event_dropped;
  logic [0:0] event_punted;
  logic [0:0] event_inserted;
  logic [0:0] event_limited;
  logic [0:0] event_deferred;
  logic [0:0] event_full;
  logic [1:0] event_evicted;
  logic [1:0] event_map_error;
  logic [1:0] event_corrected;
  logic [1:0] event_uncorrectable;

  // Engine logic
  logic [FRAME_COPIES-1:0] frame_copies;
  logic hold_intake;
  logic context_full;
  logic [10:0] seed_hash;
  logic [31:0] applied_base;
  logic [15:0] applied_high_next;
  logic intake_valid;
  early_context_t intake_context;
  lane0_request_t lookup_a;
  logic stage1_reverse;
  lane0_request_t lookup_b;
  // verilator lint_off UNUSEDSIGNAL
  // Stages 2 to 4 only carry a descriptor on
  logic [6:1] early_valid;
  early_context_t [6:1] early_stage;
  // verilator lint_on UNUSEDSIGNAL
  logic [11:7] late_valid;
  late_context_t [11:7] late_stage;
  logic final_valid;
  final_context_t final_stage;
  logic [16:12] window_valid;
  window_entry_t [16:12] window_stage;
  late_context_t joined;
  // verilator lint_off UNUSEDSIGNAL
  // The held list reads the generation of the lookup response
  forward_word_t tail_forward;
  // verilator lint_on UNUSEDSIGNAL
  logic known_held;
  logic room_reserved;
  logic room_reserved_current;
  logic [1:0] notice_arrival;
  final_context_t finished;
  lane1_request_t filter_request;
  logic reserve_filter;
  logic [2:0] reserve_filter_shard;
  logic reserve_map;
  logic [2:0] reserve_map_shard;
  logic release_filter;
  logic written_filter;
  logic [2:0] release_filter_shard;
  logic release_map;
  logic [2:0] release_map_shard;
  logic [7:0] filter_free;
  logic [7:0] map_free;
  logic increment_owned;
  logic increment_next;
  count_update_t increment;
  logic result_valid;
  logic result_verdict;
  logic [127:0] result_word;
  logic verdict_send_valid;
  logic [127:0] verdict_send_word;
  logic punt_send_valid;
  logic [127:0] punt_send_word;
  logic verdict_report;
  logic punt_report;
  logic verdict_taken;
  logic punt_taken;

  // Shard chain: index k is shard k's input, index 8 the tail
  lane0_request_t lane0_issue;
  lane1_request_t lane1_issue;
  lane1_response_t lane1_idle;
  // verilator lint_off UNUSEDSIGNAL
  // Shard 7's request outputs end the chain
  logic [8:0][REQ_BITS-1:0] request_lane0;
  logic [8:0][REQ_LANE1_BITS-1:0] request_lane1;
  // verilator lint_on UNUSEDSIGNAL
  logic [8:0][RSP_BITS-1:0] response_lane0;
  logic [8:0][RSP_BITS-1:0] response_lane1;
  lane0_response_t lane0_tail;
  lane0_response_t lane0_response;
  lane1_response_t lane1_tail;

  // Core reset
  adf_reset_fanout #(
    .COPIES(7)
  ) u_reset_fanout (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_rst_n)
  );

  // Register block
  adf_axi_port u_axi_port (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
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
    .command_toggle(command_toggle),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .command_strobe(command_strobe),
    .response_toggle(response_toggle),
    .response_data(response_data),
    .response_error(response_error),
    .core_ready(axi_core_ready)
  );

  adf_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n[RESET_HUB]),
    .command_toggle(command_toggle),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .command_strobe(command_strobe),
    .response_toggle(response_toggle),
    .response_data(response_data),
    .response_error(response_error),
    .core_ready(axi_core_ready),
    .pool_base(pool_base),
    .pool_size(pool_size),
    .hash_seed(hash_seed),
    .sweep_interval(sweep_interval),
    .pool_apply(pool_apply),
    .table_request(table_request),
    .table_word(table_word),
    .table_shard(table_shard),
    .table_way(table_way),
    .table_index(table_index),
    .table_invert_parity(table_invert_parity),
    .table_done(table_done),
    .echo_request(echo_request),
    .echo_shard(echo_shard),
    .echo_done(echo_done),
    .echo_cycles(echo_cycles),
    .inject_arm_a(inject_arm_a),
    .inject_bit_a(inject_bit_a),
    .inject_arm_b(inject_arm_b),
    .inject_bit_b(inject_bit_b),
    .inject_taken(inject_taken),
    .core_ready_in(core_ready),
    .tables_cleared(tables_cleared),
    .event_descriptor(event_descriptor),
    .event_forwarded(event_forwarded),
    .event_dropped(event_dropped),
    .event_punted(event_punted),
    .event_inserted(event_inserted),
    .event_limited(event_limited),
    .event_deferred(event_deferred),
    .event_full(event_full),
    .event_evicted(event_evicted),
    .event_map_error(event_map_error),
    .event_corrected(event_corrected),
    .event_uncorrectable(event_uncorrectable)
  );

  // Intake
  adf_intake u_intake (
    .clk(clk),
    .rst_n(core_rst_n[RESET_HUB]),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .frame_last(frame_copies[FRAME_INTAKE]),
    .accept_allowed(core_ready && !context_full && !hold_intake),
    .pool_base(pool_base),
    .pool_size(pool_size),
    .pool_apply(pool_apply),
    .hash_seed(hash_seed),
    .seed_hash(seed_hash),
    .applied_base(applied_base),
    .applied_high_next(applied_high_next),
    .intake_valid(intake_valid),
    .intake_context(intake_context),
    .lookup_a(lookup_a),
    .stage1_reverse(stage1_reverse),
    .stage1_offset(early_stage[1].offset),
    .stage1_destination_port(early_stage[1].descriptor.destination_port),
    .stage1_protocol(early_stage[1].descriptor.protocol),
    .lookup_b(lookup_b)
  );

  assign event_descriptor = intake_valid;

  // Slot B carries the reverse lookup of an inbound descriptor in the pool
  // and of a hairpin
  assign stage1_reverse = early_valid[1]
                          && (early_stage[1].hairpin || (early_stage[1].inbound && early_stage[1].in_pool));

  // Descriptors in flight
  adf_context u_context (
    .clk(clk),
    .rst_n(core_rst_n[RESET_HUB]),
    .scan_en(scan_en),
    .frame_last(frame_copies[FRAME_CONTEXT]),
    .intake_valid(intake_valid),
    .intake_context(intake_context),
    .joined(joined),
    .finished(finished),
    .verdict_taken(verdict_taken),
    .punt_taken(punt_taken),
    .early_valid(early_valid),
    .early_stage(early_stage),
    .late_valid(late_valid),
    .late_stage(late_stage),
    .final_valid(final_valid),
    .final_stage(final_stage),
    .window_valid(window_valid),
    .window_stage(window_stage),
    .context_full(context_full)
  );

  // Remotes known to be held
  assign tail_forward = forward_word_t'({1'b0, lane0_response.word});

  adf_held_list u_held_list (
    .clk(clk),
    .rst_n(core_rst_n[RESET_HELD]),
    .scan_en(scan_en),
    .frame_last(frame_copies[FRAME_HELD]),
    .joiner_remote(early_stage[5].descriptor.destination),
    .joiner_shard(early_stage[5].shard),
    .joiner_index(early_stage[5].index),
    .joiner_way(lane0_response.way),
    .joiner_generation(tail_forward.generation),
    .held(known_held),
    .reserved(room_reserved),
    .reserved_current(room_reserved_current),
    .response(lane1_tail),
    .result_remote(final_stage.descriptor.destination),
    .result_map_id(final_stage.location),
    .result_generation(final_stage.generation),
    .result_pending_refusal(final_stage.pending_refusal),
    .notice_arrival(notice_arrival),
    .notice_map_id({lane1_tail.second_evict_map_id, lane1_tail.evict_map_id}),
    .uncorrectable(|event_uncorrectable)
  );

  // First-pass join
  adf_join u_join (
    .clk(clk),
    .rst_n(core_rst_n[RESET_SEQUENCE]),
    .frame_last(frame_copies[FRAME_JOIN]),
    .pool_base(applied_base),
    .pool_high_next(applied_high_next),
    .seed_hash(seed_hash),
    .joiner_valid(early_valid[6]),
    .early_stage(early_stage[6:5]),
    .late_valid(late_valid),
    .late_stage(late_stage),
    .window_valid(window_valid),
    .window_stage(window_stage),
    .resolved_inserted(finished.inserted),
    .known_held(known_held),
    .reserved(room_reserved),
    .reserved_current(room_reserved_current),
    .response(lane0_response),
    .filter_free(filter_free),
    .map_free(map_free),
    .inject_arm_a(inject_arm_a),
    .inject_bit_a(inject_bit_a),
    .inject_arm_b(inject_arm_b),
    .inject_bit_b(inject_bit_b),
    .inject_taken(inject_taken),
    .filter_request(filter_request),
    .reserve_filter(reserve_filter),
    .reserve_filter_shard(reserve_filter_shard),
    .reserve_map(reserve_map),
    .reserve_map_shard(reserve_map_shard),
    .joined(joined)
  );

  // Second-pass outcome
  adf_outcome u_outcome (
    .clk(clk),
    .rst_n(core_rst_n[RESET_HUB]),
    .frame_last(frame_copies[FRAME_OUTCOME]),
    .late_stage(late_stage[11:7]),
    .late_valid(late_valid[11:11]),
    .final_valid(final_valid),
    .final_stage(final_stage),
    .tail(lane1_tail),
    .finished(finished),
    .increment_owned(increment_owned),
    .increment_next(increment_next),
    .increment(increment),
    .release_filter(release_filter),
    .written_filter(written_filter),
    .release_filter_shard(release_filter_shard),
    .release_map(release_map),
    .release_map_shard(release_map_shard),
    .result_valid(result_valid),
    .result_verdict(result_verdict),
    .result_word(result_word),
    .event_forwarded(event_forwarded),
    .event_dropped(event_dropped),
    .event_punted(event_punted),
    .event_inserted(event_inserted),
    .event_limited(event_limited),
    .event_deferred(event_deferred),
    .event_full(event_full)
  );

  // Sequencer
  adf_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n[RESET_SEQUENCE]),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .frame_copies(frame_copies),
    .block(),
    .core_ready(core_ready),
    .tables_cleared(tables_cleared),
    .hold_intake(hold_intake),
    .slot_a_owned(intake_valid),
    .lookup_a(lookup_a),
    .slot_b_owned(stage1_reverse),
    .lookup_b(lookup_b),
    .seed_hash(seed_hash),
    .increment_owned(increment_owned),
    .increment_next(increment_next),
    .increment(increment),
    .filter_request(filter_request),
    .reserve_filter(reserve_filter),
    .reserve_filter_shard(reserve_filter_shard),
    .reserve_map(reserve_map),
    .reserve_map_shard(reserve_map_shard),
    .release_filter(release_filter),
    .release_filter_shard(release_filter_shard),
    .written_filter(written_filter),
    .release_map(release_map),
    .release_map_shard(release_map_shard),
    .filter_free(filter_free),
    .map_free(map_free),
    .lane0_issue(lane0_issue),
    .lane1_issue(lane1_issue),
    .lane1_idle(lane1_idle),
    .lane0_tail(lane0_tail),
    .lane1_tail(lane1_tail),
    .lane0_response(lane0_response),
    .sweep_interval(sweep_interval),
    .table_request(table_request),
    .table_word(table_word),
    .table_shard(table_shard),
    .table_way(table_way),
    .table_index(table_index),
    .table_invert_parity(table_invert_parity),
    .table_done(table_done),
    .echo_request(echo_request),
    .echo_shard(echo_shard),
    .echo_done(echo_done),
    .echo_cycles(echo_cycles),
    .notice_arrival(notice_arrival),
    .event_evicted(event_evicted),
    .event_map_error(event_map_error),
    .event_corrected(event_corrected),
    .event_uncorrectable(event_uncorrectable)
  );

  // Waiting results and output stations
  adf_output_store u_output_store (
    .clk(clk),
    .rst_n(core_rst_n[RESET_STORE]),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_verdict(result_verdict),
    .result_word(result_word),
    .verdict_report(verdict_report),
    .punt_report(punt_report),
    .verdict_send_valid(verdict_send_valid),
    .verdict_send_word(verdict_send_word),
    .punt_send_valid(punt_send_valid),
    .punt_send_word(punt_send_word),
    .verdict_taken(verdict_taken),
    .punt_taken(punt_taken)
  );

  // The stations stand at their pins, far from the hub, and take only the
  // core reset. Their ports therefore stop offering one edge after the
  // others when rst_n falls.
  adf_port_station u_verdict_station (
    .clk(clk),
    .rst_n(core_rst_n[RESET_VERDICT]),
    .scan_en(scan_en),
    .in_valid(verdict_send_valid),
    .in_word(verdict_send_word),
    .out_valid(verdict_valid),
    .out_ready(verdict_ready),
    .out_data(verdict_data),
    .report(verdict_report)
  );

  adf_port_station u_punt_station (
    .clk(clk),
    .rst_n(core_rst_n[RESET_PUNT]),
    .scan_en(scan_en),
    .in_valid(punt_send_valid),
    .in_word(punt_send_word),
    .out_valid(punt_valid),
    .out_ready(punt_ready),
    .out_data(punt_data),
    .report(punt_report)
  );

  // Shard chain
  assign request_lane0[0] = lane0_issue;
  assign request_lane1[0] = lane1_issue;
  assign response_lane0[0] = '0;
  assign response_lane1[0] = lane1_idle;
  assign lane0_tail = lane0_response_t'(response_lane0[8]);
  assign lane1_tail = lane1_response_t'(response_lane1[8]);

  adf_shard u_shard_0 (
    .clk(clk),
    .rst_n(core_rst_n[RESET_SHARDS]),
    .req_in_lane0(request_lane0[0]),
    .req_in_lane1(request_lane1[0]),
    .rsp_in_lane0(response_lane0[0]),
    .rsp_in_lane1(response_lane1[0]),
    .req_out_lane0(request_lane0[1]),
    .req_out_lane1(request_lane1[1]),
    .rsp_out_lane0(response_lane0[1]),
    .rsp_out_lane1(response_lane1[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  adf_shard u_shard_1 (
    .clk(clk),
    .rst_n(core_rst_n[RESET_SHARDS]),
    .req_in_lane0(request_lane0[1]),
    .req_in_lane1(request_lane1[1]),
    .rsp_in_lane0(response_lane0[1]),
    .rsp_in_lane1(response_lane1[1]),
    .req_out_lane0(request_lane0[2]),
    .req_out_lane1(request_lane1[2]),
    .rsp_out_lane0(response_lane0[2]),
    .rsp_out_lane1(response_lane1[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  adf_shard u_shard_2 (
    .clk(clk),
    .rst_n(core_rst_n[RESET_SHARDS]),
    .req_in_lane0(request_lane0[2]),
    .req_in_lane1(request_lane1[2]),
    .rsp_in_lane0(response_lane0[2]),
    .rsp_in_lane1(response_lane1[2]),
    .req_out_lane0(request_lane0[3]),
    .req_out_lane1(request_lane1[3]),
    .rsp_out_lane0(response_lane0[3]),
    .rsp_out_lane1(response_lane1[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  adf_shard u_shard_3 (
    .clk(clk),
    .rst_n(core_rst_n[RESET_SHARDS]),
    .req_in_lane0(request_lane0[3]),
    .req_in_lane1(request_lane1[3]),
    .rsp_in_lane0(response_lane0[3]),
    .rsp_in_lane1(response_lane1[3]),
    .req_out_lane0(request_lane0[4]),
    .req_out_lane1(request_lane1[4]),
    .rsp_out_lane0(response_lane0[4]),
    .rsp_out_lane1(response_lane1[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  adf_shard u_shard_4 (
    .clk(clk),
    .rst_n(core_rst_n[RESET_SHARDS]),
    .req_in_lane0(request_lane0[4]),
    .req_in_lane1(request_lane1[4]),
    .rsp_in_lane0(response_lane0[4]),
    .rsp_in_lane1(response_lane1[4]),
    .req_out_lane0(request_lane0[5]),
    .req_out_lane1(request_lane1[5]),
    .rsp_out_lane0(response_lane0[5]),
    .rsp_out_lane1(response_lane1[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  adf_shard u_shard_5 (
    .clk(clk),
    .rst_n(core_rst_n[RESET_SHARDS]),
    .req_in_lane0(request_lane0[5]),
    .req_in_lane1(request_lane1[5]),
    .rsp_in_lane0(response_lane0[5]),
    .rsp_in_lane1(response_lane1[5]),
    .req_out_lane0(request_lane0[6]),
    .req_out_lane1(request_lane1[6]),
    .rsp_out_lane0(response_lane0[6]),
    .rsp_out_lane1(response_lane1[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  adf_shard u_shard_6 (
    .clk(clk),
    .rst_n(core_rst_n[RESET_SHARDS]),
    .req_in_lane0(request_lane0[6]),
    .req_in_lane1(request_lane1[6]),
    .rsp_in_lane0(response_lane0[6]),
    .rsp_in_lane1(response_lane1[6]),
    .req_out_lane0(request_lane0[7]),
    .req_out_lane1(request_lane1[7]),
    .rsp_out_lane0(response_lane0[7]),
    .rsp_out_lane1(response_lane1[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  adf_shard u_shard_7 (
    .clk(clk),
    .rst_n(core_rst_n[RESET_SHARDS]),
    .req_in_lane0(request_lane0[7]),
    .req_in_lane1(request_lane1[7]),
    .rsp_in_lane0(response_lane0[7]),
    .rsp_in_lane1(response_lane1[7]),
    .req_out_lane0(request_lane0[8]),
    .req_out_lane1(request_lane1[8]),
    .rsp_out_lane0(response_lane0[8]),
    .rsp_out_lane1(response_lane1[8]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  assign scan_out[SCAN_CHAINS-1:32] = '0;

endmodule
