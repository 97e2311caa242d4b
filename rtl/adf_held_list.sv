// Remotes that a mapping is known to hold. A slot A insert that a filter
// bank answers with hit or inserted adds its remote, mapping ID and
// generation in place of the oldest entry, unless an equal entry is there.
// A joiner's insert is known held when an entry equals it: the remote,
// shard and index are compared in the last cycle of the precompute frame,
// the way and generation with the lookup response in the join. A new entry
// takes the place comparator in the other cycle of each frame. Each of the
// two eviction notices of a cycle clears the entries of its mapping ID, and
// an uncorrectable filter word clears them all.
//
// Reservations: an insert refused for pending inserts alone, or for the
// unit of expired reservations alone, whose filter bank then finds its
// remote absent, reserves one unit of its mapping's room for that remote.
// A standing reservation of the joiner's mapping ID and generation for
// another remote adds one unit to the joiner's count, unless the joiner's
// own remote holds an older reservation at that place, so every insert that
// can pend beside the reserved remote's next one has left it room. A
// reservation is written in the first cycle of the frame after the result,
// unless an equal one stands. It takes the lowest free entry, or else the
// place of the newest expired entry, or else of the newest, so that the
// older reservations stand until their remotes come again. It ends in that
// cycle of a later result that finds its remote held or inserts it, when
// replaced, or, once it has stood RESERVE_FRAMES frames, at a result of its
// class that would reserve for another remote.
module adf_held_list
  import adf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic frame_last,

  // Next joiner, in the last cycle of its precompute frame
  input  logic [31:0] joiner_remote,
  input  logic [2:0] joiner_shard,
  input  logic [INDEX_BITS-1:0] joiner_index,

  // Joiner's way and generation, in the join cycle
  input  logic joiner_way,
  input  logic [GEN_BITS-1:0] joiner_generation,
  output logic held,
  output logic reserved,
  output logic reserved_current,

  // Lane 1 tail, whose slot A result in the last cycle of a frame is the
  // insert of stage 11
  // verilator lint_off UNUSEDSIGNAL
  // Only the result flags are read
  input  lane1_response_t response,
  // verilator lint_on UNUSEDSIGNAL

  // The same descriptor in stage 12, through the next frame
  input  logic [31:0] result_remote,
  input  map_id_t result_map_id,
  input  logic [GEN_BITS-1:0] result_generation,
  input  logic result_pending_refusal,

  // Eviction notices at the tail, and an uncorrectable filter word
  input  logic [1:0] notice_arrival,
  input  map_id_t [1:0] notice_map_id,
  input  logic uncorrectable
);

  localparam int ENTRIES = 16;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int RESERVATIONS = 4;
  localparam int RESERVE_FRAMES = 1024;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][31:0] entry_remote;
  map_id_t [ENTRIES-1:0] entry_map_id;
  logic [ENTRIES-1:0][GEN_BITS-1:0] entry_generation;
  logic [POINTER_BITS-1:0] oldest;

  logic [31:0] key_remote;
  logic [2:0] key_shard;
  logic [INDEX_BITS-1:0] key_index;
  logic [ENTRIES-1:0] place_equal;
  logic [ENTRIES-1:0] class_equal;
  logic [ENTRIES-1:0] result_class_equal;
  logic [ENTRIES-1:0] joiner_equal;
  logic [ENTRIES-1:0] result_equal;
  logic result_held;
  logic result_pending;
  logic present;
  logic add;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] cleared;

  logic [RESERVATIONS-1:0] reserve_valid;
  logic [RESERVATIONS-1:0][31:0] reserve_remote;
  map_id_t [RESERVATIONS-1:0] reserve_map_id;
  logic [RESERVATIONS-1:0][GEN_BITS-1:0] reserve_generation;
  logic [RESERVATIONS-1:0][10:0] reserve_frames;
  logic [RESERVATIONS-1:0] reserve_result;
  logic [RESERVATIONS-1:0][RESERVATIONS-1:0] reserve_newer;
  logic [RESERVATIONS-1:0] reserve_place_next;
  logic [RESERVATIONS-1:0] reserve_remote_next;
  logic [RESERVATIONS-1:0] reserve_own_next;
  logic [RESERVATIONS-1:0] reserve_counted_next;
  logic [RESERVATIONS-1:0] reserve_counted;
  logic [RESERVATIONS-1:0] reserve_counted_current;
  logic [RESERVATIONS-1:0] reserve_class;
  logic [RESERVATIONS-1:0] reserve_expired;
  logic [RESERVATIONS-1:0] reserve_result_class;
  logic [RESERVATIONS-1:0] reserve_superseded;
  logic [RESERVATIONS-1:0] reserve_newest;
  logic [RESERVATIONS-1:0] reserve_newest_expired;
  logic [RESERVATIONS-1:0] reserve_victim;
  logic [RESERVATIONS-1:0] reserve_load;
  logic [RESERVATIONS-1:0] reserve_write;
  logic [RESERVATIONS-1:0] reserve_end;
  logic result_absent;
  logic reserve_refusal;
  logic reserve_new;

  // Place comparator operands: the joiner's remote, shard and index in the
  // last cycle of a frame, the new entry's in the first. The new entry's way
  // and generation have a comparator of their own, so that the entry gate
  // enables start from registers alone and not from the lookup response.
  assign key_remote = frame_last ? joiner_remote : result_remote;
  assign key_shard = frame_last ? joiner_shard : result_map_id.shard;
  assign key_index = frame_last ? joiner_index : result_map_id.index;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      place_equal[entry] = entry_valid[entry] && entry_remote[entry] == key_remote
                           && entry_map_id[entry].shard == key_shard && entry_map_id[entry].index == key_index;
      class_equal[entry] = entry_map_id[entry].way == joiner_way && entry_generation[entry] == joiner_generation;
      result_class_equal[entry] = entry_map_id[entry].way == result_map_id.way
                                  && entry_generation[entry] == result_generation;
    end
  end

  // An entry written at the end of the precompute cycle no longer holds
  // what the joiner's operands were compared with
  always_ff @(posedge clk) begin
    if (frame_last) begin
      joiner_equal <= place_equal & ~written;
    end else begin
      result_equal <= place_equal;
    end
  end

  assign held = |(joiner_equal & class_equal);

  // Reservations that the joiner counts: the remote, shard, index and age in
  // the last cycle of the precompute frame, the way and generation in the
  // join. An entry with the joiner's remote at its place is its own, whatever
  // its way and generation, so that the age test stays off the join cycle.
  always_comb begin
    for (int entry = 0; entry < RESERVATIONS; entry++) begin
      reserve_place_next[entry] = reserve_valid[entry] && reserve_map_id[entry].shard == joiner_shard
                                  && reserve_map_id[entry].index == joiner_index;
      reserve_remote_next[entry] = reserve_remote[entry] == joiner_remote;
      reserve_class[entry] = reserve_map_id[entry].way == joiner_way && reserve_generation[entry] == joiner_generation;
    end
    reserve_own_next = reserve_place_next & reserve_remote_next;
    for (int entry = 0; entry < RESERVATIONS; entry++) begin
      reserve_counted_next[entry] = reserve_place_next[entry] && !reserve_remote_next[entry];
      for (int own = 0; own < RESERVATIONS; own++) begin
        if (own != entry && reserve_own_next[own] && !reserve_newer[own][entry]) begin
          reserve_counted_next[entry] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < RESERVATIONS; entry++) begin
      reserve_expired[entry] = reserve_frames[entry] == 11'(RESERVE_FRAMES);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_last) begin
      reserve_counted <= reserve_counted_next;
      reserve_counted_current <= reserve_counted_next & ~reserve_expired;
    end
  end

  assign reserved = |(reserve_counted & reserve_class);
  assign reserved_current = |(reserve_counted_current & reserve_class);

  // A refused insert's compare that found its remote absent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_absent <= 1'b0;
    end else if (frame_last) begin
      result_absent <= response.valid && response.refused_limit && !response.uncorrectable;
    end
  end

  // Reservations of the stage 12 class, and those equal to its operands
  always_comb begin
    for (int entry = 0; entry < RESERVATIONS; entry++) begin
      reserve_result_class[entry] = reserve_valid[entry] && reserve_map_id[entry] == result_map_id
                                    && reserve_generation[entry] == result_generation;
      reserve_result[entry] = reserve_result_class[entry] && reserve_remote[entry] == result_remote;
      reserve_superseded[entry] = reserve_result_class[entry] && reserve_expired[entry] && !reserve_result[entry];
    end
  end

  assign reserve_refusal = !frame_last && result_absent && result_pending_refusal;
  assign reserve_new = reserve_refusal && !(|reserve_result);

  // Newest entry, and newest expired entry
  always_comb begin
    for (int entry = 0; entry < RESERVATIONS; entry++) begin
      reserve_newest[entry] = 1'b1;
      reserve_newest_expired[entry] = reserve_expired[entry];
      for (int other = 0; other < RESERVATIONS; other++) begin
        if (other != entry && reserve_newer[other][entry]) begin
          reserve_newest[entry] = 1'b0;
          if (reserve_expired[other]) begin
            reserve_newest_expired[entry] = 1'b0;
          end
        end
      end
    end
    reserve_victim = |reserve_expired ? reserve_newest_expired : reserve_newest;
  end

  // The lowest free entry takes the stage 12 operands in the first cycle of
  // every frame, and becomes valid only for a new reservation. With every
  // entry valid, a new reservation replaces the victim.
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int entry = 0; entry < RESERVATIONS; entry++) begin
      reserve_load[entry] = !frame_last && ((!reserve_valid[entry] && !taken)
                                            || (&reserve_valid && reserve_victim[entry] && reserve_new));
      taken = taken || !reserve_valid[entry];
      reserve_write[entry] = reserve_load[entry] && reserve_new;
      reserve_end[entry] = (result_pending && reserve_result[entry]) || (reserve_refusal && reserve_superseded[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_valid <= '0;
      reserve_newer <= '0;
    end else if (!frame_last) begin
      for (int entry = 0; entry < RESERVATIONS; entry++) begin
        reserve_valid[entry] <= (reserve_valid[entry] && !reserve_end[entry]) || reserve_write[entry];
        for (int other = 0; other < RESERVATIONS; other++) begin
          if (reserve_write[entry]) begin
            reserve_newer[entry][other] <= other != entry;
          end else if (reserve_write[other]) begin
            reserve_newer[entry][other] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RESERVATIONS; entry++) begin
      if (reserve_load[entry]) begin
        reserve_remote[entry] <= result_remote;
        reserve_map_id[entry] <= result_map_id;
        reserve_generation[entry] <= result_generation;
        reserve_frames[entry] <= '0;
      end else if (frame_last && !reserve_expired[entry]) begin
        reserve_frames[entry] <= reserve_frames[entry] + 11'd1;
      end
    end
  end

  // New entries, written in the last cycle of the frame after the result
  assign result_held = response.valid && (response.hit || response.inserted) && !response.uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else if (frame_last) begin
      result_pending <= result_held;
    end
  end

  assign present = |(result_equal & result_class_equal);
  assign add = frame_last && result_pending && !present;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      written[entry] = add && oldest == POINTER_BITS'(entry);
      cleared[entry] = uncorrectable || (notice_arrival[0] && entry_map_id[entry] == notice_map_id[0])
                       || (notice_arrival[1] && entry_map_id[entry] == notice_map_id[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      oldest <= '0;
    end else begin
      entry_valid <= written | (entry_valid & ~cleared);
      if (add) begin
        oldest <= oldest + 1'b1;
      end
    end
  end

  // Entry words, each loaded only by its own write
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entries
    logic entry_clock;
    logic [31:0] remote;
    map_id_t map_id;
    logic [GEN_BITS-1:0] generation;

    adf_clock_gate entry_gate (
      .clk(clk),
      .enable(written[entry]),
      .scan_en(scan_en),
      .clk_gated(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      remote <= result_remote;
      map_id <= result_map_id;
      generation <= result_generation;
    end

    assign entry_remote[entry] = remote;
    assign entry_map_id[entry] = map_id;
    assign entry_generation[entry] = generation;
  end

endmodule
