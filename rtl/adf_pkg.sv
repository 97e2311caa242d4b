// Shared widths, word formats and network formats of the filtering engine
package adf_pkg;

  // Sizes
  localparam int SHARDS = 8;
  localparam int FILTER_WAYS = 4;
  localparam int MAP_WAYS = 2;
  localparam int INDEX_BITS = 8;
  localparam int GEN_BITS = 10;
  localparam int MAPID_BITS = 12;
  localparam int REQ_BITS = 96;
  localparam int REQ_LANE1_BITS = 110;
  localparam int RSP_BITS = 160;
  localparam int REMOTE_LIMIT = 15;
  localparam int SHARD_SCAN_CHAINS = 4;
  localparam int ENGINE_CLK_CHAINS = 4;
  localparam int ENGINE_AXI_CHAINS = 1;
  localparam int SCAN_CHAINS = SHARDS * SHARD_SCAN_CHAINS + ENGINE_CLK_CHAINS + ENGINE_AXI_CHAINS;

  // Lane 0 operations
  localparam logic [2:0] OP0_NONE = 3'd0;
  localparam logic [2:0] OP0_LOOKUP = 3'd1;
  localparam logic [2:0] OP0_TABLE_LOW = 3'd2;
  localparam logic [2:0] OP0_TABLE_HIGH = 3'd3;
  localparam logic [2:0] OP0_ECHO = 3'd4;

  // Lane 1 operations
  localparam logic [2:0] OP1_NONE = 3'd0;
  localparam logic [2:0] OP1_COMPARE = 3'd1;
  localparam logic [2:0] OP1_INSERT = 3'd2;
  localparam logic [2:0] OP1_INSERT_LIMITED = 3'd3;

  // Mapping word kinds
  localparam logic KIND_FORWARD = 1'b0;
  localparam logic KIND_REVERSE = 1'b1;

  // Mapping ID is the location of the forward word
  typedef struct packed {
    logic [2:0] shard;
    logic way;
    logic [INDEX_BITS-1:0] index;
  } map_id_t;

  // Forward mapping word, keyed by inside address, port and protocol
  typedef struct packed {
    logic parity;
    logic [20:0] zero;
    logic [3:0] count;
    logic [15:0] external_offset;
    logic [15:0] external_port;
    logic [31:0] inside_address;
    logic [15:0] inside_port;
    logic [7:0] protocol;
    logic [1:0] age;
    logic [GEN_BITS-1:0] generation;
    logic kind;
    logic valid;
  } forward_word_t;

  // Reverse mapping word, keyed by pool offset, external port and protocol
  typedef struct packed {
    logic parity;
    logic [11:0] zero;
    logic overflow;
    map_id_t map_id;
    logic [31:0] inside_address;
    logic [15:0] inside_port;
    logic [15:0] external_offset;
    logic [15:0] external_port;
    logic [7:0] protocol;
    logic [1:0] age;
    logic [GEN_BITS-1:0] generation;
    logic kind;
    logic valid;
  } reverse_word_t;

  // Filter word data, 57 bits ahead of SEC-DED
  typedef struct packed {
    logic [1:0] age;
    logic [GEN_BITS-1:0] generation;
    map_id_t map_id;
    logic [31:0] remote;
    logic valid;
  } filter_data_t;

  // Count update carried beside every lane 0 slot
  typedef struct packed {
    logic [GEN_BITS-1:0] generation;
    logic [INDEX_BITS-1:0] index;
    logic way;
    logic [2:0] hop;
    logic decrement;
    logic valid;
  } count_update_t;

  // An eviction's -1 carried beside every lane 1 slot
  typedef struct packed {
    logic [GEN_BITS-1:0] generation;
    logic [INDEX_BITS-1:0] index;
    logic way;
    logic [2:0] hop;
    logic valid;
  } evict_update_t;

  // Lane 0 request
  typedef struct packed {
    count_update_t count_update;
    logic [64:0] payload;
    logic [2:0] op;
    logic [2:0] hop;
    logic valid;
  } lane0_request_t;

  // Lane 0 lookup payload
  typedef struct packed {
    logic [55:0] key;
    logic [INDEX_BITS-1:0] index;
    logic kind;
  } lookup_payload_t;

  // Lane 0 table payloads: low half, then high half with the location
  typedef struct packed {
    logic [54:0] word_high;
    logic invert_parity;
    logic way;
    logic [INDEX_BITS-1:0] index;
  } table_high_payload_t;

  // Lane 1 request. The grant bits ride here, the mapping bank's two beside
  // the lane 0 request of the same cycle, since lane 0 has no bit to spare.
  // The -1 goes to another mapping bank than the lane 0 count update of
  // its cycle.
  typedef struct packed {
    evict_update_t evict_update;
    logic map_write_grant_far;
    logic map_write_grant;
    logic filter_write_grant;
    logic sweep;
    logic [5:0] inject_bit_b;
    logic inject_b;
    logic [5:0] inject_bit_a;
    logic inject_a;
    logic [GEN_BITS-1:0] generation;
    map_id_t map_id;
    logic [31:0] remote;
    logic [INDEX_BITS-1:0] index;
    logic [2:0] op;
    logic [2:0] hop;
    logic valid;
  } lane1_request_t;

  // Lane 0 response
  typedef struct packed {
    logic [17:0] zero;
    logic [7:0] drained;
    logic parity_dropped;
    logic echo;
    logic [126:0] word;
    logic write_queued;
    logic error;
    logic way;
    logic hit;
    logic valid;
  } lane0_response_t;

  // Lane 1 response
  typedef struct packed {
    logic [87:0] zero;
    logic [GEN_BITS-1:0] second_evict_generation;
    map_id_t second_evict_map_id;
    logic second_evict_valid;
    logic [7:0] stepped;
    logic [7:0] drained;
    logic sweep_uncorrectable;
    logic sweep_corrected;
    logic [GEN_BITS-1:0] evict_generation;
    map_id_t evict_map_id;
    logic evict_valid;
    logic write_queued;
    logic corrected;
    logic uncorrectable;
    logic refused_limit;
    logic refused_full;
    logic inserted;
    logic hit;
    logic valid;
  } lane1_response_t;

  // Shard internals: sizes. The engine reserves at most TABLE_WORDS entries
  // of a write queue, so a mapping bank holds no more table words than that.
  localparam int FILTER_WAY_BITS = (FILTER_WAYS > 2) ? 2 : 1;
  localparam int WRITE_QUEUE_DEPTH = 16;
  localparam int SHARD_OWN_LIMIT = 4;
  localparam int TABLE_WORDS = WRITE_QUEUE_DEPTH - SHARD_OWN_LIMIT;
  localparam int NOTICE_DEPTH = 4;

  // Hsiao (64,57) SEC-DED code. Data bit i has the i-th odd-weight column of
  // weight 3, then 5, then 7, in increasing order; check bit j is word bit
  // 57+j and covers the data bits set in row j, bits 57j+56:57j here. Every
  // odd syndrome names exactly one bit, every even one is a double error.
  localparam logic [7*57-1:0] SECDED_ROWS = {
    57'h1fffe07fff00000, 57'h1ffc1f7c00ffc00, 57'h1fc3dec3c0f03f0, 57'h1e3bbda2388e38e,
    57'h19b77b912649a6d, 57'h156ef788952555b, 57'h12ddef844b12cb7
  };

  // Mapping write queue entry: a count change, a table write whose word
  // waits in the word store, or an invalidation. A count change notes
  // whether the newest queued word of its location, when it entered, was a
  // table word of its generation.
  typedef struct packed {
    logic matches_word;
    logic [GEN_BITS-1:0] generation;
    logic decrement;
    logic [INDEX_BITS-1:0] index;
    logic [MAP_WAYS-1:0] way_mask;
    logic table_write;
    logic delta;
  } map_entry_t;

  // Table word waiting in the word store. Bits 126:120 of a table word are
  // zero.
  typedef struct packed {
    logic bad_parity;
    logic parity;
    logic [119:0] data;
    logic [INDEX_BITS-1:0] index;
    logic way;
  } table_word_t;

  // Filter write queue entry: one way's word as it is written, and the
  // syndrome that a read of it gives
  typedef struct packed {
    logic [6:0] syndrome;
    logic [63:0] word;
    logic [INDEX_BITS-1:0] index;
    logic [FILTER_WAY_BITS-1:0] way;
    logic reserved;
  } filter_entry_t;

  // Eviction notice
  typedef struct packed {
    logic [GEN_BITS-1:0] generation;
    map_id_t map_id;
  } notice_t;

  // CRC-32, polynomial 04C11DB7, MSB first, no final inversion
  function automatic logic [31:0] crc32_64(input logic [31:0] seed, input logic [63:0] data);
    logic [31:0] crc;
    logic feedback;
    crc = seed;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      feedback = crc[31] ^ data[bit_index];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

endpackage
