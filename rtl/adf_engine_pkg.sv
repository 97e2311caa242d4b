// Engine-internal codes, descriptor state by pipeline stage, and hash terms
package adf_engine_pkg;

  import adf_pkg::*;

  // Verdict and punt codes
  localparam logic [3:0] CODE_NONE = 4'd0;
  localparam logic [3:0] CODE_FORWARD = 4'd1;
  localparam logic [3:0] CODE_DROP = 4'd2;
  localparam logic [3:0] CODE_NO_FORWARD = 4'd3;
  localparam logic [3:0] CODE_NO_REVERSE = 4'd4;
  localparam logic [3:0] CODE_LIMIT = 4'd5;
  localparam logic [3:0] CODE_DEFERRED = 4'd6;
  localparam logic [3:0] CODE_FULL = 4'd7;
  localparam logic [3:0] CODE_OVERFLOW = 4'd8;
  localparam logic [3:0] CODE_MAP_ERROR = 4'd9;
  localparam logic [3:0] CODE_FILTER_ERROR = 4'd10;

  // Pipeline geometry. Stage k holds a descriptor accepted in cycle a during
  // cycles a+2k and a+2k+1; stage 6 joins the first pass, stage 11 the
  // second, and stages 7 to 16 are the insert window of the stage 6 joiner.
  localparam int CONTEXT_ENTRIES = 32;
  localparam int PENDING_SPAN = 5;
  localparam int RESOLVED_SPAN = 5;
  localparam int WINDOW_SPAN = PENDING_SPAN + RESOLVED_SPAN;

  // Write queue entries the engine reserves at most per bank: what the
  // shard's own writes leave of the queue
  localparam int RESERVE_LIMIT = WRITE_QUEUE_DEPTH - SHARD_OWN_LIMIT;
  localparam int RESERVE_BITS = $clog2(RESERVE_LIMIT + 1);

  // Cycles in which a write of POOL_BASE or POOL_SIZE settles: the pool's
  // end is summed a byte per cycle
  localparam int POOL_SETTLE_CYCLES = 4;

  // Table clear after the core reset: the shards' 256-cycle clear behind
  // their own two-cycle reset pipeline, with margin
  localparam int CLEAR_CYCLES = 256 + 16;

  // Frames back that a repeat may reach, on either lane. Five flows in turn in
  // one shard still leave its banks idle slots; each further frame costs about
  // 1,800 cells of history and compares.
  localparam int REPEAT_FRAMES = 5;

  // Copies of the frame register, one for each group of engine loads
  localparam int FRAME_SEQUENCER = 0;
  localparam int FRAME_INTAKE = 1;
  localparam int FRAME_CONTEXT = 2;
  localparam int FRAME_HELD = 3;
  localparam int FRAME_JOIN = 4;
  localparam int FRAME_OUTCOME = 5;
  localparam int FRAME_COPIES = 6;

  // Descriptor bits 123:0
  typedef struct packed {
    logic [2:0] tag;
    logic side;
    logic [15:0] checksum;
    logic [7:0] protocol;
    logic [15:0] destination_port;
    logic [15:0] source_port;
    logic [31:0] destination;
    logic [31:0] source;
  } descriptor_t;

  // Stages 1 to 6: intake to the first-pass join
  typedef struct packed {
    descriptor_t descriptor;
    logic hairpin;
    logic inbound;
    logic in_pool;
    logic [15:0] offset;
    logic [2:0] shard;
    logic [INDEX_BITS-1:0] index;
  } early_context_t;

  // Stages 7 to 11: first-pass results through the second pass. A repeat
  // field marks a filter operation that the engine answers itself, bit k-1
  // from the same slot k frames earlier.
  typedef struct packed {
    descriptor_t descriptor;
    logic hairpin;
    logic inbound;
    map_id_t location;
    logic [GEN_BITS-1:0] generation;
    logic [PENDING_SPAN-1:0] remote_equal;
    logic [3:0] early_code;
    logic insert_issued;
    logic insert_allowed;
    logic [REPEAT_FRAMES-1:0] insert_repeat;
    logic limit_refusal;
    logic pending_refusal;
    logic compare_issued;
    logic [REPEAT_FRAMES-1:0] compare_repeat;
    logic overflow;
    logic [2:0] filter_shard;
    logic [31:0] new_source;
    logic [15:0] new_source_port;
    logic [31:0] new_destination;
    logic [15:0] new_destination_port;
  } late_context_t;

  // Stage 12: everything but the hairpin compare result. The new_* fields
  // hold the forward verdict's fields, unchanged ones copied.
  typedef struct packed {
    descriptor_t descriptor;
    logic [31:0] new_source;
    logic [15:0] new_source_port;
    logic [31:0] new_destination;
    logic [15:0] new_destination_port;
    logic [15:0] new_checksum;
    logic fixed;
    logic [3:0] fixed_code;
    logic [3:0] hit_code;
    logic [3:0] miss_code;
    logic inserted;
    logic pending_refusal;
    map_id_t location;
    logic [GEN_BITS-1:0] generation;
  } final_context_t;

  // Stages 13 to 16: resolved inserts only
  typedef struct packed {
    logic inserted;
    map_id_t location;
    logic [GEN_BITS-1:0] generation;
  } window_entry_t;

  // Carry chains on timed paths are cut at bytes. Synthesis maps to the
  // clock period and then trades speed for area, which turns any longer
  // chain into a ripple that misses the clock with its margins.

  // 16-bit sum, the high byte formed for both carries out of the low one
  function automatic logic [16:0] select_sum16(input logic [15:0] a, input logic [15:0] b, input logic carry_in);
    logic [8:0] low;
    logic [8:0] high_carry_0;
    logic [8:0] high_carry_1;
    low = {1'b0, a[7:0]} + {1'b0, b[7:0]} + {8'b0, carry_in};
    high_carry_0 = {1'b0, a[15:8]} + {1'b0, b[15:8]};
    high_carry_1 = {1'b0, a[15:8]} + {1'b0, b[15:8]} + 9'd1;
    return {low[8] ? high_carry_1 : high_carry_0, low[7:0]};
  endfunction

  // a >= b on 32 bits, from byte compares
  function automatic logic at_least32(input logic [31:0] a, input logic [31:0] b);
    logic result;
    result = 1'b1;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      result = a[8 * byte_index +: 8] > b[8 * byte_index +: 8]
               || (a[8 * byte_index +: 8] == b[8 * byte_index +: 8] && result);
    end
    return result;
  endfunction

  // CRC terms. The CRC without final inversion is linear in seed and data
  // together, so a hash is the seed's term, registered once, XOR the data's
  // term. Each kept bit (shard and index) is a reduction XOR over a constant
  // mask, which keeps every tree balanced.
  function automatic logic [11*64-1:0] data_masks();
    logic [11*64-1:0] masks;
    logic [31:0] crc;
    for (int position = 0; position < 64; position++) begin
      crc = crc32_64(32'b0, 64'b1 << position);
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        masks[64 * bit_index + position] = crc[bit_index];
      end
    end
    return masks;
  endfunction

  function automatic logic [11*32-1:0] seed_masks();
    logic [11*32-1:0] masks;
    logic [31:0] crc;
    for (int position = 0; position < 32; position++) begin
      crc = crc32_64(32'b1 << position, 64'b0);
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        masks[32 * bit_index + position] = crc[bit_index];
      end
    end
    return masks;
  endfunction

  localparam logic [11*64-1:0] DATA_MASKS = data_masks();
  localparam logic [11*32-1:0] SEED_MASKS = seed_masks();

  function automatic logic [10:0] data_term(input logic [63:0] data);
    logic [10:0] term;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      term[bit_index] = ^(data & DATA_MASKS[64 * bit_index +: 64]);
    end
    return term;
  endfunction

  function automatic logic [10:0] seed_term(input logic [31:0] seed);
    logic [10:0] term;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      term[bit_index] = ^(seed & SEED_MASKS[32 * bit_index +: 32]);
    end
    return term;
  endfunction

  function automatic logic [10:0] mapping_term(input logic kind, input logic [55:0] key);
    return data_term({7'b0, kind, key});
  endfunction

  function automatic logic [10:0] remote_term(input logic [31:0] remote);
    return data_term({32'b0, remote});
  endfunction

  function automatic logic [10:0] map_id_term(input map_id_t map_id);
    return data_term({20'b0, map_id, 32'b0});
  endfunction

  // Term of the way bit of a mapping ID
  localparam logic [10:0] WAY_TERM = map_id_term(map_id_t'(12'h100));

endpackage
