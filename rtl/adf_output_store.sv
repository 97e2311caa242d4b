// Waiting part of the context store. A result whose output has nothing
// waiting and a credit for its port station goes straight to the port.
// Otherwise it is kept in one of 31 entries and linked behind the last
// waiting entry of its output. One entry per cycle is read for a port with a
// credit, and every word sent leaves through an output register of its port,
// so that the wire to the station has a cycle of its own.
module adf_output_store
  import adf_engine_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Result of the final cycle
  input  logic result_valid,
  input  logic result_verdict,
  input  logic [127:0] result_word,

  // Transfers reported by the stations
  input  logic verdict_report,
  input  logic punt_report,

  // Words to the stations
  output logic verdict_send_valid,
  output logic [127:0] verdict_send_word,
  output logic punt_send_valid,
  output logic [127:0] punt_send_word,

  // Transfers, two cycles late
  output logic verdict_taken,
  output logic punt_taken
);

  // A result waits only while its port has no credit or other results wait
  // ahead of it, and at most 32 descriptors are held, so 31 entries suffice.
  localparam int ENTRIES = CONTEXT_ENTRIES - 1;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0][127:0] entry;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] allocate_next;
  logic [INDEX_BITS-1:0] allocate_index;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] written_next;
  logic [INDEX_BITS-1:0] written_index;
  logic enqueue_verdict;
  logic enqueue_punt;

  logic [ENTRIES-1:0][INDEX_BITS-1:0] next_entry;
  logic [ENTRIES-1:0] link;
  logic [INDEX_BITS:0] verdict_count;
  logic [INDEX_BITS:0] punt_count;
  logic verdict_waiting;
  logic punt_waiting;
  logic [INDEX_BITS-1:0] verdict_head;
  logic [INDEX_BITS-1:0] punt_head;
  logic [INDEX_BITS-1:0] verdict_tail;
  logic [INDEX_BITS-1:0] punt_tail;
  logic [ENTRIES-1:0] verdict_select;
  logic [ENTRIES-1:0] punt_select;
  logic [ENTRIES-1:0] verdict_select_next;
  logic [ENTRIES-1:0] punt_select_next;
  logic verdict_head_load;
  logic punt_head_load;
  logic [ENTRIES-1:0] verdict_second_select;
  logic [ENTRIES-1:0] punt_second_select;

  logic [1:0] verdict_credit;
  logic [1:0] punt_credit;
  logic [1:0] verdict_credit_next;
  logic [1:0] punt_credit_next;
  logic verdict_room;
  logic punt_room;
  logic verdict_bypass;
  logic punt_bypass;
  logic verdict_direct;
  logic punt_direct;
  logic [INDEX_BITS:0] verdict_count_next;
  logic [INDEX_BITS:0] punt_count_next;
  logic verdict_empty_next;
  logic punt_empty_next;
  logic verdict_listed;
  logic punt_listed;
  logic verdict_read_ok;
  logic punt_read_ok;
  logic prefer_punt;
  logic prefer_punt_next;
  logic select_punt;
  logic select_punt_next;
  logic read_verdict;
  logic read_punt;
  logic [ENTRIES-1:0] read_select;
  logic [3:0][ENTRIES-1:0] read_select_copies;
  logic [127:0] queued_word;
  logic verdict_send;
  logic punt_send;
  logic verdict_send_clock;
  logic punt_send_clock;

  // Every result is written to the free entry in allocate; it is kept only
  // when it is queued in the next cycle
  for (genvar index = 0; index < ENTRIES; index++) begin : entries
    logic entry_clock;
    logic [127:0] entry_word;

    adf_clock_gate entry_gate (
      .clk(clk),
      .enable(result_valid && allocate[index]),
      .scan_en(scan_en),
      .clk_gated(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= result_word;
    end

    assign entry[index] = entry_word;
  end

  assign written_next = result_valid ? allocate : written;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      written <= allocate;
      written_index <= allocate_index;
    end
  end

  // Transfer reports
  // A station's report crosses the wire into a register here before it
  // returns a credit, so the wire ends at a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_taken <= 1'b0;
      punt_taken <= 1'b0;
    end else begin
      verdict_taken <= verdict_report;
      punt_taken <= punt_report;
    end
  end

  // Straight to the port, or into the store. A result queued in the cycle
  // before counts as waiting, although no result can follow it that soon.
  assign verdict_bypass = !verdict_waiting && !enqueue_verdict && verdict_room;
  assign punt_bypass = !punt_waiting && !enqueue_punt && punt_room;
  assign verdict_direct = result_valid && result_verdict && verdict_bypass;
  assign punt_direct = result_valid && !result_verdict && punt_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_verdict <= 1'b0;
      enqueue_punt <= 1'b0;
    end else begin
      enqueue_verdict <= result_valid && result_verdict && !verdict_bypass;
      enqueue_punt <= result_valid && !result_verdict && !punt_bypass;
    end
  end

  // Reads: one entry per cycle, taking turns when both outputs wait
  // The output is chosen a cycle ahead (select_punt), one with room before
  // one that waits for a credit. With its list empty, an output reads the
  // entry queued in the cycle before (written), which would otherwise reach
  // its list head a cycle later. Without that, a result queued behind a
  // stall is sent two cycles late, and so is every later one while results
  // keep coming. The select of an empty list holds written for this. The
  // entry is read whichever output select_punt names, as long as the other
  // output's list is empty too, since both selects are then written.
  assign verdict_listed = verdict_waiting || enqueue_verdict;
  assign punt_listed = punt_waiting || enqueue_punt;
  assign verdict_read_ok = verdict_listed && verdict_room;
  assign punt_read_ok = punt_listed && punt_room;
  assign read_verdict = verdict_read_ok && (!select_punt || (!punt_listed && !verdict_waiting));
  assign read_punt = punt_read_ok && (select_punt || (!verdict_listed && !punt_waiting));

  // One select copy for each quarter of the word
  always_comb begin
    queued_word = '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        queued_word[32*quarter +: 32] = queued_word[32*quarter +: 32]
                                        | (read_select_copies[quarter][index] ? entry[index][32*quarter +: 32] : 32'h0);
      end
    end
  end

  assign prefer_punt_next = (verdict_read_ok && punt_read_ok) ? read_verdict : prefer_punt;

  // Credits and waiting counts
  assign verdict_send = verdict_direct || read_verdict;
  assign punt_send = punt_direct || read_punt;
  assign verdict_credit_next = verdict_credit + {1'b0, verdict_taken} - {1'b0, verdict_send};
  assign punt_credit_next = punt_credit + {1'b0, punt_taken} - {1'b0, punt_send};
  assign verdict_count_next = verdict_count + (INDEX_BITS + 1)'(enqueue_verdict) - (INDEX_BITS + 1)'(read_verdict);
  assign punt_count_next = punt_count + (INDEX_BITS + 1)'(enqueue_punt) - (INDEX_BITS + 1)'(read_punt);

  // Lists empty in the next cycle
  // Compared without the sum, since these flags choose the next read and
  // arrive late.
  assign verdict_empty_next = verdict_count == (INDEX_BITS + 1)'(read_verdict) - (INDEX_BITS + 1)'(enqueue_verdict);
  assign punt_empty_next = punt_count == (INDEX_BITS + 1)'(read_punt) - (INDEX_BITS + 1)'(enqueue_punt);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_credit <= 2'd3;
      punt_credit <= 2'd3;
      verdict_room <= 1'b1;
      punt_room <= 1'b1;
      verdict_count <= '0;
      punt_count <= '0;
      verdict_waiting <= 1'b0;
      punt_waiting <= 1'b0;
      prefer_punt <= 1'b0;
    end else begin
      verdict_credit <= verdict_credit_next;
      punt_credit <= punt_credit_next;
      verdict_room <= verdict_credit_next != 2'd0;
      punt_room <= punt_credit_next != 2'd0;
      verdict_count <= verdict_count_next;
      punt_count <= punt_count_next;
      verdict_waiting <= !verdict_empty_next;
      punt_waiting <= !punt_empty_next;
      prefer_punt <= prefer_punt_next;
    end
  end

  // Output and entry read in the next cycle
  // read_select is registered from the next head selects, so that no single
  // register fans out into the 31 x 128 AND-OR ahead of the output
  // registers. In reset it takes the verdict select, since select_punt is
  // cleared.
  assign select_punt_next = next_select_punt(!verdict_empty_next, !punt_empty_next, verdict_credit_next != 2'd0,
                                             punt_credit_next != 2'd0, prefer_punt_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_punt <= 1'b0;
      read_select <= verdict_select_next;
    end else begin
      select_punt <= select_punt_next;
      read_select <= select_punt_next ? punt_select_next : verdict_select_next;
    end
  end

  // Copies of the select for the word's quarters, kept apart in synthesis,
  // so that no select bit fans out to all 128 bits of its entry.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : select_copies
    (* keep *) logic [ENTRIES-1:0] copy;
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy <= verdict_select_next;
      end else begin
        copy <= select_punt_next ? punt_select_next : verdict_select_next;
      end
    end
    assign read_select_copies[quarter] = copy;
  end

  function automatic logic next_select_punt(input logic verdict_waits, input logic punt_waits,
                                            input logic verdict_has_room, input logic punt_has_room,
                                            input logic punt_preferred);
    logic verdict_first;
    verdict_first = verdict_waits && ((verdict_has_room && !punt_has_room)
                                      || (verdict_has_room == punt_has_room && !punt_preferred));
    return punt_waits && !verdict_first;
  endfunction

  // Output registers
  // A word crosses to its station in the cycle after it is sent, and its
  // credit is already taken, so the station has room for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_send_valid <= 1'b0;
      punt_send_valid <= 1'b0;
    end else begin
      verdict_send_valid <= verdict_send;
      punt_send_valid <= punt_send;
    end
  end

  adf_clock_gate verdict_send_gate (
    .clk(clk),
    .enable(verdict_send),
    .scan_en(scan_en),
    .clk_gated(verdict_send_clock)
  );

  always_ff @(posedge verdict_send_clock) begin
    verdict_send_word <= verdict_listed ? queued_word : result_word;
  end

  adf_clock_gate punt_send_gate (
    .clk(clk),
    .enable(punt_send),
    .scan_en(scan_en),
    .clk_gated(punt_send_clock)
  );

  always_ff @(posedge punt_send_clock) begin
    punt_send_word <= punt_listed ? queued_word : result_word;
  end

  // Each output's waiting entries form a list from its head to its tail. A
  // queued entry is linked behind its output's tail, and a read moves the
  // head along the list. The head is also kept one-hot, and the entry after
  // it decoded ahead, so that a read only selects.
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      link[index] = (enqueue_verdict && verdict_waiting && verdict_tail == INDEX_BITS'(index))
                    || (enqueue_punt && punt_waiting && punt_tail == INDEX_BITS'(index));
      verdict_second_select[index] = next_entry[verdict_head] == INDEX_BITS'(index);
      punt_second_select[index] = next_entry[punt_head] == INDEX_BITS'(index);
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : links
    logic link_clock;
    logic [INDEX_BITS-1:0] link_index;

    adf_clock_gate link_gate (
      .clk(clk),
      .enable(link[index]),
      .scan_en(scan_en),
      .clk_gated(link_clock)
    );

    always_ff @(posedge link_clock) begin
      link_index <= written_index;
    end

    assign next_entry[index] = link_index;
  end

  // The head of an emptied list is loaded from the entry being queued, and
  // the select of a list that is empty in the next cycle from the entry that
  // will then be written
  assign verdict_head_load = enqueue_verdict
                             && (!verdict_waiting || (read_verdict && verdict_count == (INDEX_BITS + 1)'(1)));
  assign punt_head_load = enqueue_punt && (!punt_waiting || (read_punt && punt_count == (INDEX_BITS + 1)'(1)));

  always_comb begin
    verdict_select_next = verdict_select;
    if (verdict_empty_next) begin
      verdict_select_next = written_next;
    end else if (verdict_head_load) begin
      verdict_select_next = written;
    end else if (read_verdict) begin
      verdict_select_next = verdict_second_select;
    end

    punt_select_next = punt_select;
    if (punt_empty_next) begin
      punt_select_next = written_next;
    end else if (punt_head_load) begin
      punt_select_next = written;
    end else if (read_punt) begin
      punt_select_next = punt_second_select;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_head_load) begin
      verdict_head <= written_index;
    end else if (read_verdict) begin
      verdict_head <= next_entry[verdict_head];
    end
    if (punt_head_load) begin
      punt_head <= written_index;
    end else if (read_punt) begin
      punt_head <= next_entry[punt_head];
    end
    verdict_select <= verdict_select_next;
    punt_select <= punt_select_next;
    if (enqueue_verdict) begin
      verdict_tail <= written_index;
    end
    if (enqueue_punt) begin
      punt_tail <= written_index;
    end
  end

  // Free entries. An entry is taken when its result is queued and freed
  // when it is read; the next allocation is the lowest entry free before
  // this cycle and not taken now, found by groups of eight.
  always_comb begin
    logic [ENTRIES-1:0] available;
    logic [3:0] group_free;
    logic group_found;
    logic found;

    available = entry_free & ~((enqueue_verdict || enqueue_punt) ? written : '0);
    for (int group = 0; group < 4; group++) begin
      group_free[group] = 1'b0;
      for (int index = 8 * group; index < 8 * group + 8 && index < ENTRIES; index++) begin
        group_free[group] = group_free[group] || available[index];
      end
    end
    allocate_next = '0;
    group_found = 1'b0;
    for (int group = 0; group < 4; group++) begin
      found = 1'b0;
      for (int index = 8 * group; index < 8 * group + 8 && index < ENTRIES; index++) begin
        allocate_next[index] = available[index] && !found && !group_found;
        found = found || available[index];
      end
      group_found = group_found || group_free[group];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_free <= '1;
      allocate <= ENTRIES'(1);
      allocate_index <= '0;
    end else begin
      entry_free <= (entry_free & ~((enqueue_verdict || enqueue_punt) ? written : '0))
                    | ((read_verdict || read_punt) ? read_select : '0);
      allocate <= allocate_next;
      allocate_index <= onehot_index(allocate_next);
    end
  end

  function automatic logic [INDEX_BITS-1:0] onehot_index(input logic [ENTRIES-1:0] onehot);
    logic [INDEX_BITS-1:0] index_bits;
    index_bits = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      index_bits = index_bits | (onehot[index] ? INDEX_BITS'(index) : '0);
    end
    return index_bits;
  endfunction

`ifndef SYNTHESIS
  // The bound on descriptors held keeps a free entry for every result that
  // has to wait
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!((enqueue_verdict || enqueue_punt) && (written == '0 || (written & ~entry_free) != '0)))
        else $error("output store overflow");
    end
  end
`endif

endmodule
