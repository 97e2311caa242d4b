// First-pass join. The insert decision counts the window's inserts of the
// joiner's mapping and generation, which are known only with the response.
// Over the two cycles before it, each window entry at the joiner's location
// gets the threshold of count read at which the inserts of its way, from
// the newest up to it, refuse the insert. With the response, the way and
// generation select the entries of the joiner's class, and the oldest of
// them, whose threshold counts them all, is compared with the count read.
// Compares, of an inbound descriptor or a hairpin, follow one cycle later
// from the slot B response. Each slot's filter_write_grant bit compares its
// hash operands with those of the same slot one frame earlier. An operation
// equal to one issued in the same slot up to REPEAT_FRAMES frames earlier
// is a repeat: it leaves as an empty slot, and the outcome answers it from the
// earlier operation's response. A repeat reaches REPEAT_FRAMES frames back.
module adf_join
  import adf_pkg::*;
  import adf_engine_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic frame_last,

  // Settings: the pool's base in use and its high half plus one
  input  logic [31:0] pool_base,
  input  logic [15:0] pool_high_next,
  input  logic [10:0] seed_hash,

  // Joiner in stage 5 (precompute) and 6 (join), window in stages 7 to 16
  input  logic joiner_valid,
  // verilator lint_off UNUSEDSIGNAL
  // The join reads only the fields that it needs from each stage
  input  early_context_t [6:5] early_stage,
  input  logic [11:7] late_valid,
  input  late_context_t [11:7] late_stage,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [16:12] window_valid,
  input  window_entry_t [16:12] window_stage,

  // Insert result of the stage 11 descriptor, in the last cycle of a frame
  input  logic resolved_inserted,

  // Joiner's remote found in the held list, and a reservation of its class
  // for another remote, any and one not expired, in the join cycle
  input  logic known_held,
  input  logic reserved,
  input  logic reserved_current,

  // verilator lint_off UNUSEDSIGNAL
  // Tail response of lane 0; the drained bitmap and the zero field are not the join's
  input  lane0_response_t response,
  // verilator lint_on UNUSEDSIGNAL

  // Write queue room
  input  logic [7:0] filter_free,
  input  logic [7:0] map_free,

  // Error injection
  input  logic inject_arm_a,
  input  logic [5:0] inject_bit_a,
  input  logic inject_arm_b,
  input  logic [5:0] inject_bit_b,
  output logic inject_taken,

  // Filter operation for the next lane 1 slot, and its reservations
  output lane1_request_t filter_request,
  output logic reserve_filter,
  output logic [2:0] reserve_filter_shard,
  output logic reserve_map,
  output logic [2:0] reserve_map_shard,

  // Joiner's state into stage 7
  output late_context_t joined
);

  // Window positions as seen by the next joiner: 1 to 5 pending, 6 to 10
  // resolved. Position 1 is the descriptor joining now, position 6 learns
  // its insert result in the last cycle of the frame.
  localparam int FIRST_RESOLVED = PENDING_SPAN + 1;
  localparam int R = REPEAT_FRAMES;

  // verilator lint_off UNUSEDSIGNAL
  // Stage structures and word formats are read in part
  early_context_t precompute;
  early_context_t joiner;
  forward_word_t forward;
  reverse_word_t reverse_b;
  // verilator lint_on UNUSEDSIGNAL

  // Window entries before the join
  logic [WINDOW_SPAN:2] entry_located;
  logic [WINDOW_SPAN:2] entry_way;
  logic [PENDING_SPAN:1][PENDING_SPAN-1:0] entry_remote_equal;
  logic joiner_located;
  logic [PENDING_SPAN:1] position_equal;
  logic [31:0] remote_a;
  logic [10:0] hash_base_next;

  // Running counts, first cycle of the frame
  logic [WINDOW_SPAN:2][3:0] count_out_next;
  logic [WINDOW_SPAN:2][3:0] count_in_next;
  logic [WINDOW_SPAN:2][2:0] resolved_next;
  logic [WINDOW_SPAN:2] with_sixth_next;
  logic [WINDOW_SPAN:2] class_located;
  logic [WINDOW_SPAN:2][3:0] class_count_out;
  logic [WINDOW_SPAN:2][3:0] class_count_in;
  logic [WINDOW_SPAN:2][2:0] class_resolved;
  logic [WINDOW_SPAN:2] class_with_sixth;
  logic class_own_first;
  logic class_joiner_located;
  logic first_weight;

  // Thresholds, last cycle of the frame
  logic [WINDOW_SPAN:2] with_joiner;
  logic [WINDOW_SPAN:1] located_final;
  logic [WINDOW_SPAN:1] way_final;
  logic [WINDOW_SPAN:1][3:0] count_final;
  logic [WINDOW_SPAN:1][2:0] resolved_final;

  // Registered for the join
  logic [WINDOW_SPAN:1] pre_match_way0;
  logic [WINDOW_SPAN:1] pre_match_way1;
  logic [WINDOW_SPAN:1][3:0] over_threshold;
  logic [WINDOW_SPAN:1][3:0] reserved_threshold;
  logic [WINDOW_SPAN:1][3:0] limit_threshold;
  logic [PENDING_SPAN:1] own_equal;
  logic [10:0] hash_base;

  logic hit;
  logic error;
  logic insert_issued;
  logic [WINDOW_SPAN:1] selected;
  logic [WINDOW_SPAN:1] over;
  logic [WINDOW_SPAN:1] over_reserved;
  logic [WINDOW_SPAN:1] at_limit;
  logic limit;
  logic count_room;
  logic count_room_reserved;
  logic count_allowed;
  logic pending_refusal;
  logic join_pending_refusal;
  logic [10:0] insert_hash;
  logic [2:0] filter_shard;
  logic [2:0] filter_shard_way0;
  logic [2:0] filter_shard_way1;
  logic queue_ok;
  logic allowed;
  logic inject_ready;
  logic inject_used;
  lane1_request_t request_a;

  // First-pass results of slot A, held for the slot B cycle
  logic join_hit;
  logic join_error;
  logic join_insert_issued;
  logic join_insert_allowed;
  logic join_inject_ready;
  logic join_limit;
  logic [2:0] join_filter_shard;
  logic join_way;
  logic [GEN_BITS-1:0] join_generation;
  logic [31:0] join_new_source;
  logic [15:0] join_new_source_port;
  logic [16:0] source_low;

  logic hit_b;
  logic error_b;
  logic compare_b;
  logic [10:0] remote_hash_b;
  logic [10:0] hash_b;
  lane1_request_t request_b;

  // Filter operations of each slot one frame earlier
  logic previous_a_valid;
  logic previous_b_valid;
  logic same_a_way0;
  logic same_a_way1;

  // Operations that a later one may repeat, k frames earlier at entry k:
  // issued, not repeats and without an armed injection
  logic [R:1] source_a;
  logic [R:1] source_a_insert;
  logic [R:1][31:0] source_a_remote;
  map_id_t [R:1] source_a_map_id;
  logic [R:1][GEN_BITS-1:0] source_a_generation;
  logic [R:1][10:0] source_a_hash;
  logic [R:1] source_b;
  logic [R:1][31:0] source_b_remote;
  map_id_t [R:1] source_b_map_id;
  logic [R:1][GEN_BITS-1:0] source_b_generation;
  logic [R:1][10:0] source_b_remote_hash;

  // Repeat tests of slot A, the remote and location a frame ahead
  logic [R:1][1:0] located_a_next;
  logic [R:1][1:0] located_a;
  logic [R:1] same_a;
  logic [R:1] same_a_insert;
  logic repeat_limited;
  logic repeat_insert;
  logic [R-1:0] repeat_a;
  logic [R-1:0] join_insert_repeat;
  logic served_insert;
  logic [R:1] insert_equal_b;
  logic [R:1] hazard_b;

  // Repeat tests of slot B
  logic [31:0] remote_b;
  logic [R:1] same_b;

  // Window entries at the next joiner's location, in the stages they hold
  // during its precompute frame
  assign precompute = early_stage[5];
  assign joiner = early_stage[6];
  assign joiner_located = joiner_valid && joiner.shard == precompute.shard && joiner.index == precompute.index;

  always_comb begin
    entry_remote_equal[1] = own_equal;
    position_equal[1] = joiner.descriptor.destination == precompute.descriptor.destination;
    for (int position = 2; position <= FIRST_RESOLVED; position++) begin
      entry_located[position] = late_valid[5 + position] && late_stage[5 + position].insert_allowed
                                && late_stage[5 + position].insert_repeat == '0
                                && late_stage[5 + position].location.shard == precompute.shard
                                && late_stage[5 + position].location.index == precompute.index;
      entry_way[position] = late_stage[5 + position].location.way;
    end
    for (int position = 2; position <= PENDING_SPAN; position++) begin
      entry_remote_equal[position] = late_stage[5 + position].remote_equal;
      position_equal[position] = late_stage[5 + position].descriptor.destination
                                 == precompute.descriptor.destination;
    end
    for (int position = FIRST_RESOLVED + 1; position <= WINDOW_SPAN; position++) begin
      entry_located[position] = window_valid[5 + position] && window_stage[5 + position].inserted
                                && window_stage[5 + position].location.shard == precompute.shard
                                && window_stage[5 + position].location.index == precompute.index;
      entry_way[position] = window_stage[5 + position].location.way;
    end
  end

  // Running counts, in the first cycle of the frame. A location's
  // generation only moves forward, and software gives none again within
  // three epochs, so the entries of one way with the joiner's generation
  // are the newest ones of that way, and the oldest of them counts them
  // all. A pending entry counts unless it has the next joiner's remote or
  // a newer entry of its way has its remote. Each count is formed both with
  // and without the descriptor joining now, which is position 1 and is
  // added with the thresholds.
  always_comb begin
    logic [PENDING_SPAN:2] weight;
    logic shadowed;
    logic [8:0] counted_out;
    logic [8:0] counted_in;
    logic member;

    for (int position = 2; position <= PENDING_SPAN; position++) begin
      shadowed = 1'b0;
      for (int newer = 2; newer < position; newer++) begin
        shadowed = shadowed || (entry_located[newer] && entry_way[newer] == entry_way[position]
                                && entry_remote_equal[newer][position - newer - 1]);
      end
      weight[position] = !position_equal[position] && !shadowed;
    end
    for (int oldest = 2; oldest <= WINDOW_SPAN; oldest++) begin
      counted_out = '0;
      counted_in = '0;
      for (int position = 2; position <= oldest; position++) begin
        member = entry_located[position] && entry_way[position] == entry_way[oldest];
        if (position <= PENDING_SPAN) begin
          counted_out[position - 2] = member && weight[position];
          counted_in[position - 2] = member && weight[position] && !entry_remote_equal[1][position - 2];
        end else if (position > FIRST_RESOLVED) begin
          counted_out[position - 3] = member;
          counted_in[position - 3] = member;
        end
      end
      count_out_next[oldest] = ones_count(counted_out);
      count_in_next[oldest] = ones_count(counted_in);
      resolved_next[oldest] = 3'(ones_count({5'b0, counted_out[7:4]}));
      with_sixth_next[oldest] = oldest >= FIRST_RESOLVED && entry_located[FIRST_RESOLVED]
                                && entry_way[FIRST_RESOLVED] == entry_way[oldest];
    end
  end

  always_ff @(posedge clk) begin
    if (!frame_last) begin
      class_count_out <= count_out_next;
      class_count_in <= count_in_next;
      class_resolved <= resolved_next;
      class_with_sixth <= with_sixth_next;
      class_located <= entry_located;
      class_own_first <= position_equal[1];
      class_joiner_located <= joiner_located;
    end
  end

  // Thresholds, in the last cycle of the frame, once the joiner's own
  // result and the stage 11 insert result are known. Position 1, when it
  // is the oldest of its class, counts only itself.
  assign first_weight = !class_own_first;

  always_comb begin
    logic sixth;

    located_final[1] = class_joiner_located && join_insert_allowed && join_insert_repeat == '0;
    way_final[1] = join_way;
    count_final[1] = {3'b0, first_weight};
    resolved_final[1] = '0;
    for (int position = 2; position <= WINDOW_SPAN; position++) begin
      with_joiner[position] = located_final[1] && entry_way[position] == join_way;
      sixth = class_with_sixth[position] && resolved_inserted;
      located_final[position] = class_located[position] && (position != FIRST_RESOLVED || resolved_inserted);
      way_final[position] = entry_way[position];
      count_final[position] = (with_joiner[position] ? class_count_in[position] + 4'(first_weight)
                                                     : class_count_out[position])
                              + 4'(sixth);
      resolved_final[position] = class_resolved[position] + 3'(sixth);
    end
  end

  // An insert's remote is the destination, an inbound compare's the source
  assign remote_a = precompute.inbound ? precompute.descriptor.source : precompute.descriptor.destination;
  assign hash_base_next = seed_hash ^ remote_term(remote_a)
                          ^ (precompute.inbound ? 11'b0 : map_id_term({precompute.shard, 1'b0, precompute.index}));

  // A count read of n refuses the insert when n plus the class count
  // reaches the limit, so the threshold is the count inverted. A second
  // threshold counts one more unit, for a standing reservation.
  always_ff @(posedge clk) begin
    if (frame_last) begin
      pre_match_way0 <= located_final & ~way_final;
      pre_match_way1 <= located_final & way_final;
      for (int position = 1; position <= WINDOW_SPAN; position++) begin
        over_threshold[position] <= ~count_final[position];
        reserved_threshold[position] <= ~(count_final[position] + 4'd1);
        limit_threshold[position] <= ~{1'b0, resolved_final[position]};
      end
      own_equal <= position_equal;
      hash_base <= hash_base_next;
    end
  end

  // Join of slot A
  assign forward = forward_word_t'({1'b0, response.word});
  assign hit = response.valid && response.hit && !response.error;
  assign error = response.valid && response.error;
  assign insert_issued = joiner_valid && !joiner.inbound && hit;

  // The way and generation select the class. Every selected entry gives
  // the count of the selected entries up to it, the oldest all of them.
  always_comb begin
    for (int position = 1; position <= PENDING_SPAN; position++) begin
      selected[position] = (response.way ? pre_match_way1[position] : pre_match_way0[position])
                           && late_stage[6 + position].generation == forward.generation;
    end
    for (int position = FIRST_RESOLVED; position <= WINDOW_SPAN; position++) begin
      selected[position] = (response.way ? pre_match_way1[position] : pre_match_way0[position])
                           && window_stage[6 + position].generation == forward.generation;
    end
    for (int position = 1; position <= WINDOW_SPAN; position++) begin
      over[position] = forward.count >= over_threshold[position];
      over_reserved[position] = forward.count >= reserved_threshold[position];
      at_limit[position] = forward.count >= limit_threshold[position];
    end
  end

  // A reservation selects the threshold with one more unit, in one
  // multiplexer after both compares
  assign count_room = forward.count != 4'(REMOTE_LIMIT) && !(|(selected & over));
  assign count_room_reserved = forward.count < 4'(REMOTE_LIMIT - 1) && !(|(selected & over_reserved));
  assign count_allowed = reserved ? count_room_reserved : count_room;
  assign limit = forward.count == 4'(REMOTE_LIMIT) || (|(selected & at_limit));

  // Filter hash and queue room
  assign insert_hash = hash_base ^ (response.way ? WAY_TERM : 11'b0);
  assign filter_shard_way0 = hash_base[2:0];
  assign filter_shard_way1 = hash_base[2:0] ^ WAY_TERM[2:0];
  assign filter_shard = response.way ? filter_shard_way1 : filter_shard_way0;
  assign queue_ok = (response.way ? filter_free[filter_shard_way1] : filter_free[filter_shard_way0])
                    && map_free[joiner.shard];
  // A remote known held only compares, so a wrong mark costs a deferral
  // and never an insert. The mark meets the count compare in one gate. A
  // refusal that the count leaves without the unit of a reservation that
  // has not expired is no pending refusal, and writes no reservation.
  assign allowed = insert_issued && count_allowed && queue_ok && !known_held;
  assign pending_refusal = insert_issued && !count_allowed && !limit && queue_ok && !known_held
                           && (!count_room || !reserved_current);

  // Error injection rides on the next allowed insert, once per arming. The
  // bits go out with any insert, since the shard applies them only to a
  // written word, and only an allowed one takes them.
  // Whether the insert was allowed is taken from the slot A register in
  // the second cycle of the frame, which keeps the late insert decision
  // to a single register. No decision reads inject_used in that cycle.
  assign inject_ready = (inject_arm_a || inject_arm_b) && !inject_used;
  assign inject_taken = frame_last && join_insert_allowed && join_inject_ready;

  always_ff @(posedge clk) begin
    if (!frame_last) begin
      join_inject_ready <= inject_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_used <= 1'b0;
    end else if (inject_taken) begin
      inject_used <= 1'b1;
    end else if (!inject_arm_a && !inject_arm_b) begin
      inject_used <= 1'b0;
    end
  end

  // Grant bit of slot A. Both ways' hashes are compared from registers, and
  // the response's way bit picks one, so the compare stays off the path
  // from the tail.
  assign same_a_way0 = previous_a_valid && hash_base == source_a_hash[1];
  assign same_a_way1 = previous_a_valid && (hash_base ^ WAY_TERM) == source_a_hash[1];

  // Repeat of slot A. The remote and both ways' locations are compared a
  // frame ahead, the hash and generation beside the count compare, and the
  // insert decision picks between the tests for INSERT and INSERT_LIMITED
  // with one multiplexer. An INSERT repeats only an INSERT, and one that
  // takes an armed injection repeats nothing.
  always_comb begin
    for (int earlier = 1; earlier <= R; earlier++) begin
      for (int way = 0; way < 2; way++) begin
        located_a_next[earlier][way] = source_a[earlier]
                                       && precompute.descriptor.destination == source_a_remote[earlier]
                                       && source_a_map_id[earlier] == {precompute.shard, 1'(way), precompute.index};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      located_a <= '0;
    end else if (frame_last) begin
      located_a <= located_a_next;
    end
  end

  always_comb begin
    for (int earlier = 1; earlier <= R; earlier++) begin
      same_a[earlier] = (response.way ? located_a[earlier][1] && (hash_base ^ WAY_TERM) == source_a_hash[earlier]
                                      : located_a[earlier][0] && hash_base == source_a_hash[earlier])
                        && forward.generation == source_a_generation[earlier];
    end
  end

  // The nearest earlier frame that matches is the source
  assign same_a_insert = inject_ready ? '0 : same_a & source_a_insert;
  assign repeat_limited = |same_a;
  assign repeat_insert = |same_a_insert;
  assign repeat_a = allowed ? nearest(same_a_insert) : insert_issued ? nearest(same_a) : '0;
  assign served_insert = allowed && !repeat_insert;

  // A served INSERT of a compare's operands, after that compare, keeps the
  // next compares of those operands from repeating it
  always_comb begin
    for (int earlier = 1; earlier <= R; earlier++) begin
      insert_equal_b[earlier] = joiner.descriptor.destination == source_b_remote[earlier]
                                && source_b_map_id[earlier] == {joiner.shard, response.way, joiner.index}
                                && forward.generation == source_b_generation[earlier];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hazard_b <= '0;
    end else if (!frame_last) begin
      hazard_b[1] <= served_insert && insert_equal_b[1];
      for (int earlier = 2; earlier <= R; earlier++) begin
        hazard_b[earlier] <= (served_insert && insert_equal_b[earlier]) || hazard_b[earlier - 1];
      end
    end
  end

  always_comb begin
    request_a = '0;
    request_a.valid = allowed ? !repeat_insert : insert_issued && !repeat_limited;
    request_a.filter_write_grant = insert_issued && (response.way ? same_a_way1 : same_a_way0);
    request_a.hop = insert_hash[2:0];
    request_a.index = insert_hash[10:3];
    request_a.op = allowed ? OP1_INSERT : OP1_INSERT_LIMITED;
    request_a.remote = joiner.descriptor.destination;
    request_a.map_id = {joiner.shard, response.way, joiner.index};
    request_a.generation = forward.generation;
    if (insert_issued && inject_ready) begin
      request_a.inject_a = inject_arm_a;
      request_a.inject_bit_a = inject_bit_a;
      request_a.inject_b = inject_arm_b;
      request_a.inject_bit_b = inject_bit_b;
    end
  end

  // Reservations of an issued insert, its filter write and its +1, from the
  // slot A registers in the cycle after the join. A repeat writes nothing.
  assign reserve_filter = frame_last && join_insert_allowed && join_insert_repeat == '0;
  assign reserve_filter_shard = join_filter_shard;
  assign reserve_map = frame_last && join_insert_allowed && join_insert_repeat == '0;
  assign reserve_map_shard = joiner.shard;

  // The translated address: the high half is chosen by the carry out of
  // the low one
  assign source_low = select_sum16(pool_base[15:0], forward.external_offset, 1'b0);

  // Slot A results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_insert_allowed <= 1'b0;
      join_insert_repeat <= '0;
    end else if (!frame_last) begin
      join_insert_allowed <= allowed;
      join_insert_repeat <= repeat_a;
    end
  end

  always_ff @(posedge clk) begin
    if (!frame_last) begin
      join_hit <= hit;
      join_error <= error;
      join_insert_issued <= insert_issued;
      join_limit <= limit;
      join_pending_refusal <= pending_refusal;
      join_filter_shard <= filter_shard;
      join_way <= response.way;
      join_generation <= forward.generation;
      join_new_source <= {source_low[16] ? pool_high_next : pool_base[31:16], source_low[15:0]};
      join_new_source_port <= forward.external_port;
    end
  end

  // Join of slot B: an inbound descriptor compares its source, and a
  // hairpin its own translation, with the permitted remotes of the
  // destination's mapping
  assign reverse_b = reverse_word_t'({1'b0, response.word});
  assign hit_b = response.valid && response.hit && !response.error;
  assign error_b = response.valid && response.error;
  assign compare_b = joiner_valid && hit_b && (joiner.inbound || (joiner.hairpin && join_hit));
  assign remote_hash_b = joiner.inbound ? hash_base : seed_hash ^ remote_term(join_new_source);
  assign hash_b = remote_hash_b ^ map_id_term(reverse_b.map_id);

  // Repeat of slot B, unless a served INSERT of its operands came after the
  // compare that it would repeat. A compare never repeats the frame that its
  // own frame's insert repeats: both slots of one frame would then leave the
  // bank together and be served together, and flows in turn would bunch into
  // runs of busy frames as long as the turn, in which a sweep step waits.
  assign remote_b = joiner.inbound ? joiner.descriptor.source : join_new_source;

  always_comb begin
    for (int earlier = 1; earlier <= R; earlier++) begin
      same_b[earlier] = source_b[earlier] && !hazard_b[earlier] && !join_insert_repeat[earlier - 1]
                        && remote_b == source_b_remote[earlier]
                        && remote_hash_b == source_b_remote_hash[earlier]
                        && reverse_b.map_id == source_b_map_id[earlier]
                        && reverse_b.generation == source_b_generation[earlier];
    end
  end

  // Grant bit of slot B: equal operands hash to the same hop and index, and
  // the mapping ID is compared beside map_id_term rather than behind it
  always_comb begin
    request_b = '0;
    request_b.valid = compare_b && !(|same_b);
    request_b.filter_write_grant = compare_b && previous_b_valid && reverse_b.map_id == source_b_map_id[1]
                                   && remote_hash_b == source_b_remote_hash[1];
    request_b.hop = hash_b[2:0];
    request_b.index = hash_b[10:3];
    request_b.op = OP1_COMPARE;
    request_b.remote = remote_b;
    request_b.map_id = reverse_b.map_id;
    request_b.generation = reverse_b.generation;
  end

  assign filter_request = frame_last ? request_b : request_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_a_valid <= 1'b0;
      previous_b_valid <= 1'b0;
      source_a <= '0;
      source_a_insert <= '0;
      source_b <= '0;
    end else if (frame_last) begin
      previous_b_valid <= compare_b;
      source_b <= {source_b[R-1:1], request_b.valid};
    end else begin
      previous_a_valid <= insert_issued;
      source_a <= {source_a[R-1:1], allowed ? !repeat_insert && !inject_ready : insert_issued && !repeat_limited};
      source_a_insert <= {source_a_insert[R-1:1], served_insert && !inject_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_last) begin
      source_b_remote <= {source_b_remote[R-1:1], remote_b};
      source_b_map_id <= {source_b_map_id[R-1:1], reverse_b.map_id};
      source_b_generation <= {source_b_generation[R-1:1], reverse_b.generation};
      source_b_remote_hash <= {source_b_remote_hash[R-1:1], remote_hash_b};
    end else begin
      source_a_remote <= {source_a_remote[R-1:1], joiner.descriptor.destination};
      source_a_map_id <= {source_a_map_id[R-1:1], joiner.shard, response.way, joiner.index};
      source_a_generation <= {source_a_generation[R-1:1], forward.generation};
      source_a_hash <= {source_a_hash[R-1:1], insert_hash};
    end
  end

  // Joiner's state into stage 7
  always_comb begin
    joined.descriptor = joiner.descriptor;
    joined.hairpin = joiner.hairpin;
    joined.inbound = joiner.inbound;
    joined.location = {joiner.shard, join_way, joiner.index};
    joined.generation = join_generation;
    joined.remote_equal = own_equal;
    joined.insert_issued = join_insert_issued;
    joined.insert_allowed = join_insert_allowed;
    joined.insert_repeat = join_insert_repeat;
    joined.limit_refusal = join_limit;
    joined.pending_refusal = join_pending_refusal;
    joined.filter_shard = join_filter_shard;
    joined.new_source = join_new_source;
    joined.new_source_port = join_new_source_port;
    joined.compare_issued = compare_b;
    joined.compare_repeat = compare_b ? nearest(same_b) : '0;
    joined.overflow = reverse_b.overflow;
    joined.new_destination = reverse_b.inside_address;
    joined.new_destination_port = reverse_b.inside_port;
    if (joiner.inbound) begin
      if (!joiner.in_pool) begin
        joined.early_code = CODE_NO_REVERSE;
      end else if (error_b) begin
        joined.early_code = CODE_MAP_ERROR;
      end else if (!hit_b) begin
        joined.early_code = CODE_NO_REVERSE;
      end else begin
        joined.early_code = CODE_NONE;
      end
    end else if (joiner.hairpin) begin
      if (join_error || error_b) begin
        joined.early_code = CODE_MAP_ERROR;
      end else if (!join_hit) begin
        joined.early_code = CODE_NO_FORWARD;
      end else if (!hit_b) begin
        joined.early_code = CODE_NO_REVERSE;
      end else begin
        joined.early_code = CODE_NONE;
      end
    end else begin
      if (join_error) begin
        joined.early_code = CODE_MAP_ERROR;
      end else if (!join_hit) begin
        joined.early_code = CODE_NO_FORWARD;
      end else begin
        joined.early_code = CODE_NONE;
      end
    end
  end

  // Nearest matching frame, one-hot, bit k-1 for k frames back
  function automatic logic [R-1:0] nearest(input logic [R:1] match);
    logic [R-1:0] first;
    logic nearer;
    nearer = 1'b0;
    for (int earlier = 1; earlier <= R; earlier++) begin
      first[earlier - 1] = match[earlier] && !nearer;
      nearer = nearer || match[earlier];
    end
    return first;
  endfunction

  // Number of bits set, nine at most, by full adders
  function automatic logic [3:0] ones_count(input logic [8:0] bits);
    logic [2:0] ones;
    logic [2:0] twos;
    logic one;
    logic two_a;
    logic two_b;
    logic four_a;
    logic two;
    logic four_b;
    for (int group = 0; group < 3; group++) begin
      ones[group] = ^bits[3 * group +: 3];
      twos[group] = (bits[3 * group] & bits[3 * group + 1]) | (bits[3 * group] & bits[3 * group + 2])
                    | (bits[3 * group + 1] & bits[3 * group + 2]);
    end
    one = ^ones;
    two_a = (ones[0] & ones[1]) | (ones[0] & ones[2]) | (ones[1] & ones[2]);
    two_b = ^twos;
    four_a = (twos[0] & twos[1]) | (twos[0] & twos[2]) | (twos[1] & twos[2]);
    two = two_a ^ two_b;
    four_b = two_a & two_b;
    return {four_a & four_b, four_a ^ four_b, two, one};
  endfunction

endmodule
