// Mapping bank: two ways of 256 forward or reverse words with even parity.
// A lookup reads both ways from the input pins. In the next cycle the SRAM
// pins feed the parity tree and the compares of the key and of the
// generation, beside the newest queued word of each way; the third cycle
// forms the hit and the count. The write queue holds count changes, table
// writes and invalidations in order, the table words wait in a word store
// beside it. A count change comes from the lane 0 request or, as a -1,
// from the lane 1 request beside it. A count change at the head reads its
// word in an idle cycle, or takes over the read of a lookup of that word,
// and writes it back changed three cycles later. The head's write may also
// take a granted cycle: the lookup that arrives with a grant bit reads the
// other way, and the written word is handed to it.
module adf_mapping_bank
  import adf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clearing,
  input  logic clear_write,
  input  logic [INDEX_BITS-1:0] clear_index,
  input  lane0_request_t request,
  input  evict_update_t evict_update,
  input  logic write_grant,
  input  logic write_grant_far,
  output logic respond,
  output lane0_response_t response,
  output logic drained,
  output logic parity_event,
  input  logic parity_event_taken
);

  localparam int DEPTH = WRITE_QUEUE_DEPTH;
  localparam int WORDS = TABLE_WORDS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Idle-cycle operation: a read for the count change at the head, or a
  // write of a table word, an invalidation or a changed word
  typedef struct packed {
    logic read;
    logic write;
    logic table_data;
    logic rmw_data;
    logic reserved;
    logic [MAP_WAYS-1:0] enable;
    logic [MAP_WAYS-1:0] write_mask;
  } plan_t;

  // verilator lint_off UNUSEDSIGNAL
  // Only the index of the payload is decoded at the pins
  lookup_payload_t lookup;
  // verilator lint_on UNUSEDSIGNAL
  lookup_payload_t s1_lookup_fields;
  // The hop decode and each SRAM's idle-cycle inputs are kept as nets, so
  // that synthesis leaves the hop decode two gates from the pins and each
  // SRAM pin one gate behind it
  (* keep *) logic at_hop;
  logic serve_lookup;
  logic [MAP_WAYS-1:0][127:0] read_data;

  // Idle-cycle plan, kept for both outcomes of the cycle before, and whether
  // its write may take a granted cycle under either grant bit
  plan_t [1:0] candidate;
  logic [1:0][MAP_WAYS-1:0][INDEX_BITS-1:0] candidate_address;
  logic [1:0] candidate_armed;
  logic [1:0] candidate_armed_far;
  logic took;
  plan_t plan;
  logic armed;
  logic armed_far;
  logic [MAP_WAYS-1:0][INDEX_BITS-1:0] way_address;
  logic read_now;
  logic write_now;
  logic granted;
  logic drain_now;
  logic [127:0] write_word;

  // Write queue and word store. Each count change carries the sum of the
  // count changes of its class (way, index and generation) that are still
  // queued and not superseded, up to itself; the newest member of a class
  // is marked.
  map_entry_t [DEPTH-1:0] queue;
  logic [DEPTH-1:0] queue_valid;
  logic [DEPTH-1:0][MAP_WAYS-1:0] superseded;
  logic [DEPTH-1:0][3:0] class_sum;
  logic [DEPTH-1:0] class_newest;
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [COUNT_BITS-1:0] queued_count;
  logic [COUNT_BITS-1:0] pushed_count;
  map_entry_t head_entry;
  table_word_t [WORDS-1:0] words;
  logic [WORDS-1:0] word_valid;
  logic [WORDS-1:0] word_superseded;
  logic [WORDS-1:0] word_head;
  logic [WORDS-1:0] word_tail;
  table_word_t head_word;

  // Count change at the head
  logic s1_lookup;
  logic s1_rmw;
  logic s2_lookup;
  logic s3_lookup;
  logic [INDEX_BITS-1:0] s3_index;
  logic s2_rmw;
  logic s2_takeover;
  logic takeover;
  logic rmw_busy;
  logic [127:0] rmw_word;
  logic [MAP_WAYS-1:0] convert_mask;
  logic [127:0] converted;
  logic convert_bad;
  logic [1:0] parity_pending;
  logic retire_pending;
  logic [MAP_WAYS-1:0] retired_way_mask;
  logic [INDEX_BITS-1:0] retired_index;
  logic [GEN_BITS-1:0] retired_generation;
  logic retired_decrement;
  logic [INDEX_BITS-1:0] s2_index;
  logic [MAP_WAYS-1:0] invalidate;
  logic settle_pending;
  logic [DEPTH-1:0] settle_slot;
  logic [3:0] settle_step;

  // Stage 0: decode at the input pins
  assign lookup = lookup_payload_t'(request.payload);
  assign at_hop = request.valid && request.hop == 3'd0 && !clearing;
  assign serve_lookup = at_hop && request.op == OP0_LOOKUP;

  // The planned operation takes every cycle without a request at hop 0. A
  // granted cycle drains the head as an idle one would, at the request's
  // index, which the grant rule makes the head's.
  always_comb begin
    plan = took ? candidate[1] : candidate[0];
    armed = took ? candidate_armed[1] : candidate_armed[0];
    armed_far = took ? candidate_armed_far[1] : candidate_armed_far[0];
    for (int way = 0; way < MAP_WAYS; way++) begin
      way_address[way] = took ? candidate_address[1][way] : candidate_address[0][way];
    end
  end

  assign read_now = plan.read && !at_hop && !takeover;
  assign write_now = plan.write && !at_hop;
  assign granted = at_hop && ((write_grant && armed) || (write_grant_far && armed_far));
  assign drain_now = write_now || granted;

  // A drain is reported a cycle late, so that the request pins do not reach
  // the response station
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      drained <= 1'b0;
    end else begin
      drained <= drain_now && plan.reserved;
    end
  end

  always_comb begin
    head_entry = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_entry = head_entry | (head[slot] ? queue[slot] : '0);
    end
    head_word = '0;
    for (int slot = 0; slot < WORDS; slot++) begin
      head_word = head_word | (word_head[slot] ? words[slot] : '0);
    end
    write_word = '0;
    if (plan.table_data) begin
      write_word = {head_word.parity, 7'd0, head_word.data};
    end else if (plan.rmw_data) begin
      write_word = rmw_word;
    end
  end

  // SRAMs. A request at hop 0 takes the address from the pins and reads,
  // whatever its operation, so that no operation decode sits on this path;
  // only a lookup uses the word. Otherwise each way takes its planned
  // address, or the clear's. Each grant pin reaches the write enable
  // through one AND-OR with the way's armed bits, which come from
  // registers.
  for (genvar way = 0; way < MAP_WAYS; way++) begin : ways
    (* keep *) logic [INDEX_BITS-1:0] idle_address;
    (* keep *) logic idle_enable;
    (* keep *) logic idle_write;
    (* keep *) logic armed_write;
    (* keep *) logic armed_far_write;

    assign idle_address = clear_write ? clear_index : way_address[way];
    assign idle_enable = clear_write || plan.enable[way];
    assign idle_write = clear_write || plan.write_mask[way];
    assign armed_write = armed && plan.write_mask[way];
    assign armed_far_write = armed_far && plan.write_mask[way];

    // Any lane 0 request opens the gate, whatever its hop (r15, r16)
    adf_sram_256x128 sram (
      .clk(clk),
      .scan_en(scan_en),
      .clock_enable(request.valid || idle_enable),
      .enable(at_hop || idle_enable),
      .write_enable(at_hop ? (write_grant && armed_write) || (write_grant_far && armed_far_write) : idle_write),
      .address(at_hop ? lookup.index : idle_address),
      .write_data(write_word),
      .read_data(read_data[way])
    );
  end

  // Idle-cycle plan for the next cycle, from the head of the queue. Both
  // outcomes of this cycle are planned and registered, and a register of
  // the outcome chooses between them, so the request pins reach only the
  // SRAMs and a few flops. A count change in progress plans its write when
  // its word has been changed, and keeps it until it is done. A write other
  // than a table word is armed when its index is that of the lookup now in
  // stage 1, which the next request's grant bit compares with its own, and
  // armed far when it is that of the lookup now in stage 3, for the far
  // grant bit. A count read taken over in this cycle counts as done for
  // both outcomes.
  plan_t [1:0] next_plan;
  logic [1:0][INDEX_BITS-1:0] next_address;
  logic [1:0] next_armed;
  logic [1:0] next_armed_far;

  for (genvar idle = 0; idle < 2; idle++) begin : outcomes
    logic [DEPTH-1:0] next_head;
    map_entry_t entry;
    logic entry_valid;
    logic rmw_next;

    assign next_head = (idle == 1 && plan.write) ? {head[DEPTH-2:0], head[DEPTH-1]} : head;
    assign rmw_next = (rmw_busy && !(idle == 1 && plan.write)) || (idle == 1 && plan.read) || takeover;

    always_comb begin
      entry = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        entry = entry | (next_head[slot] ? queue[slot] : '0);
      end
      entry_valid = |(next_head & queue_valid) && !rmw_next;

      next_plan[idle] = '0;
      next_address[idle] = entry.index;
      if (s2_rmw) begin
        next_plan[idle].write = 1'b1;
        next_plan[idle].rmw_data = 1'b1;
        next_plan[idle].reserved = 1'b1;
        next_plan[idle].enable = convert_mask;
        next_plan[idle].write_mask = convert_mask;
        next_address[idle] = head_entry.index;
      end else if (rmw_next && plan.rmw_data) begin
        next_plan[idle] = plan;
        next_address[idle] = head_entry.index;
      end else if (entry_valid) begin
        next_plan[idle].read = entry.delta;
        next_plan[idle].write = !entry.delta;
        next_plan[idle].table_data = entry.table_write;
        next_plan[idle].reserved = entry.table_write;
        next_plan[idle].enable = entry.way_mask;
        next_plan[idle].write_mask = entry.delta ? '0 : entry.way_mask;
      end
      next_armed[idle] = next_plan[idle].write && !next_plan[idle].table_data && s1_lookup
                         && next_address[idle] == s1_lookup_fields.index;
      next_armed_far[idle] = next_plan[idle].write && !next_plan[idle].table_data && s3_lookup
                             && next_address[idle] == s3_index;
    end
  end

  // A granted cycle leaves the queue as an idle one does
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      candidate <= '0;
      candidate_armed <= '0;
      candidate_armed_far <= '0;
      took <= 1'b0;
    end else begin
      candidate <= next_plan;
      candidate_armed <= next_armed;
      candidate_armed_far <= next_armed_far;
      took <= !at_hop || granted;
    end
  end

  // Each way's address register loads only when that way is planned
  always_ff @(posedge clk) begin
    for (int idle = 0; idle < 2; idle++) begin
      for (int way = 0; way < MAP_WAYS; way++) begin
        if (next_plan[idle].enable[way]) begin
          candidate_address[idle][way] <= next_address[idle];
        end
      end
    end
  end

  // Stage 1 registers. The payload and the count update are ignored during
  // the table clear, which also keeps their flops apart from the request
  // station's.
  logic s1_table_low;
  logic s1_table_high;
  logic s1_echo;
  logic s1_respond;
  logic [64:0] s1_payload;
  logic s1_update;
  logic [GEN_BITS-1:0] s1_update_generation;
  logic [INDEX_BITS-1:0] s1_update_index;
  logic s1_update_way;
  logic s1_update_decrement;
  logic [64:0] staging;

  // Stage 1 sees the word that a granted cycle wrote: an invalidation
  // through its entry, which sits just behind the head and stays visible
  // for one more cycle, and a changed word from rmw_word, which holds it
  // until the next change is formed
  logic s1_handover_entry;
  logic [DEPTH-1:0] s1_handover_slot;
  logic [MAP_WAYS-1:0] s1_handover_rmw;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      s1_handover_entry <= 1'b0;
      s1_handover_rmw <= '0;
    end else begin
      s1_handover_entry <= granted && !plan.rmw_data;
      s1_handover_rmw <= (granted && plan.rmw_data) ? plan.write_mask : '0;
    end
  end

  assign s1_handover_slot = s1_handover_entry ? {head[0], head[DEPTH-1:1]} : '0;

  // Count updates at this bank: the engine never sends both in one cycle
  logic lane0_update;
  logic lane1_update;

  assign lane0_update = request.count_update.valid && request.count_update.hop == 3'd0;
  assign lane1_update = evict_update.valid && evict_update.hop == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_lookup <= 1'b0;
      s1_rmw <= 1'b0;
      s1_table_low <= 1'b0;
      s1_table_high <= 1'b0;
      s1_echo <= 1'b0;
      s1_respond <= 1'b0;
      s1_update <= 1'b0;
    end else begin
      s1_lookup <= serve_lookup;
      s1_rmw <= read_now;
      s1_table_low <= at_hop && request.op == OP0_TABLE_LOW;
      s1_table_high <= at_hop && request.op == OP0_TABLE_HIGH;
      s1_echo <= at_hop && request.op == OP0_ECHO;
      s1_respond <= at_hop && (request.op == OP0_LOOKUP || request.op == OP0_TABLE_LOW
                               || request.op == OP0_TABLE_HIGH || request.op == OP0_ECHO);
      s1_update <= (lane0_update || lane1_update) && !clearing;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      s1_payload <= '0;
      s1_update_generation <= '0;
      s1_update_index <= '0;
      s1_update_way <= 1'b0;
      s1_update_decrement <= 1'b0;
    end else begin
      s1_payload <= request.payload;
      if (lane1_update) begin
        s1_update_generation <= evict_update.generation;
        s1_update_index <= evict_update.index;
        s1_update_way <= evict_update.way;
        s1_update_decrement <= 1'b1;
      end else begin
        s1_update_generation <= request.count_update.generation;
        s1_update_index <= request.count_update.index;
        s1_update_way <= request.count_update.way;
        s1_update_decrement <= request.count_update.decrement;
      end
    end
  end

  // Table word staging
  always_ff @(posedge clk) begin
    if (s1_table_low) begin
      staging <= s1_payload;
    end
  end

  // Stage 1: the table word and its parity
  table_high_payload_t s1_table;
  logic [119:0] table_data;
  logic table_parity;

  assign s1_table = table_high_payload_t'(s1_payload);
  assign s1_lookup_fields = lookup_payload_t'(s1_payload);
  assign table_data = {s1_table.word_high, staging};
  assign table_parity = (^table_data) ^ s1_table.invert_parity;

  // Stage 1: the class of this slot's count update, whose newest member it
  // becomes. A word or count change is superseded, way by way, when a later
  // word of its location enters, so a class ends at the next word of its
  // location. An invalidation entering ahead of the update in this cycle is
  // not looked at: the word stays invalid until a later word supersedes the
  // update, so that sum is never read. The sum itself is formed in the next
  // cycle (join), before any lookup can select the new member.
  logic [DEPTH-1:0] update_class;
  logic update_matches_word;

  always_comb begin
    logic location;

    update_matches_word = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      update_class[slot] = queue_valid[slot] && queue[slot].delta && class_newest[slot]
                           && queue[slot].way_mask[s1_update_way] && !superseded[slot][s1_update_way]
                           && queue[slot].index == s1_update_index
                           && queue[slot].generation == s1_update_generation;

      location = queue_valid[slot] && !queue[slot].delta && queue[slot].way_mask[s1_update_way]
                 && !superseded[slot][s1_update_way] && queue[slot].index == s1_update_index;
      update_matches_word = update_matches_word
                            | (location && queue[slot].table_write && queue[slot].generation == s1_update_generation);
    end
  end

  // Stage 1: forwarding to a lookup, from index compares alone. For each
  // way the newest queued word, a table word or an invalidation, replaces
  // the SRAM word, and the count changes behind it count when their class
  // has its generation: the newest member of that class is selected, whose
  // sum stage 2 adds. Against a queued word each change noted the outcome
  // when it entered, since that word was already the newest. Only the key
  // and generation compares, both shorter than the parity tree, run from
  // the SRAM pins. An entry leaves at the edge that ends its drain, and the
  // read of a lookup in this stage took the cycle before, so every write
  // that the read missed is still queued.
  logic [MAP_WAYS-1:0] queued;
  logic [MAP_WAYS-1:0][127:0] queued_word;
  logic [MAP_WAYS-1:0] queued_bad;
  logic [MAP_WAYS-1:0] key_match;
  logic [MAP_WAYS-1:0][DEPTH-1:0] class_select;
  logic [MAP_WAYS-1:0][1:0] own_change;
  logic [MAP_WAYS-1:0][GEN_BITS-1:0] sram_generation;
  logic handover_key_match;

  // Each stored word's key is compared beside the index compare, not behind
  // the word's selection
  logic [WORDS-1:0] stored_key_match;

  always_comb begin
    logic low_match;
    logic high_match;

    low_match = rmw_word[53:14] == s1_lookup_fields.key[39:0];
    high_match = rmw_word[69:54] == s1_lookup_fields.key[55:40];
    handover_key_match = low_match && (high_match || s1_lookup_fields.kind != KIND_FORWARD);
    for (int slot = 0; slot < WORDS; slot++) begin
      low_match = words[slot].data[53:14] == s1_lookup_fields.key[39:0];
      high_match = words[slot].data[69:54] == s1_lookup_fields.key[55:40];
      stored_key_match[slot] = low_match && (high_match || s1_lookup_fields.kind != KIND_FORWARD);
    end
  end

  always_comb begin
    logic [DEPTH-1:0] location;
    logic [DEPTH-1:0] word_target;
    logic [DEPTH-1:0] newest_change;
    logic [DEPTH-1:0] queued_generation;
    logic [DEPTH-1:0] read_generation;
    logic [WORDS-1:0] stored_target;
    table_word_t stored;
    logic [127:0] word;
    logic own_target;

    for (int way = 0; way < MAP_WAYS; way++) begin
      sram_generation[way] = s1_handover_rmw[way] ? rmw_word[11:2] : read_data[way][11:2];

      // The newest word, when it is an invalidation, has superseded every
      // table word of the location, so the word store then gives zero
      for (int slot = 0; slot < WORDS; slot++) begin
        stored_target[slot] = word_valid[slot] && !word_superseded[slot] && words[slot].way == way[0]
                              && words[slot].index == s1_lookup_fields.index;
      end
      stored = '0;
      for (int slot = 0; slot < WORDS; slot++) begin
        stored = stored | (stored_target[slot] ? words[slot] : '0);
      end
      word = {stored.parity, 7'd0, stored.data};

      for (int slot = 0; slot < DEPTH; slot++) begin
        location[slot] = (queue_valid[slot] || s1_handover_slot[slot]) && queue[slot].way_mask[way]
                         && !superseded[slot][way]
                         && queue[slot].index == s1_lookup_fields.index;
        word_target[slot] = location[slot] && !queue[slot].delta;
        newest_change[slot] = location[slot] && queue[slot].delta && class_newest[slot];
        queued_generation[slot] = queue[slot].matches_word;
        read_generation[slot] = queue[slot].generation == sram_generation[way];
      end

      queued[way] = s1_lookup && (|word_target);
      queued_word[way] = word;
      queued_bad[way] = stored.bad_parity;

      if (queued[way]) begin
        key_match[way] = |(stored_target & stored_key_match);
      end else if (s1_handover_rmw[way]) begin
        key_match[way] = handover_key_match;
      end else if (s1_lookup_fields.kind == KIND_FORWARD) begin
        key_match[way] = read_data[way][69:14] == s1_lookup_fields.key;
      end else begin
        key_match[way] = read_data[way][53:14] == s1_lookup_fields.key[39:0];
      end

      class_select[way] = (s1_lookup ? newest_change : '0) & (queued[way] ? queued_generation : read_generation);

      own_target = s1_lookup && s1_update && s1_update_way == way[0] && s1_update_index == s1_lookup_fields.index
                   && (queued[way] ? update_matches_word : s1_update_generation == sram_generation[way]);
      own_change[way] = {own_target && s1_update_decrement, own_target && !s1_update_decrement};
    end
  end

  // Stage 2 registers
  logic s2_table_high;
  logic s2_echo;
  logic s2_respond;
  logic [MAP_WAYS-1:0][127:0] s2_word;
  logic [MAP_WAYS-1:0] s2_handover;
  logic [MAP_WAYS-1:0] s2_read_parity;
  logic [MAP_WAYS-1:0] s2_queued;
  logic [MAP_WAYS-1:0] s2_queued_bad;
  logic [MAP_WAYS-1:0] s2_key_match;
  logic [MAP_WAYS-1:0][DEPTH-1:0] s2_class_select;
  logic [MAP_WAYS-1:0][1:0] s2_own_change;
  logic [MAP_WAYS-1:0] s2_invalidated;
  logic s2_kind;

  // Stage 1: a lookup of the count change's word, served while the change
  // waits unread at the head, has read what the change needs when no newer
  // word of that way is queued. Its read is taken over, and an idle read
  // of the change in this same cycle is dropped.
  always_comb begin
    takeover = s1_lookup && |(head & queue_valid) && head_entry.delta && !rmw_busy
               && head_entry.index == s1_lookup_fields.index && !queued[head_entry.way_mask[1]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_lookup <= 1'b0;
      s3_lookup <= 1'b0;
      s2_rmw <= 1'b0;
      s2_takeover <= 1'b0;
      s2_table_high <= 1'b0;
      s2_echo <= 1'b0;
      s2_respond <= 1'b0;
    end else begin
      s2_lookup <= s1_lookup;
      s3_lookup <= s2_lookup;
      s2_rmw <= s1_rmw || takeover;
      s2_takeover <= takeover;
      s2_table_high <= s1_table_high;
      s2_echo <= s1_echo;
      s2_respond <= s1_respond;
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < MAP_WAYS; way++) begin
      s2_word[way] <= queued[way] ? queued_word[way] : read_data[way];
      s2_handover[way] <= s1_handover_rmw[way] && !queued[way];
      s2_read_parity[way] <= !s1_handover_rmw[way] && ^read_data[way];

      // An invalidation that the lookup now in stage 2 queues at this edge
      s2_invalidated[way] <= invalidate[way] && s2_index == s1_lookup_fields.index;
    end
    s2_queued <= queued;
    s2_queued_bad <= queued_bad;
    s2_key_match <= key_match;
    s2_class_select <= class_select;
    s2_own_change <= own_change;
    s2_kind <= s1_lookup_fields.kind;
    s2_index <= s1_lookup_fields.index;
    s3_index <= s2_index;
  end

  // Stage 2: hit and count. The sum of the selected class stays in its
  // slot until this stage reads it: a retired member is taken off the sum
  // only at the edge after its drain, and the slot of a member drained in
  // the cycle before cannot be reused, since a full queue takes no push.
  // The one lookup that can meet a settle here read in the granted cycle
  // of the retired change, whose written word it was handed, so the change
  // is taken off that sum once.
  //
  // A changed word written in a granted cycle reaches the lookup here, not
  // through s2_word: rmw_word still holds it in this cycle, since the next
  // change can be formed at the earliest at this cycle's edge. Only its
  // valid, kind and count bits enter each way's checks, and the whole word
  // is a third source of the response word, beside the two ways.
  logic [MAP_WAYS-1:0][127:0] forward_word;
  logic [MAP_WAYS-1:0][3:0] handover_count;
  logic [MAP_WAYS-1:0] hit;
  logic [MAP_WAYS-1:0] bad;
  forward_word_t handover_word;

  assign handover_word = forward_word_t'(rmw_word);

  always_comb begin
    forward_word_t fields;
    logic [3:0] change;
    logic word_bad;
    logic valid;
    logic kind;

    for (int way = 0; way < MAP_WAYS; way++) begin
      change = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        change = change | (s2_class_select[way][slot] ? class_sum[slot] : '0);
      end
      if (settle_pending && |(s2_class_select[way] & settle_slot)) begin
        change = change - settle_step;
      end
      change = change + {{3{s2_own_change[way][1]}}, |s2_own_change[way]};
      fields = forward_word_t'(s2_word[way]);
      if (fields.valid && fields.kind == KIND_FORWARD) begin
        fields.count = fields.count + change;
      end
      forward_word[way] = fields;
      handover_count[way] = handover_word.count + change;

      valid = s2_handover[way] ? handover_word.valid : s2_word[way][0];
      kind = s2_handover[way] ? handover_word.kind : s2_word[way][1];
      word_bad = s2_queued[way] ? s2_queued_bad[way] : s2_read_parity[way];
      bad[way] = word_bad && !s2_invalidated[way];
      hit[way] = valid && kind == s2_kind && s2_key_match[way] && !word_bad && !s2_invalidated[way];
    end
  end

  // Lookup response, from one of three sources picked one-hot
  always_comb begin
    logic [2:0] source;
    logic hit_way;
    forward_word_t handed;

    hit_way = !hit[0] && hit[1];
    source[0] = s2_lookup && hit[0] && !s2_handover[0];
    source[1] = s2_lookup && hit_way && !s2_handover[1];
    source[2] = s2_lookup && (|hit) && s2_handover[hit_way];
    handed = handover_word;
    if (handover_word.kind == KIND_FORWARD) begin
      handed.count = handover_count[hit_way];
    end

    response = '0;
    response.valid = 1'b1;
    response.hit = s2_lookup && (|hit);
    response.way = hit_way;
    response.error = s2_lookup && (|bad);
    response.write_queued = s2_table_high;
    response.echo = s2_echo;
    response.word = (source[0] ? forward_word[0][126:0] : '0) | (source[1] ? forward_word[1][126:0] : '0)
                    | (source[2] ? handed[126:0] : '0);
  end

  assign respond = s2_respond;

  // Count change at the head: the word read in an idle cycle is changed and
  // written back whole, or invalidated after a parity error. A lookup that
  // takes the read over in the cycle after its own granted write was handed
  // that word, so the change then starts from rmw_word. Only the count and
  // the parity bit differ, so rmw_word keeps its other bits.
  logic convert_handover;

  always_comb begin
    logic way;
    forward_word_t old_word;
    logic [3:0] count;

    way = head_entry.way_mask[1];
    convert_handover = s2_handover[way];
    old_word = forward_word_t'(s2_word[way]);
    if (convert_handover) begin
      old_word.parity = handover_word.parity;
      old_word.count = handover_word.count;
      old_word.generation = handover_word.generation;
      old_word.kind = handover_word.kind;
      old_word.valid = handover_word.valid;
    end
    convert_bad = s2_read_parity[way];
    count = head_entry.decrement ? old_word.count - 4'd1 : old_word.count + 4'd1;

    converted = '0;
    convert_mask = '0;
    if (convert_bad) begin
      convert_mask = head_entry.way_mask;
    end else if (old_word.valid && old_word.kind == KIND_FORWARD && old_word.generation == head_entry.generation) begin
      converted = old_word;
      converted[105:102] = count;
      converted[127] = old_word.parity ^ (^(old_word.count ^ count));
      convert_mask = head_entry.way_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_rmw) begin
      rmw_word[127] <= converted[127];
      rmw_word[105:102] <= converted[105:102];
    end
    if (s2_rmw && !convert_handover) begin
      rmw_word[126:106] <= converted[126:106];
      rmw_word[101:0] <= converted[101:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      rmw_busy <= 1'b0;
    end else if (read_now || takeover) begin
      rmw_busy <= 1'b1;
    end else if (drain_now && plan.rmw_data) begin
      rmw_busy <= 1'b0;
    end
  end

  // A count change that drained leaves the sum of its class's newest
  // member at the next edge, unless a later word ended its class
  logic head_superseded;

  always_comb begin
    head_superseded = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_superseded = head_superseded | (head[slot] && |(superseded[slot] & queue[slot].way_mask));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      retire_pending <= 1'b0;
    end else begin
      retire_pending <= drain_now && plan.rmw_data && !head_superseded;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_now && plan.rmw_data) begin
      retired_way_mask <= head_entry.way_mask;
      retired_index <= head_entry.index;
      retired_generation <= head_entry.generation;
      retired_decrement <= head_entry.decrement;
    end
  end

  // Parity drops waiting for a lane 0 response slot. A taken-over read
  // is counted once, by the lookup's own error.
  assign parity_event = parity_pending != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_pending <= 2'd0;
    end else begin
      parity_pending <= parity_pending + {1'b0, s2_rmw && convert_bad && !s2_takeover}
                        - {1'b0, parity_event_taken};
    end
  end

  // Queue pushes in request order: the invalidation of the lookup in stage 2
  // (an older request) ahead of the count update and the table write of the
  // request in stage 1, in that order. An invalidation is the bank's own
  // write and enters only while fewer than SHARD_OWN_LIMIT entries are
  // queued.
  logic [2:0] push_valid;
  map_entry_t [2:0] push_entry;
  logic [2:0][DEPTH-1:0] lands;

  assign invalidate = (s2_lookup && queued_count < COUNT_BITS'(SHARD_OWN_LIMIT)) ? bad : '0;

  always_comb begin
    push_valid[0] = |invalidate;
    push_entry[0] = '0;
    push_entry[0].way_mask = invalidate;
    push_entry[0].index = s2_index;

    push_valid[1] = s1_update;
    push_entry[1] = '0;
    push_entry[1].delta = 1'b1;
    push_entry[1].way_mask = s1_update_way ? 2'b10 : 2'b01;
    push_entry[1].index = s1_update_index;
    push_entry[1].generation = s1_update_generation;
    push_entry[1].decrement = s1_update_decrement;
    push_entry[1].matches_word = update_matches_word;

    push_valid[2] = s1_table_high;
    push_entry[2] = '0;
    push_entry[2].table_write = 1'b1;
    push_entry[2].way_mask = s1_table.way ? 2'b10 : 2'b01;
    push_entry[2].index = s1_table.index;
    push_entry[2].generation = table_data[11:2];
  end

  // Each push lands behind the pushes ahead of it
  always_comb begin
    logic [DEPTH-1:0] position;

    position = tail;
    for (int push = 0; push < 3; push++) begin
      lands[push] = push_valid[push] ? position : '0;
      if (push_valid[push]) begin
        position = {position[DEPTH-2:0], position[DEPTH-1]};
      end
    end
  end

  // Write queue. Entries land at the tail and leave from the head, so the
  // storage loads only on a push.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (lands[0][slot]) begin
        queue[slot] <= push_entry[0];
      end else if (lands[1][slot]) begin
        queue[slot] <= push_entry[1];
      end else if (lands[2][slot]) begin
        queue[slot] <= push_entry[2];
      end
    end
  end

  // An invalidation or a table write supersedes, for its ways, the queued
  // words and count changes of its index, and the table write also the two
  // pushes ahead of it in its cycle
  logic [MAP_WAYS-1:0] table_ways;
  logic [DEPTH-1:0][MAP_WAYS-1:0] overwritten;
  logic [2:0][MAP_WAYS-1:0] pushed_superseded;
  logic [WORDS-1:0] word_overwritten;
  logic [DEPTH-1:0] retired_class;

  assign table_ways = s1_table_high ? push_entry[2].way_mask : '0;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      overwritten[slot] = (queue[slot].index == s2_index ? invalidate : '0)
                          | (queue[slot].index == s1_table.index ? table_ways : '0);
    end
    pushed_superseded[0] = s1_table.index == s2_index ? table_ways : '0;
    pushed_superseded[1] = s1_table.index == s1_update_index ? table_ways : '0;
    pushed_superseded[2] = '0;
    for (int slot = 0; slot < WORDS; slot++) begin
      word_overwritten[slot] = (words[slot].index == s2_index && invalidate[words[slot].way])
                               || (words[slot].index == s1_table.index && table_ways[words[slot].way]);
    end
  end

  // Class sums. A retired change's class is looked up in the cycle after
  // its drain and its newest member's sum drops by it a cycle later (settle),
  // still before a lookup whose read came after the drain reaches stage 2.
  // A count update's sum is the sum of the member it joined plus its own
  // step, formed in the cycle after it entered (join); a settle of that
  // member in the same cycle is taken off it as well.
  logic join_pending;
  logic [DEPTH-1:0] join_slot;
  logic [DEPTH-1:0] join_member;
  logic [3:0] join_step;
  logic [3:0] join_sum;

  always_comb begin
    logic way;

    way = retired_way_mask[1];
    for (int slot = 0; slot < DEPTH; slot++) begin
      retired_class[slot] = retire_pending && queue_valid[slot] && queue[slot].delta && class_newest[slot]
                            && !superseded[slot][way] && queue[slot].way_mask == retired_way_mask
                            && queue[slot].index == retired_index && queue[slot].generation == retired_generation;
    end
  end

  always_comb begin
    logic [3:0] base;

    base = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      base = base | (join_member[slot] ? class_sum[slot] : '0);
    end
    if (settle_pending && |(settle_slot & join_member)) begin
      base = base - settle_step;
    end
    join_sum = base + join_step;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      join_pending <= 1'b0;
      settle_pending <= 1'b0;
    end else begin
      join_pending <= s1_update;
      settle_pending <= |retired_class;
    end
  end

  always_ff @(posedge clk) begin
    join_slot <= lands[1];
    join_member <= update_class;
    join_step <= s1_update_decrement ? 4'hF : 4'd1;
    settle_slot <= retired_class;
    settle_step <= retired_decrement ? 4'hF : 4'd1;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (lands[0][slot]) begin
        superseded[slot] <= pushed_superseded[0];
      end else if (lands[1][slot]) begin
        superseded[slot] <= pushed_superseded[1];
      end else if (lands[2][slot]) begin
        superseded[slot] <= pushed_superseded[2];
      end else begin
        superseded[slot] <= superseded[slot] | overwritten[slot];
      end

      if (join_pending && join_slot[slot]) begin
        class_sum[slot] <= join_sum;
      end else if (settle_pending && settle_slot[slot]) begin
        class_sum[slot] <= class_sum[slot] - settle_step;
      end
      if (lands[1][slot]) begin
        class_newest[slot] <= 1'b1;
      end else if (update_class[slot] && s1_update) begin
        class_newest[slot] <= 1'b0;
      end
    end
    for (int slot = 0; slot < WORDS; slot++) begin
      if (s1_table_high && word_tail[slot]) begin
        word_superseded[slot] <= 1'b0;
      end else if (word_overwritten[slot]) begin
        word_superseded[slot] <= 1'b1;
      end
    end
  end

  assign pushed_count = queued_count + COUNT_BITS'(push_valid[0]) + COUNT_BITS'(push_valid[1])
                        + COUNT_BITS'(push_valid[2]);

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      queue_valid <= '0;
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      queued_count <= '0;
    end else begin
      queue_valid <= (queue_valid & ~(drain_now ? head : '0)) | lands[0] | lands[1] | lands[2];
      if (drain_now) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      case (push_valid)
        3'b000: tail <= tail;
        3'b001, 3'b010, 3'b100: tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
        3'b111: tail <= {tail[DEPTH-4:0], tail[DEPTH-1:DEPTH-3]};
        default: tail <= {tail[DEPTH-3:0], tail[DEPTH-1:DEPTH-2]};
      endcase
      queued_count <= drain_now ? pushed_count - 1'b1 : pushed_count;
    end
  end

  // Word store, in the order of the table writes in the queue
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WORDS; slot++) begin
      if (s1_table_high && word_tail[slot]) begin
        words[slot].bad_parity <= s1_table.invert_parity;
        words[slot].parity <= table_parity;
        words[slot].data <= table_data;
        words[slot].index <= s1_table.index;
        words[slot].way <= s1_table.way;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      word_valid <= '0;
      word_head <= WORDS'(1);
      word_tail <= WORDS'(1);
    end else begin
      word_valid <= (word_valid & ~((write_now && plan.table_data) ? word_head : '0))
                    | (s1_table_high ? word_tail : '0);
      if (write_now && plan.table_data) begin
        word_head <= {word_head[WORDS-2:0], word_head[WORDS-1]};
      end
      if (s1_table_high) begin
        word_tail <= {word_tail[WORDS-2:0], word_tail[WORDS-1]};
      end
    end
  end

`ifndef SYNTHESIS
  // The engine's reservations and the own limit keep the queue and the
  // word store from overflowing
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (((lands[0] | lands[1] | lands[2]) & queue_valid) == '0)
        else $error("mapping write queue overflow");
      assert (!(s1_table_high && |(word_tail & word_valid)))
        else $error("mapping word store overflow");

      assert (!drain_now || |(head & queue_valid)) else $error("mapping write queue drained while empty");
      assert (!(lane0_update && lane1_update)) else $error("two count updates at one mapping bank in one cycle");

      // A granted write lands at the request's index, which must be its
      // queue head's
      if (granted) begin
        assert (request.op == OP0_LOOKUP && plan.write && !plan.table_data)
          else $error("mapping write granted beside a request that is not a lookup, or for a table word");
        assert (|(head & queue_valid) && lookup.index == head_entry.index)
          else $error("granted mapping write at index %0d, queue head at index %0d", lookup.index, head_entry.index);
      end
    end
  end
`endif

endmodule
