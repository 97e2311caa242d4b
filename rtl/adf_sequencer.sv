// Sequencer of both lanes. Lane 0 slot A falls in the first cycle of each
// frame and slot B in the second; a descriptor owns its slots, and free ones
// carry table beats and echo probes. Every lane 0 slot's count-update field
// carries the +1 of a new remote at its fixed slot, or else an eviction's
// -1, and every lane 1 slot another -1 for another mapping bank. Lane 1
// carries the join's filter operations and the sweep flag. The
// sequencer mirrors each shard's write queues from its own reservations and
// the drained bitmaps, and sets the mapping banks' grant bits beside a
// lookup that repeats the lookup of two or of four cycles before. It holds
// intake for a frame when the sweep falls behind its owed steps, when a
// bank with a reserved write queued has been busy for 16 frames, and when a
// table write or probe has waited 64 frames. A filter operation that the join answers itself
// leaves an empty slot, which every bank and both holds count as idle, and
// so does a lookup that repeats an issued lookup of its slot one to
// REPEAT_FRAMES frames earlier; the sequencer answers it at the tail from
// that lookup's response.
module adf_sequencer
  import adf_pkg::*;
  import adf_engine_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  // Frame, one copy for each group of engine loads, reset and holds
  output logic [FRAME_COPIES-1:0] frame_copies,
  output logic block,
  output logic core_ready,
  output logic tables_cleared,
  output logic hold_intake,

  // Lane 0 sources
  input  logic slot_a_owned,
  input  lane0_request_t lookup_a,
  input  logic slot_b_owned,
  input  lane0_request_t lookup_b,
  input  logic [10:0] seed_hash,
  input  logic increment_owned,
  input  logic increment_next,
  input  count_update_t increment,

  // Lane 1 source and write queue reservations
  input  lane1_request_t filter_request,
  input  logic reserve_filter,
  input  logic [2:0] reserve_filter_shard,
  input  logic reserve_map,
  input  logic [2:0] reserve_map_shard,
  input  logic release_filter,
  input  logic [2:0] release_filter_shard,
  input  logic written_filter,
  input  logic release_map,
  input  logic [2:0] release_map_shard,
  output logic [7:0] filter_free,
  output logic [7:0] map_free,

  // Network
  output lane0_request_t lane0_issue,
  output lane1_request_t lane1_issue,
  output lane1_response_t lane1_idle,
  // verilator lint_off UNUSEDSIGNAL
  // The outcome reads the filter results; the sequencer reads flags, bitmaps, notices and the
  // lookup results that it keeps for repeats
  input  lane0_response_t lane0_tail,
  input  lane1_response_t lane1_tail,
  // verilator lint_on UNUSEDSIGNAL
  output lane0_response_t lane0_response,

  // Settings and commands
  input  logic [31:0] sweep_interval,
  input  logic table_request,
  // verilator lint_off UNUSEDSIGNAL
  // Bits 126:120 are zero and the parity bit is computed by the shard
  input  logic [127:0] table_word,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0] table_shard,
  input  logic table_way,
  input  logic [7:0] table_index,
  input  logic table_invert_parity,
  output logic table_done,
  input  logic echo_request,
  input  logic [2:0] echo_shard,
  output logic echo_done,
  output logic [7:0] echo_cycles,

  // Eviction notices at the tail, one per notice field, and events
  output logic [1:0] notice_arrival,
  output logic [1:0] event_evicted,
  output logic [1:0] event_map_error,
  output logic [1:0] event_corrected,
  output logic [1:0] event_uncorrectable
);

  // Each notice field has its queue. Notices are held off at shard 0
  // before a queue can overflow: up to eight more are already in the
  // response stations, and one at the tail.
  localparam int NOTICE_QUEUE = 12;
  localparam int NOTICE_BLOCK_LEVEL = 3;
  localparam int STEP_IDLE_SLOTS = 2;
  // Flags sent to a shard and not yet reported taken; its count of steps
  // owed holds that many
  localparam int FLAGS_OUT_LIMIT = 7;

  // A bank busy in every slot for 16 frames with a reserved write queued
  // holds intake
  localparam int STARVE_CYCLES = 32;
  localparam int STARVE_BITS = $clog2(STARVE_CYCLES + 1);

  // A step still waiting this long, or this many steps owed beyond the
  // held frames in flight, holds intake
  localparam int STEP_LATE_CYCLES = 24;
  localparam int OWED_HOLD = 3;

  // Frames from the intake register to the issue of lane 1 slot B
  localparam int FILTER_FRAMES = 7;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_LOW,
    TABLE_HIGH,
    TABLE_RELEASE
  } table_state_t;

  typedef enum logic [1:0] {
    ECHO_IDLE,
    ECHO_WAIT,
    ECHO_FLIGHT,
    ECHO_RELEASE
  } echo_state_t;

  logic [8:0] clear_count;
  logic clear_done;

  logic [7:0][RESERVE_BITS-1:0] map_reserved;
  logic [7:0][RESERVE_BITS-1:0] filter_reserved;
  logic [7:0] join_map_pending;
  logic [7:0] join_filter_pending;
  logic [7:0] evict_pending;
  logic [7:0] table_pending;
  logic [7:0] map_release_pending;
  logic [7:0] filter_release_pending;
  logic [7:0] filter_written_pending;
  logic [7:0] map_drained;
  logic [7:0] filter_drained;
  logic [7:0][2:0] map_pending;
  logic [1:0][7:0] notice_waiting;
  logic [7:0] evict_room_by_shard;
  logic [7:0] table_room_by_shard;
  logic [7:0] table_waiting;
  logic [1:0][3:0] notices_ahead;
  logic table_older;

  logic [7:0][RESERVE_BITS-1:0] map_queued;
  logic [7:0][RESERVE_BITS-1:0] filter_queued;
  logic [2:0] map_run_shard;
  logic [2:0] filter_run_shard;
  logic [STARVE_BITS-1:0] map_run_cycles;
  logic [STARVE_BITS-1:0] filter_run_cycles;
  logic bank_starved;
  logic drain_grant;
  logic [2:0] drain_frame;

  logic [1:0][3:0] notice_count;
  notice_t [1:0] notice;
  logic [1:0] notice_valid;
  logic [1:0] evict_field_valid;
  notice_t [1:0] arriving;
  logic [1:0] notice_block;

  table_state_t table_state;
  echo_state_t echo_state;
  logic [7:0] echo_count;
  logic [5:0] wait_frames;
  logic slot_request;
  logic slot_grant;

  logic [31:0] sweep_timer;
  logic [7:0][1:0] step_wait;
  logic [7:0] stepped;
  logic [7:0][2:0] flags_out;
  logic flags_room;
  logic sweep_expired;
  logic steps_done;
  logic sweep_go;
  logic sweep_enabled;
  logic sweep_hold;

  logic [FILTER_FRAMES-1:0] held_line;
  logic hold_taken;
  logic [31:0] owed_timer;
  logic owed_expired;
  logic owed_tick;
  logic [3:0] steps_owed;
  logic [4:0] step_age;
  logic [3:0] holds_in_flight;
  logic sweep_short;

  logic next_slot_owned;
  logic free_slot;
  logic [1:0] evict_room;
  logic [1:0] evict_go;
  logic heads_shared;
  logic [1:0] head_new;
  logic second_older;
  logic [1:0] evict_slot_valid;
  notice_t [1:0] evict_slot;
  logic increment_collides;
  logic frame_last;
  logic table_room;
  logic table_waiting_any;
  logic table_low_go;
  logic table_high_go;
  logic echo_go;
  table_high_payload_t table_high;
  lane0_request_t lane0_next;
  lane1_request_t lane1_next;

  // Lane 0 repeats: the lookup history, the decision at issue and the
  // answer at the tail
  localparam int HISTORY = 2 * REPEAT_FRAMES - 1;
  localparam int DISTANCE_BITS = $clog2(REPEAT_FRAMES);
  localparam int TAIL_CYCLES = 10;

  lane0_request_t owned_lookup;
  count_update_t next_count_update;
  evict_update_t next_evict_update;
  // verilator lint_off UNUSEDSIGNAL
  // The index follows from the key, kind and seed
  lookup_payload_t owned_payload;
  // verilator lint_on UNUSEDSIGNAL
  lookup_payload_t issue_payload;
  logic [10:0] issue_seed;
  logic [HISTORY:1] history_lookup;
  logic [HISTORY:1][55:0] history_key;
  logic [HISTORY:1] history_kind;
  logic [HISTORY:1][10:0] history_seed;
  logic [HISTORY:1][2:0] history_hop;
  logic [HISTORY:1][INDEX_BITS-1:0] history_index;
  logic [HISTORY:1] history_touched;
  logic table_beat_next;
  logic [HISTORY:0] count_here;
  logic [HISTORY:0] evict_here;
  logic [REPEAT_FRAMES-1:0] source_match;
  logic [REPEAT_FRAMES-1:0] source_open;
  logic [REPEAT_FRAMES-1:0] source_kept;
  logic [REPEAT_FRAMES-1:0] source_taken;
  logic [DISTANCE_BITS-1:0] source_distance;
  logic lookup_repeat;
  logic map_grant;
  logic map_grant_far;
  logic [TAIL_CYCLES-1:0] repeat_line;
  logic [TAIL_CYCLES-1:0][DISTANCE_BITS-1:0] distance_line;
  // verilator lint_off UNUSEDSIGNAL
  // Only the operation fields are kept
  lane0_response_t [HISTORY-1:0] tail_history;
  lane0_response_t answer_source;
  // verilator lint_on UNUSEDSIGNAL
  lane0_response_t answer;

  // Frames. The copies toggle alike; kept apart, each one's tree can stand
  // near its group of loads, and copy 0 is the sequencer's own.
  for (genvar i = 0; i < FRAME_COPIES; i++) begin : g_frame
    (* keep *) logic copy;
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= !copy;
      end
    end
    assign frame_copies[i] = copy;
  end

  assign frame_last = frame_copies[FRAME_SEQUENCER];

  // From rst_n until the core reset has taken effect, results may still
  // reach the outputs; they are blocked there and readiness stays low.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      block <= 1'b1;
    end else if (!rst_n) begin
      block <= 1'b0;
    end
  end

  // Table clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
      clear_done <= 1'b0;
      tables_cleared <= 1'b0;
    end else begin
      tables_cleared <= 1'b0;
      if (!clear_done) begin
        clear_count <= clear_count + 9'd1;
        if (clear_count == 9'(CLEAR_CYCLES - 1)) begin
          clear_done <= 1'b1;
          tables_cleared <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= clear_done && !block;
    end
  end

  // Write queue room. A mapping bank's reserved entries are its counter,
  // which takes each cycle's -1 and table write a cycle late, those -1s and
  // table writes, and the join's +1, which the join reports in the cycle
  // after its decision. Room is checked against the counter alone, with the
  // limit lowered by the others and by the writes that take precedence.
  always_comb begin
    for (int shard = 0; shard < 8; shard++) begin
      join_map_pending[shard] = reserve_map && reserve_map_shard == 3'(shard);
      join_filter_pending[shard] = reserve_filter && reserve_filter_shard == 3'(shard);
      map_pending[shard] = {evict_pending[shard], table_pending[shard], join_map_pending[shard]};
      for (int field = 0; field < 2; field++) begin
        notice_waiting[field][shard] = notice_valid[field] && notice[field].map_id.shard == 3'(shard);
      end
      table_waiting[shard] = table_state == TABLE_LOW && table_shard == 3'(shard);
    end
  end

  // Of a waiting -1 and a waiting table write to one bank, the older takes
  // the next free entry. A +1 takes none that either waits for, since a
  // stream of new remotes would otherwise keep both from the bank.
  assign table_older = notices_ahead == '0;

  // The join decides in the first cycle of a frame, when no +1 of its own
  // is pending
  for (genvar shard = 0; shard < 8; shard++) begin : room
    assign evict_room_by_shard[shard] = reserve_room(map_reserved[shard], {1'b0, map_pending[shard],
                                                     table_older && table_waiting[shard]});
    assign table_room_by_shard[shard] = reserve_room(map_reserved[shard], {map_pending[shard],
                                                     !table_older && notice_waiting[0][shard],
                                                     !table_older && notice_waiting[1][shard]});
    assign map_free[shard] = reserve_room(map_reserved[shard], {evict_pending[shard], table_pending[shard],
                                                                notice_waiting[0][shard], notice_waiting[1][shard],
                                                                table_waiting[shard]});
    assign filter_free[shard] = filter_reserved[shard] < RESERVE_BITS'(RESERVE_LIMIT);
  end

  // A -1 is taken from its queue a cycle ahead of the slot whose count
  // field carries it: the first queue's to the lane 0 field, the second's
  // to the lane 1 field. The +1 of a result owns the lane 0 field of slot
  // A, and whether it will, and for which bank, is known a cycle before.
  // The lane 1 field takes no -1 for the bank of the lane 0 field.
  assign evict_room[0] = evict_room_by_shard[notice[0].map_id.shard];
  assign evict_room[1] = evict_room_by_shard[notice[1].map_id.shard];
  assign table_room = table_room_by_shard[table_shard];
  assign increment_collides = !frame_last && increment_next && increment.hop == notice[1].map_id.shard;
  assign heads_shared = notice_valid[0] && notice_valid[1] && notice[0].map_id.shard == notice[1].map_id.shard;
  // Heads of one bank share its room, so the younger waits whenever the
  // older may go, without the older's room check in its path. The first
  // queue's head may go only in a slot where the second's may, so the rule
  // never costs a free entry.
  assign evict_go[0] = core_ready && notice_valid[0] && (frame_last || !increment_next) && evict_room[0]
                       && !(second_older && heads_shared);
  assign evict_go[1] = core_ready && notice_valid[1] && evict_room[1] && !increment_collides
                       && !(!second_older && heads_shared && (frame_last || !increment_next));

  // Of the two heads, the one that became head first is the older; the
  // first queue's when both became heads in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n || head_new[1]) begin
      second_older <= 1'b0;
    end else if (head_new[0]) begin
      second_older <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_slot_valid <= '0;
    end else begin
      evict_slot_valid <= evict_go;
    end
  end

  always_ff @(posedge clk) begin
    for (int field = 0; field < 2; field++) begin
      if (evict_go[field]) begin
        evict_slot[field] <= notice[field];
      end
    end
  end

  // Notices ahead of a waiting table write: those queued when it arrived,
  // or one more when a -1 left in that cycle
  always_ff @(posedge clk) begin
    for (int field = 0; field < 2; field++) begin
      if (!rst_n) begin
        notices_ahead[field] <= '0;
      end else if (table_state == TABLE_IDLE) begin
        notices_ahead[field] <= notice_count[field];
      end else if (evict_go[field] && notices_ahead[field] != '0) begin
        notices_ahead[field] <= notices_ahead[field] - 4'd1;
      end
    end
  end

  // Free slots for table beats and echo probes. The slots of a frame held
  // for a starved bank stay empty. A table write reserves its entry with
  // the first beat.
  assign next_slot_owned = frame_last ? slot_a_owned : slot_b_owned;
  assign free_slot = core_ready && !next_slot_owned && !drain_frame[1] && !drain_frame[2];
  assign table_low_go = free_slot && table_state == TABLE_LOW && table_room;
  assign table_high_go = free_slot && table_state == TABLE_HIGH;
  assign echo_go = free_slot && echo_state == ECHO_WAIT;

  always_comb begin
    table_high.word_high = table_word[119:65];
    table_high.invert_parity = table_invert_parity;
    table_high.way = table_way;
    table_high.index = table_index;
  end

  // Lane 0 for the next slot. The register block passes one access at a
  // time, so a table write and a probe never wait together, and a free slot
  // takes the fields of the one that waits; only its valid flag depends on
  // the room check. A lookup that repeats leaves its slot empty.
  assign owned_lookup = frame_last ? lookup_a : lookup_b;
  assign owned_payload = lookup_payload_t'(owned_lookup.payload);

  always_comb begin
    next_count_update = '0;
    if (increment_owned) begin
      next_count_update = increment;
    end else if (evict_slot_valid[0]) begin
      next_count_update.valid = 1'b1;
      next_count_update.decrement = 1'b1;
      next_count_update.hop = evict_slot[0].map_id.shard;
      next_count_update.way = evict_slot[0].map_id.way;
      next_count_update.index = evict_slot[0].map_id.index;
      next_count_update.generation = evict_slot[0].generation;
    end
  end

  always_comb begin
    next_evict_update.valid = evict_slot_valid[1];
    next_evict_update.hop = evict_slot[1].map_id.shard;
    next_evict_update.way = evict_slot[1].map_id.way;
    next_evict_update.index = evict_slot[1].map_id.index;
    next_evict_update.generation = evict_slot[1].generation;
  end

  always_comb begin
    lane0_next = '0;
    lane0_next.op = OP0_NONE;
    if (next_slot_owned) begin
      lane0_next = owned_lookup;
      lane0_next.valid = owned_lookup.valid && !lookup_repeat;
    end else if (table_state == TABLE_LOW) begin
      lane0_next.valid = table_low_go;
      lane0_next.op = OP0_TABLE_LOW;
      lane0_next.hop = table_shard;
      lane0_next.payload = table_word[64:0];
    end else if (table_state == TABLE_HIGH) begin
      lane0_next.valid = table_high_go;
      lane0_next.op = OP0_TABLE_HIGH;
      lane0_next.hop = table_shard;
      lane0_next.payload = table_high;
    end else begin
      lane0_next.valid = echo_go;
      lane0_next.op = OP0_ECHO;
      lane0_next.hop = echo_shard;
    end
    lane0_next.count_update = next_count_update;
  end

  // Lookup history. Entry d holds the lane 0 request issued d cycles
  // before this one, so entry 2k-1 is the slot k frames before the next
  // slot. An entry is touched once a count update of either lane at its hop
  // and index, or any table beat, is issued after it. Keys, kinds and seeds are compared
  // rather than hashes, which keeps the compares beside the CRC.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_lookup <= '0;
    end else begin
      history_lookup <= {history_lookup[HISTORY-1:1], lane0_issue.valid && lane0_issue.op == OP0_LOOKUP};
    end
  end

  always_ff @(posedge clk) begin
    issue_seed <= seed_hash;
    history_key <= {history_key[HISTORY-1:1], issue_payload.key};
    history_kind <= {history_kind[HISTORY-1:1], issue_payload.kind};
    history_seed <= {history_seed[HISTORY-1:1], issue_seed};
    history_hop <= {history_hop[HISTORY-1:1], lane0_issue.hop};
    history_index <= {history_index[HISTORY-1:1], issue_payload.index};
  end

  assign issue_payload = lookup_payload_t'(lane0_issue.payload);
  assign table_beat_next = table_low_go || table_high_go;

  always_comb begin
    count_here[0] = next_count_update.hop == lane0_issue.hop && next_count_update.index == issue_payload.index;
    evict_here[0] = next_evict_update.valid && next_evict_update.hop == lane0_issue.hop
                    && next_evict_update.index == issue_payload.index;
    for (int entry = 1; entry <= HISTORY; entry++) begin
      count_here[entry] = next_count_update.hop == history_hop[entry]
                          && next_count_update.index == history_index[entry];
      evict_here[entry] = next_evict_update.valid && next_evict_update.hop == history_hop[entry]
                          && next_evict_update.index == history_index[entry];
    end
  end

  always_ff @(posedge clk) begin
    history_touched[1] <= table_beat_next || (next_count_update.valid && count_here[0]) || evict_here[0];
    for (int entry = 2; entry <= HISTORY; entry++) begin
      history_touched[entry] <= history_touched[entry - 1] || table_beat_next
                                || (next_count_update.valid && count_here[entry - 1]) || evict_here[entry - 1];
    end
  end

  // Repeat decision. The nearest issued lookup of the same key, kind and
  // seed decides: its word has the next lookup's hop and index, and so has
  // every farther one, whose window holds its own, so any untouched source
  // decides alike. The count-update valid flag of the next slot comes late
  // from the insert result and only selects between two prepared results.
  always_comb begin
    for (int frames = 1; frames <= REPEAT_FRAMES; frames++) begin
      source_match[frames - 1] = history_lookup[2 * frames - 1]
                                 && history_key[2 * frames - 1] == owned_payload.key
                                 && history_kind[2 * frames - 1] == owned_payload.kind
                                 && history_seed[2 * frames - 1] == seed_hash;
      source_open[frames - 1] = source_match[frames - 1] && !history_touched[2 * frames - 1]
                                && !evict_here[2 * frames - 1];
      source_kept[frames - 1] = source_open[frames - 1] && !count_here[2 * frames - 1];
    end
  end

  assign lookup_repeat = next_count_update.valid ? |source_kept : |source_open;
  assign source_taken = next_count_update.valid ? source_kept : source_open;

  always_comb begin
    source_distance = '0;
    for (int frames = REPEAT_FRAMES; frames >= 1; frames--) begin
      if (source_taken[frames - 1]) begin
        source_distance = DISTANCE_BITS'(frames - 1);
      end
    end
  end

  // Grant bits of the mapping banks: the next lane 0 request and the one
  // issued two cycles before (map_grant), or four cycles before
  // (map_grant_far), are issued lookups of one key and kind under one seed,
  // so they have one hop and index
  assign map_grant = lane0_next.valid && lane0_next.op == OP0_LOOKUP && source_match[0];
  assign map_grant_far = lane0_next.valid && lane0_next.op == OP0_LOOKUP && source_match[1];

  // Repeat answers. A repeat's marker follows it to the tail, which it
  // reaches TAIL_CYCLES after issue. In the cycle before, the answer is
  // formed from the raw tail of its source, 2k cycles before its own, and
  // it is ORed into the raw tail, whose operation fields an empty slot
  // brings as 0. Drained bitmaps and parity events stay the raw tail's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_line <= '0;
    end else begin
      repeat_line <= {repeat_line[TAIL_CYCLES-2:0], next_slot_owned && owned_lookup.valid && lookup_repeat};
    end
  end

  always_ff @(posedge clk) begin
    distance_line <= {distance_line[TAIL_CYCLES-2:0], source_distance};
  end

  always_ff @(posedge clk) begin
    tail_history[0] <= '0;
    tail_history[0].valid <= lane0_tail.valid;
    tail_history[0].hit <= lane0_tail.hit;
    tail_history[0].way <= lane0_tail.way;
    tail_history[0].error <= lane0_tail.error;
    tail_history[0].word <= lane0_tail.word;
    tail_history[HISTORY-1:1] <= tail_history[HISTORY-2:0];
  end

  assign answer_source = tail_history[{distance_line[TAIL_CYCLES-1], 1'b0}];

  always_ff @(posedge clk) begin
    answer <= '0;
    if (rst_n && repeat_line[TAIL_CYCLES-1]) begin
      answer.valid <= 1'b1;
      answer.hit <= answer_source.hit;
      answer.way <= answer_source.way;
      answer.error <= answer_source.error;
      answer.word <= answer_source.word;
    end
  end

  assign lane0_response = lane0_tail | answer;

  // Lane 1 for the next slot
  always_comb begin
    lane1_next = filter_request;
    lane1_next.sweep = sweep_go;
    lane1_next.evict_update = next_evict_update;
    lane1_next.map_write_grant = map_grant;
    lane1_next.map_write_grant_far = map_grant_far;
  end

  // Issue registers; only the valid flags reset
  always_ff @(posedge clk) begin
    lane0_issue <= lane0_next;
    lane1_issue <= lane1_next;
    if (!rst_n) begin
      lane0_issue.valid <= 1'b0;
      lane0_issue.count_update.valid <= 1'b0;
      lane1_issue.valid <= 1'b0;
      lane1_issue.evict_update.valid <= 1'b0;
      lane1_issue.sweep <= 1'b0;
    end
  end

  // Write queue mirror: reserved at the decision, released by the drained
  // bitmap (bit j is shard 7-j) or by a result that queued no write. Inputs
  // that arrive late in their cycle are registered first; a release that
  // counts one cycle late only makes the mirror more careful, and a
  // reservation waits in a pending register that the level counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_pending <= '0;
      table_pending <= '0;
      map_release_pending <= '0;
      filter_release_pending <= '0;
      filter_written_pending <= '0;
      map_drained <= '0;
      filter_drained <= '0;
    end else begin
      for (int shard = 0; shard < 8; shard++) begin
        evict_pending[shard] <= (evict_go[0] && notice[0].map_id.shard == 3'(shard))
                                || (evict_go[1] && notice[1].map_id.shard == 3'(shard));
        table_pending[shard] <= table_low_go && table_shard == 3'(shard);
        map_release_pending[shard] <= release_map && release_map_shard == 3'(shard);
        filter_release_pending[shard] <= release_filter && release_filter_shard == 3'(shard);
        filter_written_pending[shard] <= written_filter && release_filter_shard == 3'(shard);
      end
      map_drained <= by_shard(lane0_tail.drained);
      filter_drained <= by_shard(lane1_tail.drained);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_reserved <= '0;
      filter_reserved <= '0;
    end else begin
      for (int shard = 0; shard < 8; shard++) begin
        map_reserved[shard] <= map_reserved[shard]
                               + RESERVE_BITS'(join_map_pending[shard])
                               + RESERVE_BITS'(evict_pending[shard])
                               + RESERVE_BITS'(table_pending[shard])
                               - RESERVE_BITS'(map_drained[shard])
                               - RESERVE_BITS'(map_release_pending[shard]);
        filter_reserved[shard] <= filter_reserved[shard]
                                  + RESERVE_BITS'(join_filter_pending[shard])
                                  - RESERVE_BITS'(filter_drained[shard])
                                  - RESERVE_BITS'(filter_release_pending[shard]);
      end
    end
  end

  // Reserved writes known to be queued or on their way to a bank: count
  // updates and table writes from their issue, inserts from a response that
  // shows the write, each until the drained bitmap reports it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_queued <= '0;
      filter_queued <= '0;
    end else begin
      for (int shard = 0; shard < 8; shard++) begin
        map_queued[shard] <= map_queued[shard]
                             + RESERVE_BITS'(lane0_issue.count_update.valid
                                             && lane0_issue.count_update.hop == 3'(shard))
                             + RESERVE_BITS'(lane1_issue.evict_update.valid
                                             && lane1_issue.evict_update.hop == 3'(shard))
                             + RESERVE_BITS'(lane0_issue.valid && lane0_issue.op == OP0_TABLE_HIGH
                                             && lane0_issue.hop == 3'(shard))
                             - RESERVE_BITS'(map_drained[shard]);
        filter_queued[shard] <= filter_queued[shard] + RESERVE_BITS'(filter_written_pending[shard])
                                - RESERVE_BITS'(filter_drained[shard]);
      end
    end
  end

  // Busy slots in a row of a bank with a queued reserved write, counted at
  // the issue register, since a bank sees its slots in issue order. A lane
  // carries one request a cycle, so only one bank per lane can be in such a
  // run. A request for another bank starts the next run, and an empty slot,
  // such as a repeat, ends it.
  always_ff @(posedge clk) begin
    if (!rst_n || drain_grant) begin
      map_run_cycles <= '0;
      filter_run_cycles <= '0;
    end else begin
      if (!lane0_issue.valid || map_queued[lane0_issue.hop] == '0) begin
        map_run_cycles <= '0;
      end else if (lane0_issue.hop != map_run_shard) begin
        map_run_cycles <= STARVE_BITS'(1);
      end else if (!map_run_cycles[STARVE_BITS-1]) begin
        map_run_cycles <= map_run_cycles + 1'b1;
      end
      if (!lane1_issue.valid || filter_queued[lane1_issue.hop] == '0) begin
        filter_run_cycles <= '0;
      end else if (lane1_issue.hop != filter_run_shard) begin
        filter_run_cycles <= STARVE_BITS'(1);
      end else if (!filter_run_cycles[STARVE_BITS-1]) begin
        filter_run_cycles <= filter_run_cycles + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    map_run_shard <= lane0_issue.hop;
    filter_run_shard <= lane1_issue.hop;
  end

  assign bank_starved = map_run_cycles[STARVE_BITS-1] || filter_run_cycles[STARVE_BITS-1];

  // Eviction notices waiting for a count-update field, a queue for each
  // notice field of the tail
  assign evict_field_valid = {lane1_tail.second_evict_valid, lane1_tail.evict_valid};
  assign arriving[0].map_id = lane1_tail.evict_map_id;
  assign arriving[0].generation = lane1_tail.evict_generation;
  assign arriving[1].map_id = lane1_tail.second_evict_map_id;
  assign arriving[1].generation = lane1_tail.second_evict_generation;

  for (genvar field = 0; field < 2; field++) begin : notice_fields
    notice_t [NOTICE_QUEUE-1:0] notice_entry;
    logic [3:0] notice_head;
    logic [3:0] notice_tail;
    logic [7:0] dummy_line;
    logic [3:0] count;
    notice_t head_notice;
    logic block;

    assign notice_arrival[field] = evict_field_valid[field] && !dummy_line[7];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= evict_go[field] ? count + {3'b0, notice_arrival[field]} - 4'd1
                                 : count + {3'b0, notice_arrival[field]};
      end
    end

    // A ring of entries, each loaded only by its own arrival
    for (genvar entry = 0; entry < NOTICE_QUEUE; entry++) begin : notices
      logic entry_clock;
      notice_t entry_notice;

      adf_clock_gate entry_gate (
        .clk(clk),
        .enable(notice_arrival[field] && notice_tail == 4'(entry)),
        .scan_en(scan_en),
        .clk_gated(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_notice <= arriving[field];
      end

      assign notice_entry[entry] = entry_notice;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        notice_head <= '0;
        notice_tail <= '0;
      end else begin
        if (evict_go[field]) begin
          notice_head <= notice_head == 4'(NOTICE_QUEUE - 1) ? 4'd0 : notice_head + 4'd1;
        end
        if (notice_arrival[field]) begin
          notice_tail <= notice_tail == 4'(NOTICE_QUEUE - 1) ? 4'd0 : notice_tail + 4'd1;
        end
      end
    end

    // The head entry is kept in a register of its own, so that the room
    // checks start from a register
    always_ff @(posedge clk) begin
      if (evict_go[field] && notice_count[field] != 4'd1) begin
        head_notice <= notice_entry[notice_head == 4'(NOTICE_QUEUE - 1) ? 4'd0 : notice_head + 4'd1];
      end else if (notice_arrival[field] && (notice_count[field] == '0 || evict_go[field])) begin
        head_notice <= arriving[field];
      end
    end

    assign head_new[field] = evict_go[field] ? notice_count[field] != 4'd1 || notice_arrival[field]
                                             : notice_arrival[field] && notice_count[field] == '0;
    assign notice_count[field] = count;
    assign notice[field] = head_notice;
    assign notice_block[field] = block;
    assign notice_valid[field] = count != '0;

    // A marked field reaches the tail eight cycles after it leaves here
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        block <= 1'b0;
        dummy_line <= '0;
      end else begin
        block <= notice_count[field] >= 4'(NOTICE_BLOCK_LEVEL);
        dummy_line <= {dummy_line[6:0], notice_block[field]};
      end
    end
  end

  always_comb begin
    lane1_idle = '0;
    lane1_idle.evict_valid = notice_block[0];
    lane1_idle.second_evict_valid = notice_block[1];
  end

  // Table writes: TABLE_LOW, then TABLE_HIGH once its mapping bank has room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_state <= TABLE_IDLE;
      table_done <= 1'b0;
    end else begin
      table_done <= 1'b0;
      case (table_state)
        TABLE_IDLE: begin
          if (table_request && core_ready) begin
            table_state <= TABLE_LOW;
          end
        end
        TABLE_LOW: begin
          if (table_low_go) begin
            table_state <= TABLE_HIGH;
          end
        end
        TABLE_HIGH: begin
          if (table_high_go) begin
            table_state <= TABLE_RELEASE;
            table_done <= 1'b1;
          end
        end
        default: begin
          if (!table_request) begin
            table_state <= TABLE_IDLE;
          end
        end
      endcase
    end
  end

  // Echo probes, timed from issue to return; a probe that never returns
  // ends after 255 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      echo_state <= ECHO_IDLE;
      echo_done <= 1'b0;
      echo_cycles <= '0;
      echo_count <= '0;
    end else begin
      echo_done <= 1'b0;
      case (echo_state)
        ECHO_IDLE: begin
          if (echo_request && core_ready) begin
            echo_state <= ECHO_WAIT;
          end
        end
        ECHO_WAIT: begin
          if (echo_go) begin
            echo_state <= ECHO_FLIGHT;
            echo_count <= '0;
          end
        end
        ECHO_FLIGHT: begin
          echo_count <= echo_count + 8'd1;
          if ((lane0_tail.valid && lane0_tail.echo) || echo_count == 8'hFF) begin
            echo_state <= ECHO_RELEASE;
            echo_done <= 1'b1;
            echo_cycles <= echo_count;
          end
        end
        default: begin
          if (!echo_request) begin
            echo_state <= ECHO_IDLE;
          end
        end
      endcase
    end
  end

  // A table beat or probe that has waited 64 frames, for a slot or for a
  // write queue entry, asks for a held frame, whose two lane 0 slots then
  // carry both table beats
  assign table_waiting_any = table_state == TABLE_LOW || table_state == TABLE_HIGH || echo_state == ECHO_WAIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_frames <= '0;
      slot_request <= 1'b0;
    end else begin
      if (table_low_go || table_high_go || echo_go || !table_waiting_any || slot_grant) begin
        wait_frames <= '0;
        slot_request <= 1'b0;
      end else if (frame_last) begin
        if (wait_frames == 6'd63) begin
          slot_request <= 1'b1;
        end else begin
          wait_frames <= wait_frames + 6'd1;
        end
      end
    end
  end

  // Sweep flags, SWEEP_INTERVAL cycles apart once every shard has had two
  // idle filter slots since the last flag: one may go to writing back the
  // previous step's evictions, the other takes the step. A shard owes every
  // flag until it reports the step in the stepped bitmap (bit j is shard
  // 7-j), and no flag leaves while a shard has FLAGS_OUT_LIMIT out.
  assign steps_done = step_wait == '0;
  assign sweep_go = core_ready && sweep_expired && steps_done && flags_room;

  always_comb begin
    flags_room = 1'b1;
    for (int shard = 0; shard < 8; shard++) begin
      if (flags_out[shard] == 3'(FLAGS_OUT_LIMIT)) begin
        flags_room = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepped <= '0;
      flags_out <= '0;
    end else begin
      stepped <= by_shard(lane1_tail.stepped);
      for (int shard = 0; shard < 8; shard++) begin
        flags_out[shard] <= flags_out[shard] + 3'(sweep_go) - 3'(stepped[shard]);
      end
    end
  end

  // The timer reads 2 in the flag's cycle, one ahead, since the compare is
  // registered, so that a flag leaves every SWEEP_INTERVAL cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_timer <= '0;
      sweep_expired <= 1'b0;
      step_wait <= '0;
    end else begin
      if (sweep_go) begin
        sweep_timer <= 32'd2;
      end else if (sweep_timer != '1) begin
        sweep_timer <= sweep_timer + 32'd1;
      end
      sweep_expired <= !sweep_go && sweep_interval != '0 && sweep_timer >= sweep_interval;
      for (int shard = 0; shard < 8; shard++) begin
        if (sweep_go) begin
          step_wait[shard] <= 2'(STEP_IDLE_SLOTS);
        end else if (!lane1_issue.sweep && step_wait[shard] != 2'd0
                     && !(lane1_issue.valid && lane1_issue.hop == 3'(shard))) begin
          step_wait[shard] <= step_wait[shard] - 2'd1;
        end
      end
    end
  end

  // Steps owed, one every SWEEP_INTERVAL + 2 cycles apart from the flags.
  // Every flag pays one, since every shard takes every flag, and the count
  // never goes below zero, so steps taken early are no credit for later.
  // The count only plans holds, and none accrue while a shard is
  // FLAGS_OUT_LIMIT steps behind, such as behind its eviction notices,
  // where a held frame cannot help.
  always_ff @(posedge clk) begin
    sweep_enabled <= sweep_interval != '0;
  end

  assign owed_tick = core_ready && owed_expired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_timer <= '0;
      owed_expired <= 1'b0;
    end else begin
      if (owed_tick) begin
        owed_timer <= '0;
      end else if (owed_timer != '1) begin
        owed_timer <= owed_timer + 32'd1;
      end
      owed_expired <= !owed_tick && sweep_interval != '0 && owed_timer >= sweep_interval;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !sweep_enabled) begin
      steps_owed <= '0;
    end else begin
      case ({owed_tick && flags_room, sweep_go})
        2'b10: begin
          if (steps_owed != '1) begin
            steps_owed <= steps_owed + 1'b1;
          end
        end
        2'b01: begin
          if (steps_owed != '0) begin
            steps_owed <= steps_owed - 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Cycles since the flag of a step that is still waiting
  always_ff @(posedge clk) begin
    if (!rst_n || sweep_go) begin
      step_age <= '0;
    end else if (!steps_done && step_age != 5'(STEP_LATE_CYCLES)) begin
      step_age <= step_age + 5'd1;
    end
  end

  // Sweep holds. A held frame leaves both lane 1 slots empty in every shard
  // when it reaches the issue register, FILTER_FRAMES frames after intake,
  // which gives a waiting step its idle slots. While a flagged step waits,
  // a frame is held when OWED_HOLD steps are owed beyond the held frames in
  // flight, or when the step has waited STEP_LATE_CYCLES with none in
  // flight. Either needs a filter bank kept busy in almost every slot, and
  // each hold pays for one step. Without a waiting step no hold can help,
  // as after SWEEP_INTERVAL is raised with steps owed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_line <= '0;
      hold_taken <= 1'b0;
    end else if (frame_last) begin
      held_line <= {held_line[FILTER_FRAMES-2:0], hold_taken};
      hold_taken <= hold_intake;
    end
  end

  always_comb begin
    holds_in_flight = 4'(hold_taken);
    for (int frame = 0; frame < FILTER_FRAMES; frame++) begin
      holds_in_flight = holds_in_flight + 4'(held_line[frame]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_short <= 1'b0;
    end else begin
      sweep_short <= sweep_enabled && !steps_done
                     && (5'(steps_owed) >= 5'(OWED_HOLD) + 5'(holds_in_flight)
                         || (step_age == 5'(STEP_LATE_CYCLES) && holds_in_flight == '0));
    end
  end

  assign sweep_hold = core_ready && sweep_short;

  // Holds take effect in the last cycle of a frame. A frame held for a
  // starved bank leaves its slots empty, so a waiting table write takes the
  // next frame instead.
  assign hold_intake = sweep_hold || slot_request || bank_starved;
  assign drain_grant = frame_last && bank_starved;
  assign slot_grant = frame_last && slot_request && !bank_starved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_frame <= '0;
    end else begin
      drain_frame <= {drain_frame[1:0], drain_grant};
    end
  end

  // Events seen at the tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_evicted <= '0;
      event_map_error <= '0;
      event_corrected <= '0;
      event_uncorrectable <= '0;
    end else begin
      event_evicted <= {notice_arrival[0] && notice_arrival[1], notice_arrival[0] ^ notice_arrival[1]};
      event_map_error <= {1'b0, lane0_tail.valid && lane0_tail.error} + {1'b0, lane0_tail.parity_dropped};
      event_corrected <= {1'b0, lane1_tail.valid && lane1_tail.corrected} + {1'b0, lane1_tail.sweep_corrected};
      event_uncorrectable <= {1'b0, lane1_tail.valid && lane1_tail.uncorrectable}
                             + {1'b0, lane1_tail.sweep_uncorrectable};
    end
  end

  // Room for one more reservation in a bank: its reserved entries and
  // those pending, one for each bit set, stay below RESERVE_LIMIT. Each
  // possible number pending is checked against the counter alone.
  function automatic logic reserve_room(input logic [RESERVE_BITS-1:0] reserved, input logic [4:0] pending);
    logic [5:0] at_least;
    logic below;
    for (int others = 0; others <= 5; others++) begin
      at_least[others] = $countones(pending) >= others;
    end
    below = 1'b1;
    for (int others = 0; others <= 5; others++) begin
      if (at_least[others] && !(int'(reserved) + others < RESERVE_LIMIT)) begin
        below = 1'b0;
      end
    end
    return below;
  endfunction

`ifndef SYNTHESIS
  // The two count-update fields of a cycle go to two mapping banks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lane0_issue.count_update.valid && lane1_issue.evict_update.valid
                && lane0_issue.count_update.hop == lane1_issue.evict_update.hop))
        else $error("two count updates for mapping bank %0d in one cycle", lane0_issue.count_update.hop);
    end
  end
`endif

  // Drained bitmap at the tail, bit j for shard 7-j, in shard order
  function automatic logic [7:0] by_shard(input logic [7:0] drained);
    logic [7:0] bits;
    for (int shard = 0; shard < 8; shard++) begin
      bits[shard] = drained[7 - shard];
    end
    return bits;
  endfunction

endmodule
