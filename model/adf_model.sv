// Transaction-level reference model of the filtering and hairpin engine
`timescale 1ns / 1ps
package adf_model;

  // Result codes
  localparam int CODE_FORWARD = 1;
  localparam int CODE_DROP = 2;
  localparam int CODE_NO_FORWARD = 3;
  localparam int CODE_NO_REVERSE = 4;
  localparam int CODE_LIMIT = 5;
  localparam int CODE_DEFERRED = 6;
  localparam int CODE_FULL = 7;
  localparam int CODE_OVERFLOW = 8;
  localparam int CODE_MAP_ERROR = 9;
  localparam int CODE_FILTER_ERROR = 10;

  // Register offsets
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_POOL_BASE = 12'h010;
  localparam bit [11:0] REG_POOL_SIZE = 12'h014;
  localparam bit [11:0] REG_HASH_SEED = 12'h018;
  localparam bit [11:0] REG_SWEEP_INTERVAL = 12'h01C;
  localparam bit [11:0] REG_TABLE_DATA0 = 12'h020;
  localparam bit [11:0] REG_TABLE_WRITE = 12'h030;
  localparam bit [11:0] REG_ECHO = 12'h034;
  localparam bit [11:0] REG_INJECT = 12'h038;
  localparam bit [11:0] REG_COUNTERS = 12'h080;

  localparam bit [31:0] ID_VALUE = 32'hADF00001;
  localparam int NUMBER_OF_COUNTERS = 12;
  localparam int LATENCY = 26;
  localparam int REMOTE_LIMIT = 15;
  localparam int ECHO_ROUND_TRIP = 10;

  // Under traffic that keeps a filter bank busy, the engine holds a frame for each step owed,
  // and steps are owed this many cycles beyond the interval
  localparam int SWEEP_OWED_EXTRA = 2;
  localparam int EPOCH_STEPS = 256;

  // Counter indices, in register order
  localparam int CNT_DESCRIPTORS = 0;
  localparam int CNT_FORWARDED = 1;
  localparam int CNT_DROPPED = 2;
  localparam int CNT_PUNTED = 3;
  localparam int CNT_INSERTED = 4;
  localparam int CNT_LIMITED = 5;
  localparam int CNT_DEFERRED = 6;
  localparam int CNT_FULL = 7;
  localparam int CNT_EVICTED = 8;
  localparam int CNT_MAP_ERRORS = 9;
  localparam int CNT_CORRECTED = 10;
  localparam int CNT_UNCORRECTABLE = 11;

  localparam int KIND_OUTBOUND = 0;
  localparam int KIND_INBOUND = 1;
  localparam int KIND_HAIRPIN = 2;

  typedef struct {
    bit [31:0] src;
    bit [31:0] dst;
    bit [15:0] sport;
    bit [15:0] dport;
    bit [7:0] proto;
    bit [15:0] csum;
    bit side;
    bit [2:0] tag;
    bit [3:0] top;
  } descriptor_t;

  typedef struct {
    int shard;
    int way;
    int index;
  } location_t;

  typedef struct {
    bit punt;
    int code;
    int kind;
    bit [127:0] data;
    bit [127:0] forward_data;
    string note;
    int insert_shard;
    int compare_shard;
    int forward_shard;
    int reverse_shard;
    bit inserted;
    bit insert_repeat;
    bit compare_repeat;
    bit forward_repeat;
    bit reverse_repeat;
  } outcome_t;

  // One mapping as software keeps it
  typedef struct {
    bit [31:0] inside_address;
    bit [15:0] inside_port;
    bit [7:0] protocol;
    bit [15:0] external_offset;
    bit [15:0] external_port;
    bit [9:0] generation;
    location_t forward;
    location_t reverse;
  } mapping_t;

  typedef struct {
    bit valid;
    bit [31:0] remote;
    bit [11:0] mapping_id;
    bit [9:0] generation;
    int error;
    longint touched;
  } filter_entry_t;

  typedef struct {
    longint accepted;
    location_t forward;
    bit [9:0] generation;
    bit [31:0] remote;
    bit allowed;
    bit known_held;
    bit held_unsure;
    bit unmarked_allowed;
    bit inserted;
  } insert_event_t;

  // Held list: remotes that a mapping is known to hold
  localparam int HELD_ENTRIES = 16;

  typedef struct {
    bit valid;
    bit [31:0] remote;
    bit [11:0] mapping_id;
    bit [9:0] generation;
    longint written;
  } held_entry_t;

  // Reservation of one unit of a mapping's room for a remote whose insert was refused for
  // pending inserts alone, or for the unit of expired reservations alone, and found absent. It
  // is written at the end of cycle a+24 of that descriptor, unless an equal one stands, in a
  // free entry, or else in place of the newest expired one, or else of the newest, and valid
  // from the next cycle until the end of the cycle in which it ends: the same cycle of a later
  // result that finds the remote held or inserts it, of a new reservation that replaces it, or,
  // once expired, of a result of its class that reserves or would reserve for another remote.
  // It is expired in every cycle from 2 * RESERVE_FRAMES cycles after it was written.
  localparam int RESERVATIONS = 4;
  localparam int RESERVE_FRAMES = 1024;

  typedef struct {
    bit [11:0] mapping_id;
    bit [9:0] generation;
    bit [31:0] remote;
    longint written;
    longint ends;
    bit create;
  } reservation_t;

  // An insert decision that the held list could have turned, at its precompute cycle
  typedef struct {
    bit [11:0] mapping_id;
    longint decided;
  } held_decision_t;

  // A change of the held list waiting for the first insert decision that sees it. An addition
  // is seen by a descriptor accepted 16 cycles or more after its own, and the entry that it
  // replaces is hidden already from one accepted 14 cycles after it. An uncorrectable word
  // clears the list for descriptors accepted 14 cycles after a slot A result and 16 after a
  // slot B one; the latter keeps an entry written in the same cycle.
  typedef struct {
    longint visible;
    bit clear_all;
    bit keep_written;
    bit fresh;
    held_entry_t entry;
  } held_change_t;

  typedef struct {
    bit error;
    bit hit;
    location_t where;
    bit [127:0] word;
  } lookup_t;

  // Frames back that a repeat may reach
  localparam int REPEAT_FRAMES = 5;

  // A filter operation issued in a lane 1 slot, kept while a later one may repeat it
  typedef struct {
    longint accepted;
    bit served;
    bit insert;
    bit injected;
    bit [31:0] remote;
    bit [11:0] mapping_id;
    bit [9:0] generation;
    location_t where;
    int result;
    bit found;
  } slot_operation_t;

  // A lookup issued in a lane 0 slot, kept while a later one may repeat it
  typedef struct {
    longint issued;
    bit served;
    bit kind;
    bit [55:0] key;
    location_t where;
    lookup_t result;
  } slot_lookup_t;

  // A count update issued on lane 0, at its hop and index
  typedef struct {
    longint issued;
    location_t where;
  } count_issue_t;

  localparam int FILTER_HIT = 0;
  localparam int FILTER_MISS = 1;
  localparam int FILTER_INSERTED = 2;
  localparam int FILTER_REFUSED_LIMIT = 3;
  localparam int FILTER_REFUSED_FULL = 4;
  localparam int FILTER_UNCORRECTABLE = 5;

  localparam int DECIDE_ALLOW = 0;
  localparam int DECIDE_LIMIT = 1;
  localparam int DECIDE_DEFERRED = 2;

  function automatic descriptor_t unpack_descriptor(bit [127:0] raw);
    descriptor_t d;
    d.src = raw[31:0];
    d.dst = raw[63:32];
    d.sport = raw[79:64];
    d.dport = raw[95:80];
    d.proto = raw[103:96];
    d.csum = raw[119:104];
    d.side = raw[120];
    d.tag = raw[123:121];
    d.top = raw[127:124];
    return d;
  endfunction

  function automatic bit [127:0] pack_descriptor(descriptor_t d);
    return {d.top, d.tag, d.side, d.csum, d.proto, d.dport, d.sport, d.dst, d.src};
  endfunction

  // CRC-32, polynomial 04C11DB7, most significant bit first, no final inversion
  function automatic bit [31:0] crc32(bit [31:0] seed, bit [63:0] data);
    bit [31:0] value;
    bit feedback;
    value = seed;
    for (int i = 63; i >= 0; i--) begin
      feedback = value[31] ^ data[i];
      value = value << 1;
      if (feedback) value = value ^ 32'h04C11DB7;
    end
    return value;
  endfunction

  function automatic bit [55:0] forward_key(bit [31:0] address, bit [15:0] port, bit [7:0] protocol);
    return {address, port, protocol};
  endfunction

  function automatic bit [55:0] reverse_key(bit [15:0] offset, bit [15:0] port, bit [7:0] protocol);
    return {16'b0, offset, port, protocol};
  endfunction

  function automatic bit same_location(location_t a, location_t b);
    return a.shard == b.shard && a.way == b.way && a.index == b.index;
  endfunction

  function automatic bit [11:0] mapping_id_of(location_t where);
    bit [2:0] shard;
    bit way;
    bit [7:0] index;
    shard = where.shard[2:0];
    way = where.way[0];
    index = where.index[7:0];
    return {shard, way, index};
  endfunction

  function automatic location_t location_of_id(bit [11:0] id);
    location_t where;
    where.shard = int'(id[11:9]);
    where.way = int'(id[8]);
    where.index = int'(id[7:0]);
    return where;
  endfunction

  function automatic bit [127:0] forward_word(bit valid, bit [9:0] generation, bit [7:0] protocol,
                                               bit [15:0] inside_port, bit [31:0] inside_address,
                                               bit [15:0] external_port, bit [15:0] external_offset,
                                               bit [3:0] count);
    bit [127:0] word;
    word = '0;
    word[0] = valid;
    word[1] = 1'b0;
    word[11:2] = generation;
    word[21:14] = protocol;
    word[37:22] = inside_port;
    word[69:38] = inside_address;
    word[85:70] = external_port;
    word[101:86] = external_offset;
    word[105:102] = count;
    return word;
  endfunction

  function automatic bit [127:0] reverse_word(bit valid, bit [9:0] generation, bit [7:0] protocol,
                                               bit [15:0] external_port, bit [15:0] external_offset,
                                               bit [15:0] inside_port, bit [31:0] inside_address,
                                               bit [11:0] mapping_id, bit overflow);
    bit [127:0] word;
    word = '0;
    word[0] = valid;
    word[1] = 1'b1;
    word[11:2] = generation;
    word[21:14] = protocol;
    word[37:22] = external_port;
    word[53:38] = external_offset;
    word[69:54] = inside_port;
    word[101:70] = inside_address;
    word[113:102] = mapping_id;
    word[114] = overflow;
    return word;
  endfunction

  function automatic bit [55:0] key_of_word(bit [127:0] word);
    if (word[1]) return {16'b0, word[53:14]};
    return word[69:14];
  endfunction

  // One's complement sum with end-around carry
  function automatic bit [15:0] add_ones(bit [15:0] a, bit [15:0] b);
    bit [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'b0, sum[16]};
  endfunction

  // RFC 1624 equation 3 over the halves that change
  function automatic bit [15:0] adjust_checksum(bit [7:0] protocol, bit [15:0] checksum,
                                                bit [15:0] old_halves[6], bit [15:0] new_halves[6]);
    bit [15:0] sum;
    if (protocol == 8'd17 && checksum == 16'h0000) return 16'h0000;
    sum = ~checksum;
    for (int i = 0; i < 6; i++) begin
      if (old_halves[i] != new_halves[i]) begin
        sum = add_ones(sum, ~old_halves[i]);
        sum = add_ones(sum, new_halves[i]);
      end
    end
    return ~sum;
  endfunction

  function automatic bit [127:0] rewrite(descriptor_t d, bit [31:0] new_src, bit [15:0] new_sport,
                                         bit [31:0] new_dst, bit [15:0] new_dport);
    bit [15:0] old_halves[6];
    bit [15:0] new_halves[6];
    descriptor_t out;
    old_halves = '{d.src[31:16], d.src[15:0], d.sport, d.dst[31:16], d.dst[15:0], d.dport};
    new_halves = '{new_src[31:16], new_src[15:0], new_sport, new_dst[31:16], new_dst[15:0], new_dport};
    out = d;
    out.src = new_src;
    out.sport = new_sport;
    out.dst = new_dst;
    out.dport = new_dport;
    out.csum = adjust_checksum(d.proto, d.csum, old_halves, new_halves);
    out.top = 4'(CODE_FORWARD);
    return pack_descriptor(out);
  endfunction

  function automatic string code_name(int code);
    case (code)
      CODE_FORWARD: return "FORWARD";
      CODE_DROP: return "DROP";
      CODE_NO_FORWARD: return "NO_FORWARD";
      CODE_NO_REVERSE: return "NO_REVERSE";
      CODE_LIMIT: return "LIMIT";
      CODE_DEFERRED: return "DEFERRED";
      CODE_FULL: return "FULL";
      CODE_OVERFLOW: return "OVERFLOW";
      CODE_MAP_ERROR: return "MAP_ERROR";
      CODE_FILTER_ERROR: return "FILTER_ERROR";
      default: return $sformatf("code%0d", code);
    endcase
  endfunction

  // Pool and hash helpers as plain functions, which the simulator inlines
  function automatic bit address_in_pool(bit [31:0] address, bit [31:0] base, bit [16:0] size);
    bit [31:0] difference;
    difference = address - base;
    return {1'b0, difference} < {16'b0, size};
  endfunction

  function automatic bit [15:0] offset_in_pool(bit [31:0] address, bit [31:0] base);
    bit [31:0] difference;
    difference = address - base;
    return difference[15:0];
  endfunction

  function automatic location_t place_of_hash(bit [31:0] hash);
    location_t where;
    where.shard = int'(hash[2:0]);
    where.index = int'(hash[10:3]);
    where.way = -1;
    return where;
  endfunction

  function automatic location_t mapping_location(bit [31:0] seed, bit kind, bit [55:0] key);
    return place_of_hash(crc32(seed, {7'b0, kind, key}));
  endfunction

  function automatic location_t filter_location(bit [31:0] seed, bit [11:0] mapping_id, bit [31:0] remote);
    return place_of_hash(crc32(seed, {20'b0, mapping_id, remote}));
  endfunction

  // Time of one sweep step: the interval, or on average under traffic that keeps a shard's
  // filter bank busy (more flows in turn than REPEAT_FRAMES), the owed pace
  function automatic longint sweep_step_cycles(bit [31:0] interval, bit busy_bank);
    if (!busy_bank) return longint'(interval);
    return longint'(interval) + SWEEP_OWED_EXTRA;
  endfunction

  // Lane 0 slots of a descriptor's frame: slot A belongs to every descriptor, whatever its
  // kind, and slot B to one with a reverse lookup. Table beats and probes take the others.
  function automatic bit lane0_slot_owned(int kind, bit slot_b);
    return !slot_b || kind != KIND_OUTBOUND;
  endfunction

  // Answer of a repeat: a hit or an insert becomes a hit, and an INSERT_LIMITED that repeats a
  // refused INSERT is refused for the limit
  function automatic int repeated_result(int result, bit limited);
    if (result == FILTER_INSERTED) return FILTER_HIT;
    if (limited && result == FILTER_REFUSED_FULL) return FILTER_REFUSED_LIMIT;
    return result;
  endfunction

  function automatic int refused_code(int result, int decision);
    if (result == FILTER_REFUSED_FULL) return CODE_FULL;
    if (decision == DECIDE_LIMIT) return CODE_LIMIT;
    return CODE_DEFERRED;
  endfunction

  // The outcome table: the first row that matches decides
  function automatic int outcome_code(int kind, bit destination_in_pool, lookup_t forward, lookup_t reverse,
                                      int insert_result, int decision, int compare_result);
    bit insert_refused;
    insert_refused = insert_result == FILTER_REFUSED_LIMIT || insert_result == FILTER_REFUSED_FULL;
    case (kind)
      KIND_OUTBOUND: begin
        if (forward.error) return CODE_MAP_ERROR;
        if (!forward.hit) return CODE_NO_FORWARD;
        if (insert_result == FILTER_UNCORRECTABLE) return CODE_FILTER_ERROR;
        if (insert_refused) return refused_code(insert_result, decision);
        return CODE_FORWARD;
      end
      KIND_INBOUND: begin
        if (!destination_in_pool) return CODE_NO_REVERSE;
        if (reverse.error) return CODE_MAP_ERROR;
        if (!reverse.hit) return CODE_NO_REVERSE;
        if (compare_result == FILTER_UNCORRECTABLE) return CODE_FILTER_ERROR;
        if (compare_result == FILTER_HIT) return CODE_FORWARD;
        if (reverse.word[114]) return CODE_OVERFLOW;
        return CODE_DROP;
      end
      default: begin
        if (forward.error || reverse.error) return CODE_MAP_ERROR;
        if (!forward.hit) return CODE_NO_FORWARD;
        if (!reverse.hit) return CODE_NO_REVERSE;
        if (insert_result == FILTER_UNCORRECTABLE || compare_result == FILTER_UNCORRECTABLE) return CODE_FILTER_ERROR;
        if (compare_result != FILTER_HIT && reverse.word[114]) return CODE_OVERFLOW;
        if (compare_result != FILTER_HIT) return CODE_DROP;
        if (insert_refused) return refused_code(insert_result, decision);
        return CODE_FORWARD;
      end
    endcase
  endfunction

  function automatic string counter_name(int index);
    case (index)
      CNT_DESCRIPTORS: return "DESCRIPTORS";
      CNT_FORWARDED: return "FORWARDED";
      CNT_DROPPED: return "DROPPED";
      CNT_PUNTED: return "PUNTED";
      CNT_INSERTED: return "INSERTED";
      CNT_LIMITED: return "LIMITED";
      CNT_DEFERRED: return "DEFERRED";
      CNT_FULL: return "FULL";
      CNT_EVICTED: return "EVICTED";
      CNT_MAP_ERRORS: return "MAP_ERRORS";
      CNT_CORRECTED: return "CORRECTED";
      default: return "UNCORRECTABLE";
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_OUTBOUND: return "outbound";
      KIND_INBOUND: return "inbound";
      default: return "hairpin";
    endcase
  endfunction

  class engine_model;

    // Settings
    bit [31:0] pool_base;
    bit [16:0] pool_size;
    bit [31:0] hash_seed;
    bit [31:0] sweep_interval;
    bit [31:0] table_data[4];
    bit [31:0] inject;
    bit [31:0] echo_value;
    bit tables_cleared;

    // Tables
    bit [127:0] mapping_word[8][2][256];
    bit parity_bad[8][2][256];
    bit reserved[8][2][256];
    filter_entry_t filter[8][256][4];
    filter_entry_t filter_before_reset[8][256][4];

    bit [31:0] counter[NUMBER_OF_COUNTERS];
    insert_event_t events[$];

    // Held list as the engine keeps it, the changes still on their way to it, every entry
    // offered to it since the core reset, and the decisions that it could have turned. The model
    // learns of an eviction only after the fact, within a span of cycles. A decision that a
    // cleared entry could have turned after the span began is a case to avoid. Where the list may
    // have taken an entry within the span, it is uncertain until it is next cleared whole or has
    // taken 16 remotes in a row that it was never offered before. The mark of a remote offered
    // before is then unsure, and a decision that unsure marks could turn is a case to avoid.
    held_entry_t held[HELD_ENTRIES];
    int held_oldest;
    int held_last_written;
    held_change_t held_changes[$];
    held_entry_t held_offers[$];
    longint held_offered[bit [53:0]];
    held_decision_t held_turnable[$];
    bit held_uncertain;
    int held_fresh_run;
    reservation_t reservations[$];
    reservation_t reservations_due[$];
    bit last_pending_refusal;
    // Lane 1 operations of the last frames, slot A (inserts) and slot B (compares)
    slot_operation_t slot_history[2][$];
    bit last_repeat;
    // Frames back that the insert of the descriptor accepted in insert_accepted repeats, 0 for none
    longint insert_accepted = -1;
    int insert_distance;
    bit last_lookup_repeat;
    // Lane 0 lookups of the last frames, slot A (forward) and slot B (reverse), the +1s issued
    // since, and the table writes, each at its write response
    slot_lookup_t lookup_history[2][$];
    count_issue_t count_issues[$];
    longint table_writes[$];
    longint advanced_to;

    // Tracker inputs of the last insert decision, for failure reports and traces
    bit explain;
    string decision_note;
    int last_count_read;
    int last_resolved;
    int last_pending;
    bit last_known_held;
    bit last_reserved;
    bit last_reserved_current;
    bit last_held_unsure;
    bit last_unmarked_allowed;
    bit last_found;

    // Cases in which the specification leaves the outcome open, so a test must avoid them
    int open_cases;
    string open_reason;

    function new();
      open_cases = 0;
      open_reason = "";
      explain = 1'b0;
      decision_note = "";
      reset();
    endfunction

    // rst_n clears settings, counters and tables
    function void reset();
      filter_before_reset = filter;
      for (int s = 0; s < 8; s++) begin
        for (int w = 0; w < 2; w++) begin
          for (int i = 0; i < 256; i++) begin
            mapping_word[s][w][i] = '0;
            parity_bad[s][w][i] = 1'b0;
          end
        end
        for (int i = 0; i < 256; i++) begin
          for (int w = 0; w < 4; w++) begin
            filter[s][i][w] = '{default: 0};
          end
        end
      end
      for (int c = 0; c < NUMBER_OF_COUNTERS; c++) counter[c] = '0;
      events.delete();
      for (int e = 0; e < HELD_ENTRIES; e++) held[e] = '{default: 0};
      held_oldest = 0;
      held_last_written = -1;
      held_changes.delete();
      held_offers.delete();
      held_offered.delete();
      held_turnable.delete();
      held_fresh_run = 0;
      held_uncertain = 1'b0;
      reservations.delete();
      reservations_due.delete();
      slot_history[0].delete();
      slot_history[1].delete();
      lookup_history[0].delete();
      lookup_history[1].delete();
      count_issues.delete();
      table_writes.delete();
      advanced_to = 0;
      inject = '0;
      for (int i = 0; i < 4; i++) table_data[i] = '0;
      tables_cleared = 1'b1;
      pool_base = '0;
      pool_size = '0;
      hash_seed = '0;
      sweep_interval = '0;
      echo_value = '0;
      for (int s = 0; s < 8; s++) for (int w = 0; w < 2; w++) for (int i = 0; i < 256; i++) reserved[s][w][i] = 1'b0;
    endfunction

    function void note_open(string reason);
      open_cases++;
      open_reason = reason;
    endfunction

    // Pool
    function bit in_pool(bit [31:0] address);
      return address_in_pool(address, pool_base, pool_size);
    endfunction

    function bit [15:0] pool_offset(bit [31:0] address);
      return offset_in_pool(address, pool_base);
    endfunction

    function bit [31:0] external_address(bit [15:0] offset);
      return pool_base + {16'b0, offset};
    endfunction

    // Hashing
    function location_t mapping_place(bit kind, bit [55:0] key);
      return mapping_location(hash_seed, kind, key);
    endfunction

    function location_t filter_place(bit [11:0] mapping_id, bit [31:0] remote);
      return filter_location(hash_seed, mapping_id, remote);
    endfunction

    function bit [127:0] word_at(location_t where);
      return mapping_word[where.shard][where.way][where.index];
    endfunction

    // Software's table write, taken at its write response
    function void table_write(int shard, int way, int index, bit [127:0] word, bit invert_parity);
      table_writes.push_back(advanced_to);
      mapping_word[shard][way][index] = word;
      mapping_word[shard][way][index][127] = 1'b0;
      parity_bad[shard][way][index] = invert_parity;
    endfunction

    // Count updates issued up to cycle now
    function void advance(longint now);
      advanced_to = now;
      while (events.size() > 0 && events[0].accepted + 24 <= now) begin
        if (events[0].inserted) count_update(events[0].forward, events[0].generation, 1);
        if (events[0].inserted) count_issues.push_back('{issued: events[0].accepted + 24, where: events[0].forward});
        void'(events.pop_front());
      end
    endfunction

    function void count_update(location_t where, bit [9:0] generation, int delta);
      bit [127:0] word;
      if (parity_bad[where.shard][where.way][where.index]) begin
        counter[CNT_MAP_ERRORS]++;
        parity_bad[where.shard][where.way][where.index] = 1'b0;
        mapping_word[where.shard][where.way][where.index][0] = 1'b0;
        return;
      end
      word = mapping_word[where.shard][where.way][where.index];
      if (word[0] && !word[1] && word[11:2] == generation) begin
        word[105:102] = word[105:102] + 4'(delta);
        mapping_word[where.shard][where.way][where.index] = word;
      end
    endfunction

    // Lookup of both ways; a parity error invalidates the word. MAP_ERRORS counts the lookup
    // once, even when both ways are bad.
    function lookup_t lookup(bit kind, bit [55:0] key);
      lookup_t result;
      location_t where;
      bit [127:0] word;
      where = mapping_location(hash_seed, kind, key);
      result.error = 1'b0;
      result.hit = 1'b0;
      result.word = '0;
      for (int w = 0; w < 2; w++) begin
        if (parity_bad[where.shard][w][where.index]) begin
          result.error = 1'b1;
          parity_bad[where.shard][w][where.index] = 1'b0;
          mapping_word[where.shard][w][where.index][0] = 1'b0;
        end
      end
      if (result.error) counter[CNT_MAP_ERRORS]++;
      for (int w = 1; w >= 0; w--) begin
        word = mapping_word[where.shard][w][where.index];
        if (word[0] && word[1] == kind && key_of_word(word) == key) begin
          result.hit = 1'b1;
          result.word = word;
          result.where = where;
          result.where.way = w;
        end
      end
      return result;
    endfunction

    // Lookup of the same slot one to REPEAT_FRAMES frames earlier that this one repeats:
    // the nearest served lookup of the same key, kind and place, with no +1 at its hop and index
    // and no table write issued after it, up to this slot. The model knows the +1s by their
    // issue cycles, takes a table write at its write response, and does not see the -1s.
    function int lookup_source(int slot, longint issued, bit kind, bit [55:0] key);
      location_t where;
      longint earlier;
      bit touched;
      where = mapping_location(hash_seed, kind, key);
      while (lookup_history[slot].size() > 0
             && lookup_history[slot][0].issued < issued - 2 * REPEAT_FRAMES)
        void'(lookup_history[slot].pop_front());
      while (count_issues.size() > 0 && count_issues[0].issued < issued - 2 * REPEAT_FRAMES - 2)
        void'(count_issues.pop_front());
      while (table_writes.size() > 0 && table_writes[0] < issued - 2 * REPEAT_FRAMES - 2)
        void'(table_writes.pop_front());
      for (int distance = 1; distance <= REPEAT_FRAMES; distance++) begin
        earlier = issued - 2 * distance;
        foreach (lookup_history[slot][e]) begin
          if (lookup_history[slot][e].issued != earlier || !lookup_history[slot][e].served) continue;
          if (lookup_history[slot][e].kind != kind || lookup_history[slot][e].key != key) continue;
          if (lookup_history[slot][e].where.shard != where.shard || lookup_history[slot][e].where.index != where.index)
            continue;
          touched = 1'b0;
          foreach (count_issues[c])
            if (count_issues[c].issued > earlier && count_issues[c].issued <= issued
                && count_issues[c].where.shard == where.shard && count_issues[c].where.index == where.index)
              touched = 1'b1;
          foreach (table_writes[t])
            if (table_writes[t] > earlier && table_writes[t] <= issued) touched = 1'b1;
          if (!touched) return e;
        end
      end
      return -1;
    endfunction

    // One lookup of a slot, answered by the engine when it repeats an earlier one. A repeat
    // reaches no bank: it counts no MAP_ERRORS and invalidates nothing, and returns the earlier
    // result, parity error included.
    function lookup_t slot_lookup(int slot, bit kind, bit [55:0] key, longint issued);
      slot_lookup_t entry;
      lookup_t result;
      int source;
      source = lookup_source(slot, issued, kind, key);
      if (source < 0) result = lookup(kind, key);
      if (source >= 0) result = lookup_history[slot][source].result;
      last_lookup_repeat = source >= 0;
      entry.issued = issued;
      entry.served = source < 0;
      entry.kind = kind;
      entry.key = key;
      entry.where = mapping_location(hash_seed, kind, key);
      entry.result = result;
      lookup_history[slot].push_back(entry);
      return result;
    endfunction

    // Held list: one change applied as the engine applies it
    function bit held_present(held_entry_t entry);
      foreach (held[e])
        if (held[e].valid && held[e].remote == entry.remote && held[e].mapping_id == entry.mapping_id
            && held[e].generation == entry.generation) return 1'b1;
      return 1'b0;
    endfunction

    function void held_apply(held_change_t change);
      if (change.clear_all) begin
        foreach (held[e])
          if (!(change.keep_written && e == held_last_written && held[e].written == change.entry.written))
            held[e].valid = 1'b0;
        held_last_written = -1;
        held_uncertain = held_uncertain && change.keep_written;
        return;
      end
      held_last_written = -1;
      held_fresh_run = change.fresh ? held_fresh_run + 1 : 0;
      if (held_fresh_run >= HELD_ENTRIES) held_uncertain = 1'b0;
      if (held_present(change.entry)) return;
      held[held_oldest] = change.entry;
      held[held_oldest].valid = 1'b1;
      held_last_written = held_oldest;
      held_oldest = (held_oldest + 1) % HELD_ENTRIES;
    endfunction

    // The list as a descriptor accepted in cycle accepted sees it at its insert decision, with
    // the entry that an addition is replacing in that cycle hidden
    function int held_catch_up(longint accepted);
      while (held_changes.size() > 0 && held_changes[0].visible <= accepted) held_apply(held_changes.pop_front());
      if (held_changes.size() > 0 && held_changes[0].visible == accepted + 2 && !held_changes[0].clear_all
          && !held_present(held_changes[0].entry)) return held_oldest;
      return -1;
    endfunction

    function bit known_held(bit [11:0] mapping_id, bit [9:0] generation, bit [31:0] remote, longint accepted);
      int hidden;
      hidden = held_catch_up(accepted);
      foreach (held[e])
        if (e != hidden && held[e].valid && held[e].remote == remote && held[e].mapping_id == mapping_id
            && held[e].generation == generation) return 1'b1;
      return 1'b0;
    endfunction

    // A slot A insert answered hit or inserted offers its remote to the list
    function void held_offer(bit [11:0] mapping_id, bit [9:0] generation, bit [31:0] remote, longint accepted);
      held_change_t change;
      change = '{visible: accepted + 16, clear_all: 1'b0, keep_written: 1'b0,
                 fresh: !held_offered.exists({mapping_id, generation, remote}),
                 entry: '{valid: 1'b1, remote: remote, mapping_id: mapping_id, generation: generation,
                          written: accepted + 25}};
      held_changes.push_back(change);
      held_offers.push_back(change.entry);
      if (change.fresh) held_offered[{mapping_id, generation, remote}] = accepted + 16;
    endfunction

    // An uncorrectable filter word in the result of a descriptor's slot A or slot B operation
    function void held_clear(bit slot_b, longint accepted);
      held_change_t change;
      change = '{visible: accepted + (slot_b ? 16 : 14), clear_all: 1'b1, keep_written: slot_b, fresh: 1'b0,
                 entry: '{valid: 1'b0, remote: '0, mapping_id: '0, generation: '0, written: accepted + 25}};
      held_changes.push_back(change);
    endfunction

    // An eviction notice, or an uncorrectable word that the sweep found, that reached the list
    // between cycles earliest and latest
    function void held_notice(bit [11:0] mapping_id, bit clear_all, longint earliest, longint latest);
      bit shifted;
      shifted = 1'b0;
      foreach (held[e]) begin
        if (held[e].valid && (clear_all || held[e].mapping_id == mapping_id) && held[e].written <= latest) begin
          held[e].valid = 1'b0;
          if (held[e].written >= earliest) shifted = 1'b1;
        end
      end
      foreach (held_offers[o]) begin
        if ((clear_all || held_offers[o].mapping_id == mapping_id) && held_offers[o].written >= earliest
            && held_offers[o].written <= latest) shifted = 1'b1;
      end
      if (shifted) begin
        held_uncertain = 1'b1;
        held_fresh_run = 0;
      end
      foreach (held_turnable[d])
        if (held_turnable[d].decided >= earliest && (shifted || clear_all || held_turnable[d].mapping_id == mapping_id))
          note_open("insert decision that an eviction notice may have turned");
    endfunction

    // Insert decision of the tracker, in acceptance cycles. Each distinct other remote with an
    // allowed insert pending counts. A known-held descriptor only compares: its decision is LIMIT
    // or DEFERRED as the counts say. A remote whose newest marked descriptor would have been
    // allowed unmarked may pend if its mark was wrong, so a decision that such remotes could
    // turn is recorded, and one that unsure marks could turn is a case to avoid.
    function int decide(location_t forward, bit [9:0] generation, int count_read, bit [31:0] remote, longint accepted);
      int resolved;
      bit [31:0] pending[$];
      bit pending_allowed[$];
      bit pending_marked[$];
      bit pending_unsure[$];
      int counted;
      int marked;
      int unsure;
      int sure_counted;
      int seen;
      bit odd_gap;
      int decision;
      int unit;
      resolved = 0;
      odd_gap = 1'b0;
      last_known_held = known_held(mapping_id_of(forward), generation, remote, accepted);
      last_reserved = reserved_for_other(forward, generation, remote, accepted + 11, last_reserved_current);
      last_held_unsure = held_uncertain && held_offered.exists({mapping_id_of(forward), generation, remote})
                         && held_offered[{mapping_id_of(forward), generation, remote}] <= accepted;
      foreach (events[e]) begin
        if (same_location(events[e].forward, forward) && events[e].generation == generation) begin
          if (events[e].inserted && events[e].accepted >= accepted - 20 && events[e].accepted <= accepted - 12) resolved++;
          if ((events[e].allowed || (events[e].known_held && events[e].unmarked_allowed))
              && events[e].accepted >= accepted - 10 && events[e].accepted <= accepted - 2
              && events[e].remote != remote) begin
            seen = -1;
            foreach (pending[p]) if (pending[p] == events[e].remote) seen = p;
            if (seen < 0) begin
              pending.push_back(events[e].remote);
              pending_allowed.push_back(1'b0);
              pending_marked.push_back(1'b0);
              pending_unsure.push_back(1'b0);
              seen = pending.size() - 1;
            end
            if (events[e].allowed) pending_allowed[seen] = 1'b1;
            else pending_marked[seen] = 1'b1;
            if (events[e].held_unsure) pending_unsure[seen] = 1'b1;
          end
          if (events[e].accepted > accepted - 12 && events[e].accepted < accepted - 10) odd_gap = 1'b1;
        end
      end
      if (odd_gap) note_open("insert 11 cycles apart");
      counted = 0;
      marked = 0;
      unsure = 0;
      sure_counted = 0;
      foreach (pending[p]) begin
        if (pending_allowed[p]) counted++;
        else marked++;
        if (pending_unsure[p]) unsure++;
        else if (pending_allowed[p]) sure_counted++;
      end
      unit = int'(last_reserved);
      if (count_read + resolved + counted + unit < REMOTE_LIMIT
          && count_read + resolved + counted + unit + marked >= REMOTE_LIMIT)
        held_turnable.push_back('{mapping_id: mapping_id_of(forward), decided: accepted + 11});
      if (count_read + resolved + sure_counted + unit < REMOTE_LIMIT
          && count_read + resolved + sure_counted + unit + unsure >= REMOTE_LIMIT)
        note_open("insert decision that unsure held marks could turn, after an eviction the list may have seen");
      last_count_read = count_read;
      last_resolved = resolved;
      last_pending = counted;
      last_unmarked_allowed = count_read + resolved + counted + unit < REMOTE_LIMIT;
      if (explain) begin
        decision_note = $sformatf("mapping %0d/%0d/%0d generation %0d: count read %0d, resolved %0d, pending %0d of %0d, known held %0d",
                                  forward.shard, forward.way, forward.index, generation, count_read, resolved,
                                  counted, pending.size(), last_known_held);
        if (last_reserved) decision_note = {decision_note, ", one unit reserved for another remote"};
        if (last_reserved && !last_reserved_current) decision_note = {decision_note, " by expired reservations"};
        decision_note = {decision_note, $sformatf(", filter shard %0d", filter_location(hash_seed, mapping_id_of(forward), remote).shard)};
        foreach (events[e]) begin
          if (events[e].accepted >= accepted - 40 && events[e].allowed && !same_location(events[e].forward, forward))
            decision_note = {decision_note, $sformatf("\n      other insert accepted %0d mapping shard %0d filter shard %0d new %0d",
                                                      events[e].accepted, events[e].forward.shard,
                                                      filter_location(hash_seed, mapping_id_of(events[e].forward), events[e].remote).shard,
                                                      events[e].inserted)};
          if (same_location(events[e].forward, forward) && events[e].accepted >= accepted - 40)
            decision_note = {decision_note, $sformatf("\n      insert accepted %0d remote %h allowed %0d known held %0d new %0d",
                                                      events[e].accepted, events[e].remote, events[e].allowed,
                                                      events[e].known_held, events[e].inserted)};
        end
      end
      if (count_read + resolved >= REMOTE_LIMIT) decision = DECIDE_LIMIT;
      else if (last_known_held || count_read + resolved + counted + unit >= REMOTE_LIMIT) decision = DECIDE_DEFERRED;
      else decision = DECIDE_ALLOW;
      last_pending_refusal = decision == DECIDE_DEFERRED && !last_known_held
                             && (count_read + resolved + counted >= REMOTE_LIMIT || !last_reserved_current);
      return decision;
    endfunction

    function bit reservation_valid(reservation_t entry, longint at);
      return entry.written < at && at <= entry.ends;
    endfunction

    function bit reservation_expired(reservation_t entry, longint at);
      return at >= entry.written + 2 * RESERVE_FRAMES;
    endfunction

    // A reservation valid in the precompute cycle of another remote of the decision's mapping ID
    // and generation, which counts one unit. Where reservations at the mapping's shard and index
    // hold the decision's own remote, of any way or generation, only those older than all of
    // them count. Current tells whether one that counts has not expired.
    function bit reserved_for_other(location_t forward, bit [9:0] generation, bit [31:0] remote, longint at,
                                    output bit current);
      longint own_oldest;
      bit found;
      current = 1'b0;
      found = 1'b0;
      reservations_catch_up(at);
      own_oldest = -1;
      foreach (reservations[e])
        if (reservation_valid(reservations[e], at) && reservations[e].remote == remote
            && reservations[e].mapping_id[11:9] == forward.shard && reservations[e].mapping_id[7:0] == forward.index
            && (own_oldest < 0 || reservations[e].written < own_oldest))
          own_oldest = reservations[e].written;
      foreach (reservations[e])
        if (reservation_valid(reservations[e], at) && reservations[e].mapping_id == mapping_id_of(forward)
            && reservations[e].generation == generation && reservations[e].remote != remote
            && (own_oldest < 0 || reservations[e].written < own_oldest)) begin
          found = 1'b1;
          if (!reservation_expired(reservations[e], at)) current = 1'b1;
        end
      return found;
    endfunction

    // Results before the given cycle: a new reservation, unless an equal one stands, takes a
    // free entry, or replaces the newest expired one, or else the newest. Equal or not, it ends
    // the expired ones of its class for other remotes. A found or inserted remote ends its own.
    function void reservations_catch_up(longint limit);
      int taken;
      int newest;
      int newest_expired;
      bit equal;
      reservation_t change;
      while (reservations_due.size() > 0 && reservations_due[0].written < limit) begin
        change = reservations_due.pop_front();
        taken = 0;
        newest = -1;
        newest_expired = -1;
        equal = 1'b0;
        foreach (reservations[e]) begin
          if (!reservation_valid(reservations[e], change.written)) continue;
          taken++;
          if (newest < 0 || reservations[e].written > reservations[newest].written) newest = e;
          if (reservation_expired(reservations[e], change.written)
              && (newest_expired < 0 || reservations[e].written > reservations[newest_expired].written))
            newest_expired = e;
          if (reservations[e].mapping_id == change.mapping_id && reservations[e].generation == change.generation
              && reservations[e].remote == change.remote) begin
            equal = 1'b1;
            if (!change.create) reservations[e].ends = change.written;
          end
        end
        if (change.create) begin
          if (!equal && taken >= RESERVATIONS) reservations[newest_expired >= 0 ? newest_expired : newest].ends = change.written;
          foreach (reservations[e])
            if (reservation_valid(reservations[e], change.written) && reservation_expired(reservations[e], change.written)
                && reservations[e].mapping_id == change.mapping_id && reservations[e].generation == change.generation
                && reservations[e].remote != change.remote)
              reservations[e].ends = change.written;
          if (!equal) reservations.push_back(change);
        end
      end
      for (int e = reservations.size() - 1; e >= 0; e--)
        if (reservations[e].ends < limit) reservations.delete(e);
    endfunction

    // One filter operation: read four ways, correct or drop errors, match, insert
    function int filter_operation(bit [11:0] mapping_id, bit [9:0] generation, bit [31:0] remote,
                                  bit insert, bit allowed, longint now);
      location_t where;
      bit uncorrectable;
      int hit_way;
      int free_way;
      int armed;
      where = filter_location(hash_seed, mapping_id, remote);
      uncorrectable = 1'b0;
      for (int w = 0; w < 4; w++) begin
        if (filter[where.shard][where.index][w].error == 1) begin
          counter[CNT_CORRECTED]++;
          filter[where.shard][where.index][w].error = 0;
        end else if (filter[where.shard][where.index][w].error == 2) begin
          counter[CNT_UNCORRECTABLE]++;
          filter[where.shard][where.index][w].error = 0;
          filter[where.shard][where.index][w].valid = 1'b0;
          uncorrectable = 1'b1;
        end
      end
      armed = 0;
      if (insert && allowed) begin
        if (inject[0]) armed++;
        if (inject[7]) armed++;
        if (inject[0] && inject[7] && inject[6:1] == inject[13:8]) armed = 0;
        inject[0] = 1'b0;
        inject[7] = 1'b0;
      end
      hit_way = -1;
      free_way = -1;
      for (int w = 3; w >= 0; w--) begin
        if (filter[where.shard][where.index][w].valid) begin
          if (filter[where.shard][where.index][w].remote == remote
              && filter[where.shard][where.index][w].mapping_id == mapping_id
              && filter[where.shard][where.index][w].generation == generation) hit_way = w;
        end else begin
          free_way = w;
        end
      end
      last_found = hit_way >= 0;
      if (uncorrectable) return FILTER_UNCORRECTABLE;
      if (hit_way >= 0) begin
        filter[where.shard][where.index][hit_way].touched = now;
        return FILTER_HIT;
      end
      if (!insert) return FILTER_MISS;
      if (!allowed) return FILTER_REFUSED_LIMIT;
      if (free_way < 0) return FILTER_REFUSED_FULL;
      filter[where.shard][where.index][free_way] = '{valid: 1'b1, remote: remote, mapping_id: mapping_id,
                                                      generation: generation, error: armed, touched: now};
      counter[CNT_INSERTED]++;
      return FILTER_INSERTED;
    endfunction

    // Operation of a slot up to REPEAT_FRAMES frames earlier that this one repeats, the
    // nearest: equal remote, mapping ID, generation and hash, issued and not itself a repeat,
    // without an armed injection on either. An INSERT repeats only an INSERT. A compare does not repeat one
    // that a served INSERT of its operands followed, in a frame between or in its own frame, nor
    // one of the frame whose insert its own frame's insert repeats.
    function int repeat_source(int slot, longint accepted, bit [31:0] remote, bit [11:0] mapping_id,
                               bit [9:0] generation, bit insert, bit injected);
      location_t where;
      longint earlier;
      bit hazard;
      where = filter_location(hash_seed, mapping_id, remote);
      while (slot_history[slot].size() > 0 && slot_history[slot][0].accepted < accepted - 2 * REPEAT_FRAMES)
        void'(slot_history[slot].pop_front());
      if (injected) return -1;
      for (int distance = 1; distance <= REPEAT_FRAMES; distance++) begin
        earlier = accepted - 2 * distance;
        foreach (slot_history[slot][e]) begin
          if (slot_history[slot][e].accepted != earlier) continue;
          if (!slot_history[slot][e].served || slot_history[slot][e].injected) continue;
          if (slot_history[slot][e].remote != remote || slot_history[slot][e].mapping_id != mapping_id
              || slot_history[slot][e].generation != generation) continue;
          if (slot_history[slot][e].where.shard != where.shard || slot_history[slot][e].where.index != where.index)
            continue;
          if (slot == 0 && insert && !slot_history[slot][e].insert) continue;
          if (slot == 1 && insert_accepted == accepted && insert_distance == distance) continue;
          hazard = 1'b0;
          if (slot == 1) begin
            foreach (slot_history[0][i]) begin
              if (slot_history[0][i].accepted > earlier && slot_history[0][i].accepted <= accepted
                  && slot_history[0][i].served && slot_history[0][i].insert && slot_history[0][i].remote == remote
                  && slot_history[0][i].mapping_id == mapping_id && slot_history[0][i].generation == generation)
                hazard = 1'b1;
            end
          end
          if (!hazard) return e;
        end
      end
      return -1;
    endfunction

    function void record_operation(int slot, longint accepted, bit served, bit insert, bit injected,
                                   bit [31:0] remote, bit [11:0] mapping_id, bit [9:0] generation, int result);
      slot_operation_t operation;
      operation.accepted = accepted;
      operation.served = served;
      operation.insert = insert;
      operation.injected = injected;
      operation.remote = remote;
      operation.mapping_id = mapping_id;
      operation.generation = generation;
      operation.where = filter_location(hash_seed, mapping_id, remote);
      operation.result = result;
      operation.found = last_found;
      slot_history[slot].push_back(operation);
    endfunction

    // One filter operation of a slot, answered by the engine when it repeats an earlier one.
    // A repeat reaches no bank: it counts no corrected or uncorrectable word and refreshes no
    // age.
    function int slot_operation(int slot, bit [11:0] mapping_id, bit [9:0] generation, bit [31:0] remote,
                                bit allowed, longint accepted, longint now);
      int source;
      int result;
      bit injected;
      injected = slot == 0 && allowed && (inject[0] || inject[7]);
      source = repeat_source(slot, accepted, remote, mapping_id, generation, slot == 0 && allowed, injected);
      last_repeat = source >= 0;
      if (slot == 0) begin
        insert_accepted = accepted;
        insert_distance = last_repeat ? int'((accepted - slot_history[slot][source].accepted) / 2) : 0;
      end
      if (last_repeat) begin
        result = repeated_result(slot_history[slot][source].result, slot == 0 && !allowed);
        last_found = slot_history[slot][source].found || slot_history[slot][source].result == FILTER_INSERTED;
      end else begin
        result = filter_operation(mapping_id, generation, remote, slot == 0, allowed, now);
      end
      record_operation(slot, accepted, !last_repeat, slot == 0 && allowed, injected, remote, mapping_id, generation,
                       result);
      return result;
    endfunction

    // Insert of a remote into the mapping that a forward lookup hit
    function int insert_remote(lookup_t forward, bit [31:0] remote, longint accepted, output int decision);
      int count_read;
      int result;
      bit [9:0] generation;
      insert_event_t event_record;
      generation = forward.word[11:2];
      count_read = int'(forward.word[105:102]);
      decision = decide(forward.where, generation, count_read, remote, accepted);
      result = slot_operation(0, mapping_id_of(forward.where), generation, remote, decision == DECIDE_ALLOW,
                              accepted, accepted + 13);
      // A refused insert counts whatever row decides the output
      if (result == FILTER_REFUSED_LIMIT
          || (result == FILTER_UNCORRECTABLE && decision != DECIDE_ALLOW && !last_found)) begin
        if (decision == DECIDE_LIMIT) counter[CNT_LIMITED]++;
        else counter[CNT_DEFERRED]++;
      end
      if (result == FILTER_REFUSED_FULL) counter[CNT_FULL]++;
      if ((last_pending_refusal && !last_repeat && result == FILTER_REFUSED_LIMIT)
          || (!last_repeat && (result == FILTER_HIT || result == FILTER_INSERTED)))
        reservations_due.push_back('{mapping_id: mapping_id_of(forward.where), generation: generation, remote: remote,
                                     written: accepted + 24, ends: longint'(1) << 62,
                                     create: result == FILTER_REFUSED_LIMIT});
      // A marked miss that its mark alone refused would have inserted unmarked
      if (last_known_held && last_unmarked_allowed && result == FILTER_REFUSED_LIMIT)
        held_turnable.push_back('{mapping_id: mapping_id_of(forward.where), decided: accepted + 11});
      if (last_held_unsure && last_unmarked_allowed
          && (result == FILTER_REFUSED_LIMIT || result == FILTER_INSERTED || result == FILTER_REFUSED_FULL))
        note_open("insert that an unsure held mark could turn, after an eviction the list may have seen");
      event_record.accepted = accepted;
      event_record.forward = forward.where;
      event_record.generation = generation;
      event_record.remote = remote;
      event_record.allowed = decision == DECIDE_ALLOW && !last_repeat;
      event_record.known_held = last_known_held;
      event_record.held_unsure = last_held_unsure;
      event_record.unmarked_allowed = last_unmarked_allowed;
      event_record.inserted = result == FILTER_INSERTED;
      events.push_back(event_record);
      // A repeat reaches no bank, so it offers nothing to the list and clears nothing
      if (!last_repeat && (result == FILTER_HIT || result == FILTER_INSERTED))
        held_offer(mapping_id_of(forward.where), generation, remote, accepted);
      if (!last_repeat && result == FILTER_UNCORRECTABLE) held_clear(1'b0, accepted);
      return result;
    endfunction

    // One accepted descriptor, in acceptance order. Every call sits at the top level of
    // this function, because the simulator drops stores made before a call inside a
    // nested block (verilator issue 7921).
    function outcome_t process(bit [127:0] raw, longint accepted);
      descriptor_t d;
      outcome_t out;
      lookup_t forward;
      lookup_t reverse;
      bit destination_in_pool;
      bit do_forward;
      bit do_reverse;
      bit do_insert;
      bit do_compare;
      int insert_result;
      int compare_result;
      int decision;
      bit [31:0] translated;
      bit [31:0] compare_remote;
      location_t location_of_insert;
      location_t location_of_compare;
      location_t location_of_forward;
      location_t location_of_reverse;
      d = unpack_descriptor(raw);
      advance(accepted + 2);
      counter[CNT_DESCRIPTORS]++;
      destination_in_pool = address_in_pool(d.dst, pool_base, pool_size);
      out.kind = d.side ? KIND_INBOUND : (destination_in_pool ? KIND_HAIRPIN : KIND_OUTBOUND);

      // First pass: lookups
      forward = '{error: 1'b0, hit: 1'b0, where: '{0, 0, 0}, word: '0};
      reverse = forward;
      do_forward = out.kind != KIND_INBOUND;
      do_reverse = destination_in_pool && out.kind != KIND_OUTBOUND;
      location_of_forward = mapping_location(hash_seed, 1'b0, forward_key(d.src, d.sport, d.proto));
      location_of_reverse = mapping_location(hash_seed, 1'b1, reverse_key(offset_in_pool(d.dst, pool_base), d.dport, d.proto));
      out.forward_shard = do_forward ? location_of_forward.shard : -1;
      out.reverse_shard = do_reverse ? location_of_reverse.shard : -1;
      last_lookup_repeat = 1'b0;
      if (do_forward) forward = slot_lookup(0, 1'b0, forward_key(d.src, d.sport, d.proto), accepted + 2);
      out.forward_repeat = last_lookup_repeat;
      last_lookup_repeat = 1'b0;
      if (do_reverse) reverse = slot_lookup(1, 1'b1, reverse_key(offset_in_pool(d.dst, pool_base), d.dport, d.proto),
                                            accepted + 3);
      out.reverse_repeat = last_lookup_repeat;

      // Second pass: insert, then compare. A hairpin whose reverse word has a parity error still
      // inserts, as one whose reverse lookup misses.
      do_insert = do_forward && forward.hit && !forward.error;
      do_compare = do_reverse && reverse.hit && !reverse.error && (out.kind == KIND_INBOUND || (forward.hit && !forward.error));
      if (do_forward && forward.hit && forward.error)
        note_open("forward hit in one way and a parity error in the other");
      translated = pool_base + {16'b0, forward.word[101:86]};
      compare_remote = (out.kind == KIND_INBOUND) ? d.src : translated;
      insert_result = FILTER_MISS;
      compare_result = FILTER_MISS;
      decision = DECIDE_ALLOW;
      decision_note = "";
      out.insert_shard = -1;
      out.compare_shard = -1;
      location_of_insert = filter_location(hash_seed, mapping_id_of(forward.where), d.dst);
      location_of_compare = filter_location(hash_seed, reverse.word[113:102], compare_remote);
      if (do_insert) out.insert_shard = location_of_insert.shard;
      if (do_compare) out.compare_shard = location_of_compare.shard;
      last_repeat = 1'b0;
      if (do_insert) insert_result = insert_remote(forward, d.dst, accepted, decision);
      out.note = decision_note;
      out.inserted = insert_result == FILTER_INSERTED;
      out.insert_repeat = last_repeat;
      last_repeat = 1'b0;
      if (do_compare) compare_result = slot_operation(1, reverse.word[113:102], reverse.word[11:2], compare_remote, 1'b0,
                                                      accepted, accepted + ((out.kind == KIND_HAIRPIN) ? 14 : 13));
      out.compare_repeat = last_repeat;
      if (compare_result == FILTER_UNCORRECTABLE && !last_repeat) held_clear(1'b1, accepted);

      out.code = outcome_code(out.kind, destination_in_pool, forward, reverse, insert_result, decision, compare_result);
      out.punt = out.code != CODE_FORWARD && out.code != CODE_DROP;
      case (out.kind)
        KIND_OUTBOUND: out.forward_data = rewrite(d, translated, forward.word[85:70], d.dst, d.dport);
        KIND_INBOUND: out.forward_data = rewrite(d, d.src, d.sport, reverse.word[101:70], reverse.word[69:54]);
        default: out.forward_data = rewrite(d, translated, forward.word[85:70], reverse.word[101:70], reverse.word[69:54]);
      endcase
      if (out.code == CODE_FORWARD) begin
        out.data = out.forward_data;
      end else begin
        d.top = 4'(out.code);
        out.data = pack_descriptor(d);
      end
      if (out.punt) counter[CNT_PUNTED]++;
      else if (out.code == CODE_FORWARD) counter[CNT_FORWARDED]++;
      else counter[CNT_DROPPED]++;
      return out;
    endfunction

    // Sweep over an idle stretch. Entries untouched for three epochs and a margin are
    // surely evicted, entries touched within the last epoch surely kept; anything
    // between is a test planning error.
    function int sweep_settle(longint sweep_start, longint now, longint epoch_cycles);
      longint elapsed;
      longint margin;
      bit [31:0] evicted_before;
      bit [11:0] evicted_id[$];
      bit [9:0] evicted_generation[$];
      longint evicted_from[$];
      string open_entries[$];
      bit uncorrectable_found;
      uncorrectable_found = 1'b0;
      evicted_before = counter[CNT_EVICTED];
      margin = epoch_cycles / 4;
      advance(now);
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 256; i++) begin
          for (int w = 0; w < 4; w++) begin
            if (!filter[s][i][w].valid) continue;
            elapsed = now - ((filter[s][i][w].touched > sweep_start) ? filter[s][i][w].touched : sweep_start);
            if (filter[s][i][w].error != 0) begin
              if (now - sweep_start < epoch_cycles + margin) begin
                open_entries.push_back($sformatf("filter word shard %0d index %0d way %0d has an error the sweep may not have reached",
                                                 s, i, w));
                continue;
              end
              if (filter[s][i][w].error == 2) begin
                counter[CNT_UNCORRECTABLE]++;
                filter[s][i][w].valid = 1'b0;
                filter[s][i][w].error = 0;
                uncorrectable_found = 1'b1;
                continue;
              end
              counter[CNT_CORRECTED]++;
              filter[s][i][w].error = 0;
            end
            if (elapsed >= 3 * epoch_cycles + margin) begin
              filter[s][i][w].valid = 1'b0;
              counter[CNT_EVICTED]++;
              evicted_id.push_back(filter[s][i][w].mapping_id);
              evicted_from.push_back((filter[s][i][w].touched > sweep_start) ? filter[s][i][w].touched : sweep_start);
              evicted_generation.push_back(filter[s][i][w].generation);
            end else if (elapsed > epoch_cycles - margin) begin
              open_entries.push_back($sformatf("filter entry shard %0d index %0d way %0d %0d cycles old at the sweep check",
                                               s, i, w, elapsed));
            end
          end
        end
      end
      foreach (evicted_id[e]) count_update(location_of_id(evicted_id[e]), evicted_generation[e], -1);
      foreach (evicted_id[e]) held_notice(evicted_id[e], 1'b0, evicted_from[e], evicted_from[e] + 3 * epoch_cycles + margin + 40);
      if (uncorrectable_found) held_notice(12'b0, 1'b1, sweep_start, now);
      foreach (open_entries[e]) note_open(open_entries[e]);
      return int'(counter[CNT_EVICTED] - evicted_before);
    endfunction

    // A word with one wrong bit that a step writes back corrected, with its old age
    function void sweep_correct(location_t where);
      if (!filter[where.shard][where.index][where.way].valid || filter[where.shard][where.index][where.way].error != 1)
        return;
      filter[where.shard][where.index][where.way].error = 0;
      counter[CNT_CORRECTED]++;
    endfunction

    // One word evicted by a sweep step whose cycle the bench knows. The step counts a word with
    // one wrong bit as corrected as well, and drops one with two without a notice.
    function void evict(location_t where);
      int error;
      if (!filter[where.shard][where.index][where.way].valid) return;
      error = filter[where.shard][where.index][where.way].error;
      filter[where.shard][where.index][where.way].valid = 1'b0;
      filter[where.shard][where.index][where.way].error = 0;
      held_notice(filter[where.shard][where.index][where.way].mapping_id, error == 2, 0, 64'h7FFFFFFFFFFFFFFF);
      if (error == 2) begin
        counter[CNT_UNCORRECTABLE]++;
        return;
      end
      if (error == 1) counter[CNT_CORRECTED]++;
      counter[CNT_EVICTED]++;
      count_update(location_of_id(filter[where.shard][where.index][where.way].mapping_id),
                   filter[where.shard][where.index][where.way].generation, -1);
    endfunction

    // Mapping placement: a free way at both locations, reserved until removed
    function bit place_mapping(ref mapping_t m, input bit reserve = 1'b1);
      m.forward = mapping_place(1'b0, forward_key(m.inside_address, m.inside_port, m.protocol));
      m.reverse = mapping_place(1'b1, reverse_key(m.external_offset, m.external_port, m.protocol));
      m.forward.way = free_way(m.forward);
      if (m.forward.way < 0) return 1'b0;
      reserved[m.forward.shard][m.forward.way][m.forward.index] = 1'b1;
      m.reverse.way = free_way(m.reverse);
      if (!reserve || m.reverse.way < 0) reserved[m.forward.shard][m.forward.way][m.forward.index] = 1'b0;
      if (m.reverse.way < 0) return 1'b0;
      if (reserve) reserved[m.reverse.shard][m.reverse.way][m.reverse.index] = 1'b1;
      return 1'b1;
    endfunction

    function int free_way(location_t where);
      for (int w = 0; w < 2; w++) begin
        if (!reserved[where.shard][w][where.index] && !mapping_word[where.shard][w][where.index][0]) return w;
      end
      return -1;
    endfunction

    function void reserve_mapping(mapping_t m);
      reserved[m.forward.shard][m.forward.way][m.forward.index] = 1'b1;
      reserved[m.reverse.shard][m.reverse.way][m.reverse.index] = 1'b1;
    endfunction

    function void release_mapping(mapping_t m);
      reserved[m.forward.shard][m.forward.way][m.forward.index] = 1'b0;
      reserved[m.reverse.shard][m.reverse.way][m.reverse.index] = 1'b0;
    endfunction

    function bit [127:0] mapping_forward_word(mapping_t m, bit [3:0] count);
      return forward_word(1'b1, m.generation, m.protocol, m.inside_port, m.inside_address,
                          m.external_port, m.external_offset, count);
    endfunction

    function bit [127:0] mapping_reverse_word(mapping_t m, bit overflow);
      return reverse_word(1'b1, m.generation, m.protocol, m.external_port, m.external_offset,
                          m.inside_port, m.inside_address, mapping_id_of(m.forward), overflow);
    endfunction

    function int count_of(mapping_t m);
      bit [127:0] word;
      word = word_at(m.forward);
      return int'(word[105:102]);
    endfunction

    // Response to an access with all strobes: SLVERR for an address not in the table, a write
    // to a read-only register and a read of a write-only one
    function bit register_allowed(bit [11:0] address, bit write);
      case (address)
        REG_ID: return !write;
        REG_STATUS, REG_POOL_BASE, REG_POOL_SIZE, REG_HASH_SEED, REG_SWEEP_INTERVAL, REG_ECHO, REG_INJECT: return 1'b1;
        REG_TABLE_DATA0, REG_TABLE_DATA0 + 4, REG_TABLE_DATA0 + 8, REG_TABLE_DATA0 + 12: return 1'b1;
        REG_TABLE_WRITE: return write;
        default: return !write && address >= REG_COUNTERS && address < REG_COUNTERS + 4 * NUMBER_OF_COUNTERS
                        && address[1:0] == 2'b00;
      endcase
    endfunction

    // Register reads; unused bits read as 0
    function bit [31:0] register_value(bit [11:0] address);
      case (address)
        REG_ID: return ID_VALUE;
        REG_STATUS: return {30'b0, tables_cleared, 1'b1};
        REG_POOL_BASE: return pool_base;
        REG_POOL_SIZE: return {15'b0, pool_size};
        REG_HASH_SEED: return hash_seed;
        REG_SWEEP_INTERVAL: return sweep_interval;
        REG_TABLE_DATA0, REG_TABLE_DATA0 + 4, REG_TABLE_DATA0 + 8, REG_TABLE_DATA0 + 12:
          return table_data[(address - REG_TABLE_DATA0) / 4];
        REG_ECHO: return echo_value;
        REG_INJECT: return inject;
        default: begin
          if (register_allowed(address, 1'b0)) return counter[(address - REG_COUNTERS) / 4];
          return '0;
        end
      endcase
    endfunction

    // Register writes with all strobes, taken at the write response
    function void register_write(bit [11:0] address, bit [31:0] data);
      case (address)
        REG_STATUS: if (data[1]) tables_cleared = 1'b0;
        REG_POOL_BASE: pool_base = data;
        REG_POOL_SIZE: pool_size = data[16:0];
        REG_HASH_SEED: hash_seed = data;
        REG_SWEEP_INTERVAL: sweep_interval = data;
        REG_TABLE_DATA0, REG_TABLE_DATA0 + 4, REG_TABLE_DATA0 + 8, REG_TABLE_DATA0 + 12:
          table_data[(address - REG_TABLE_DATA0) / 4] = data;
        REG_TABLE_WRITE: table_write(int'(data[2:0]), int'(data[3]), int'(data[11:4]),
                                     {table_data[3], table_data[2], table_data[1], table_data[0]}, data[16]);
        REG_ECHO: echo_value = {1'b1, 20'b0, data[2:0], 8'(ECHO_ROUND_TRIP)};
        REG_INJECT: inject = {18'b0, data[13:0]};
        default: ;
      endcase
    endfunction

  endclass

endpackage
