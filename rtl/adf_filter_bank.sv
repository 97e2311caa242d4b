// Filter bank: FILTER_WAYS ways of 256 SEC-DED words, one permitted remote
// each. A compare or insert reads every way from the input pins. In the
// next cycle only the syndrome is formed from the SRAM pins, while the
// newest queued write of each way is selected beside it; the third cycle
// corrects, compares and decides. Writes are encoded in a write set and
// then wait in a circular queue, drained in idle cycles after evictions and
// sweep steps, and the idle-cycle operation is planned a cycle ahead. A
// planned drain may also take a granted cycle, writing its way at the
// index of the request that arrives with the grant bit while the others
// read; the written entry stays visible to that request's stage 1.
module adf_filter_bank
  import adf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clearing,
  input  logic clear_write,
  input  logic [INDEX_BITS-1:0] clear_index,
  // verilator lint_off UNUSEDSIGNAL
  // The request's zero field and the mapping bank's grant bits
  input  lane1_request_t request,
  // verilator lint_on UNUSEDSIGNAL
  output logic respond,
  output lane1_response_t response,
  output logic drained,
  output logic stepped,
  output logic notice_valid,
  output notice_t notice,
  input  logic notice_taken,
  output logic corrected_event,
  input  logic corrected_taken,
  output logic uncorrectable_event,
  input  logic uncorrectable_taken
);

  localparam int WAYS = FILTER_WAYS;
  localparam int DEPTH = WRITE_QUEUE_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int TALLY_BITS = $clog2(WAYS + 1);

  // Idle-cycle operation: the eviction register, a sweep step, or the
  // write at the head of the queue. A sweep may still be taken over a
  // drain when a sweep flag arrived in the cycle before (sweep_ready).
  typedef struct packed {
    logic evict;
    logic sweep;
    logic sweep_ready;
    logic drain;
    logic reserved;
    logic [WAYS-1:0] drain_way;
  } plan_t;

  // Syndrome of a single inverted bit of the 64-bit word
  function automatic logic [6:0] flip_syndrome(input logic [5:0] position);
    logic [6:0] syndrome;

    for (int row = 0; row < 7; row++) begin
      if (position < 6'd57) begin
        syndrome[row] = SECDED_ROWS[57 * row + int'(position)];
      end else begin
        syndrome[row] = int'(position) == 57 + row;
      end
    end
    return syndrome;
  endfunction

  // The hop decode and each SRAM's idle-cycle inputs are kept as nets, so
  // that synthesis leaves the hop decode two gates from the pins and each
  // SRAM pin one gate behind it
  (* keep *) logic at_hop;
  logic serve;
  logic [WAYS-1:0][63:0] read_data;

  // Idle-cycle plan, kept for both outcomes of the cycle before, and whether
  // its drain may take a granted cycle
  plan_t [1:0] candidate;
  logic [1:0][WAYS-1:0][INDEX_BITS-1:0] candidate_address;
  logic [1:0] candidate_armed;
  logic took;
  plan_t chosen;
  logic plan_evict;
  logic plan_sweep;
  logic plan_drain;
  logic armed;
  logic granted;
  logic drain;
  logic s1_granted;
  logic [DEPTH-1:0] s1_handover;
  logic [WAYS-1:0] way_enable;
  logic [WAYS-1:0] way_write;
  logic [WAYS-1:0][INDEX_BITS-1:0] way_address;
  logic evict_now;
  logic sweep_start;
  logic drain_now;

  // Write queue
  filter_entry_t [DEPTH-1:0] queue;
  logic [DEPTH-1:0] queue_valid;
  logic [DEPTH-1:0] superseded;
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] insert_lands;
  logic [DEPTH-1:0] own_lands;
  logic [DEPTH-1:0] void_slots;
  logic void_own_push;
  logic [COUNT_BITS-1:0] queued_count;
  logic [COUNT_BITS-1:0] pushed_count;
  logic [63:0] head_word;
  filter_entry_t insert_push;
  filter_entry_t own_push;

  // Eviction register, sweep and notices
  logic eviction_valid;
  logic eviction_pop_pending;
  logic [INDEX_BITS-1:0] eviction_index;
  logic [WAYS-1:0] eviction_mask;
  logic [2:0] sweep_owed;
  logic sweep_pending;
  logic [INDEX_BITS-1:0] sweep_index;
  logic [1:0] epoch;
  logic [3:0] corrected_pending;
  logic [3:0] uncorrectable_pending;
  logic notice_full;
  logic notice_push_valid;
  notice_t notice_push;
  logic [WAYS-1:0] notice_staged;
  notice_t [WAYS-1:0] notice_stage;
  logic [WAYS-1:0] notice_next;

  logic s1_serve;
  logic [INDEX_BITS-1:0] s1_index;
  logic s1_sweep;
  logic s2_serve;
  logic s2_sweep;
  logic s3_sweep;

  // Write set of the last decision, entering the queue in this cycle
  logic s3_insert;
  logic [FILTER_WAY_BITS-1:0] s3_insert_way;
  filter_data_t s3_insert_data;
  logic [13:0] s3_inject;
  logic s3_single_flag;
  logic s3_double_flag;
  logic [WAYS-1:0] s3_own;
  filter_data_t [WAYS-1:0] s3_own_data;
  logic [INDEX_BITS-1:0] s3_index;
  logic [TALLY_BITS-1:0] s3_corrected_count;
  logic [TALLY_BITS-1:0] s3_uncorrectable_count;

  // Stage 0: decode at the input pins
  assign at_hop = request.valid && request.hop == 3'd0 && !clearing;
  assign serve = at_hop && (request.op == OP1_COMPARE || request.op == OP1_INSERT
                            || request.op == OP1_INSERT_LIMITED);

  // The planned operation takes every cycle without a request at hop 0. A
  // drain that a late sweep step takes over is not armed, since the plan
  // for the granted outcome assumed the step.
  always_comb begin
    chosen = took ? candidate[1] : candidate[0];
    plan_evict = chosen.evict;
    plan_sweep = chosen.sweep || (chosen.sweep_ready && sweep_pending);
    plan_drain = chosen.drain && !plan_sweep;
    armed = (took ? candidate_armed[1] : candidate_armed[0]) && plan_drain;
    for (int way = 0; way < WAYS; way++) begin
      way_enable[way] = plan_sweep || (plan_evict && eviction_mask[way]) || (plan_drain && chosen.drain_way[way]);
      way_write[way] = (plan_evict && eviction_mask[way]) || (plan_drain && chosen.drain_way[way]);
      if (plan_evict) begin
        way_address[way] = eviction_index;
      end else if (plan_sweep) begin
        way_address[way] = sweep_index;
      end else begin
        way_address[way] = took ? candidate_address[1][way] : candidate_address[0][way];
      end
    end
  end

  assign evict_now = plan_evict && !at_hop;
  assign sweep_start = plan_sweep && !at_hop;
  assign drain_now = plan_drain && !at_hop;
  assign granted = at_hop && request.filter_write_grant && armed;
  assign drain = drain_now || granted;

  // A drain is reported a cycle late, so that the request pins do not reach
  // the response station
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      drained <= 1'b0;
      stepped <= 1'b0;
    end else begin
      drained <= drain && chosen.reserved;
      stepped <= sweep_start;
    end
  end

  always_comb begin
    head_word = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_word = head_word | (head[slot] ? queue[slot].word : '0);
    end
  end

  // SRAMs. A request at hop 0 takes the address from the pins and reads,
  // whatever its operation, so that no operation decode sits on this path;
  // only a compare or insert uses the words. Otherwise each way takes its
  // planned address, or the clear's. The clear and an eviction write zero.
  // The grant pin reaches the write enable through one AND with the way's
  // armed bit, which depends on registers only.
  logic zero_write;

  assign zero_write = clear_write || plan_evict;

  for (genvar way = 0; way < WAYS; way++) begin : ways
    (* keep *) logic [INDEX_BITS-1:0] idle_address;
    (* keep *) logic idle_enable;
    (* keep *) logic idle_write;
    (* keep *) logic armed_write;

    assign idle_address = clear_write ? clear_index : way_address[way];
    assign idle_enable = clear_write || way_enable[way];
    assign idle_write = clear_write || way_write[way];
    assign armed_write = armed && chosen.drain_way[way];

    adf_sram_256x64 sram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(at_hop || idle_enable),
      .write_enable(at_hop ? request.filter_write_grant && armed_write : idle_write),
      .address(at_hop ? request.index : idle_address),
      .write_data(zero_write ? 64'd0 : head_word),
      .read_data(read_data[way])
    );
  end

  // Idle-cycle plan for the next cycle: the eviction register first, then
  // a sweep step, then the head of the queue. Both outcomes of this cycle
  // are planned and registered, and a register of the outcome chooses
  // between them, so the request pins reach only the SRAMs and a few flops.
  // A sweep flag at the pins is seen through sweep_pending in the next
  // cycle, where it may still take over a planned drain. A drain is armed
  // when the head that its outcome leaves has the index of the operation
  // now in stage 1, which the next request's grant bit compares with its
  // own.
  plan_t [1:0] next_plan;
  logic [1:0][INDEX_BITS-1:0] next_address;
  logic [1:0] next_armed;
  logic sweep_room;

  // A step waits until the last one has left stage 3 and added its counts
  assign sweep_room = !s1_sweep && !s2_sweep && !s3_sweep && !(|notice_staged)
                      && corrected_pending <= 4'(15 - WAYS)
                      && uncorrectable_pending <= 4'(15 - WAYS);

  for (genvar idle = 0; idle < 2; idle++) begin : outcomes
    logic [DEPTH-1:0] next_head;
    filter_entry_t entry;
    logic entry_valid;
    logic evict_waiting;
    logic sweep_allowed;

    assign next_head = (idle == 1 && plan_drain) ? {head[DEPTH-2:0], head[DEPTH-1]} : head;
    assign evict_waiting = eviction_valid && !eviction_pop_pending && !(idle == 1 && plan_evict);
    assign sweep_allowed = !evict_waiting && !(idle == 1 && plan_sweep) && sweep_room;

    always_comb begin
      entry = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        entry = entry | (next_head[slot] ? queue[slot] : '0);
      end
      entry_valid = |(next_head & queue_valid);

      next_plan[idle].evict = evict_waiting;
      next_plan[idle].sweep = sweep_allowed && sweep_pending;
      next_plan[idle].sweep_ready = sweep_allowed;
      next_plan[idle].drain = !evict_waiting && !(sweep_allowed && sweep_pending) && entry_valid;
      next_plan[idle].reserved = entry.reserved;
      for (int way = 0; way < WAYS; way++) begin
        next_plan[idle].drain_way[way] = entry.way == FILTER_WAY_BITS'(way);
      end
      next_address[idle] = entry.index;
      next_armed[idle] = next_plan[idle].drain && s1_serve && entry.index == s1_index;
    end
  end

  // A granted cycle leaves the queue as an idle drain does
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      candidate <= '0;
      candidate_armed <= '0;
      took <= 1'b0;
      s1_granted <= 1'b0;
    end else begin
      candidate <= next_plan;
      candidate_armed <= next_armed;
      took <= !at_hop || granted;
      s1_granted <= granted;
    end
  end

  // The entry that a granted cycle wrote sits just behind the head
  assign s1_handover = s1_granted ? {head[0], head[DEPTH-1:1]} : '0;

  // Each way's drain address register loads only when that way may drain
  always_ff @(posedge clk) begin
    for (int idle = 0; idle < 2; idle++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (next_plan[idle].drain && next_plan[idle].drain_way[way]) begin
          candidate_address[idle][way] <= next_address[idle];
        end
      end
    end
  end

  // Steps owed, taken in the order of their flags. The engine keeps at most
  // seven flags out per shard.
  assign sweep_pending = sweep_owed != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      sweep_owed <= '0;
      sweep_index <= '0;
    end else begin
      sweep_owed <= sweep_owed + 3'(request.sweep) - 3'(sweep_start);
      if (sweep_start) begin
        sweep_index <= sweep_index + 1'b1;
      end
    end
  end

  // Stage 1 registers. The request fields are ignored during the table
  // clear, which also keeps their flops apart from the request station's.
  logic [2:0] s1_op;
  logic [31:0] s1_remote;
  map_id_t s1_map_id;
  logic [GEN_BITS-1:0] s1_generation;
  logic [13:0] s1_inject;
  logic s1_sweep_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_serve <= 1'b0;
      s1_sweep <= 1'b0;
    end else begin
      s1_serve <= serve;
      s1_sweep <= sweep_start;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      s1_op <= OP1_NONE;
      s1_remote <= '0;
      s1_map_id <= '0;
      s1_generation <= '0;
      s1_inject <= '0;
    end else begin
      s1_op <= request.op;
      s1_remote <= request.remote;
      s1_map_id <= request.map_id;
      s1_generation <= request.generation;
      s1_inject <= {request.inject_bit_b, request.inject_b, request.inject_bit_a, request.inject_a};
    end
    s1_index <= at_hop ? request.index : sweep_index;
    s1_sweep_last <= sweep_index == 8'd255;
  end

  // Stage 1: the syndrome of every way, straight from the SRAM pins
  logic [WAYS-1:0][6:0] read_syndrome;

  for (genvar way = 0; way < WAYS; way++) begin : syndromes
    for (genvar row = 0; row < 7; row++) begin : rows
      assign read_syndrome[way][row] = read_data[way][57 + row] ^ (^(read_data[way][56:0] & SECDED_ROWS[57*row +: 57]));
    end
  end

  // Stage 1: the newest queued write of each way, from index compares
  // alone. An entry is superseded when a later write of its way and index
  // enters, so at most one entry matches. The write set entering the queue
  // at the next edge is newer than every entry. An entry leaves at the edge
  // that ends its drain, and the read of a request in this stage took the
  // cycle before, so every write that the read missed is still queued. An
  // entry written in a granted cycle counts for one more cycle, since its
  // request did not read that way. A voided entry reads as zero.
  logic [WAYS-1:0] queued;
  logic [WAYS-1:0][63:0] queued_word;
  logic [WAYS-1:0][6:0] queued_syndrome;
  logic [WAYS-1:0][DEPTH-1:0] queued_slot;

  always_comb begin
    logic [DEPTH-1:0] newest;
    logic insert_target;
    logic own_target;

    for (int way = 0; way < WAYS; way++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        newest[slot] = (queue_valid[slot] || s1_handover[slot]) && !superseded[slot]
                       && queue[slot].way == FILTER_WAY_BITS'(way)
                       && queue[slot].index == s1_index;
      end
      insert_target = s3_insert && s3_insert_way == FILTER_WAY_BITS'(way) && s3_index == s1_index;
      own_target = s3_own[way] && s3_index == s1_index;
      queued[way] = insert_target || own_target || (|newest);
      if (insert_target) begin
        queued_slot[way] = insert_lands;
      end else if (own_target) begin
        queued_slot[way] = own_lands;
      end else begin
        queued_slot[way] = newest;
      end

      if (insert_target) begin
        queued_word[way] = insert_push.word;
        queued_syndrome[way] = insert_push.syndrome;
      end else if (own_target) begin
        queued_word[way] = own_push.word;
        queued_syndrome[way] = own_push.syndrome;
      end else begin
        queued_word[way] = '0;
        queued_syndrome[way] = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
          queued_word[way] = queued_word[way] | (newest[slot] ? queue[slot].word : '0);
          queued_syndrome[way] = queued_syndrome[way] | (newest[slot] ? queue[slot].syndrome : '0);
        end
      end
    end
  end

  // Stage 2 registers: the raw word of each way, the syndromes of the SRAM
  // word and of the queued write, and the comparisons against the write set
  // that the decision in stage 2 is about to load. Only one of the two
  // syndromes of a way is kept, the other cleared, so stage 2 merges them
  // with an OR rather than a selection.
  logic [2:0] s2_op;
  logic [INDEX_BITS-1:0] s2_index;
  logic [31:0] s2_remote;
  map_id_t s2_map_id;
  logic [GEN_BITS-1:0] s2_generation;
  logic [13:0] s2_inject;
  logic s2_sweep_last;
  logic [WAYS-1:0][63:0] s2_word;
  logic [WAYS-1:0][6:0] s2_read_syndrome;
  logic [WAYS-1:0][6:0] s2_queued_syndrome;
  logic [WAYS-1:0] s2_queued;
  logic [WAYS-1:0][DEPTH-1:0] s2_queued_slot;
  logic s2_previous_index_match;
  logic s2_previous_remote_match;
  logic s2_eviction_index_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_serve <= 1'b0;
      s2_sweep <= 1'b0;
    end else begin
      s2_serve <= s1_serve;
      s2_sweep <= s1_sweep;
    end
  end

  always_ff @(posedge clk) begin
    s2_op <= s1_op;
    s2_index <= s1_index;
    s2_remote <= s1_remote;
    s2_map_id <= s1_map_id;
    s2_generation <= s1_generation;
    s2_inject <= s1_inject;
    s2_sweep_last <= s1_sweep_last;
    for (int way = 0; way < WAYS; way++) begin
      s2_word[way] <= queued[way] ? queued_word[way] : read_data[way];
      s2_read_syndrome[way] <= queued[way] ? 7'd0 : read_syndrome[way];
    end
    s2_queued_syndrome <= queued_syndrome;
    s2_queued <= queued;
    s2_previous_index_match <= s2_index == s1_index;
    s2_previous_remote_match <= s2_remote == s1_remote && s2_map_id == s1_map_id && s2_generation == s1_generation;
    s2_eviction_index_match <= (s2_sweep ? s2_index : eviction_index) == s1_index;
    if (s1_sweep) begin
      s2_queued_slot <= queued_slot;
    end
  end

  // Stage 2: correction of every way
  filter_data_t [WAYS-1:0] stored;
  logic [WAYS-1:0] stored_single;
  logic [WAYS-1:0] stored_double;

  for (genvar way = 0; way < WAYS; way++) begin : decoders
    logic [56:0] correction;

    adf_secded_decode decode (
      .syndrome(s2_queued_syndrome[way] | s2_read_syndrome[way]),
      .correction(correction),
      .single_error(stored_single[way]),
      .double_error(stored_double[way])
    );

    assign stored[way] = s2_word[way][56:0] ^ correction;
  end

  // Stage 2: the previous decision's writes, then an eviction still in its
  // register, override the word of their way
  filter_data_t [WAYS-1:0] current;
  logic [WAYS-1:0] current_single;
  logic [WAYS-1:0] current_double;
  logic [WAYS-1:0] pending_write;
  logic [WAYS-1:0] previous_insert;
  logic [WAYS-1:0] previous_own;
  logic [WAYS-1:0] match;
  logic [WAYS-1:0] s3_void;

  assign s3_single_flag = s3_inject[0] ^ s3_inject[7];
  assign s3_double_flag = s3_inject[0] && s3_inject[7] && s3_inject[6:1] != s3_inject[13:8];

  always_comb begin
    logic insert_target;
    logic own_target;
    logic evicted;
    logic stored_match;
    logic own_match;

    for (int way = 0; way < WAYS; way++) begin
      insert_target = s3_insert && s3_insert_way == FILTER_WAY_BITS'(way) && s2_previous_index_match;
      own_target = s3_own[way] && s2_previous_index_match;
      evicted = eviction_valid && eviction_mask[way] && s2_eviction_index_match && !s2_queued[way];
      pending_write[way] = insert_target || own_target || s2_queued[way];
      previous_insert[way] = insert_target;
      previous_own[way] = own_target;

      stored_match = stored[way].valid && !stored_double[way] && stored[way].remote == s2_remote
                     && stored[way].map_id == s2_map_id && stored[way].generation == s2_generation;
      own_match = s3_own_data[way].valid && s3_own_data[way].remote == s2_remote
                  && s3_own_data[way].map_id == s2_map_id && s3_own_data[way].generation == s2_generation;

      if (insert_target) begin
        current[way] = s3_insert_data;
        current_single[way] = s3_single_flag;
        current_double[way] = s3_double_flag;
        match[way] = s2_previous_remote_match && !s3_double_flag;
      end else if (own_target) begin
        current[way] = s3_own_data[way];
        current_single[way] = 1'b0;
        current_double[way] = 1'b0;
        match[way] = own_match;
      end else if (evicted || (s3_void[way] && s2_previous_index_match)) begin
        // A queued write that the step just before voided was read unvoided
        current[way] = '0;
        current_single[way] = 1'b0;
        current_double[way] = 1'b0;
        match[way] = 1'b0;
      end else begin
        current[way] = stored[way];
        current_single[way] = stored_single[way];
        current_double[way] = stored_double[way];
        match[way] = stored_match;
      end
    end
  end

  // Stage 2: compare, insert and refresh
  logic [WAYS-1:0] free;
  logic [WAYS-1:0] lowest_free;
  logic hit;
  logic insert_try;
  logic inserted;
  logic [FILTER_WAY_BITS-1:0] free_way;
  logic [WAYS-1:0] own_want;
  filter_data_t [WAYS-1:0] own_data;
  filter_data_t new_data;

  always_comb begin
    logic found_free;

    found_free = 1'b0;
    free_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      free[way] = !current[way].valid && !current_double[way];
      lowest_free[way] = free[way] && !found_free;
      found_free = found_free || free[way];
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (free[way]) begin
        free_way = FILTER_WAY_BITS'(way);
      end
    end
    hit = |match;

    insert_try = s2_serve && s2_op == OP1_INSERT && !hit && !(|current_double);
    inserted = insert_try && found_free;

    new_data.valid = 1'b1;
    new_data.remote = s2_remote;
    new_data.map_id = s2_map_id;
    new_data.generation = s2_generation;
    new_data.age = epoch;

    for (int way = 0; way < WAYS; way++) begin
      own_want[way] = s2_serve && !(inserted && lowest_free[way])
                      && (current_double[way] || current_single[way]
                          || (match[way] && current[way].age != epoch));
      own_data[way] = current[way];
      if (current_double[way]) begin
        own_data[way] = '0;
      end else if (match[way]) begin
        own_data[way].age = epoch;
      end
    end
  end

  always_comb begin
    response = '0;
    response.valid = 1'b1;
    response.hit = hit;
    response.inserted = inserted;
    response.refused_full = insert_try && !inserted;
    response.refused_limit = s2_op == OP1_INSERT_LIMITED && !hit;
    response.uncorrectable = |current_double;
    response.corrected = |current_single;
    response.write_queued = inserted;
  end

  assign respond = s2_serve;

  // Stage 2: sweep step. A stale word whose way has a write still on its way
  // to the SRAM is evicted too, and that write is voided, since the write
  // would drain after the eviction and bring the word back. A way with a
  // pending write is otherwise left alone.
  logic [WAYS-1:0] sweep_evict;
  logic [WAYS-1:0] sweep_notice;
  logic [WAYS-1:0] sweep_void;
  logic [WAYS-1:0] sweep_writeback;
  logic [TALLY_BITS-1:0] sweep_corrected_count;
  logic [TALLY_BITS-1:0] sweep_uncorrectable_count;

  always_comb begin
    logic stale;
    logic examine;

    sweep_corrected_count = '0;
    sweep_uncorrectable_count = '0;
    for (int way = 0; way < WAYS; way++) begin
      stale = 2'(epoch - current[way].age) >= 2'd2;
      examine = s2_sweep && !pending_write[way];
      sweep_void[way] = s2_sweep && pending_write[way] && !previous_insert[way] && !current_double[way]
                        && current[way].valid && stale;
      sweep_notice[way] = (examine && !current_double[way] && current[way].valid && stale) || sweep_void[way];
      sweep_evict[way] = sweep_notice[way] || (examine && current_double[way]);
      sweep_writeback[way] = examine && current_single[way] && !sweep_evict[way];
      sweep_corrected_count = sweep_corrected_count + TALLY_BITS'(examine && current_single[way]);
      sweep_uncorrectable_count = sweep_uncorrectable_count + TALLY_BITS'(examine && current_double[way]);
    end
  end

  // One shard-own write per decision, the lowest way that wants one. It
  // enters while fewer than SHARD_OWN_LIMIT entries are queued, counting the
  // write set ahead of it; the others are dropped and done again by the next
  // access or the next sweep round.
  logic [WAYS-1:0] own_pick;

  always_comb begin
    logic [WAYS-1:0] wanted;
    logic room;
    logic found;

    wanted = own_want | sweep_writeback;
    room = pushed_count < COUNT_BITS'(SHARD_OWN_LIMIT);
    found = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      own_pick[way] = wanted[way] && !found && room;
      found = found || wanted[way];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      s3_insert <= 1'b0;
      s3_own <= '0;
      s3_void <= '0;
      s3_sweep <= 1'b0;
      s3_corrected_count <= '0;
      s3_uncorrectable_count <= '0;
    end else begin
      s3_insert <= inserted;
      s3_own <= own_pick;
      s3_void <= sweep_void;
      s3_sweep <= s2_sweep;
      s3_corrected_count <= sweep_corrected_count;
      s3_uncorrectable_count <= sweep_uncorrectable_count;
    end
  end

  always_ff @(posedge clk) begin
    s3_index <= s2_index;
    s3_insert_way <= free_way;
    s3_insert_data <= new_data;
    s3_inject <= s2_inject;
    for (int way = 0; way < WAYS; way++) begin
      s3_own_data[way] <= s2_serve ? own_data[way] : current[way];
    end
  end

  // Eviction register and epoch
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      eviction_valid <= 1'b0;
      eviction_pop_pending <= 1'b0;
      epoch <= 2'd0;
    end else begin
      eviction_pop_pending <= evict_now;
      if (s2_sweep) begin
        eviction_valid <= |sweep_evict;
      end else if (eviction_pop_pending) begin
        eviction_valid <= 1'b0;
      end
      if (s2_sweep && s2_sweep_last) begin
        epoch <= epoch + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_sweep) begin
      eviction_index <= s2_index;
      eviction_mask <= sweep_evict;
    end
  end

  // Notices of one step wait here and enter the notice queue one a cycle
  always_comb begin
    logic found;

    found = 1'b0;
    notice_next = '0;
    for (int way = 0; way < WAYS; way++) begin
      notice_next[way] = notice_staged[way] && !found;
      found = found || notice_staged[way];
    end
    notice_push_valid = found && !notice_full;
    notice_push = '0;
    for (int way = 0; way < WAYS; way++) begin
      notice_push = notice_push | (notice_next[way] ? notice_stage[way] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      notice_staged <= '0;
    end else if (s2_sweep) begin
      notice_staged <= sweep_notice;
    end else if (notice_push_valid) begin
      notice_staged <= notice_staged & ~notice_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_sweep) begin
      for (int way = 0; way < WAYS; way++) begin
        notice_stage[way].map_id <= current[way].map_id;
        notice_stage[way].generation <= current[way].generation;
      end
    end
  end

  // Stage 3: the write set is encoded, with any armed bits inverted, and
  // enters the queue, the insert ahead of the own write
  logic [6:0] insert_check;
  logic [6:0] own_check;
  logic [63:0] insert_flip;
  filter_data_t own_push_data;
  logic [FILTER_WAY_BITS-1:0] own_push_way;

  always_comb begin
    own_push_data = '0;
    own_push_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (s3_own[way]) begin
        own_push_way = FILTER_WAY_BITS'(way);
      end
      own_push_data = own_push_data | (s3_own[way] ? s3_own_data[way] : '0);
    end
  end

  adf_secded_encode insert_encode (
    .data(s3_insert_data),
    .check(insert_check)
  );

  adf_secded_encode own_encode (
    .data(own_push_data),
    .check(own_check)
  );

  always_comb begin
    insert_flip = '0;
    if (s3_inject[0]) begin
      insert_flip[s3_inject[6:1]] = 1'b1;
    end
    if (s3_inject[7]) begin
      insert_flip[s3_inject[13:8]] = !insert_flip[s3_inject[13:8]];
    end

    insert_push.reserved = 1'b1;
    insert_push.way = s3_insert_way;
    insert_push.index = s3_index;
    insert_push.word = {insert_check, s3_insert_data} ^ insert_flip;
    insert_push.syndrome = (s3_inject[0] ? flip_syndrome(s3_inject[6:1]) : 7'd0)
                           ^ (s3_inject[7] ? flip_syndrome(s3_inject[13:8]) : 7'd0);

    own_push.reserved = 1'b0;
    own_push.way = own_push_way;
    own_push.index = s3_index;
    own_push.word = {own_check, own_push_data};
    own_push.syndrome = '0;
  end

  // Write queue. Entries land at the tail and leave from the head, so the
  // storage loads only on a push, or when a step voids an entry.
  // A voided entry's word and check bits are cleared where they are stored,
  // rather than masked where they are read, so that the void stays off the
  // paths into the SRAMs' write data and the stage 1 reads.

  assign insert_lands = s3_insert ? tail : '0;
  assign own_lands = (|s3_own) ? (s3_insert ? {tail[DEPTH-2:0], tail[DEPTH-1]} : tail) : '0;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (insert_lands[slot]) begin
        queue[slot] <= insert_push;
      end else if (own_lands[slot]) begin
        queue[slot] <= own_push;
        if (void_own_push) begin
          queue[slot].word <= '0;
          queue[slot].syndrome <= '0;
        end
      end else if (void_slots[slot]) begin
        queue[slot].word <= '0;
        queue[slot].syndrome <= '0;
      end
    end
  end

  // A write supersedes the queued writes of its way and index
  logic [DEPTH-1:0] overwritten;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      overwritten[slot] = queue[slot].index == s3_index
                          && ((s3_insert && queue[slot].way == s3_insert_way)
                              || (|s3_own && queue[slot].way == own_push_way));
    end
  end

  assign pushed_count = queued_count + COUNT_BITS'(s3_insert) + COUNT_BITS'(|s3_own);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (insert_lands[slot] || own_lands[slot]) begin
        superseded[slot] <= 1'b0;
      end else if (overwritten[slot]) begin
        superseded[slot] <= 1'b1;
      end
    end
  end

  // A step voids the queued write of each way that it evicts with a write
  // pending: the newest queued entry, or the shard's own write entering now
  always_comb begin
    void_slots = '0;
    void_own_push = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      if (sweep_void[way] && previous_own[way]) begin
        void_own_push = 1'b1;
      end else if (sweep_void[way]) begin
        void_slots = void_slots | s2_queued_slot[way];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      queue_valid <= '0;
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      queued_count <= '0;
    end else begin
      queue_valid <= (queue_valid & ~(drain ? head : '0)) | insert_lands | own_lands;
      if (drain) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (s3_insert && |s3_own) begin
        tail <= {tail[DEPTH-3:0], tail[DEPTH-1:DEPTH-2]};
      end else if (s3_insert || |s3_own) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      queued_count <= drain ? pushed_count - 1'b1 : pushed_count;
    end
  end

  // Index of the queue entry at a one-hot position
  function automatic logic [INDEX_BITS-1:0] index_at(input logic [DEPTH-1:0] position);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      index = index | (position[slot] ? queue[slot].index : '0);
    end
    return index;
  endfunction

`ifndef SYNTHESIS
  // The engine's reservations and the own limit keep the queue from
  // overflowing
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (((insert_lands | own_lands) & queue_valid) == '0)
        else $error("filter write queue overflow");

      assert (!drain || |(head & queue_valid)) else $error("filter write queue drained while empty");

      // A granted write lands at the request's index, which must be its
      // queue head's
      if (granted) begin
        assert (serve) else $error("filter write granted beside a request that is not a filter operation");
        assert (|(head & queue_valid) && request.index == index_at(head))
          else $error("granted filter write at index %0d, queue head at index %0d", request.index, index_at(head));
      end
    end
  end
`endif

  // Only the head of the notice queue is read
  adf_shift_queue #(
    .WIDTH($bits(notice_t)),
    .DEPTH(NOTICE_DEPTH)
  ) notice_queue (
    .clk(clk),
    .rst_n(rst_n),
    .flush(clearing),
    .pop(notice_taken),
    .push(notice_push_valid),
    .push_entry(notice_push),
    .full(notice_full),
    .head(notice),
    .head_valid(notice_valid)
  );

  // Sweep error counts waiting for lane 1 response slots
  assign corrected_event = corrected_pending != 4'd0;
  assign uncorrectable_event = uncorrectable_pending != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      corrected_pending <= 4'd0;
      uncorrectable_pending <= 4'd0;
    end else begin
      corrected_pending <= corrected_pending + 4'(s3_corrected_count) - 4'(corrected_taken);
      uncorrectable_pending <= uncorrectable_pending + 4'(s3_uncorrectable_count) - 4'(uncorrectable_taken);
    end
  end

endmodule
