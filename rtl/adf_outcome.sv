// Second-pass outcome. The checksum adjustment is compressed in stages 8
// and 9 and added in stages 10 and 11. The slot A filter response settles
// an outbound descriptor's insert in stage 11. A compare, of an inbound
// descriptor or a hairpin, returns in the final cycle in slot B and then
// only selects between prepared codes and between the rewritten and the
// unchanged fields. A repeat slot arrives empty and is answered from the
// tail response of the operation that it repeats, two cycles earlier for
// each frame back, ORed into the raw tail from a register.
module adf_outcome
  import adf_pkg::*;
  import adf_engine_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic frame_last,

  // verilator lint_off UNUSEDSIGNAL
  // Each step reads only the fields it needs
  input  late_context_t [11:7] late_stage,
  input  logic [11:11] late_valid,
  input  logic final_valid,
  input  final_context_t final_stage,

  // Tail response of lane 1; the eviction notice and drained bitmap are the sequencer's
  input  lane1_response_t tail,
  // verilator lint_on UNUSEDSIGNAL

  // State into stage 12
  output final_context_t finished,

  // Count update of a new remote, releases of unused reservations, and
  // filter writes that were queued
  output logic increment_owned,
  output logic increment_next,
  output count_update_t increment,
  output logic release_filter,
  output logic written_filter,
  output logic [2:0] release_filter_shard,
  output logic release_map,
  output logic [2:0] release_map_shard,

  // Result of the final cycle
  output logic result_valid,
  output logic result_verdict,
  output logic [127:0] result_word,

  // Events
  output logic event_forwarded,
  output logic event_dropped,
  output logic event_punted,
  output logic event_inserted,
  output logic event_limited,
  output logic event_deferred,
  output logic event_full
);

  // verilator lint_off UNUSEDSIGNAL
  // Each step reads its stage in part
  late_context_t compare_stage;
  late_context_t sum_stage;
  late_context_t stage;
  // verilator lint_on UNUSEDSIGNAL
  logic rewrite_source;
  logic rewrite_destination;
  logic [5:0] changed_next;
  logic [5:0] changed;
  logic [5:0][15:0] compare_old;
  logic [5:0][15:0] compare_new;
  logic [5:0][15:0] old_field;
  logic [5:0][15:0] new_field;
  logic [12:0][15:0] terms;
  logic [8:0][15:0] level1;
  logic [5:0][15:0] level2;
  logic [3:0][15:0] level3;
  logic [3:0][15:0] compressed;
  logic [2:0][15:0] level4;
  logic [1:0][15:0] level5;
  logic [1:0][15:0] pair;
  logic [8:0] low_carry_0;
  logic [8:0] low_carry_1;
  logic [8:0] high_carry_0;
  logic [8:0] high_carry_1;
  logic wrap;
  logic middle_carry;
  logic [15:0] total;
  logic udp_without_checksum;
  logic [15:0] new_checksum;

  // Repeat answers
  lane1_response_t [2*REPEAT_FRAMES-2:0] tail_history;
  logic [REPEAT_FRAMES-1:0] repeat_slot;
  // verilator lint_off UNUSEDSIGNAL
  // An answer reads and forms operation fields only
  lane1_response_t source;
  lane1_response_t response;
  // verilator lint_on UNUSEDSIGNAL
  logic source_found;
  logic limited_repeat;
  lane1_response_t answer;

  logic stage_rewrite_source;
  logic stage_rewrite_destination;
  logic a_hit;
  logic a_inserted;
  logic a_uncorrectable;
  logic insert_ok;
  logic [3:0] insert_code;

  logic compare_hit;
  logic compare_uncorrectable;
  logic [3:0] code;
  logic forward;
  logic verdict;
  descriptor_t original;
  descriptor_t rewritten;
  descriptor_t chosen;

  // Checksum, RFC 1624 equation 3: ~C plus ~m + m' for each changed field,
  // in one's complement. Fields are compared in stage 7, the 13 terms are
  // compressed to four in stage 8 and to two in stage 9, and added in
  // stages 10 and 11. Every step works modulo 2^16 - 1, so a carry out of
  // bit 15 wraps into bit 0 and no fold is needed after the addition.
  assign compare_stage = late_stage[7];
  assign rewrite_source = !compare_stage.inbound;
  assign rewrite_destination = compare_stage.inbound || compare_stage.hairpin;

  always_comb begin
    compare_old[0] = compare_stage.descriptor.source[31:16];
    compare_old[1] = compare_stage.descriptor.source[15:0];
    compare_old[2] = compare_stage.descriptor.source_port;
    compare_old[3] = compare_stage.descriptor.destination[31:16];
    compare_old[4] = compare_stage.descriptor.destination[15:0];
    compare_old[5] = compare_stage.descriptor.destination_port;
    compare_new[0] = compare_stage.new_source[31:16];
    compare_new[1] = compare_stage.new_source[15:0];
    compare_new[2] = compare_stage.new_source_port;
    compare_new[3] = compare_stage.new_destination[31:16];
    compare_new[4] = compare_stage.new_destination[15:0];
    compare_new[5] = compare_stage.new_destination_port;
    for (int field = 0; field < 6; field++) begin
      changed_next[field] = (field < 3 ? rewrite_source : rewrite_destination)
                            && compare_old[field] != compare_new[field];
    end
  end

  always_ff @(posedge clk) begin
    if (frame_last) begin
      changed <= changed_next;
    end
  end

  // Stage 8: 13 terms to four
  assign sum_stage = late_stage[8];

  always_comb begin
    old_field[0] = sum_stage.descriptor.source[31:16];
    old_field[1] = sum_stage.descriptor.source[15:0];
    old_field[2] = sum_stage.descriptor.source_port;
    old_field[3] = sum_stage.descriptor.destination[31:16];
    old_field[4] = sum_stage.descriptor.destination[15:0];
    old_field[5] = sum_stage.descriptor.destination_port;
    new_field[0] = sum_stage.new_source[31:16];
    new_field[1] = sum_stage.new_source[15:0];
    new_field[2] = sum_stage.new_source_port;
    new_field[3] = sum_stage.new_destination[31:16];
    new_field[4] = sum_stage.new_destination[15:0];
    new_field[5] = sum_stage.new_destination_port;
    terms[0] = ~sum_stage.descriptor.checksum;
    for (int field = 0; field < 6; field++) begin
      terms[2 * field + 1] = changed[field] ? ~old_field[field] : 16'h0;
      terms[2 * field + 2] = changed[field] ? new_field[field] : 16'h0;
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      {level1[2 * group + 1], level1[2 * group]} = compress(terms[3 * group], terms[3 * group + 1],
                                                            terms[3 * group + 2]);
    end
    level1[8] = terms[12];
    for (int group = 0; group < 3; group++) begin
      {level2[2 * group + 1], level2[2 * group]} = compress(level1[3 * group], level1[3 * group + 1],
                                                            level1[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level3[2 * group + 1], level3[2 * group]} = compress(level2[3 * group], level2[3 * group + 1],
                                                            level2[3 * group + 2]);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_last) begin
      compressed <= level3;
    end
  end

  // Stage 9: four to two
  always_comb begin
    {level4[1], level4[0]} = compress(compressed[0], compressed[1], compressed[2]);
    level4[2] = compressed[3];
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge clk) begin
    if (frame_last) begin
      pair <= level5;
    end
  end

  // Stage 10: each byte of the addition summed for both carries in
  always_ff @(posedge clk) begin
    if (frame_last) begin
      low_carry_0 <= {1'b0, pair[0][7:0]} + {1'b0, pair[1][7:0]};
      low_carry_1 <= {1'b0, pair[0][7:0]} + {1'b0, pair[1][7:0]} + 9'd1;
      high_carry_0 <= {1'b0, pair[0][15:8]} + {1'b0, pair[1][15:8]};
      high_carry_1 <= {1'b0, pair[0][15:8]} + {1'b0, pair[1][15:8]} + 9'd1;
    end
  end

  // Stage 11: the carry out of bit 15 enters bit 0, and a second carry out
  // cannot occur. The sum is zero only when every term was, as with the
  // chain of one's complement additions.
  assign stage = late_stage[11];
  assign wrap = low_carry_0[8] ? high_carry_1[8] : high_carry_0[8];
  assign middle_carry = wrap ? low_carry_1[8] : low_carry_0[8];
  assign total = {middle_carry ? high_carry_1[7:0] : high_carry_0[7:0], wrap ? low_carry_1[7:0] : low_carry_0[7:0]};
  assign udp_without_checksum = stage.descriptor.protocol == 8'd17 && stage.descriptor.checksum == 16'h0;
  assign new_checksum = udp_without_checksum ? 16'h0 : ~total;

  // Repeat answers. The operation fields of the raw tail wait three cycles,
  // and in the cycle before a repeat slot reaches the tail its answer is
  // formed from the response of the operation that it repeats: k frames
  // earlier is 2k cycles back at the tail. The stage 11
  // descriptor owns slot A in the first cycle of the frame and slot B in
  // the second.
  always_ff @(posedge clk) begin
    tail_history[0] <= '0;
    tail_history[0].valid <= tail.valid;
    tail_history[0].hit <= tail.hit;
    tail_history[0].inserted <= tail.inserted;
    tail_history[0].refused_full <= tail.refused_full;
    tail_history[0].refused_limit <= tail.refused_limit;
    tail_history[0].uncorrectable <= tail.uncorrectable;
    tail_history[2*REPEAT_FRAMES-2:1] <= tail_history[2*REPEAT_FRAMES-3:0];
  end

  assign repeat_slot = !late_valid[11] ? '0 : frame_last ? stage.compare_repeat : stage.insert_repeat;

  // One-hot select
  always_comb begin
    source = '0;
    for (int earlier = 1; earlier <= REPEAT_FRAMES; earlier++) begin
      if (repeat_slot[earlier - 1]) begin
        source = source | tail_history[2 * earlier - 2];
      end
    end
  end

  assign source_found = source.hit || source.inserted;
  assign limited_repeat = !frame_last && !stage.insert_allowed;

  always_ff @(posedge clk) begin
    answer <= '0;
    if (rst_n && repeat_slot != '0) begin
      answer.valid <= 1'b1;
      answer.hit <= source_found;
      answer.uncorrectable <= source.uncorrectable;
      answer.refused_full <= !limited_repeat && source.refused_full;
      answer.refused_limit <= limited_repeat ? !source_found : source.refused_limit;
    end
  end

  // Only operation fields are answered, and an empty slot brings them as 0
  assign response = tail | answer;

  // Slot A filter result
  assign stage_rewrite_source = !stage.inbound;
  assign stage_rewrite_destination = stage.inbound || stage.hairpin;
  assign a_hit = response.valid && response.hit;
  assign a_inserted = stage.insert_allowed && response.valid && response.inserted;
  assign a_uncorrectable = stage.insert_issued && response.valid && response.uncorrectable;
  assign insert_ok = a_hit || a_inserted;
  assign insert_code = stage.insert_allowed ? CODE_FULL : (stage.limit_refusal ? CODE_LIMIT : CODE_DEFERRED);

  always_comb begin
    finished.descriptor = stage.descriptor;
    finished.new_source = stage_rewrite_source ? stage.new_source : stage.descriptor.source;
    finished.new_source_port = stage_rewrite_source ? stage.new_source_port : stage.descriptor.source_port;
    finished.new_destination = stage_rewrite_destination ? stage.new_destination : stage.descriptor.destination;
    finished.new_destination_port = stage_rewrite_destination ? stage.new_destination_port
                                                              : stage.descriptor.destination_port;
    finished.new_checksum = new_checksum;
    finished.inserted = a_inserted;
    finished.pending_refusal = stage.pending_refusal;
    finished.location = stage.location;
    finished.generation = stage.generation;
    finished.fixed = 1'b1;
    finished.hit_code = CODE_NONE;
    finished.miss_code = CODE_NONE;
    if (stage.early_code != CODE_NONE) begin
      finished.fixed_code = stage.early_code;
    end else if (a_uncorrectable) begin
      finished.fixed_code = CODE_FILTER_ERROR;
    end else if (stage.inbound) begin
      finished.fixed = 1'b0;
      finished.fixed_code = CODE_NONE;
      finished.hit_code = CODE_FORWARD;
      finished.miss_code = stage.overflow ? CODE_OVERFLOW : CODE_DROP;
    end else if (stage.hairpin) begin
      finished.fixed = 1'b0;
      finished.fixed_code = CODE_NONE;
      finished.hit_code = insert_ok ? CODE_FORWARD : insert_code;
      finished.miss_code = stage.overflow ? CODE_OVERFLOW : CODE_DROP;
    end else begin
      finished.fixed_code = insert_ok ? CODE_FORWARD : insert_code;
    end
  end

  // +1 in the lane 0 slot after the result; the slot's count-update field
  // is kept for it from the insert decision on, and is known to be kept in
  // the cycle before
  assign increment_next = late_valid[11] && stage.insert_allowed && stage.insert_repeat == '0;
  assign increment_owned = frame_last && increment_next;

  always_comb begin
    increment = '0;
    increment.valid = frame_last && late_valid[11] && a_inserted;
    increment.generation = stage.generation;
    increment.index = stage.location.index;
    increment.way = stage.location.way;
    increment.hop = stage.location.shard;
  end

  assign release_filter = frame_last && late_valid[11] && stage.insert_allowed && stage.insert_repeat == '0
                          && !(response.valid && response.write_queued);
  assign written_filter = frame_last && late_valid[11] && stage.insert_allowed && response.valid
                          && response.write_queued;
  assign release_filter_shard = stage.filter_shard;
  assign release_map = frame_last && late_valid[11] && stage.insert_allowed && stage.insert_repeat == '0 && !a_inserted;
  assign release_map_shard = stage.location.shard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_inserted <= 1'b0;
      event_limited <= 1'b0;
      event_deferred <= 1'b0;
      event_full <= 1'b0;
    end else begin
      event_inserted <= frame_last && late_valid[11] && a_inserted;
      event_limited <= frame_last && late_valid[11] && stage.insert_issued && !stage.insert_allowed
                       && stage.limit_refusal && response.valid && response.refused_limit;
      event_deferred <= frame_last && late_valid[11] && stage.insert_issued && !stage.insert_allowed
                        && !stage.limit_refusal && response.valid && response.refused_limit;
      event_full <= frame_last && late_valid[11] && stage.insert_allowed && response.valid && response.refused_full;
    end
  end

  // Final cycle: the compare result selects
  assign compare_hit = response.valid && response.hit;
  assign compare_uncorrectable = response.valid && response.uncorrectable;

  always_comb begin
    if (final_stage.fixed) begin
      code = final_stage.fixed_code;
      forward = final_stage.fixed_code == CODE_FORWARD;
      verdict = final_stage.fixed_code == CODE_FORWARD || final_stage.fixed_code == CODE_DROP;
    end else if (compare_uncorrectable) begin
      code = CODE_FILTER_ERROR;
      forward = 1'b0;
      verdict = 1'b0;
    end else if (compare_hit) begin
      code = final_stage.hit_code;
      forward = final_stage.hit_code == CODE_FORWARD;
      verdict = final_stage.hit_code == CODE_FORWARD;
    end else begin
      code = final_stage.miss_code;
      forward = 1'b0;
      verdict = final_stage.miss_code == CODE_DROP;
    end
  end

  always_comb begin
    original = final_stage.descriptor;
    rewritten = original;
    rewritten.source = final_stage.new_source;
    rewritten.source_port = final_stage.new_source_port;
    rewritten.destination = final_stage.new_destination;
    rewritten.destination_port = final_stage.new_destination_port;
    rewritten.checksum = final_stage.new_checksum;
    chosen = forward ? rewritten : original;
  end

  assign result_valid = !frame_last && final_valid;
  assign result_verdict = verdict;
  assign result_word = {code, chosen};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_forwarded <= 1'b0;
      event_dropped <= 1'b0;
      event_punted <= 1'b0;
    end else begin
      event_forwarded <= result_valid && forward;
      event_dropped <= result_valid && verdict && !forward;
      event_punted <= result_valid && !verdict;
    end
  end

  // Full adder on vectors modulo 2^16 - 1: sum, and the carry shifted up
  // with bit 15 wrapping into bit 0
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[14:0], carry[15], sum};
  endfunction

endmodule
