// Self-checking testbench of adf_engine against the reference model
`timescale 1ns / 1ps

module adf_tb;
  import adf_model::*;

  localparam int CHAINS = 37;
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_LIMIT = 288;
  localparam int SLOT_WAIT_FRAMES = 64;
  localparam int SWEEP_HOLD_DELAY = 64;
  localparam int STARVED_FRAMES = 16;
  localparam int WRITE_QUEUED_CYCLES = 64;
  // A table write takes two slots, each of which may wait 64 frames
  localparam int SLOT_HOLD_WINDOW = 2 * (2 * SLOT_WAIT_FRAMES + 64);
  localparam int CONTEXT_ENTRIES = 32;
  // Frames back that a repeat of either lane reaches
  localparam int REPEAT_FRAMES = 5;

  // Ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic verdict_valid;
  logic verdict_ready = 1'b1;
  logic [127:0] verdict_data;
  logic punt_valid;
  logic punt_ready = 1'b1;
  logic [127:0] punt_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  adf_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .verdict_valid(verdict_valid),
    .verdict_ready(verdict_ready),
    .verdict_data(verdict_data),
    .punt_valid(punt_valid),
    .punt_ready(punt_ready),
    .punt_data(punt_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  engine_model model = new();

  // Run settings
  real period_ns = 0.84;
  string test_name = "workload";
  int seed = 1;
  bit started = 1'b0;
  longint watchdog_cycles = 200000;

  // Random numbers (xorshift, independent of the simulator's generator)
  bit [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  // Data on idle ports comes from a generator of its own, so that the plan of a test does not
  // depend on how many cycles its descriptors took
  bit [63:0] noise_state = 64'hD1B54A32D192ED03;

  function automatic bit [31:0] noise32();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Hash and pool under the current settings
  function automatic location_t filter_here(bit [11:0] mapping_id, bit [31:0] remote);
    return filter_location(model.hash_seed, mapping_id, remote);
  endfunction

  function automatic bit [31:0] external_here(bit [15:0] offset);
    return model.pool_base + {16'b0, offset};
  endfunction

  // Failure reporting
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic string describe(bit [127:0] data);
    descriptor_t d;
    d = unpack_descriptor(data);
    return $sformatf("code %0d (%s) src %h:%h dst %h:%h proto %0d csum %h side %0d tag %0d",
                     d.top, code_name(int'(d.top)), d.src, d.sport, d.dst, d.dport, d.proto, d.csum, d.side, d.tag);
  endfunction

  // Clocks: axi_clk rises with every second clk edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.84;
    started = 1'b1;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor source, output checks and core reset, all on clk

  typedef struct {
    bit [127:0] data;
    int gap;
    int intended;
    int after_ticket;
  } send_item_t;

  typedef struct {
    longint accepted;
    bit [127:0] data;
    int code;
    int kind;
    longint seen;
    string note;
    bit [127:0] original;
    bit [127:0] forward_data;
    bit [31:0] pool_base;
    bit [127:0] alternates[4];
    int alternate_count;
  } expected_t;

  send_item_t send_queue[$];
  expected_t expected[2][$];
  longint last_accept = -1000;
  longint accepted_gap = 0;
  int desc_idle_percent = 0;

  int ready_stall_percent[2] = '{0, 0};
  bit ready_force_low[2] = '{1'b0, 1'b0};
  bit strict_latency = 1'b1;

  // A valid descriptor stays on the port until it is taken
  bit desc_ready_previous_accept = 1'b1;

  // rst_n as the design sampled it at the edge that opened this cycle. A reset acts at the
  // first edge that samples it low, so its first cycle is still an ordinary one.
  bit rst_n_sampled = 1'b0;

  int core_reset_request = 0;
  longint core_reset_release = -1;
  int clear_wait_cycles = -1;
  bit clear_pending = 1'b1;
  bit clear_late_reported = 1'b0;
  bit channel_previous_valid[2] = '{1'b0, 1'b0};
  bit channel_previous_ready[2] = '{1'b0, 1'b0};
  logic [127:0] channel_previous_data[2];

  // Frame phase of desc_ready, learnt from its first rise after each clear
  longint frame_start = -1;
  longint frames_held = 0;
  longint last_hold = -1;
  int holds_unexplained = 0;
  int holds_for_sweep = 0;
  int holds_for_starvation = 0;
  int holds_for_context = 0;
  int holds_for_table_write = 0;
  int outstanding_last = 0;

  // desc_ready is decided a cycle ahead, and the engine counts a descriptor as held until the
  // hub has registered its transfer report, two cycles after the transfer. In the first cycle
  // of a frame it has therefore seen every descriptor accepted so far and the transfers up
  // to three cycles before.
  longint delivered_history[3] = '{0, 0, 0};

  // Latest stretch of consecutive frames whose two filter operations both land in one shard, and
  // the same for the two lookups; with the last write that each bank was given
  int saturated_shard = -1;
  longint saturated_since = -1;
  longint saturated_last = -1000;
  int busy_mapping_shard = -1;
  longint busy_mapping_since = -1;
  longint busy_mapping_last = -1000;
  longint starved_filter_since[8] = '{default: -1000};
  longint starved_filter_last[8] = '{default: -1000};
  longint starved_mapping_since[8] = '{default: -1000};
  longint starved_mapping_last[8] = '{default: -1000};
  longint filter_write_cycle[8] = '{default: -1000};
  longint mapping_write_cycle[8] = '{default: -1000};

  // Filter slots of recent frames at intake: the shards that slots A and B take, with -1 for a
  // repeat or an empty slot, and whether intake was held. A frame that is not recorded left
  // both slots empty.
  localparam int SLOT_FRAMES = 32;
  localparam int SLOT_FRAMES_SHORT = 20;
  longint slot_frame_cycle[SLOT_FRAMES] = '{default: -1};
  int slot_shard_a[SLOT_FRAMES];
  int slot_shard_b[SLOT_FRAMES];
  bit slot_held[SLOT_FRAMES];

  // Clock cycle in which a table write or echo was handed over, while it waits for its response
  longint slot_wait_since = -1;

  // Lane 0 beats of that access still to take a free slot, and their shard
  int beats_left = 0;
  int beat_shard = -1;

  longint taken_in_reset_cycle = 0;
  longint outputs_in_reset_cycle = 0;
  longint outputs_in_late_cycle = 0;

  // The output stations take the core reset, which acts one edge after rst_n, so the
  // outputs are checked once more in the first cycle of the reset and dropped after it
  bit station_reset_pending = 1'b0;

  // Station runs: ready repeating a pattern of ready_period cycles, or low from one
  // cycle up to another
  int ready_period[2] = '{0, 0};
  bit [7:0] ready_pattern[2] = '{8'h0, 8'h0};
  longint ready_low_from[2] = '{-1, -1};
  longint ready_low_until[2] = '{-1, -1};

  // Station runs: the latency of every output of a descriptor accepted from a given
  // cycle on, the cycles of transfers, and the outputs waiting at a given cycle
  longint latency_due_from[2] = '{-1, -1};
  int latency_due_checked[2] = '{0, 0};
  bit record_transfers[2] = '{1'b0, 1'b0};
  longint transfer_cycles[2][$];
  bit [127:0] transfer_words[2][$];
  longint backlog_at[2] = '{-1, -1};
  int backlog[2] = '{0, 0};

  // A word on the wire returns its credit five cycles after it was sent, and the hub holds
  // three credits, which the port register and two buffer slots of a station match. No port
  // can therefore move more than three words in any five cycles.
  localparam int CREDIT_LOOP = 5;
  localparam int STATION_WORDS = 3;
  longint recent_transfers[2][$];

  // Quiet ports around a core reset. With rst_n sampled low at edges k to m, neither port
  // offers a word from edge k+1 through edge m+2, nor after it until a descriptor is taken.
  // The power-on reset is sampled from edge 1 on.
  longint quiet_from = 2;
  longint quiet_through = 2;
  int quiet_length = 1;
  bit [1:0] quiet_stalled = 2'b00;

  // Reset lengths that met a word stalled at each port at edge k, and the words held at a
  // reset that must never be offered after it
  bit [1:0] stalled_reset_lengths[16] = '{default: 2'b00};
  bit [127:0] stale_words[2][$];

  longint accepted_total = 0;
  longint first_accept_after_reset = -1;
  longint delivered_total = 0;
  longint dropped_by_reset = 0;
  int latency_minimum = 1000000;
  int latency_maximum = 0;
  int outstanding_maximum = 0;
  int outcome_seen[3][11] = '{default: '{default: 0}};
  int outcome_latency_minimum[3][11] = '{default: '{default: 1000000}};
  int outcome_latency_maximum[3][11] = '{default: '{default: 0}};

  bit measuring = 1'b0;
  longint measure_first;
  longint measure_last;
  int measure_count;
  int measure_valid_low;

  // Per-shard port latency, for the round trip run
  int latency_tag = -1;
  int tagged_latency_minimum[8];
  int tagged_latency_maximum[8];

  // A reset can be placed on a given cycle, to meet a descriptor or an output in its first cycle
  longint core_reset_at = -1;
  int core_reset_length = 0;

  function automatic void drive_clk_inputs();
    if (cycle == core_reset_at) core_reset_request = core_reset_length;
    if (core_reset_request > 0) begin
      rst_n = 1'b0;
      core_reset_request--;
    end else begin
      rst_n = 1'b1;
    end

    if (!(desc_valid && !desc_ready_previous_accept)) begin
      if (send_queue.size() > 0 && cycle - last_accept > longint'(send_queue[0].gap)
          && axi_ticket_done(send_queue[0].after_ticket)
          && !(desc_idle_percent > 0 && chance(desc_idle_percent))) begin
        desc_valid = 1'b1;
        desc_data = send_queue[0].data;
      end else begin
        desc_valid = 1'b0;
        desc_data = {noise32(), noise32(), noise32(), noise32()};
      end
    end

    for (int c = 0; c < 2; c++) begin
      bit ready;
      ready = !ready_force_low[c] && !(ready_stall_percent[c] > 0 && chance(ready_stall_percent[c]));
      if (ready_period[c] > 0) ready = ready_pattern[c][cycle % ready_period[c]];
      if (cycle >= ready_low_from[c] && cycle < ready_low_until[c]) ready = 1'b0;
      if (c == 0) verdict_ready = ready;
      else punt_ready = ready;
    end
  endfunction

  // Tracker inputs of every insert, printed while a directed run asks for them
  bit trace_inserts = 1'b0;

  function automatic void accept_descriptor();
    outcome_t outcome;
    expected_t item;
    int lookup_shard;
    outcome = model.process(desc_data, cycle);
    if (trace_inserts && outcome.insert_shard >= 0)
      $display("  cycle %0d: insert of %h, count read %0d, resolved %0d, pending %0d, %s, %s", cycle, desc_data[63:32],
               model.last_count_read, model.last_resolved, model.last_pending,
               (model.last_count_read + model.last_resolved + model.last_pending < REMOTE_LIMIT) ? "allowed" : "refused",
               code_name(outcome.code));
    if (send_queue[0].intended > 0 && send_queue[0].intended != outcome.code) begin
      fail($sformatf("test plan: %s descriptor meant to give %s, model gives %s", kind_name(outcome.kind),
                     code_name(send_queue[0].intended), code_name(outcome.code)));
      if (errors <= 30) $display("    %s", describe(desc_data));
    end
    item.accepted = cycle;
    item.data = outcome.data;
    item.code = outcome.code;
    item.kind = outcome.kind;
    item.seen = -1;
    item.note = outcome.note;
    item.original = desc_data;
    item.forward_data = outcome.forward_data;
    item.pool_base = model.pool_base;
    item.alternate_count = 0;
    expected[outcome.punt ? 1 : 0].push_back(item);
    void'(send_queue.pop_front());

    record_slots(cycle, (outcome.insert_shard >= 0 && !outcome.insert_repeat) ? outcome.insert_shard : -1,
                 (outcome.compare_shard >= 0 && !outcome.compare_repeat) ? outcome.compare_shard : -1, 1'b0);

    // A bank has no idle cycle only while both slots of its lane in every frame land in its shard
    // and neither is a repeat, which the engine answers itself. A hairpin whose compare is
    // dropped after a parity error keeps the run that its insert continues.
    if ((outcome.insert_shard >= 0 && outcome.insert_shard == outcome.compare_shard
         && !outcome.insert_repeat && !outcome.compare_repeat)
        || (outcome.kind == KIND_HAIRPIN && outcome.insert_shard == saturated_shard && outcome.compare_shard < 0
            && !outcome.insert_repeat && outcome.code == CODE_MAP_ERROR && saturated_last == cycle - 2)) begin
      if (saturated_shard != outcome.insert_shard || saturated_last != cycle - 2) begin
        saturated_shard = outcome.insert_shard;
        saturated_since = cycle;
      end
      saturated_last = cycle;
    end
    // A waiting table write takes both slots of a frame left without a descriptor, or the free
    // slot B of a descriptor with a forward lookup alone
    if (beats_left > 0 && cycle - last_accept == 4) begin
      if (busy_mapping_shard == beat_shard && busy_mapping_last == cycle - 4) busy_mapping_last = cycle - 2;
      beats_left = 0;
    end
    lookup_shard = -1;
    if (outcome.forward_shard >= 0 && outcome.forward_shard == outcome.reverse_shard && !outcome.forward_repeat
        && !outcome.reverse_repeat) begin
      lookup_shard = outcome.forward_shard;
    end else if (outcome.forward_shard >= 0 && !lane0_slot_owned(outcome.kind, 1'b1) && beats_left > 0) begin
      if (outcome.forward_shard == beat_shard && !outcome.forward_repeat) lookup_shard = beat_shard;
      beats_left--;
    end
    if (lookup_shard >= 0) begin
      if (busy_mapping_shard != lookup_shard || busy_mapping_last != cycle - 2) begin
        busy_mapping_shard = lookup_shard;
        busy_mapping_since = cycle;
      end
      busy_mapping_last = cycle;
    end
    if (saturated_last == cycle && saturated_last - saturated_since >= 2 * STARVED_FRAMES - 2) begin
      starved_filter_since[saturated_shard] = saturated_since;
      starved_filter_last[saturated_shard] = saturated_last;
    end
    if (busy_mapping_last == cycle && busy_mapping_last - busy_mapping_since >= 2 * STARVED_FRAMES - 2) begin
      starved_mapping_since[busy_mapping_shard] = busy_mapping_since;
      starved_mapping_last[busy_mapping_shard] = busy_mapping_last;
    end
    if (outcome.inserted) begin
      filter_write_cycle[outcome.insert_shard] = cycle;
      mapping_write_cycle[outcome.forward_shard] = cycle;
    end

    accepted_gap = cycle - last_accept;
    last_accept = cycle;
    if (first_accept_after_reset < 0) first_accept_after_reset = cycle;
    accepted_total++;
    if (measuring) begin
      if (measure_count == 0) measure_first = cycle;
      measure_last = cycle;
      measure_count++;
    end
  endfunction

  // Under back-pressure a descriptor that the design sent to the other output shows up as
  // an output out of place. It is reported once, and the queues are realigned by the
  // fields that every output keeps.
  expected_t displaced[$];

  function automatic bit same_descriptor(int channel, logic [127:0] data, expected_t item);
    if (data[123:0] == item.original[123:0]) return 1'b1;
    return channel == 0 && data == item.forward_data;
  endfunction

  function automatic bit resynchronize(int channel, logic [127:0] data);
    int other;
    longint limit;
    other = 1 - channel;
    foreach (displaced[i]) begin
      if (same_descriptor(channel, data, displaced[i])) begin
        displaced.delete(i);
        return 1'b1;
      end
    end
    limit = (expected[channel].size() > 0) ? expected[channel][0].accepted : cycle;
    foreach (expected[other][i]) begin
      if (expected[other][i].accepted > limit) break;
      if (same_descriptor(channel, data, expected[other][i])) begin
        if (channel == 1) fail($sformatf("the %s descriptor accepted in cycle %0d gave a punt, expected a verdict",
                                         kind_name(expected[other][i].kind), expected[other][i].accepted));
        else fail($sformatf("the %s descriptor accepted in cycle %0d gave a verdict, expected a punt",
                            kind_name(expected[other][i].kind), expected[other][i].accepted));
        if (errors <= 30) begin
          $display("    expected %s", describe(expected[other][i].data));
          $display("    seen     %s", describe(data));
          if (expected[other][i].note != "") $display("    %s", expected[other][i].note);
        end
        expected[other].delete(i);
        delivered_total++;
        return 1'b1;
      end
    end
    for (int j = 1; j < expected[channel].size(); j++) begin
      if (same_descriptor(channel, data, expected[channel][j])) begin
        for (int k = 0; k < j; k++) begin
          if (channel == 0) fail($sformatf("the %s descriptor accepted in cycle %0d left no verdict in order",
                                           kind_name(expected[channel][0].kind), expected[channel][0].accepted));
          else fail($sformatf("the %s descriptor accepted in cycle %0d left no punt in order",
                              kind_name(expected[channel][0].kind), expected[channel][0].accepted));
          if (errors <= 30) begin
            $display("    expected %s", describe(expected[channel][0].data));
            if (expected[channel][0].note != "") $display("    %s", expected[channel][0].note);
          end
          displaced.push_back(expected[channel][0]);
          void'(expected[channel].pop_front());
          delivered_total++;
        end
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  // The expected output, or another that the interface allows for it
  function automatic bit expected_output(expected_t item, logic [127:0] data);
    if (data === item.data) return 1'b1;
    for (int i = 0; i < item.alternate_count; i++) if (data === item.alternates[i]) return 1'b1;
    return 1'b0;
  endfunction

  // A descriptor accepted before the write response of POOL_BASE uses the old or the new base
  // at each step, so an outbound verdict still due may carry either translated source
  function automatic void allow_either_base(bit [31:0] new_base);
    descriptor_t original;
    descriptor_t verdict;
    foreach (expected[0][i]) begin
      if (expected[0][i].kind != KIND_OUTBOUND || expected[0][i].code != CODE_FORWARD
          || expected[0][i].alternate_count == 4) continue;
      original = unpack_descriptor(expected[0][i].original);
      verdict = unpack_descriptor(expected[0][i].data);
      expected[0][i].alternates[expected[0][i].alternate_count] =
        rewrite(original, verdict.src - expected[0][i].pool_base + new_base, verdict.sport, verdict.dst, verdict.dport);
      expected[0][i].alternate_count++;
    end
  endfunction

  function automatic void check_channel(int channel, logic valid, logic ready, logic [127:0] data);
    string name;
    string other_name;
    int latency;
    int other;
    int kind;
    int code;
    name = (channel == 0) ? "verdict" : "punt";
    other = 1 - channel;
    other_name = (other == 0) ? "verdict" : "punt";
    if (channel_previous_valid[channel] && !channel_previous_ready[channel]) begin
      if (!valid) fail($sformatf("%s_valid fell before the transfer", name));
      else if (data !== channel_previous_data[channel]) fail($sformatf("%s_data changed while stalled", name));
    end
    channel_previous_valid[channel] = valid;
    channel_previous_ready[channel] = ready;
    channel_previous_data[channel] = data;

    // With fixed latency each output belongs to the descriptor accepted 25 cycles before, so a
    // wrong or missing output is reported once and the queues stay aligned
    if (strict_latency && expected[channel].size() > 0 && expected[channel][0].seen < 0
        && cycle > expected[channel][0].accepted + LATENCY) begin
      fail($sformatf("%s of the %s descriptor accepted in cycle %0d missing after %0d cycles", name,
                     kind_name(expected[channel][0].kind), expected[channel][0].accepted, LATENCY));
      if (errors <= 30) $display("    expected %s", describe(expected[channel][0].data));
      void'(expected[channel].pop_front());
      delivered_total++;
    end
    if (!valid) return;
    if (strict_latency && (expected[channel].size() == 0 || (expected[channel][0].seen < 0
        && expected[channel][0].accepted != cycle - LATENCY))) begin
      if (expected[other].size() > 0 && expected[other][0].accepted == cycle - LATENCY) begin
        fail($sformatf("the %s descriptor accepted in cycle %0d gave a %s, expected a %s", kind_name(expected[other][0].kind),
                       expected[other][0].accepted, name, other_name));
        if (errors <= 30) begin
          $display("    expected %s", describe(expected[other][0].data));
          $display("    seen     %s", describe(data));
          if (expected[other][0].note != "") $display("    %s", expected[other][0].note);
        end
        void'(expected[other].pop_front());
        delivered_total++;
        return;
      end
    end
    if (expected[channel].size() == 0) begin
      if (!strict_latency && !ready) return;
      if (!strict_latency && resynchronize(channel, data)) return;
      fail($sformatf("%s with no descriptor to answer: %s", name, describe(data)));
      return;
    end
    if (expected[channel][0].seen < 0) begin
      expected[channel][0].seen = cycle;
      latency = int'(cycle - expected[channel][0].accepted);

      // Latency is judged only while both outputs are ready
      if (strict_latency && latency < latency_minimum) latency_minimum = latency;
      if (strict_latency && latency > latency_maximum) latency_maximum = latency;
      if (latency_tag >= 0) begin
        if (latency < tagged_latency_minimum[latency_tag]) tagged_latency_minimum[latency_tag] = latency;
        if (latency > tagged_latency_maximum[latency_tag]) tagged_latency_maximum[latency_tag] = latency;
      end
      if (strict_latency && latency != LATENCY)
        fail($sformatf("%s of the %s descriptor accepted in cycle %0d came after %0d cycles, expected %0d",
                       name, kind_name(expected[channel][0].kind), expected[channel][0].accepted, latency, LATENCY));
    end
    if (ready && !strict_latency && !expected_output(expected[channel][0], data) && resynchronize(channel, data)) return;
    if (ready) begin
      if (!expected_output(expected[channel][0], data)) begin
        fail($sformatf("%s of the %s descriptor accepted in cycle %0d differs", name,
                       kind_name(expected[channel][0].kind), expected[channel][0].accepted));
        if (errors <= 30) begin
          $display("    expected %s", describe(expected[channel][0].data));
          $display("    seen     %s", describe(data));
          if (expected[channel][0].note != "") $display("    %s", expected[channel][0].note);
        end
      end
      // Latency by kind and outcome, of outputs that carry what was expected
      if (strict_latency && expected_output(expected[channel][0], data)) begin
        kind = expected[channel][0].kind;
        code = expected[channel][0].code;
        latency = int'(expected[channel][0].seen - expected[channel][0].accepted);
        if (latency < outcome_latency_minimum[kind][code]) outcome_latency_minimum[kind][code] = latency;
        if (latency > outcome_latency_maximum[kind][code]) outcome_latency_maximum[kind][code] = latency;
      end
      outcome_seen[expected[channel][0].kind][expected[channel][0].code]++;
      void'(expected[channel].pop_front());
      delivered_total++;
    end
  endfunction

  function automatic void record_slots(longint frame_cycle, int shard_a, int shard_b, bit held);
    int entry;
    entry = int'((frame_cycle / 2) % SLOT_FRAMES);
    slot_frame_cycle[entry] = frame_cycle;
    slot_shard_a[entry] = shard_a;
    slot_shard_b[entry] = shard_b;
    slot_held[entry] = held;
  endfunction

  // A sweep hold needs a shard whose filter bank the traffic left with fewer idle slots than
  // the owed steps take, two a step and one step every SWEEP_INTERVAL + 2 cycles: over the
  // frames of the last SLOT_FRAMES at intake, or at most one idle slot over the last
  // SLOT_FRAMES_SHORT. Held frames count as busy here.
  function automatic bit sweep_starved(bit [31:0] interval);
    int idle_long;
    int idle_short;
    int idle;
    int entry;
    longint frame_cycle;
    longint owed;
    owed = (2 * SLOT_FRAMES + longint'(interval) + 1) / (longint'(interval) + 2);
    for (int shard = 0; shard < 8; shard++) begin
      idle_long = 0;
      idle_short = 0;
      for (int back = 1; back <= SLOT_FRAMES; back++) begin
        frame_cycle = cycle - 2 * back;
        entry = int'((frame_cycle / 2) % SLOT_FRAMES);
        if (frame_cycle < 0) idle = 2;
        else if (slot_frame_cycle[entry] != frame_cycle) idle = 2;
        else if (slot_held[entry]) idle = 0;
        else idle = (slot_shard_a[entry] == shard ? 0 : 1) + (slot_shard_b[entry] == shard ? 0 : 1);
        idle_long += idle;
        if (back <= SLOT_FRAMES_SHORT) idle_short += idle;
      end
      if (idle_short <= 1 || longint'(idle_long) < 2 * owed) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Reasons the specification gives for desc_ready low in the first cycle of a frame
  function automatic bit hold_explained();
    if (accepted_total - dropped_by_reset - delivered_history[2] >= CONTEXT_ENTRIES) begin
      holds_for_context++;
      return 1'b1;
    end
    if (model.sweep_interval != 0 && sweep_starved(model.sweep_interval)) begin
      holds_for_sweep++;
      return 1'b1;
    end

    // A bank with a write queued and no idle cycle for 16 frames, lately. Sweep evictions queue
    // -1s at times the bench does not follow, so with the sweep on any busy mapping bank may hold.
    for (int shard = 0; shard < 8; shard++) begin
      if ((starved_filter_last[shard] >= cycle - SWEEP_HOLD_DELAY
           && filter_write_cycle[shard] >= starved_filter_since[shard] - WRITE_QUEUED_CYCLES)
          || (starved_mapping_last[shard] >= cycle - SWEEP_HOLD_DELAY
              && (mapping_write_cycle[shard] >= starved_mapping_since[shard] - WRITE_QUEUED_CYCLES
                  || model.sweep_interval != 0))) begin
        holds_for_starvation++;
        return 1'b1;
      end
    end
    if (slot_wait_since >= 0 && cycle - slot_wait_since >= 2 * SLOT_WAIT_FRAMES
        && cycle - slot_wait_since < SLOT_HOLD_WINDOW) begin
      holds_for_table_write++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_desc_ready();
    longint since_release;
    if (clear_pending) begin
      if (core_reset_release < 0) return;
      since_release = cycle - core_reset_release;
      if (desc_ready === 1'b1) begin
        clear_wait_cycles = int'(since_release);
        $display("desc_ready first high %0d cycles after rst_n rose", clear_wait_cycles);
        if (clear_wait_cycles < CLEAR_CYCLES)
          fail($sformatf("desc_ready high %0d cycles after rst_n, during the table clear", clear_wait_cycles));
        if (clear_wait_cycles > CLEAR_LIMIT) fail($sformatf("table clear took %0d cycles", clear_wait_cycles));
        clear_pending = 1'b0;
        frame_start = cycle;
      end else if (desc_ready !== 1'b0) begin
        fail("desc_ready unknown during the table clear");
      end else if (since_release > CLEAR_LIMIT && !clear_late_reported) begin
        fail($sformatf("desc_ready still low %0d cycles after rst_n rose", since_release));
        clear_late_reported = 1'b1;
      end
      return;
    end
    if ((cycle - frame_start) % 2 == 1) begin
      if (desc_ready !== 1'b0) fail("desc_ready high in the second cycle of a frame");
      return;
    end

    // The cycle before a reset acts may offer a descriptor or not
    if (!rst_n || desc_ready === 1'b1) return;
    if (desc_ready !== 1'b0) begin
      fail("desc_ready unknown");
      return;
    end
    frames_held++;
    last_hold = cycle;
    record_slots(cycle, -1, -1, 1'b1);
    if (hold_explained()) return;
    holds_unexplained++;
    if (holds_unexplained <= 5)
      fail({$sformatf("desc_ready low in the first cycle of a frame, %0d descriptors in flight, ", outstanding_last),
            $sformatf("table write waiting since %0d, filter bank %0d busy %0d to %0d, ", slot_wait_since, saturated_shard,
                      saturated_since, saturated_last),
            $sformatf("mapping bank %0d busy %0d to %0d", busy_mapping_shard, busy_mapping_since, busy_mapping_last)});
  endfunction

  // Quiet ports, also the reset lengths that met a stalled word
  function automatic void check_quiet_ports(bit reset_starts);
    if (!rst_n) begin
      if (reset_starts) begin
        quiet_from = cycle + 2;
        quiet_length = 0;
        quiet_stalled = 2'b00;
      end
      quiet_length++;
      quiet_through = cycle + 3;
    end
    if (cycle == quiet_from - 1) quiet_stalled = {punt_valid === 1'b1 && !punt_ready, verdict_valid === 1'b1 && !verdict_ready};
    if (cycle < quiet_from || (cycle > quiet_through && first_accept_after_reset >= 0)) return;

    if (cycle <= quiet_through) begin
      if (verdict_valid !== 1'b0)
        fail($sformatf("verdict_valid high at edge k+%0d of rst_n, low for %0d cycles", cycle - quiet_from + 1, quiet_length));
      if (punt_valid !== 1'b0)
        fail($sformatf("punt_valid high at edge k+%0d of rst_n, low for %0d cycles", cycle - quiet_from + 1, quiet_length));
      if (cycle == quiet_through) stalled_reset_lengths[quiet_length < 15 ? quiet_length : 15] |= quiet_stalled;
    end else begin
      if (verdict_valid !== 1'b0)
        fail($sformatf("verdict_valid high %0d cycles after rst_n rose, with no descriptor taken since", cycle - quiet_through + 2));
      if (punt_valid !== 1'b0)
        fail($sformatf("punt_valid high %0d cycles after rst_n rose, with no descriptor taken since", cycle - quiet_through + 2));
    end
  endfunction

  // Station runs: latency after a stall, transfer cycles and the words waiting at a release.
  // In every run, no word held at a reset comes back, and no port moves more words in one
  // credit loop than a station holds.
  function automatic void watch_station(int channel, logic valid, logic ready, logic [127:0] data);
    string name;
    int latency;
    name = (channel == 0) ? "verdict" : "punt";
    if (cycle == backlog_at[channel]) begin
      backlog[channel] = 0;
      foreach (expected[channel][i]) if (expected[channel][i].accepted + LATENCY - 2 < cycle) backlog[channel]++;
    end
    if (valid !== 1'b1) return;

    // The words are listed before the reset, which takes them from edge k+1 on
    if (cycle >= quiet_from) foreach (stale_words[channel][i]) begin
      if (data === stale_words[channel][i]) begin
        fail($sformatf("%s word held at rst_n offered after it: %s", name, describe(data)));
        stale_words[channel].delete(i);
        break;
      end
    end
    if (ready) begin
      while (recent_transfers[channel].size() > 0 && recent_transfers[channel][0] <= cycle - CREDIT_LOOP)
        void'(recent_transfers[channel].pop_front());
      recent_transfers[channel].push_back(cycle);
      if (recent_transfers[channel].size() > STATION_WORDS)
        fail($sformatf("%s port moved %0d words in cycles %0d to %0d, more than the %0d that a station holds",
                       name, recent_transfers[channel].size(), recent_transfers[channel][0], cycle, STATION_WORDS));
    end
    if (record_transfers[channel] && ready) begin
      transfer_cycles[channel].push_back(cycle);
      transfer_words[channel].push_back(data);
    end
    if (latency_due_from[channel] < 0 || expected[channel].size() == 0 || expected[channel][0].seen >= 0
        || expected[channel][0].accepted < latency_due_from[channel]) return;
    latency = int'(cycle - expected[channel][0].accepted);
    latency_due_checked[channel]++;
    if (latency != LATENCY)
      fail($sformatf("%s of the descriptor accepted in cycle %0d came after %0d cycles, expected %0d once the stall is made up",
                     name, expected[channel][0].accepted, latency, LATENCY));
  endfunction

  function automatic void sample_clk_outputs();
    int outstanding;
    bit reset_acting;
    reset_acting = !rst_n_sampled;
    check_quiet_ports(!reset_acting);
    rst_n_sampled = rst_n;
    if (rst_n && clear_pending && core_reset_release < 0) core_reset_release = cycle;

    // Once a reset has acted, handshakes stay low until the clear is done. The verdict and
    // punt ports stop one edge later, so a transfer in the first cycle of the reset still
    // counts as sent.
    if (reset_acting) begin
      if (cycle >= 2) begin
        if (desc_ready !== 1'b0) fail("desc_ready high during rst_n");
        if (station_reset_pending) begin
          if ((verdict_valid === 1'b1 && verdict_ready) || (punt_valid === 1'b1 && punt_ready)) begin
            outputs_in_late_cycle++;
            $display("output taken in the cycle after the first edge of rst_n, cycle %0d", cycle);
          end
          watch_station(0, verdict_valid, verdict_ready, verdict_data);
          watch_station(1, punt_valid, punt_ready, punt_data);
          check_channel(0, verdict_valid, verdict_ready, verdict_data);
          check_channel(1, punt_valid, punt_ready, punt_data);
        end
      end
      if (station_reset_pending) begin
        dropped_by_reset += expected[0].size() + expected[1].size();
        expected[0].delete();
        expected[1].delete();
        displaced.delete();
        station_reset_pending = 1'b0;
      end
      channel_previous_valid = '{1'b0, 1'b0};
      desc_ready_previous_accept = !desc_valid;
      outstanding_last = 0;
      return;
    end

    check_desc_ready();
    if (measuring && measure_count > 0 && !desc_valid) measure_valid_low++;

    // A descriptor taken in the cycle before the reset acts is dropped
    if (desc_valid && desc_ready === 1'b1) begin
      if (rst_n) begin
        accept_descriptor();
      end else begin
        void'(send_queue.pop_front());
        last_accept = cycle;
        taken_in_reset_cycle++;
        $display("descriptor taken in the first cycle of rst_n, cycle %0d", cycle);
      end
    end
    desc_ready_previous_accept = !desc_valid || desc_ready === 1'b1;

    if (!rst_n && ((verdict_valid === 1'b1 && verdict_ready) || (punt_valid === 1'b1 && punt_ready))) begin
      outputs_in_reset_cycle++;
      $display("output taken in the first cycle of rst_n, cycle %0d", cycle);
    end
    watch_station(0, verdict_valid, verdict_ready, verdict_data);
    watch_station(1, punt_valid, punt_ready, punt_data);
    check_channel(0, verdict_valid, verdict_ready, verdict_data);
    check_channel(1, punt_valid, punt_ready, punt_data);

    outstanding = int'(accepted_total - delivered_total - dropped_by_reset);
    if (outstanding > outstanding_maximum) outstanding_maximum = outstanding;
    if (outstanding > CONTEXT_ENTRIES) fail($sformatf("%0d descriptors in flight, more than the context store holds",
                                                      outstanding));
    outstanding_last = outstanding;
    delivered_history[2] = delivered_history[1];
    delivered_history[1] = delivered_history[0];
    delivered_history[0] = delivered_total;

    // The reset acts at the next edge: whatever is in flight is lost, apart from outputs
    // taken in the next cycle
    if (!rst_n) begin
      station_reset_pending = 1'b1;
      model.reset();
      clear_pending = 1'b1;
      clear_late_reported = 1'b0;
      core_reset_release = -1;
      frame_start = -1;
      first_accept_after_reset = -1;
      saturated_shard = -1;
      busy_mapping_shard = -1;
      starved_filter_last = '{default: -1000};
      starved_mapping_last = '{default: -1000};
      slot_wait_since = -1;
      beats_left = 0;
    end
  endfunction

  initial begin
    wait (started);
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.15);
      drive_clk_inputs();
      #(period_ns * 0.60);
      sample_clk_outputs();
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        finish_now();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master on axi_clk

  localparam int AXI_QUEUED = 0;
  localparam int AXI_ACTIVE = 1;
  localparam int AXI_WAITING = 2;
  localparam int AXI_DONE = 3;
  localparam int AXI_DROPPED = 4;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int state;
    bit address_done;
    bit data_done;
    bit [1:0] response;
    bit [31:0] read_data;
    int address_delay;
    int data_delay;
    longint started_axi_cycle;
    bit taken;
    longint taken_cycle;
    longint taken_axi_cycle;
    longint answered_axi_cycle;
    bit in_reset_cycle;
    bit under_load;
    bit beside_load;
  } axi_transaction_t;

  axi_transaction_t transactions[int];
  int next_ticket = 0;
  int write_queue[$];
  int read_queue[$];
  int write_active = -1;
  int read_active = -1;
  int axi_reset_request = 0;
  bit axi_rst_n_sampled = 1'b0;
  bit start_in_reset_cycle = 1'b0;
  longint axi_cycle = 0;
  int response_stall_percent = 0;
  int axi_skew_max = 0;
  bit full_hairpin_load = 1'b0;
  // Traffic that leaves no lane 0 slot free, or slot B of every frame
  bit full_inbound_load = 1'b0;
  bit full_outbound_load = 1'b0;
  int free_slot_latency_maximum = 0;
  int table_write_latency_maximum = 0;
  bit write_response_stalled = 1'b0;
  bit read_response_stalled = 1'b0;
  bit [1:0] stalled_write_response;
  bit [33:0] stalled_read_response;

  function automatic int axi_start(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_transaction_t t;
    t.write = write;
    t.address = address;
    t.data = data;
    t.strobe = strobe;
    t.state = AXI_QUEUED;
    t.address_done = 1'b0;
    t.data_done = !write;
    t.response = '0;
    t.read_data = '0;
    t.address_delay = (axi_skew_max > 0) ? random_below(axi_skew_max + 1) : 0;
    t.data_delay = (axi_skew_max > 0) ? random_below(axi_skew_max + 1) : 0;
    t.started_axi_cycle = -1;
    t.taken = 1'b0;
    t.taken_cycle = -1;
    t.taken_axi_cycle = -1;
    t.answered_axi_cycle = -1;
    t.in_reset_cycle = 1'b0;
    t.under_load = 1'b0;
    t.beside_load = 1'b0;
    transactions[next_ticket] = t;
    if (write) write_queue.push_back(next_ticket);
    else read_queue.push_back(next_ticket);
    next_ticket++;
    return next_ticket - 1;
  endfunction

  function automatic bit axi_ticket_done(int ticket);
    return ticket < 0 || transactions[ticket].state == AXI_DONE;
  endfunction

  // Write to a register that waits for a network slot on the clk side
  function automatic bit takes_a_slot(int ticket);
    return transactions[ticket].write && transactions[ticket].strobe == 4'hF
        && (transactions[ticket].address == REG_TABLE_WRITE || transactions[ticket].address == REG_ECHO);
  endfunction

  function automatic void drop_active();
    if (write_active >= 0) transactions[write_active].state = AXI_DROPPED;
    if (read_active >= 0) transactions[read_active].state = AXI_DROPPED;
    write_active = -1;
    read_active = -1;
  endfunction

  function automatic void drive_axi_inputs();
    bit may_start;
    bit reset_acting;
    axi_cycle++;
    if (axi_reset_request > 0) begin
      axi_rst_n = 1'b0;
      axi_reset_request--;
    end else begin
      axi_rst_n = 1'b1;
    end

    // In the first cycle of axi_rst_n the master still drives what it had, and may even start
    // an access when asked to; from the next cycle on it drops everything.
    reset_acting = !axi_rst_n_sampled;
    if (reset_acting) drop_active();
    may_start = !reset_acting && (axi_rst_n || start_in_reset_cycle);

    // Address and data may start some cycles apart, in either order
    if (write_active < 0 && may_start && write_queue.size() > 0) begin
      write_active = write_queue.pop_front();
      transactions[write_active].state = AXI_ACTIVE;
      transactions[write_active].started_axi_cycle = axi_cycle;
    end
    if (write_active >= 0 && transactions[write_active].state == AXI_ACTIVE) begin
      s_axi_awvalid = !transactions[write_active].address_done
                   && axi_cycle - transactions[write_active].started_axi_cycle >= transactions[write_active].address_delay;
      s_axi_awaddr = transactions[write_active].address;
      s_axi_wvalid = !transactions[write_active].data_done
                  && axi_cycle - transactions[write_active].started_axi_cycle >= transactions[write_active].data_delay;
      s_axi_wdata = transactions[write_active].data;
      s_axi_wstrb = transactions[write_active].strobe;
    end else begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_awaddr = 12'(noise32());
      s_axi_wdata = noise32();
      s_axi_wstrb = 4'(noise32());
    end

    if (read_active < 0 && may_start && read_queue.size() > 0) begin
      read_active = read_queue.pop_front();
      transactions[read_active].state = AXI_ACTIVE;
      transactions[read_active].started_axi_cycle = axi_cycle;
    end
    if (read_active >= 0 && transactions[read_active].state == AXI_ACTIVE) begin
      s_axi_arvalid = !transactions[read_active].address_done
                   && axi_cycle - transactions[read_active].started_axi_cycle >= transactions[read_active].address_delay;
      s_axi_araddr = transactions[read_active].address;
    end else begin
      s_axi_arvalid = 1'b0;
      s_axi_araddr = 12'(noise32());
    end

    s_axi_bready = !(response_stall_percent > 0 && chance(response_stall_percent));
    s_axi_rready = !(response_stall_percent > 0 && chance(response_stall_percent));
  endfunction

  // An echo answers after its round trip. Under full hairpin load a table write finds no free
  // slot until intake has been held, after 64 frames for each of its two slots.
  function automatic void check_slot_latency(int ticket);
    longint latency;
    latency = cycle - transactions[ticket].taken_cycle;
    if (transactions[ticket].response != OKAY) return;
    if (transactions[ticket].address == REG_ECHO && latency < ECHO_ROUND_TRIP)
      fail($sformatf("ECHO answered %0d cycles after it was taken, before its probe could return", latency));
    if (transactions[ticket].beside_load) begin
      if (latency > free_slot_latency_maximum) free_slot_latency_maximum = int'(latency);
      if (latency >= 2 * SLOT_WAIT_FRAMES)
        fail($sformatf("write to %h answered %0d cycles after it was taken, with slot B of every frame free",
                       transactions[ticket].address, latency));
    end
    if (transactions[ticket].under_load) begin
      if (latency > table_write_latency_maximum) table_write_latency_maximum = int'(latency);
      if (latency < 2 * SLOT_WAIT_FRAMES)
        fail($sformatf("write to %h answered %0d cycles after it was taken, under full hairpin load",
                       transactions[ticket].address, latency));
      if (latency > SLOT_HOLD_WINDOW)
        fail($sformatf("write to %h answered %0d cycles after it was taken, intake was not held for it",
                       transactions[ticket].address, latency));
    end
  endfunction

  function automatic void take_request(int ticket);
    transactions[ticket].state = AXI_WAITING;
    transactions[ticket].taken = axi_rst_n;
    transactions[ticket].taken_cycle = cycle;
    transactions[ticket].taken_axi_cycle = axi_cycle;
    if (!axi_rst_n) begin
      transactions[ticket].state = AXI_DROPPED;
      transactions[ticket].in_reset_cycle = 1'b1;
      $display("AXI request to %h taken in the first cycle of axi_rst_n", transactions[ticket].address);
    end else if (takes_a_slot(ticket)) begin
      slot_wait_since = cycle;
      beats_left = (transactions[ticket].address == REG_TABLE_WRITE) ? 2 : 1;
      beat_shard = int'(transactions[ticket].data[2:0]);
      if (transactions[ticket].address == REG_TABLE_WRITE) mapping_write_cycle[transactions[ticket].data[2:0]] = cycle;
      transactions[ticket].under_load = (full_hairpin_load || full_inbound_load) && send_queue.size() > 200;
      transactions[ticket].beside_load = full_outbound_load && send_queue.size() > 200;
    end
  endfunction

  function automatic void sample_axi_outputs();
    bit reset_acting;
    reset_acting = !axi_rst_n_sampled;
    axi_rst_n_sampled = axi_rst_n;

    if (reset_acting) begin
      if (axi_cycle >= 2) begin
        if (s_axi_awready !== 1'b0) fail("s_axi_awready high during axi_rst_n");
        if (s_axi_wready !== 1'b0) fail("s_axi_wready high during axi_rst_n");
        if (s_axi_arready !== 1'b0) fail("s_axi_arready high during axi_rst_n");
        if (s_axi_bvalid !== 1'b0) fail("s_axi_bvalid high during axi_rst_n");
        if (s_axi_rvalid !== 1'b0) fail("s_axi_rvalid high during axi_rst_n");
      end
      write_response_stalled = 1'b0;
      read_response_stalled = 1'b0;
      return;
    end

    // A response waits unchanged until it is taken
    if (write_response_stalled && axi_rst_n && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== stalled_write_response))
      fail("write response changed before it was taken");
    if (read_response_stalled && axi_rst_n && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== stalled_read_response))
      fail("read response changed before it was taken");
    write_response_stalled = s_axi_bvalid === 1'b1 && !s_axi_bready;
    read_response_stalled = s_axi_rvalid === 1'b1 && !s_axi_rready;
    stalled_write_response = s_axi_bresp;
    stalled_read_response = {s_axi_rresp, s_axi_rdata};

    // Responses, which count as sent even in the first cycle of axi_rst_n
    if (s_axi_bvalid !== 1'b0 && !(write_active >= 0 && transactions[write_active].state == AXI_WAITING))
      fail("s_axi_bvalid high with no write waiting for a response");
    else if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      transactions[write_active].response = s_axi_bresp;
      transactions[write_active].state = AXI_DONE;
      transactions[write_active].answered_axi_cycle = axi_cycle;
      if (!axi_rst_n) $display("write response taken in the first cycle of axi_rst_n");
      if (s_axi_bresp != OKAY && s_axi_bresp != SLVERR) fail($sformatf("write response %0d", s_axi_bresp));
      if (s_axi_bresp == OKAY) begin
        if (transactions[write_active].address == REG_POOL_BASE && transactions[write_active].data != model.pool_base)
          allow_either_base(transactions[write_active].data);
        model.advance(cycle);
        model.register_write(transactions[write_active].address, transactions[write_active].data);
      end
      if (takes_a_slot(write_active)) begin
        slot_wait_since = -1;
        beats_left = 0;
        check_slot_latency(write_active);
      end
      write_active = -1;
    end
    if (s_axi_rvalid !== 1'b0 && !(read_active >= 0 && transactions[read_active].state == AXI_WAITING))
      fail("s_axi_rvalid high with no read waiting for data");
    else if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      transactions[read_active].response = s_axi_rresp;
      transactions[read_active].read_data = s_axi_rdata;
      transactions[read_active].state = AXI_DONE;
      transactions[read_active].answered_axi_cycle = axi_cycle;
      if (!axi_rst_n) $display("read response taken in the first cycle of axi_rst_n");
      if (s_axi_rresp != OKAY && s_axi_rresp != SLVERR) fail($sformatf("read response %0d", s_axi_rresp));
      if (s_axi_rresp == SLVERR && s_axi_rdata !== 32'h0)
        fail($sformatf("SLVERR read of %h returned data %h", transactions[read_active].address, s_axi_rdata));
      read_active = -1;
    end

    // Requests; one taken in the first cycle of axi_rst_n is dropped
    if (write_active >= 0 && transactions[write_active].state == AXI_ACTIVE) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) transactions[write_active].address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) transactions[write_active].data_done = 1'b1;
      if (transactions[write_active].address_done && transactions[write_active].data_done) take_request(write_active);
    end
    if (read_active >= 0 && transactions[read_active].state == AXI_ACTIVE) begin
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        transactions[read_active].address_done = 1'b1;
        take_request(read_active);
      end
    end
    if (!axi_rst_n) drop_active();
  endfunction

  initial begin
    wait (started);
    forever begin
      @(posedge axi_clk);
      #(period_ns * 0.15);
      drive_axi_inputs();
      #(period_ns * 1.60);
      sample_axi_outputs();
    end
  end

  function automatic void finish_now();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    end
    $finish;
  endfunction

  // Test steps and runs; a class keeps the simulator from inlining every call of a waiting task
  class bench_runs;

    // ---------------------------------------------------------------------------
    // Test primitives

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic axi_wait(int ticket);
      int waited;
      waited = 0;
      while (transactions[ticket].state != AXI_DONE && transactions[ticket].state != AXI_DROPPED) begin
        @(posedge axi_clk);
        waited++;
        if (waited > 4000) begin
          fail($sformatf("AXI access to %h not answered", transactions[ticket].address));
          finish_now();
        end
      end
    endtask

    // The expected response follows the register table unless one is given
    task automatic axi_write(bit [11:0] address, bit [31:0] data, int expect_response = -1, bit [3:0] strobe = 4'hF);
      int ticket;
      bit [1:0] expected_response;
      expected_response = (strobe == 4'hF && model.register_allowed(address, 1'b1)) ? OKAY : SLVERR;
      if (expect_response >= 0) expected_response = 2'(expect_response);
      ticket = axi_start(1'b1, address, data, strobe);
      axi_wait(ticket);
      if (transactions[ticket].state != AXI_DONE) fail($sformatf("write of %h dropped", address));
      else if (transactions[ticket].response != expected_response)
        fail($sformatf("write of %h to %h with strobes %b answered %0d, expected %0d", data, address, strobe,
                       transactions[ticket].response, expected_response));
    endtask

    task automatic axi_read(bit [11:0] address, output bit [31:0] data, input int expect_response = -1);
      int ticket;
      bit [1:0] expected_response;
      expected_response = model.register_allowed(address, 1'b0) ? OKAY : SLVERR;
      if (expect_response >= 0) expected_response = 2'(expect_response);
      ticket = axi_start(1'b0, address, '0);
      axi_wait(ticket);
      data = transactions[ticket].read_data;
      if (transactions[ticket].state != AXI_DONE) fail($sformatf("read of %h dropped", address));
      else if (transactions[ticket].response != expected_response)
        fail($sformatf("read of %h answered %0d, expected %0d", address, transactions[ticket].response,
                       expected_response));
    endtask

    // Read a register and compare it with the model
    task automatic check_register(bit [11:0] address, string name);
      bit [31:0] value;
      bit [31:0] predicted;
      axi_read(address, value);
      model.advance(cycle);
      predicted = model.register_value(address);
      if (value !== predicted) fail($sformatf("%s reads %0d (%h), expected %0d (%h)", name, value, value,
                                              predicted, predicted));
    endtask

    task automatic check_counters();
      for (int c = 0; c < NUMBER_OF_COUNTERS; c++) check_register(REG_COUNTERS + 12'(4 * c), counter_name(c));
    endtask

    // Every register of the table, and the write-only one, which answers SLVERR
    task automatic check_all_registers(string when);
      check_register(REG_ID, {"ID ", when});
      check_register(REG_STATUS, {"STATUS ", when});
      check_register(REG_POOL_BASE, {"POOL_BASE ", when});
      check_register(REG_POOL_SIZE, {"POOL_SIZE ", when});
      check_register(REG_HASH_SEED, {"HASH_SEED ", when});
      check_register(REG_SWEEP_INTERVAL, {"SWEEP_INTERVAL ", when});
      for (int i = 0; i < 4; i++) check_register(REG_TABLE_DATA0 + 12'(4 * i), $sformatf("TABLE_DATA%0d %s", i, when));
      check_register(REG_TABLE_WRITE, {"TABLE_WRITE ", when});
      check_register(REG_ECHO, {"ECHO ", when});
      check_register(REG_INJECT, {"INJECT ", when});
      check_counters();
    endtask

    function automatic void send(bit [127:0] data, int gap = 0, int intended = 0, int after_ticket = -1);
      send_item_t item;
      item.data = data;
      item.gap = gap;
      item.intended = intended;
      item.after_ticket = after_ticket;
      send_queue.push_back(item);
    endfunction

    task automatic wait_sent();
      longint start;
      start = cycle;
      while (send_queue.size() > 0) begin
        @(posedge clk);
        if (cycle - start > 100000) begin
          fail("descriptors not accepted");
          finish_now();
        end
      end
    endtask

    task automatic wait_idle();
      longint start;
      wait_sent();
      start = cycle;
      while (expected[0].size() > 0 || expected[1].size() > 0) begin
        @(posedge clk);
        if (cycle - start > 20000) begin
          fail($sformatf("%0d verdicts and %0d punts never came", expected[0].size(), expected[1].size()));
          finish_now();
        end
      end
      wait_cycles(2);
    endtask

    // One descriptor alone in the engine
    task automatic send_alone(bit [127:0] data, int intended = 0);
      send(data, 0, intended);
      wait_idle();
    endtask

    // A measurement inside running traffic neither waits for the queue nor drains it
    task automatic start_measure(bit drain = 1'b1);
      if (drain) wait_sent();
      measuring = 1'b1;
      measure_count = 0;
      measure_valid_low = 0;
    endtask

    // Every throughput measurement is a figure, and every run that measures ends with the worst
    // of them, so that the worst is its last figure of that name
    real worst_cycles_per_descriptor = 0.0;

    function automatic void throughput_figure(real cycles_per_descriptor);
      $display("FIGURE cycles_per_descriptor %0.3f", cycles_per_descriptor);
      if (cycles_per_descriptor > worst_cycles_per_descriptor) worst_cycles_per_descriptor = cycles_per_descriptor;
    endfunction

    task automatic finish_measure(string label, output real cycles_per_descriptor, input bit drain = 1'b1);
      if (drain) wait_sent();
      measuring = 1'b0;
      if (measure_count < 2) begin
        fail($sformatf("%s: too few descriptors measured", label));
        cycles_per_descriptor = 0.0;
        return;
      end
      if (measure_valid_low != 0) fail($sformatf("%s: desc_valid fell in the window", label));
      cycles_per_descriptor = real'(measure_last - measure_first) / real'(measure_count - 1);
      $display("%s: %0d descriptors in %0d cycles", label, measure_count, measure_last - measure_first);
      throughput_figure(cycles_per_descriptor);
    endtask

    // ---------------------------------------------------------------------------
    // Settings, mappings and descriptors

    mapping_t flows[$];
    bit [31:0] flow_remotes[int][$];
    int active_flows[$];
    bit used_key[bit [56:0]];

    task automatic configure(bit [31:0] pool_base, bit [16:0] pool_size, bit [31:0] hash_seed, bit [31:0] sweep_interval);
      axi_write(REG_POOL_BASE, pool_base);
      axi_write(REG_POOL_SIZE, {15'b0, pool_size});
      axi_write(REG_HASH_SEED, hash_seed);
      axi_write(REG_SWEEP_INTERVAL, sweep_interval);
      check_register(REG_POOL_BASE, "POOL_BASE");
      check_register(REG_POOL_SIZE, "POOL_SIZE");
      check_register(REG_HASH_SEED, "HASH_SEED");
      check_register(REG_SWEEP_INTERVAL, "SWEEP_INTERVAL");
    endtask

    task automatic set_sweep(bit [31:0] interval);
      axi_write(REG_SWEEP_INTERVAL, interval);
    endtask

    // Wait for the table clear after rst_n, polling STATUS
    task automatic wait_ready();
      bit [31:0] status;
      int ticket;
      for (int attempt = 0; attempt < 400; attempt++) begin
        ticket = axi_start(1'b0, REG_STATUS, '0);
        axi_wait(ticket);
        status = transactions[ticket].read_data;
        if (transactions[ticket].response == OKAY && status[0]) begin
          if (!status[1]) fail("STATUS tables cleared bit low after the clear");
          return;
        end
        if (transactions[ticket].response != SLVERR) fail("STATUS read answered OKAY while not ready");
        else if (status != 0) fail($sformatf("SLVERR read returned data %h", status));
      end
      fail("engine never became ready");
      finish_now();
    endtask

    function automatic bit [31:0] random_remote();
      bit [31:0] remote;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        remote = random32();
        remote[31:24] = 8'(1 + random_below(220));
        if (!address_in_pool(remote, model.pool_base, model.pool_size)) break;
      end
      return remote;
    endfunction

    function automatic mapping_t candidate_mapping(bit [7:0] protocol);
      mapping_t m;
      m.inside_address = {8'd10, 24'(random32())};
      m.inside_port = 16'(1024 + random_below(60000));
      m.protocol = protocol;
      m.external_offset = 16'(random_below(int'(model.pool_size)));
      m.external_port = 16'(1024 + random_below(60000));
      m.generation = 10'(random32());
      return m;
    endfunction

    function automatic bit keys_free(mapping_t m);
      return !used_key.exists({1'b0, forward_key(m.inside_address, m.inside_port, m.protocol)})
          && !used_key.exists({1'b1, reverse_key(m.external_offset, m.external_port, m.protocol)});
    endfunction

    function automatic int add_flow(mapping_t m);
      used_key[{1'b0, forward_key(m.inside_address, m.inside_port, m.protocol)}] = 1'b1;
      used_key[{1'b1, reverse_key(m.external_offset, m.external_port, m.protocol)}] = 1'b1;
      flows.push_back(m);
      for (int r = 0; r < 6; r++) flow_remotes[flows.size() - 1].push_back(random_remote());
      return flows.size() - 1;
    endfunction

    // A mapping with both words placed in free ways; shards may be constrained
    function automatic int new_flow(bit [7:0] protocol = 8'd6, int forward_shard = -1, int reverse_shard = -1);
      mapping_t m;
      for (int attempt = 0; attempt < 20000; attempt++) begin
        m = candidate_mapping(protocol);
        if (!keys_free(m)) continue;
        if (!model.place_mapping(m, 1'b0)) continue;
        if (forward_shard >= 0 && m.forward.shard != forward_shard) continue;
        if (reverse_shard >= 0 && m.reverse.shard != reverse_shard) continue;
        model.reserve_mapping(m);
        return add_flow(m);
      end
      fail("no room for a new mapping");
      return 0;
    endfunction

    task automatic write_word(location_t where, bit [127:0] word, bit invert_parity = 1'b0);
      bit [31:0] current;
      for (int i = 0; i < 4; i++) begin
        current = model.register_value(REG_TABLE_DATA0 + 12'(4 * i));
        if (current != word[32*i+:32]) axi_write(REG_TABLE_DATA0 + 12'(4 * i), word[32*i+:32]);
      end
      axi_write(REG_TABLE_WRITE, {15'b0, invert_parity, 4'b0, 8'(where.index), 1'(where.way), 3'(where.shard)});
    endtask

    task automatic install(int flow, bit [3:0] count = 0, bit overflow = 1'b0, bit invert_forward = 1'b0,
                           bit invert_reverse = 1'b0);
      write_word(flows[flow].forward, model.mapping_forward_word(flows[flow], count), invert_forward);
      write_word(flows[flow].reverse, model.mapping_reverse_word(flows[flow], overflow), invert_reverse);
    endtask

    task automatic set_overflow(int flow, bit overflow);
      write_word(flows[flow].reverse, model.mapping_reverse_word(flows[flow], overflow));
    endtask

    task automatic remove(int flow);
      write_word(flows[flow].forward, '0);
      write_word(flows[flow].reverse, '0);
    endtask

    function automatic descriptor_t blank_descriptor(bit [7:0] protocol);
      descriptor_t d;
      d.src = random32();
      d.dst = random32();
      d.sport = 16'(random32());
      d.dport = 16'(random32());
      d.proto = protocol;
      d.csum = (protocol == 8'd17 && chance(10)) ? 16'h0000 : 16'(random32());
      d.side = 1'b0;
      d.tag = 3'(random32());
      d.top = 4'(random32());
      return d;
    endfunction

    function automatic bit [127:0] outbound(int flow, bit [31:0] remote);
      descriptor_t d;
      d = blank_descriptor(flows[flow].protocol);
      d.src = flows[flow].inside_address;
      d.sport = flows[flow].inside_port;
      d.dst = remote;
      return pack_descriptor(d);
    endfunction

    function automatic bit [127:0] inbound(int flow, bit [31:0] remote);
      descriptor_t d;
      d = blank_descriptor(flows[flow].protocol);
      d.src = remote;
      d.dst = model.external_address(flows[flow].external_offset);
      d.dport = flows[flow].external_port;
      d.side = 1'b1;
      return pack_descriptor(d);
    endfunction

    function automatic bit [127:0] hairpin(int from_flow, int to_flow);
      descriptor_t d;
      d = blank_descriptor(flows[from_flow].protocol);
      d.src = flows[from_flow].inside_address;
      d.sport = flows[from_flow].inside_port;
      d.dst = model.external_address(flows[to_flow].external_offset);
      d.dport = flows[to_flow].external_port;
      return pack_descriptor(d);
    endfunction

    function automatic bit [11:0] id_of(int flow);
      return mapping_id_of(flows[flow].forward);
    endfunction

    // A remote whose filter word for this flow lands in the given shard, or in the given set
    function automatic bit [31:0] remote_in_shard(int flow, int shard);
      bit [31:0] remote;
      for (int attempt = 0; attempt < 10000; attempt++) begin
        remote = random_remote();
        if (filter_here(id_of(flow), remote).shard == shard) return remote;
      end
      fail("no remote found for a shard");
      return remote;
    endfunction

    // The hash is linear in its input, so 32 bits of the input that reach a given shard and index
    // are found by solving for the 11 bits of the hash that choose them
    function automatic bit [31:0] solve_hash(bit [63:0] base, int shift, int shard, int index);
      bit [10:0] basis_vector[11];
      bit [31:0] basis_combo[11];
      bit have[11];
      bit [31:0] hash;
      bit [10:0] vector;
      bit [31:0] combo;
      bit [31:0] guess;
      for (int b = 0; b < 11; b++) have[b] = 1'b0;
      for (int j = 0; j < 32; j++) begin
        hash = crc32(32'h0, 64'(1) << (shift + j));
        vector = hash[10:0];
        combo = 32'(1) << j;
        for (int b = 10; b >= 0; b--) begin
          if (!vector[b]) continue;
          if (!have[b]) begin
            basis_vector[b] = vector;
            basis_combo[b] = combo;
            have[b] = 1'b1;
            break;
          end
          vector = vector ^ basis_vector[b];
          combo = combo ^ basis_combo[b];
        end
      end
      guess = random32();
      hash = crc32(model.hash_seed, base | (64'(guess) << shift));
      vector = hash[10:0] ^ {8'(index), 3'(shard)};
      combo = '0;
      for (int b = 10; b >= 0; b--) begin
        if (!vector[b]) continue;
        if (!have[b]) fail("test plan: hash bits not reachable");
        vector = vector ^ basis_vector[b];
        combo = combo ^ basis_combo[b];
      end
      return guess ^ combo;
    endfunction

    function automatic bit [31:0] remote_in_set(int flow, location_t set);
      bit [31:0] remote;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        remote = solve_hash({20'b0, id_of(flow), 32'b0}, 0, set.shard, set.index);
        if (remote[31:24] >= 8'd1 && remote[31:24] <= 8'd220 && !address_in_pool(remote, model.pool_base, model.pool_size))
          return remote;
      end
      fail("no remote found for a filter set");
      return remote;
    endfunction

    // Random traffic over the active flows
    function automatic bit [127:0] random_descriptor(int hairpin_percent = 20, int inbound_percent = 35,
                                                     int misses = 5);
      int a;
      int b;
      int choice;
      descriptor_t d;
      bit [31:0] remote;
      a = active_flows[random_below(active_flows.size())];
      choice = random_below(100);
      if (choice < misses) begin
        case (random_below(4))
          0: begin
            d = unpack_descriptor(outbound(a, random_remote()));
            d.sport = d.sport ^ 16'h8000;
            return pack_descriptor(d);
          end
          1: begin
            d = unpack_descriptor(inbound(a, random_remote()));
            d.dst = model.pool_base + {15'b0, model.pool_size} + 32'(random_below(1000));
            return pack_descriptor(d);
          end
          2: begin
            d = unpack_descriptor(inbound(a, random_remote()));
            d.dport = d.dport ^ 16'h4000;
            return pack_descriptor(d);
          end
          default: begin
            b = active_flows[random_below(active_flows.size())];
            d = unpack_descriptor(hairpin(a, b));
            d.dport = d.dport ^ 16'h4000;
            return pack_descriptor(d);
          end
        endcase
      end
      choice = random_below(100);
      if (choice < hairpin_percent) begin
        for (int attempt = 0; attempt < 20; attempt++) begin
          b = active_flows[random_below(active_flows.size())];
          if (flows[b].protocol == flows[a].protocol) break;
        end
        return hairpin(a, b);
      end
      remote = chance(10) ? random_remote() : flow_remotes[a][random_below(flow_remotes[a].size())];
      if (choice < hairpin_percent + inbound_percent) return inbound(a, remote);
      return outbound(a, remote);
    endfunction

    bit traffic_on = 1'b0;
    int miss_percent = 5;
    int traffic_hairpin_percent = 20;
    int traffic_inbound_percent = 35;
    bit [127:0] probe_queue[$];

    task automatic traffic_loop();
      while (traffic_on) begin
        if (send_queue.size() < 3 && active_flows.size() > 0) begin
          if (probe_queue.size() > 0) send(probe_queue.pop_front());
          else send(random_descriptor(traffic_hairpin_percent, traffic_inbound_percent, miss_percent));
        end
        @(posedge clk);
      end
    endtask

    task automatic start_traffic(int hairpin_percent = 20, int inbound_percent = 35);
      traffic_hairpin_percent = hairpin_percent;
      traffic_inbound_percent = inbound_percent;
      traffic_on = 1'b1;
      fork
        traffic_loop();
      join_none
    endtask

    task automatic stop_traffic();
      traffic_on = 1'b0;
      wait_cycles(2);
      wait_idle();
    endtask

    function automatic void remove_active(int flow);
      foreach (active_flows[i]) begin
        if (active_flows[i] == flow) begin
          active_flows.delete(i);
          return;
        end
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Start, end and reports

    task automatic reset_both(int cycles = 8);
      core_reset_request = cycles;
      axi_reset_request = cycles / 2;
      wait_cycles(cycles + 2);
    endtask

    task automatic start_run(bit [31:0] pool_base, bit [16:0] pool_size, bit [31:0] sweep_interval);
      bit [31:0] hash_seed;
      reset_both();
      wait_ready();
      check_all_registers("after reset");
      axi_write(REG_STATUS, 32'h2);
      check_register(REG_STATUS, "STATUS");
      hash_seed = random32() | 32'h1;
      configure(pool_base, pool_size, hash_seed, sweep_interval);
    endtask

    function automatic void print_outcomes();
      string line;
      for (int k = 0; k < 3; k++) begin
        line = $sformatf("%-9s", kind_name(k));
        for (int c = 1; c <= 10; c++) if (outcome_seen[k][c] > 0) line = {line, $sformatf(" %s %0d", code_name(c), outcome_seen[k][c])};
        $display("outcomes %s", line);
      end
    endfunction

    task automatic finish_run();
      wait_idle();
      check_all_registers("at the end");
      if (model.open_cases > 0) fail($sformatf("%0d descriptors met a case the bench must avoid, last: %s",
                                                model.open_cases, model.open_reason));
      if (expected[0].size() != 0 || expected[1].size() != 0) fail("outputs missing at the end");
      if (accepted_total != delivered_total + dropped_by_reset)
        fail($sformatf("%0d accepted, %0d delivered, %0d dropped by rst_n", accepted_total, delivered_total,
                       dropped_by_reset));
      if (worst_cycles_per_descriptor > 0.0) begin
        $display("worst throughput of the run");
        throughput_figure(worst_cycles_per_descriptor);
      end
      print_outcomes();
      $display("desc_ready held in %0d frames for a full context store, %0d for the sweep, %0d for a busy bank, %0d for a table write",
               holds_for_context, holds_for_sweep, holds_for_starvation, holds_for_table_write);
      $display("descriptors %0d accepted, %0d delivered, %0d dropped by rst_n, at most %0d in flight", accepted_total,
               delivered_total, dropped_by_reset, outstanding_maximum);
      if (strict_latency) $display("latency %0d to %0d cycles", latency_minimum, latency_maximum);
      finish_now();
    endtask

    function automatic void print_outcome_latency();
      for (int k = 0; k < 3; k++)
        for (int c = 1; c <= 10; c++)
          if (outcome_latency_maximum[k][c] > 0)
            $display("latency of %s %s %0d to %0d cycles", kind_name(k), code_name(c), outcome_latency_minimum[k][c],
                     outcome_latency_maximum[k][c]);
    endfunction

    function automatic void print_latency_figure();
      if (latency_maximum > 0) $display("FIGURE latency_cycles %0d", latency_maximum);
    endfunction

    // ---------------------------------------------------------------------------
    // Pieces shared by the runs

    function automatic int install_count(int flow);
      model.advance(cycle);
      return model.count_of(flows[flow]);
    endfunction

    // A mapping alone at both of its indexes, so that a parity error there meets no other word
    function automatic int new_lonely_flow(bit [7:0] protocol = 8'd6);
      mapping_t m;
      for (int attempt = 0; attempt < 20000; attempt++) begin
        m = candidate_mapping(protocol);
        if (!keys_free(m) || !model.place_mapping(m, 1'b0)) continue;
        if (m.forward.way != 0 || m.reverse.way != 0) continue;
        if (m.forward.shard == m.reverse.shard && m.forward.index == m.reverse.index) continue;
        if (model.reserved[m.forward.shard][1][m.forward.index] || model.reserved[m.reverse.shard][1][m.reverse.index])
          continue;
        model.reserve_mapping(m);
        model.reserved[m.forward.shard][1][m.forward.index] = 1'b1;
        model.reserved[m.reverse.shard][1][m.reverse.index] = 1'b1;
        return add_flow(m);
      end
      fail("no room for a lone mapping");
      return 0;
    endfunction

    // Two mappings whose reverse words share one index, in ways 0 and 1
    task automatic shared_reverse_pair(output int first, output int second);
      mapping_t m;
      first = new_lonely_flow();
      model.reserved[flows[first].reverse.shard][1][flows[first].reverse.index] = 1'b0;
      for (int attempt = 0; attempt < 200000; attempt++) begin
        m = candidate_mapping(8'd6);
        if (!keys_free(m)) continue;
        m.reverse = model.mapping_place(1'b1, reverse_key(m.external_offset, m.external_port, m.protocol));
        if (m.reverse.shard != flows[first].reverse.shard || m.reverse.index != flows[first].reverse.index) continue;
        if (!model.place_mapping(m)) continue;
        if (m.reverse.way != 1) begin
          model.release_mapping(m);
          continue;
        end
        second = add_flow(m);
        return;
      end
      fail("test plan: no mapping found to share a reverse index");
      second = first;
    endtask

    task automatic install_flows(int count, int udp_percent = 30, bit make_active = 1'b1);
      int flow;
      for (int f = 0; f < count; f++) begin
        flow = new_flow(chance(udp_percent) ? 8'd17 : 8'd6);
        install(flow);
        if (make_active) active_flows.push_back(flow);
      end
    endtask

    // New remotes, spaced so that each count update has landed before the next lookup
    // The remotes are chosen before any is inserted, so each set keeps a free way for every
    // remote chosen for it
    task automatic add_remotes(int flow, int count, int intended = CODE_FORWARD);
      bit [31:0] remote;
      location_t set;
      location_t chosen[$];
      int taken;
      for (int i = 0; i < count; i++) begin
        for (int attempt = 0; attempt < 1000; attempt++) begin
          remote = roomy_remote(flow);
          set = filter_here(id_of(flow), remote);
          taken = 0;
          foreach (chosen[c]) if (chosen[c].shard == set.shard && chosen[c].index == set.index) taken++;
          if (free_ways_of(set) > taken) break;
        end
        chosen.push_back(set);
        send(outbound(flow, remote), 22, intended);
      end
      wait_idle();
    endtask

    // Five remotes of one flow in one filter set; the first four are inserted
    task automatic fill_set(int flow, output bit [31:0] remotes[5]);
      location_t set;
      remotes[0] = random_remote();
      set = filter_here(id_of(flow), remotes[0]);
      for (int i = 1; i < 5; i++) remotes[i] = remote_in_set(flow, set);
      for (int i = 0; i < 4; i++) send(outbound(flow, remotes[i]), 22, CODE_FORWARD);
      wait_idle();
    endtask

    // A flow whose external address falls into a given filter set of another flow
    function automatic int flow_with_external_in_set(int owner, location_t set, bit [7:0] protocol);
      mapping_t m;
      location_t where;
      for (int attempt = 0; attempt < 400000; attempt++) begin
        m = candidate_mapping(protocol);
        where = filter_here(id_of(owner), external_here(m.external_offset));
        if (where.shard != set.shard || where.index != set.index) continue;
        if (!keys_free(m)) continue;
        if (!model.place_mapping(m)) continue;
        return add_flow(m);
      end
      fail("no external address found for a filter set");
      return 0;
    endfunction

    // Each of two flows has room in its filter set for the other's address
    function automatic bit pair_has_room(int a, int b);
      return free_ways_of(filter_here(id_of(a), external_here(flows[b].external_offset))) > 0
          && free_ways_of(filter_here(id_of(b), external_here(flows[a].external_offset))) > 0;
    endfunction

    // A partner for hairpins with a flow: the given one, or a new one if their sets are full
    task automatic hairpin_partner(int flow, inout int partner);
      for (int attempt = 0; attempt < 20 && !pair_has_room(flow, partner); attempt++) begin
        partner = new_flow(8'd6);
        install(partner);
      end
      if (!pair_has_room(flow, partner)) fail("test plan: no hairpin partner with room");
    endtask

    // Two flows whose lookups, inserts and compares with each other all land in one shard
    task automatic shard_pair(int shard, output int a, output int b);
      mapping_t first;
      mapping_t second;
      bit found;
      found = 1'b0;
      for (int attempt = 0; attempt < 2000 && !found; attempt++) begin
        first = candidate_mapping(8'd6);
        if (!keys_free(first) || !model.place_mapping(first, 1'b0)) continue;
        if (first.forward.shard != shard || first.reverse.shard != shard) continue;
        model.reserve_mapping(first);
        for (int inner = 0; inner < 4000 && !found; inner++) begin
          second = candidate_mapping(8'd6);
          if (!keys_free(second) || !model.place_mapping(second, 1'b0)) continue;
          if (second.forward.shard != shard || second.reverse.shard != shard) continue;
          if (second.external_offset == first.external_offset && second.external_port == first.external_port) continue;
          if (filter_here(mapping_id_of(first.forward), external_here(second.external_offset)).shard != shard) continue;
          if (filter_here(mapping_id_of(second.forward), external_here(first.external_offset)).shard != shard) continue;
          if (free_ways_of(filter_here(mapping_id_of(first.forward), external_here(second.external_offset))) == 0
              || free_ways_of(filter_here(mapping_id_of(second.forward), external_here(first.external_offset))) == 0)
            continue;
          found = 1'b1;
        end
        if (!found) model.release_mapping(first);
      end
      if (!found) fail($sformatf("no flow pair found for shard %0d", shard));
      model.reserve_mapping(second);
      a = add_flow(first);
      b = add_flow(second);
    endtask

    // Either bit may stay unarmed (-1)
    task automatic arm_inject(int bit_a, int bit_b = -1);
      bit [31:0] value;
      value = {18'b0, 6'(bit_b < 0 ? 0 : bit_b), 1'(bit_b >= 0), 6'(bit_a < 0 ? 0 : bit_a), 1'(bit_a >= 0)};
      axi_write(REG_INJECT, value);
      check_register(REG_INJECT, "INJECT");
    endtask

    task automatic measure_batch(string label, bit [127:0] batch[$], output real cycles_per_descriptor);
      start_measure();
      foreach (batch[i]) send(batch[i]);
      finish_measure(label, cycles_per_descriptor);
    endtask

    // ---------------------------------------------------------------------------
    // Workload: sustained random mix of all kinds over many flows

    task automatic run_workload();
      real cycles_per_descriptor;
      watchdog_cycles = 60000;
      start_run(32'h64400000, 17'h10000, 32'd256);
      install_flows(48);
      for (int i = 0; i < 200; i++) send(random_descriptor());
      start_measure();
      for (int i = 0; i < 6000; i++) send(random_descriptor());
      finish_measure("workload", cycles_per_descriptor);
      wait_idle();
      print_latency_figure();
      finish_run();
    endtask

    // Reads beside writes that wait for a slot; the port answers them one at a time
    task automatic background_reads();
      while (full_hairpin_load) begin
        check_register(REG_POOL_BASE, "POOL_BASE read beside a waiting write");
        check_register(REG_ID, "ID read beside a waiting write");
      end
    endtask

    // ---------------------------------------------------------------------------
    // Throughput of each kind, one repeated flow in one shard, and installs under load

    // One hairpin flow in one shard: its first descriptor inserts a new remote, whose count
    // update and filter word drain in the slots that the flow's repeats leave empty. No frame in
    // the window may be held for a busy bank.
    int one_flow_shards[3] = '{0, 4, 5};

    task automatic one_flow_in_shard(int shard, output int a, output int b);
      real cycles_per_descriptor;
      bit [127:0] batch[$];
      int holds;
      shard_pair(shard, a, b);
      install(a);
      install(b);
      send_alone(hairpin(b, a), CODE_DROP);
      batch.delete();
      for (int i = 0; i < 1000; i++) batch.push_back(hairpin(a, b));
      holds = holds_for_starvation;
      measure_batch($sformatf("one hairpin flow in shard %0d", shard), batch, cycles_per_descriptor);
      if (holds_for_starvation != holds)
        fail($sformatf("one hairpin flow in shard %0d: %0d frames held for a busy bank", shard,
                       holds_for_starvation - holds));
      wait_idle();
    endtask

    // Two hairpin flows of one shard in alternate frames. Each repeats its own lookups and
    // operations of two frames before, so the count update and filter word of a new remote drain
    // in idle cycles of both banks. Frames held for a busy bank are allowed here and counted in
    // the figure.
    task automatic alternate_flows_in_shard(int a, int b);
      bit [31:0] remote_a;
      bit [31:0] remote_b;
      int holds;
      real cycles_per_descriptor;
      remote_a = roomy_remote(a);
      remote_b = roomy_remote(b);
      holds = holds_for_starvation;
      start_measure();
      for (int i = 0; i < 200; i++) begin
        send(hairpin(a, b));
        send(hairpin(b, a));
        if (i == 20) send(outbound(a, remote_a), 0, CODE_FORWARD);
        if (i == 40) send(outbound(b, remote_b), 0, CODE_FORWARD);
      end
      finish_measure($sformatf("two hairpin flows in alternate frames in shard %0d", flows[a].forward.shard),
                     cycles_per_descriptor);
      $display("two hairpin flows in alternate frames: %0.3f cycles per descriptor, %0d frames held for a busy bank",
               cycles_per_descriptor, holds_for_starvation - holds);
      wait_idle();
      send_alone(inbound(a, remote_a), CODE_FORWARD);
      send_alone(inbound(b, remote_b), CODE_FORWARD);
    endtask

    // Two hairpin pairs, A1 to B1 and A2 to B2, whose eight operations all land in one shard, in
    // alternate frames at full rate with the sweep stopped, each B having permitted its A and each A
    // holding its B. Each lookup repeats its slot's lookup two frames earlier, which the engine
    // answers, leaving the mapping bank idle cycles. Once every 100 frames the host of A1 or A2
    // sends to a new remote instead, whose +1 of the forward word drains in such a cycle; its
    // filter set lies in that shard, or elsewhere when sets_here is 0. No frame may be held, and
    // every new remote must be inserted and counted, which the limit then checks.
    task automatic alternate_pairs_in_shard(int shard, int frames, bit sets_here);
      int a[2];
      int b[2];
      bit [31:0] fresh[2][$];
      bit [31:0] remote;
      string where_sets;
      int holds;
      int pair;
      longint extra;
      real cycles_per_descriptor;
      set_sweep(32'd0);
      for (int p = 0; p < 2; p++) shard_pair(shard, a[p], b[p]);
      for (int p = 0; p < 2; p++) begin
        install(a[p]);
        install(b[p]);
      end
      for (int p = 0; p < 2; p++) send_alone(hairpin(b[p], a[p]), CODE_DROP);
      for (int p = 0; p < 2; p++) send_alone(hairpin(a[p], b[p]), CODE_FORWARD);
      for (int p = 0; p < 2; p++)
        if (install_count(a[p]) != 1) fail($sformatf("test plan: count %0d before the pairs, expected 1",
                                                     install_count(a[p])));
      holds = holds_for_starvation;
      start_measure();
      for (int frame = 0; frame < frames; frame++) begin
        pair = frame % 2;
        if (frame % 100 == 50 + (frame / 100) % 2) begin
          remote = 0;
          for (int attempt = 0; attempt < 10000; attempt++) begin
            remote = random_remote();
            if ((filter_here(id_of(a[pair]), remote).shard == shard) == sets_here
                && free_ways_of(filter_here(id_of(a[pair]), remote)) > 0) break;
          end
          if ((filter_here(id_of(a[pair]), remote).shard == shard) != sets_here)
            fail("test plan: no new remote with its filter set where planned");
          fresh[pair].push_back(remote);
          send(outbound(a[pair], remote), 0, CODE_FORWARD);
        end else begin
          send(hairpin(a[pair], b[pair]), 0, CODE_FORWARD);
        end
      end
      where_sets = "elsewhere";
      if (sets_here) where_sets = "there";
      finish_measure($sformatf("two hairpin pairs in alternate frames in shard %0d, new remotes' sets %s", shard,
                               where_sets), cycles_per_descriptor);
      extra = (measure_last - measure_first) - 2 * longint'(measure_count - 1);
      if (extra != 0)
        fail($sformatf("two hairpin pairs in alternate frames: intake held for %0d cycles, %0d frames for a busy bank",
                       extra, holds_for_starvation - holds));
      wait_idle();
      for (int p = 0; p < 2; p++) begin
        if (fresh[p].size() != frames / 200) fail($sformatf("test plan: %0d new remotes of A%0d", fresh[p].size(), p + 1));
        if (install_count(a[p]) != 1 + frames / 200)
          fail($sformatf("test plan: count %0d after the pairs, expected %0d", install_count(a[p]), 1 + frames / 200));
        foreach (fresh[p][i]) send(inbound(a[p], fresh[p][i]), 0, CODE_FORWARD);
        wait_idle();
        add_remotes(a[p], 15 - install_count(a[p]));
        send_alone(outbound(a[p], random_remote()), CODE_LIMIT);
      end
      set_sweep(32'd65536);
    endtask

    // One hairpin pair of one shard at full rate with the sweep at an interval of 8, beside six
    // other mappings of that shard's mapping bank whose one remote each ages out. Both lane 0
    // slots of every frame read that bank, and the -1s of the six forward words, which no
    // lookup reads, must drain in the cycles that the pair's repeated lookups leave idle. No
    // frame may be held, and the six counts must be 0 afterwards.
    task automatic evictions_beside_pair(int shard);
      int a;
      int b;
      int others[$];
      longint sweep_start;
      longint epoch;
      longint extra;
      real cycles_per_descriptor;
      set_sweep(32'd0);
      shard_pair(shard, a, b);
      install(a);
      install(b);
      for (int i = 0; i < 6; i++) begin
        others.push_back(new_flow(8'd6, shard, -1));
        install(others[i]);
      end
      send_alone(hairpin(b, a), CODE_DROP);
      send_alone(hairpin(a, b), CODE_FORWARD);
      foreach (others[i]) send_alone(outbound(others[i], roomy_remote(others[i])), CODE_FORWARD);
      foreach (others[i])
        if (install_count(others[i]) != 1) fail($sformatf("test plan: count %0d before the sweep, expected 1",
                                                          install_count(others[i])));

      epoch = 256 * 8;
      set_sweep(32'd8);
      sweep_start = cycle;
      start_measure();
      for (int frame = 0; frame < 4500; frame++) send(hairpin(a, b), 0, CODE_FORWARD);
      finish_measure($sformatf("one hairpin pair in shard %0d beside six evicted remotes", shard),
                     cycles_per_descriptor);
      extra = (measure_last - measure_first) - 2 * longint'(measure_count - 1);
      if (extra != 0)
        fail($sformatf("one hairpin pair beside evictions: intake held for %0d cycles", extra));
      wait_idle();
      $display("sweep evicted %0d filter words", model.sweep_settle(sweep_start, cycle, epoch));
      set_sweep(32'd0);
      check_register(REG_COUNTERS + 12'(4 * CNT_EVICTED), "EVICTED after evictions beside a hairpin pair");
      foreach (others[i]) check_emptied(others[i]);
      set_sweep(32'd65536);
    endtask

    // The same pairs two frames each in turn. A new remote of A1 and one of A2, whose filter sets
    // lie in other shards, add +1s of their forward words, which drain in the slots that the
    // pairs' repeated lookups leave empty. No frame may be held.
    task automatic paired_frames_in_shard(int shard);
      int a[2];
      int b[2];
      bit [31:0] remote;
      int pair;
      longint extra;
      real cycles_per_descriptor;
      set_sweep(32'd0);
      for (int p = 0; p < 2; p++) shard_pair(shard, a[p], b[p]);
      for (int p = 0; p < 2; p++) begin
        install(a[p]);
        install(b[p]);
      end
      for (int p = 0; p < 2; p++) send_alone(hairpin(b[p], a[p]), CODE_DROP);
      for (int p = 0; p < 2; p++) send_alone(hairpin(a[p], b[p]), CODE_FORWARD);
      start_measure();
      for (int frame = 0; frame < 400; frame++) begin
        pair = (frame / 2) % 2;
        if (frame == 100 || frame == 202) begin
          do remote = roomy_remote(a[pair]); while (filter_here(id_of(a[pair]), remote).shard == shard);
          send(outbound(a[pair], remote), 0, CODE_FORWARD);
        end else begin
          send(hairpin(a[pair], b[pair]), 0, CODE_FORWARD);
        end
      end
      finish_measure($sformatf("two hairpin pairs two frames each in shard %0d", shard), cycles_per_descriptor);
      extra = (measure_last - measure_first) - 2 * longint'(measure_count - 1);
      if (extra != 0) fail($sformatf("two hairpin pairs two frames each: intake held for %0d cycles", extra));
      wait_idle();
      for (int p = 0; p < 2; p++)
        if (install_count(a[p]) != 2) fail($sformatf("test plan: count %0d after the pairs, expected 2",
                                                     install_count(a[p])));
      add_remotes(a[0], 13);
      send_alone(outbound(a[0], random_remote()), CODE_LIMIT);
      set_sweep(32'd65536);
    endtask

    task automatic run_throughput();
      real cycles_per_descriptor;
      bit [127:0] batch[$];
      int a;
      int b;
      int other;
      int new_flows[$];
      int holds;
      longint extra;
      watchdog_cycles = 300000;
      start_run(32'h64400000, 17'h4000, 32'd65536);
      install_flows(32, 0);
      for (int r = 0; r < 3; r++) begin
        foreach (active_flows[i]) send(outbound(active_flows[i], flow_remotes[active_flows[i]][r]));
      end
      foreach (active_flows[i]) send(hairpin(active_flows[i], active_flows[(i + 1) % active_flows.size()]));
      wait_idle();

      batch.delete();
      for (int i = 0; i < 1000; i++) batch.push_back(random_descriptor(0, 100, 0));
      measure_batch("inbound only", batch, cycles_per_descriptor);

      batch.delete();
      for (int i = 0; i < 1000; i++) batch.push_back(random_descriptor(0, 0, 0));
      measure_batch("outbound only", batch, cycles_per_descriptor);

      batch.delete();
      for (int i = 0; i < 1000; i++) batch.push_back(random_descriptor(100, 0, 0));
      measure_batch("hairpin only", batch, cycles_per_descriptor);

      // One hairpin flow whose four operations land in one shard, in A0, A4 and B2
      foreach (one_flow_shards[i]) one_flow_in_shard(one_flow_shards[i], a, b);

      // Two hairpin flows of one shard in alternate frames, whose indexes repeat four cycles apart
      alternate_flows_in_shard(a, b);

      // Two hairpin pairs of one shard in alternate frames, with a new remote every 100 frames whose
      // filter set lies in that shard (20 in 4000 cycles), then elsewhere
      alternate_pairs_in_shard(6, 2000, 1'b1);
      alternate_pairs_in_shard(1, 600, 1'b0);
      paired_frames_in_shard(3);

      // Installs of four mappings under full hairpin load
      batch.delete();
      for (int i = 0; i < 2000; i++) batch.push_back(random_descriptor(100, 0, 0));
      for (int i = 0; i < 4; i++) new_flows.push_back(new_flow(8'd6));
      start_measure();
      foreach (batch[i]) send(batch[i]);
      wait_cycles(60);
      full_hairpin_load = 1'b1;
      fork
        background_reads();
      join_none
      foreach (new_flows[i]) install(new_flows[i]);
      axi_write(REG_ECHO, 32'd6);
      check_register(REG_ECHO, "ECHO under full hairpin load");
      full_hairpin_load = 1'b0;
      wait_cycles(200);
      $display("table writes and echo under full hairpin load answered within %0d cycles", table_write_latency_maximum);
      finish_measure("hairpin only with four installs", cycles_per_descriptor);
      extra = (measure_last - measure_first) - 2 * longint'(measure_count - 1);
      $display("four installs under full hairpin load held intake for %0d cycles", extra);
      wait_idle();
      foreach (new_flows[i]) begin
        other = active_flows[random_below(active_flows.size())];
        send(outbound(new_flows[i], flow_remotes[new_flows[i]][0]), 0, CODE_FORWARD);
        send(hairpin(other, new_flows[i]), 0, CODE_DROP);
      end
      wait_idle();
      installs_beside_one_kind();
      evictions_beside_pair(random_below(8));

      // One hairpin flow in one shard with the sweep running, at a long, a short and an odd interval
      one_flow_with_sweep(32'd256);
      one_flow_with_sweep(32'd8);
      one_flow_with_sweep(32'd9);

      // Hairpin pairs in turn in one shard with the sweep running, up to REPEAT_FRAMES of them;
      // one more is the residual hold, measured
      pairs_in_turn_with_sweep(3, 32'd256, 1'b0);
      pairs_in_turn_with_sweep(3, 32'd8, 1'b0);
      pairs_in_turn_with_sweep(3, 32'd9, 1'b0);
      for (int pairs = 4; pairs <= REPEAT_FRAMES; pairs++) pairs_in_turn_with_sweep(pairs, 32'd8, 1'b0);
      pairs_in_turn_with_sweep(REPEAT_FRAMES + 1, 32'd8, 1'b1);
      turns_at_intervals(5, 1'b0);
      turns_at_intervals(4, 1'b1);
      raised_interval_beside_pairs();
      new_remotes_beside_pairs_in_turn(3);
      new_remotes_beside_pairs_in_turn(5);
      new_remotes_beside_pairs_in_turn(REPEAT_FRAMES + 1);
      print_latency_figure();
      finish_run();
    endtask

    // One hairpin flow from a to b after b has sent one to a, in a fresh engine with a pool of 4096
    // addresses. A's forward word, b's reverse word, a's insert set and b's compare set lie in one
    // shard, so every lane 1 slot goes there. The flow is offered in every frame for 6000 cycles
    // with the sweep on, and must be taken at one descriptor a frame. The sweep keeps its pace: a
    // word planted before it at index i of that shard, age 0, is evicted by step 512 + i, the
    // first that finds it two epochs old, so EVICTED is read before and after that step's time
    // at the interval itself. A step that waited for a held frame would come two or three cycles
    // late, over 1000 cycles by then. At the short intervals both directions of the pair follow
    // in alternate frames, at one descriptor a frame as well.
    task automatic one_flow_with_sweep(bit [31:0] interval);
      longint run_cycles = 6000;
      longint read_margin = 160;
      int a;
      int b;
      int planted;
      int shard;
      int ticket_before;
      int ticket_after;
      bit check_pace;
      bit [31:0] planted_remote;
      bit [31:0] evicted_before;
      location_t set;
      location_t first;
      location_t second;
      longint sweep_start;
      longint due;
      real cycles_per_descriptor;
      string label;
      string pair_label;
      start_run(32'h64400000, 17'h1000, 32'd0);
      shard = random_below(8);
      shard_pair(shard, a, b);
      install(a);
      install(b);
      first = filter_here(id_of(a), external_here(flows[b].external_offset));
      second = filter_here(id_of(b), external_here(flows[a].external_offset));
      check_pace = interval < 64;
      // The planted word's -1 goes to its forward word, which lies in another shard, since a
      // write to another word of a mapping bank that the flow keeps busy waits for the hold
      planted = new_flow(8'd6, (shard + 1) % 8);
      install(planted);
      set.shard = shard;
      set.way = -1;
      set.index = 1 + random_below(39);
      while ((first.shard == shard && first.index == set.index) || (second.shard == shard && second.index == set.index))
        set.index = 1 + random_below(39);
      planted_remote = remote_in_set(planted, set);
      send_alone(outbound(planted, planted_remote), CODE_FORWARD);
      send_alone(hairpin(b, a), CODE_DROP);
      evicted_before = model.counter[CNT_EVICTED];

      label = $sformatf("one hairpin flow in shard %0d, SWEEP_INTERVAL %0d", shard, interval);
      set_sweep(interval);
      sweep_start = cycle;
      due = sweep_start + (512 + longint'(set.index)) * longint'(interval);
      ticket_before = -1;
      ticket_after = -1;
      start_measure();
      while (cycle - sweep_start < run_cycles) begin
        if (send_queue.size() < 3) send(hairpin(a, b), 0, CODE_FORWARD);
        if (check_pace && cycle == due - read_margin)
          ticket_before = axi_start(1'b0, REG_COUNTERS + 12'(4 * CNT_EVICTED), '0);
        if (check_pace && cycle == due + read_margin)
          ticket_after = axi_start(1'b0, REG_COUNTERS + 12'(4 * CNT_EVICTED), '0);
        @(posedge clk);
      end
      finish_measure(label, cycles_per_descriptor);
      if (measure_last - measure_first != 2 * longint'(measure_count - 1))
        fail($sformatf("%s: %0.3f cycles per descriptor, not 2", label, cycles_per_descriptor));

      // The two directions of the pair in alternate frames: each repeats its own operations of
      // two frames before, which leaves the bank every second frame
      if (check_pace) begin
        pair_label = $sformatf("two hairpin flows in alternate frames in shard %0d, SWEEP_INTERVAL %0d", shard,
                               interval);
        start_measure();
        for (int i = 0; i < 500; i++) begin
          send(hairpin(b, a), 0, CODE_FORWARD);
          send(hairpin(a, b), 0, CODE_FORWARD);
        end
        finish_measure(pair_label, cycles_per_descriptor);
          if (measure_last - measure_first != 2 * longint'(measure_count - 1))
          fail($sformatf("%s: %0.3f cycles per descriptor, not 2", pair_label, cycles_per_descriptor));
      end
      set_sweep(32'd0);
      wait_idle();

      if (check_pace) begin
        if (ticket_before < 0 || ticket_after < 0) begin
          fail("test plan: EVICTED not read around the planted word's step");
        end else begin
          axi_wait(ticket_before);
          axi_wait(ticket_after);
          $display("%s: EVICTED %0d at cycle %0d, %0d at cycle %0d, planted word at index %0d", label,
                   transactions[ticket_before].read_data, due - read_margin - sweep_start,
                   transactions[ticket_after].read_data, due + read_margin - sweep_start, set.index);
          if (transactions[ticket_before].read_data != evicted_before)
            fail($sformatf("%s: EVICTED %0d before the planted word's step, expected %0d", label,
                           transactions[ticket_before].read_data, evicted_before));
          if (transactions[ticket_after].read_data != evicted_before + 1)
            fail($sformatf("%s: EVICTED %0d after the planted word's step, expected %0d", label,
                           transactions[ticket_after].read_data, evicted_before + 1));
        end
        model.evict(word_of(planted, planted_remote));
        send_alone(inbound(planted, planted_remote), CODE_DROP);
      end
      send_alone(hairpin(a, b), CODE_FORWARD);
      send_alone(inbound(b, external_here(flows[a].external_offset)), CODE_FORWARD);
      check_counters();
    endtask

    // Hairpin pairs whose operations all land in one shard, in a fresh engine with a pool of
    // 4096 addresses, the sweep stopped. Each B has permitted its A and each A holds its B.
    int turn_a[$];
    int turn_b[$];

    task automatic pairs_in_shard(int pairs, output int shard, input int chosen = -1);
      int a;
      int b;
      start_run(32'h64400000, 17'h1000, 32'd0);
      shard = chosen >= 0 ? chosen : random_below(8);
      turn_a.delete();
      turn_b.delete();
      for (int p = 0; p < pairs; p++) begin
        shard_pair(shard, a, b);
        install(a);
        install(b);
        turn_a.push_back(a);
        turn_b.push_back(b);
      end
      for (int p = 0; p < pairs; p++) send_alone(hairpin(turn_b[p], turn_a[p]), CODE_DROP);
      for (int p = 0; p < pairs; p++) send_alone(hairpin(turn_a[p], turn_b[p]), CODE_FORWARD);
    endtask

    // Hairpins A1 to B1, A2 to B2 and on in turn in every frame for 6000 cycles, the sweep
    // running. Up to REPEAT_FRAMES pairs leave the filter bank an empty slot of their repeats in
    // every frame, so no frame may be held. More leave none, and their figure is the residual
    // hold, printed but not judged here.
    task automatic pairs_in_turn_with_sweep(int pairs, bit [31:0] interval, bit residual);
      longint run_cycles = 6000;
      longint sweep_start;
      longint held_before;
      longint extra;
      int shard;
      int step;
      real cycles_per_descriptor;
      string label;
      pairs_in_shard(pairs, shard);
      label = $sformatf("%0d hairpin pairs in turn in shard %0d, SWEEP_INTERVAL %0d", pairs, shard, interval);
      set_sweep(interval);
      sweep_start = cycle;
      held_before = frames_held;
      step = 0;
      start_measure();
      while (cycle - sweep_start < run_cycles) begin
        if (send_queue.size() < 3) begin
          send(hairpin(turn_a[step % pairs], turn_b[step % pairs]), 0, CODE_FORWARD);
          step++;
        end
        @(posedge clk);
      end
      finish_measure(label, cycles_per_descriptor);
      extra = (measure_last - measure_first) - 2 * longint'(measure_count - 1);
      $display("%s: %0.3f cycles per descriptor, %0d frames held", label, cycles_per_descriptor,
               frames_held - held_before);
      if (!residual && extra != 0)
        fail($sformatf("%s: intake held for %0d cycles, %0.3f cycles per descriptor", label, extra,
                       cycles_per_descriptor));
      set_sweep(32'd0);
      wait_idle();
      check_counters();
    endtask

    // Flows in turn in one engine at SWEEP_INTERVAL 256, 9 and 8: pairs hairpins A1 to B1, A2 to
    // B2 and on in every frame for 6000 cycles at each interval, the sweep stopped and 100 idle
    // cycles between. With with_outbound, the last flow of the turn is an outbound descriptor of a
    // mapping C in the shard to a remote Y that C holds, whose filter set lies there. Up to
    // REPEAT_FRAMES flows in turn repeat their operations, so every frame must be taken, and the
    // sweep keeps its pace: at the short intervals a word planted before the run, d steps ahead of
    // the sweep in the shard, must leave at step 512 + d. The sweep's position is counted from the
    // intervals and the cycles of their writes, one step at each write and one per interval after.
    task automatic turns_at_intervals(int pairs, bit with_outbound);
      longint run_cycles = 6000;
      longint read_margin = 160;
      bit [31:0] intervals[3] = '{32'd256, 32'd9, 32'd8};
      int turn;
      int shard;
      int step;
      int planted;
      int c;
      int ticket_before;
      int ticket_after;
      bit check_pace;
      bit busy[256];
      bit [31:0] y;
      bit [31:0] planted_remote;
      bit [31:0] evicted_before;
      location_t set;
      longint sweep_position;
      longint sweep_start;
      longint held_before;
      longint due;
      longint extra;
      real cycles_per_descriptor;
      string label;
      string kind;
      pairs_in_shard(pairs, shard);
      turn = with_outbound ? pairs + 1 : pairs;
      kind = with_outbound ? $sformatf("%0d hairpin pairs and an outbound flow", pairs) : $sformatf("%0d hairpin pairs", pairs);
      foreach (busy[i]) busy[i] = 1'b0;
      for (int p = 0; p < pairs; p++) begin
        busy[filter_here(id_of(turn_a[p]), external_here(flows[turn_b[p]].external_offset)).index] = 1'b1;
        busy[filter_here(id_of(turn_b[p]), external_here(flows[turn_a[p]].external_offset)).index] = 1'b1;
      end
      c = -1;
      if (with_outbound) begin
        c = new_flow(8'd6, shard, -1);
        install(c);
        for (int attempt = 0; attempt < 100; attempt++) begin
          y = remote_in_shard(c, shard);
          if (free_ways_of(filter_here(id_of(c), y)) > 0) break;
        end
        send_alone(outbound(c, y), CODE_FORWARD);
        busy[filter_here(id_of(c), y).index] = 1'b1;
      end

      // The planted words' -1s go to a forward word in another shard
      planted = new_flow(8'd6, (shard + 1) % 8);
      install(planted);
      set.shard = shard;
      set.way = -1;
      sweep_position = 0;
      foreach (intervals[run]) begin
        check_pace = intervals[run] < 64;
        if (check_pace) begin
          do set.index = int'((sweep_position + 2 + random_below(40)) % 256); while (busy[set.index]);
          planted_remote = remote_in_set(planted, set);
          send_alone(outbound(planted, planted_remote), CODE_FORWARD);
        end
        evicted_before = model.counter[CNT_EVICTED];
        wait_cycles(100);
        label = $sformatf("%s in turn in shard %0d, SWEEP_INTERVAL %0d", kind, shard, intervals[run]);
        set_sweep(intervals[run]);
        sweep_start = cycle;
        due = sweep_start + (512 + (longint'(set.index) - sweep_position % 256 + 256) % 256) * longint'(intervals[run]);
        ticket_before = -1;
        ticket_after = -1;
        held_before = frames_held;
        step = 0;
        start_measure();
        while (cycle - sweep_start < run_cycles) begin
          if (send_queue.size() < 3) begin
            if (with_outbound && step % turn == pairs) send(outbound(c, y), 0, CODE_FORWARD);
            else send(hairpin(turn_a[step % turn], turn_b[step % turn]), 0, CODE_FORWARD);
            step++;
          end
          if (check_pace && cycle == due - read_margin)
            ticket_before = axi_start(1'b0, REG_COUNTERS + 12'(4 * CNT_EVICTED), '0);
          if (check_pace && cycle == due + read_margin)
            ticket_after = axi_start(1'b0, REG_COUNTERS + 12'(4 * CNT_EVICTED), '0);
          @(posedge clk);
        end
        finish_measure(label, cycles_per_descriptor);
        extra = (measure_last - measure_first) - 2 * longint'(measure_count - 1);
        $display("%s: %0.3f cycles per descriptor, %0d frames held", label, cycles_per_descriptor,
                 frames_held - held_before);
        if (extra != 0)
          fail($sformatf("%s: intake held for %0d cycles, %0.3f cycles per descriptor", label, extra,
                         cycles_per_descriptor));
        set_sweep(32'd0);
        sweep_position += 1 + (cycle - sweep_start - 1) / longint'(intervals[run]);
        wait_idle();
        if (check_pace) begin
          if (ticket_before < 0 || ticket_after < 0) begin
            fail("test plan: EVICTED not read around the planted word's step");
          end else begin
            axi_wait(ticket_before);
            axi_wait(ticket_after);
            $display("%s: EVICTED %0d at cycle %0d, %0d at cycle %0d, planted word at index %0d", label,
                     transactions[ticket_before].read_data, due - read_margin - sweep_start,
                     transactions[ticket_after].read_data, due + read_margin - sweep_start, set.index);
            if (transactions[ticket_before].read_data != evicted_before)
              fail($sformatf("%s: EVICTED %0d before the planted word's step, expected %0d", label,
                             transactions[ticket_before].read_data, evicted_before));
            if (transactions[ticket_after].read_data != evicted_before + 1)
              fail($sformatf("%s: EVICTED %0d after the planted word's step, expected %0d", label,
                             transactions[ticket_after].read_data, evicted_before + 1));
          end
          model.evict(word_of(planted, planted_remote));
          send_alone(inbound(planted, planted_remote), CODE_DROP);
        end
        check_counters();
      end
    endtask

    // REPEAT_FRAMES + 1 pairs in turn hold intake for the sweep's owed steps at an interval of 8.
    // Once the interval is raised to 2^20 no step is flagged for that long, so no hold can help,
    // and intake may be held only for the step that was waiting.
    task automatic raised_interval_beside_pairs();
      int pairs = REPEAT_FRAMES + 1;
      longint phase_cycles = 3000;
      longint start;
      longint held_base;
      int shard;
      int step;
      int ticket;
      bit measuring_raised;
      real cycles_per_descriptor;
      string label;
      pairs_in_shard(pairs, shard);
      label = $sformatf("%0d hairpin pairs in turn in shard %0d, SWEEP_INTERVAL raised from 8 to 2^20", pairs, shard);
      set_sweep(32'd8);
      start = cycle;
      step = 0;
      ticket = -1;
      measuring_raised = 1'b0;
      held_base = 0;
      while (cycle - start < 2 * phase_cycles) begin
        if (send_queue.size() < 3) begin
          send(hairpin(turn_a[step % pairs], turn_b[step % pairs]), 0, CODE_FORWARD);
          step++;
        end
        if (cycle - start == phase_cycles) ticket = axi_start(1'b1, REG_SWEEP_INTERVAL, 32'h0010_0000);
        if (!measuring_raised && ticket >= 0 && transactions[ticket].taken_cycle >= 0
            && cycle - transactions[ticket].taken_cycle == 64) begin
          measuring_raised = 1'b1;
          held_base = frames_held;
          start_measure(1'b0);
        end
        @(posedge clk);
      end
      finish_measure(label, cycles_per_descriptor);
      $display("%s: %0d frames held from 64 cycles after the write", label, frames_held - held_base);
      if (!measuring_raised) fail("test plan: SWEEP_INTERVAL not written");
      else if (frames_held != held_base)
        fail($sformatf("%s: intake held in %0d frames with no step flagged", label, frames_held - held_base));
      axi_wait(ticket);
      set_sweep(32'd0);
      wait_idle();
      check_counters();
    endtask

    // Pairs in turn with the sweep stopped. In place of the 50th, 150th, 250th ... hairpin the
    // host of A1, A2 and on in turn sends to a new remote whose filter set lies in the shard (20
    // in 4000 cycles). Up to REPEAT_FRAMES pairs, each filter write and +1 must drain without a
    // held frame. Beyond that no operation repeats, and the writes that no request reaches wait
    // for a frame held for a busy bank, which is measured. Every new remote must be inserted and
    // counted, which the limit then checks.
    task automatic new_remotes_beside_pairs_in_turn(int pairs);
      int frames = 2000;
      int shard;
      int pair;
      int taken;
      bit [31:0] remote;
      bit [31:0] fresh[$];
      int fresh_pair[$];
      int added;
      location_t set;
      location_t chosen[$];
      longint held_before;
      longint extra;
      real cycles_per_descriptor;
      string label;
      pairs_in_shard(pairs, shard);
      foreach (turn_a[p])
        if (install_count(turn_a[p]) != 1) fail($sformatf("test plan: count %0d before the pairs, expected 1",
                                                          install_count(turn_a[p])));
      label = $sformatf("%0d hairpin pairs in turn in shard %0d with new remotes there", pairs, shard);
      held_before = frames_held;
      start_measure();
      for (int frame = 0; frame < frames; frame++) begin
        pair = frame % pairs;
        if (frame % 100 == 49) begin
          pair = (frame / 100) % pairs;
          for (int attempt = 0; attempt < 100; attempt++) begin
            remote = remote_in_shard(turn_a[pair], shard);
            set = filter_here(id_of(turn_a[pair]), remote);
            taken = 0;
            foreach (chosen[c]) if (chosen[c].shard == set.shard && chosen[c].index == set.index) taken++;
            if (free_ways_of(set) > taken) break;
          end
          chosen.push_back(set);
          fresh.push_back(remote);
          fresh_pair.push_back(pair);
          send(outbound(turn_a[pair], remote), 0, CODE_FORWARD);
        end else begin
          send(hairpin(turn_a[pair], turn_b[pair]), 0, CODE_FORWARD);
        end
      end
      finish_measure(label, cycles_per_descriptor);
      if (fresh.size() != 20) fail($sformatf("test plan: %0d new remotes, expected 20", fresh.size()));
      extra = (measure_last - measure_first) - 2 * longint'(measure_count - 1);
      $display("%s: %0.3f cycles per descriptor, %0d frames held", label, cycles_per_descriptor,
               frames_held - held_before);
      if (pairs <= REPEAT_FRAMES && extra != 0)
        fail($sformatf("%s: intake held for %0d cycles, %0.3f cycles per descriptor", label, extra,
                       cycles_per_descriptor));
      if (pairs > REPEAT_FRAMES && extra == 0)
        fail($sformatf("%s: writes that no request reaches drained without a held frame", label));
      wait_idle();
      check_register(REG_COUNTERS + 12'(4 * CNT_INSERTED), $sformatf("INSERTED after new remotes beside %0d pairs", pairs));
      foreach (fresh[i]) send(inbound(turn_a[fresh_pair[i]], fresh[i]), 0, CODE_FORWARD);
      wait_idle();
      for (int p = 0; p < pairs; p++) begin
        added = 0;
        foreach (fresh_pair[i]) if (fresh_pair[i] == p) added++;
        if (install_count(turn_a[p]) != 1 + added)
          fail($sformatf("test plan: count %0d of A%0d after the pairs, expected %0d", install_count(turn_a[p]), p + 1,
                         1 + added));
        add_remotes(turn_a[p], 15 - install_count(turn_a[p]));
        send_alone(outbound(turn_a[p], random_remote()), CODE_LIMIT);
      end
      check_counters();
    endtask

    // Lane 0 slot A belongs to every descriptor, slot B only to one with a reverse lookup. Under
    // inbound traffic at full rate no slot is free, and an install waits for intake to be held
    // after 64 frames for each word; under outbound traffic it takes slot B of the next frames.
    task automatic install_beside(bit inbound_traffic);
      real cycles_per_descriptor;
      int flow;
      flow = new_flow(8'd6);
      start_measure();
      for (int i = 0; i < 600; i++) send(random_descriptor(0, inbound_traffic ? 100 : 0, 0));
      wait_cycles(60);
      full_inbound_load = inbound_traffic;
      full_outbound_load = !inbound_traffic;
      install(flow);
      full_inbound_load = 1'b0;
      full_outbound_load = 1'b0;
      finish_measure(inbound_traffic ? "inbound only with an install" : "outbound only with an install",
                     cycles_per_descriptor);
      wait_idle();
      send_alone(outbound(flow, flow_remotes[flow][0]), CODE_FORWARD);
    endtask

    task automatic installs_beside_one_kind();
      table_write_latency_maximum = 0;
      install_beside(1'b1);
      install_beside(1'b0);
      $display("installs under full inbound load answered within %0d cycles, under full outbound load within %0d",
               table_write_latency_maximum, free_slot_latency_maximum);
      if (table_write_latency_maximum == 0 || free_slot_latency_maximum == 0)
        fail("test plan: an install was not made under load");
    endtask

    // ---------------------------------------------------------------------------
    // Register port: access classes, strobes and unused bits

    task automatic register_port_checks();
      bit [11:0] unused[$];
      bit [3:0] partial[$];
      bit [31:0] saved_size;
      int ticket_write;
      int ticket_read;
      axi_skew_max = 2;
      unused = '{12'h008, 12'h00C, 12'h03C, 12'h040, 12'h07C, 12'h0B0, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
      partial = '{4'b0000, 4'b0001, 4'b0111, 4'b1011, 4'b1101, 4'b1110};

      // Read-only, write-only and unused addresses
      axi_write(REG_ID, 32'h0);
      check_register(REG_ID, "ID after a write");
      for (int c = 0; c < NUMBER_OF_COUNTERS; c++) axi_write(REG_COUNTERS + 12'(4 * c), 32'hFFFFFFFF);
      check_counters();
      check_register(REG_TABLE_WRITE, "TABLE_WRITE read");
      foreach (unused[i]) begin
        axi_write(unused[i], random32());
        check_register(unused[i], $sformatf("unused address %h", unused[i]));
      end

      // Writes without all four strobes have no effect
      foreach (partial[i]) axi_write(REG_POOL_BASE, random32(), -1, partial[i]);
      check_register(REG_POOL_BASE, "POOL_BASE after writes with partial strobes");
      axi_write(REG_POOL_SIZE, 32'h0001FFFF, -1, 4'b1011);
      axi_write(REG_HASH_SEED, ~model.hash_seed, -1, 4'b0111);
      axi_write(REG_SWEEP_INTERVAL, 32'h100, -1, 4'b1110);
      axi_write(REG_TABLE_DATA0 + 12'd4, 32'hFFFFFFFF, -1, 4'b1101);
      axi_write(REG_INJECT, 32'h3F7F, -1, 4'b0001);
      axi_write(REG_ECHO, 32'h3, -1, 4'b0111);
      axi_write(REG_STATUS, 32'h2, -1, 4'b0010);
      check_all_registers("after writes with partial strobes");

      // A read and a write at once
      ticket_write = axi_start(1'b1, REG_TABLE_DATA0, 32'hC001D00D);
      ticket_read = axi_start(1'b0, REG_ID, '0);
      axi_wait(ticket_write);
      axi_wait(ticket_read);
      if (transactions[ticket_write].response != OKAY || transactions[ticket_read].response != OKAY
          || transactions[ticket_read].read_data != ID_VALUE)
        fail("a read and a write at once were not both answered");
      check_register(REG_TABLE_DATA0, "TABLE_DATA0 after a write beside a read");

      // Bits outside each field read as 0
      saved_size = model.register_value(REG_POOL_SIZE);
      axi_write(REG_POOL_SIZE, 32'hFFFF0000);
      check_register(REG_POOL_SIZE, "POOL_SIZE 65536 with high bits written");
      axi_write(REG_POOL_SIZE, saved_size);
      axi_write(REG_INJECT, 32'hFFFFFF7E);
      check_register(REG_INJECT, "INJECT with high bits written");
      axi_write(REG_INJECT, 32'h0);
      axi_write(REG_ECHO, 32'hFFFFFFFB);
      check_register(REG_ECHO, "ECHO with high bits written");
      axi_write(REG_STATUS, 32'hFFFFFFFD);
      check_register(REG_STATUS, "STATUS with bit 1 written as 0");
      axi_write(REG_SWEEP_INTERVAL, 32'h9ABCDEF0);
      check_register(REG_SWEEP_INTERVAL, "SWEEP_INTERVAL");
      axi_write(REG_SWEEP_INTERVAL, 32'h0);
      for (int i = 0; i < 4; i++) axi_write(REG_TABLE_DATA0 + 12'(4 * i), random32());
      check_all_registers("after full writes");
      axi_skew_max = 0;
    endtask

    // Checksum of an outbound descriptor that gives a wanted result, at the edges of one's
    // complement arithmetic
    function automatic bit [127:0] outbound_with_result(int flow, bit [31:0] remote, bit [15:0] wanted);
      descriptor_t item;
      bit [127:0] result;
      item = unpack_descriptor(outbound(flow, remote));
      for (int c = 1; c < 65536; c++) begin
        item.csum = 16'(c);
        result = rewrite(item, external_here(flows[flow].external_offset), flows[flow].external_port, item.dst, item.dport);
        if (result[119:104] == wanted) return pack_descriptor(item);
      end
      fail("test plan: no checksum gives the wanted result");
      return pack_descriptor(item);
    endfunction

    // A mapping with given fields, placed in free ways
    function automatic int given_flow(bit [31:0] inside_address, bit [15:0] inside_port, bit [7:0] protocol,
                                      bit [15:0] external_offset, bit [15:0] external_port);
      mapping_t m;
      m.inside_address = inside_address;
      m.inside_port = inside_port;
      m.protocol = protocol;
      m.external_offset = external_offset;
      m.external_port = external_port;
      m.generation = 10'(random32());
      if (!keys_free(m) || !model.place_mapping(m)) fail("test plan: no room for a given mapping");
      return add_flow(m);
    endfunction

    // Words at a location taken by hand: reserve a free way there
    function automatic location_t way_at(location_t where);
      where.way = model.free_way(where);
      if (where.way < 0) fail("test plan: no free way at a location");
      else model.reserved[where.shard][where.way][where.index] = 1'b1;
      return where;
    endfunction

    // Lookups: the valid bit, the kind, way 0 ahead of way 1, and a table write seen by the
    // first descriptor after its response
    task automatic lookup_checks(int other);
      int w;
      int ticket;
      mapping_t m;
      location_t where;
      bit [127:0] word;
      bit [31:0] remote;

      // Valid bit clear
      w = new_lonely_flow();
      word = model.mapping_forward_word(flows[w], 0);
      word[0] = 1'b0;
      write_word(flows[w].forward, word);
      word = model.mapping_reverse_word(flows[w], 1'b0);
      word[0] = 1'b0;
      write_word(flows[w].reverse, word);
      remote = random_remote();
      send_alone(outbound(w, remote), CODE_NO_FORWARD);
      send_alone(inbound(w, remote), CODE_NO_REVERSE);

      // Two words with one key: way 0 wins, and way 1 answers once way 0 is gone
      install(w);
      m = flows[w];
      m.external_port = m.external_port ^ 16'h5A5A;
      m.inside_address = m.inside_address ^ 32'h00A5A500;
      where = flows[w].forward;
      where.way = 1;
      write_word(where, forward_word(1'b1, m.generation, m.protocol, flows[w].inside_port, flows[w].inside_address,
                                           m.external_port, m.external_offset, 4'd0));
      where = flows[w].reverse;
      where.way = 1;
      write_word(where, reverse_word(1'b1, m.generation, m.protocol, flows[w].external_port, m.external_offset,
                                           m.inside_port, m.inside_address, mapping_id_of(flows[w].forward), 1'b0));
      send_alone(outbound(w, remote), CODE_FORWARD);
      send_alone(inbound(w, remote), CODE_FORWARD);
      write_word(flows[w].forward, '0);
      write_word(flows[w].reverse, '0);
      send_alone(outbound(w, remote), CODE_FORWARD);
      send_alone(inbound(w, remote), CODE_FORWARD);
      send_alone(inbound(w, random_remote()), CODE_DROP);

      // A word of the other kind whose key bits equal the lookup's
      w = given_flow({16'h0000, 16'(random32())}, 16'(random32()), 8'd6, 16'(random_below(int'(model.pool_size))),
                     16'(random32()));
      where = way_at(model.mapping_place(1'b0, forward_key(flows[w].inside_address, flows[w].inside_port, 8'd6)));
      write_word(where, reverse_word(1'b1, flows[w].generation, 8'd6, flows[w].inside_port,
                                           flows[w].inside_address[15:0], 16'h1234, 32'h0A000001, 12'h0, 1'b0));
      send_alone(outbound(w, remote), CODE_NO_FORWARD);
      where = way_at(model.mapping_place(1'b1, reverse_key(flows[w].external_offset, flows[w].external_port, 8'd6)));
      write_word(where, forward_word(1'b1, flows[w].generation, 8'd6, flows[w].external_port,
                                           {16'h0000, flows[w].external_offset}, 16'h4321, 16'h0001, 4'd0));
      send_alone(inbound(w, remote), CODE_NO_REVERSE);

      // The first descriptor after a table write's response sees the new word
      w = new_flow(8'd6);
      word = model.mapping_forward_word(flows[w], 0);
      for (int i = 0; i < 4; i++) axi_write(REG_TABLE_DATA0 + 12'(4 * i), word[32*i+:32]);
      ticket = axi_start(1'b1, REG_TABLE_WRITE, {20'b0, 8'(flows[w].forward.index), 1'(flows[w].forward.way),
                                                 3'(flows[w].forward.shard)});
      send(outbound(w, remote), 0, CODE_FORWARD, ticket);
      wait_idle();
      word = model.mapping_reverse_word(flows[w], 1'b0);
      for (int i = 0; i < 4; i++) axi_write(REG_TABLE_DATA0 + 12'(4 * i), word[32*i+:32]);
      ticket = axi_start(1'b1, REG_TABLE_WRITE, {20'b0, 8'(flows[w].reverse.index), 1'(flows[w].reverse.way),
                                                 3'(flows[w].reverse.shard)});
      send(inbound(w, remote), 0, CODE_FORWARD, ticket);
      wait_idle();
      for (int i = 0; i < 4; i++) axi_write(REG_TABLE_DATA0 + 12'(4 * i), 32'h0);
      ticket = axi_start(1'b1, REG_TABLE_WRITE, {20'b0, 8'(flows[w].forward.index), 1'(flows[w].forward.way),
                                                 3'(flows[w].forward.shard)});
      send(outbound(w, remote), 0, CODE_NO_FORWARD, ticket);
      wait_idle();

      // Back to back: a compare two cycles after the insert of its remote, and hairpins both ways
      w = new_flow(8'd6);
      install(w);
      remote = random_remote();
      send(outbound(w, remote), 0, CODE_FORWARD);
      send(inbound(w, remote), 0, CODE_FORWARD);
      send(hairpin(w, other), 0, CODE_DROP);
      send(hairpin(other, w), 0, CODE_FORWARD);
      send(hairpin(w, other), 0, CODE_FORWARD);
      wait_idle();
    endtask

    // ---------------------------------------------------------------------------
    // Latency of every kind and outcome, one descriptor at a time

    // Pool writes under traffic. The pool's end is summed a byte per cycle, and each pair of
    // settings below puts an address outside both pools inside a partly summed pool in some
    // cycle after the write. An outbound descriptor to it in every frame is forwarded under
    // either pool.
    task automatic pool_traffic(int flow, bit [31:0] remote, bit [11:0] address, bit [31:0] first, bit [31:0] second);
      if (address_in_pool(remote, model.pool_base, model.pool_size))
        fail($sformatf("test plan: remote %h in the pool", remote));
      send_alone(outbound(flow, remote), CODE_FORWARD);
      for (int i = 0; i < 160; i++) send(outbound(flow, remote), 0, CODE_FORWARD);
      wait_cycles(20);
      for (int i = 0; i < 4; i++) begin
        axi_write(address, second);
        if (address_in_pool(remote, model.pool_base, model.pool_size))
          fail($sformatf("test plan: remote %h in the pool", remote));
        wait_cycles(1 + random_below(4));
        axi_write(address, first);
        wait_cycles(1 + random_below(4));
      end
      if (send_queue.size() == 0) fail("test plan: traffic ended before the pool writes");
      wait_idle();
    endtask

    // A descriptor offered as soon as a write response is taken meets the new pool: an address
    // only in the new pool makes a hairpin, one only in the old an outbound descriptor (0 for
    // none)
    task automatic after_pool_write(int flow, bit [11:0] address, bit [31:0] value, bit [31:0] only_new,
                                    bit [31:0] only_old);
      int ticket;
      bit old_has_new;
      bit old_has_old;
      old_has_new = address_in_pool(only_new, model.pool_base, model.pool_size);
      old_has_old = address_in_pool(only_old, model.pool_base, model.pool_size);
      ticket = axi_start(1'b1, address, value);
      if (only_new != 0) send(outbound(flow, only_new), 0, CODE_NO_REVERSE, ticket);
      if (only_old != 0) send(outbound(flow, only_old), 0, CODE_FORWARD, ticket);
      axi_wait(ticket);
      wait_idle();
      if ((only_new != 0 && (old_has_new || !address_in_pool(only_new, model.pool_base, model.pool_size)))
          || (only_old != 0 && (!old_has_old || address_in_pool(only_old, model.pool_base, model.pool_size))))
        fail("test plan: addresses not in the new pool alone and the old alone");
    endtask

    // Pool writes beside one mapping whose offset carries out of a base of xxxxFFF0
    task automatic pool_writes();
      int flow;
      bit [31:0] remote;
      flow = given_flow({8'd10, 24'(random32())}, 16'(1024 + random_below(60000)), 8'd6, 16'h0018,
                        16'(1024 + random_below(60000)));
      axi_write(REG_POOL_SIZE, 32'h20);
      axi_write(REG_POOL_BASE, 32'h644000F0);
      install(flow);
      pool_traffic(flow, 32'h64400150, REG_POOL_BASE, 32'h644000F0, 32'h64400100);
      axi_write(REG_POOL_BASE, 32'h6440FFF0);
      pool_traffic(flow, 32'h6440FF80, REG_POOL_BASE, 32'h6440FFF0, 32'h6440FF00);
      pool_traffic(flow, 32'h6441FFF0, REG_POOL_SIZE, 32'h20, 32'h10000);
      axi_write(REG_POOL_BASE, 32'h640000F0);
      pool_traffic(flow, 32'h65000000, REG_POOL_BASE, 32'h640000F0, 32'h64FFFF00);

      // The translated source, whose high half is chosen by the carry out of its low half
      axi_write(REG_POOL_BASE, 32'h64FF0000);
      remote = random_remote();
      if (address_in_pool(remote, 32'h6541FFF0, 17'h20)) fail("test plan: remote in the second pool");
      pool_traffic(flow, remote, REG_POOL_BASE, 32'h64FF0000, 32'h6541FFF0);

      axi_write(REG_POOL_BASE, 32'h644000F0);
      after_pool_write(flow, REG_POOL_BASE, 32'h64400100, 32'h64400118, 32'h644000F8);
      after_pool_write(flow, REG_POOL_SIZE, 32'h100, 32'h64400180, 32'h0);
      after_pool_write(flow, REG_POOL_SIZE, 32'h20, 32'h0, 32'h644001F0);
    endtask

    task automatic run_latency();
      int a;
      int b;
      int c;
      int d;
      int e;
      int f;
      int g;
      int h;
      int k;
      int x;
      int udp;
      int cs_a;
      int cs_b;
      bit [31:0] remote;
      bit [31:0] remotes[5];
      bit [31:0] value;
      descriptor_t item;
      watchdog_cycles = 60000;
      // The pool wraps past the top of the address space
      start_run(32'hFFFFF800, 17'h1000, 32'd0);

      register_port_checks();

      a = new_flow(8'd6);
      b = new_flow(8'd6);
      d = new_flow(8'd6);
      e = new_flow(8'd6);
      f = new_flow(8'd6);
      g = new_flow(8'd6);
      udp = new_flow(8'd17);
      foreach (flows[i]) install(i);
      for (int i = 0; i < 4; i++) check_register(REG_TABLE_DATA0 + 12'(4 * i), "TABLE_DATA");

      // Outbound
      item = unpack_descriptor(outbound(a, random_remote()));
      item.sport = item.sport + 16'd1;
      send_alone(pack_descriptor(item), CODE_NO_FORWARD);
      remote = random_remote();
      send_alone(outbound(a, remote), CODE_FORWARD);
      send_alone(outbound(a, remote), CODE_FORWARD);
      item = unpack_descriptor(outbound(udp, random_remote()));
      item.csum = 16'h0000;
      send_alone(pack_descriptor(item), CODE_FORWARD);
      send_alone(outbound(udp, random_remote()), CODE_FORWARD);

      // Inbound
      item = unpack_descriptor(inbound(a, remote));
      item.dst = model.pool_base + {15'b0, model.pool_size};
      send_alone(pack_descriptor(item), CODE_NO_REVERSE);
      item = unpack_descriptor(inbound(a, remote));
      item.dport = item.dport + 16'd1;
      send_alone(pack_descriptor(item), CODE_NO_REVERSE);
      send_alone(inbound(a, remote), CODE_FORWARD);
      send_alone(inbound(a, random_remote()), CODE_DROP);

      // Hairpin
      item = unpack_descriptor(hairpin(a, b));
      item.sport = item.sport + 16'd1;
      send_alone(pack_descriptor(item), CODE_NO_FORWARD);
      item = unpack_descriptor(hairpin(a, b));
      item.dport = item.dport + 16'd1;
      send_alone(pack_descriptor(item), CODE_NO_REVERSE);
      send_alone(hairpin(a, b), CODE_DROP);
      send_alone(hairpin(b, a), CODE_FORWARD);
      send_alone(hairpin(a, b), CODE_FORWARD);

      lookup_checks(b);

      // Checksum edges: every changed half goes from FFFF to 0, and unchanged fields add no term
      cs_a = given_flow(32'hFFFFFFFF, 16'hFFFF, 8'd6, 16'h0800, 16'h0000);
      cs_b = given_flow(32'h00000000, 16'h0000, 8'd6, 16'h07FF, 16'hFFFF);
      install(cs_a);
      install(cs_b);
      remote = random_remote();
      item = unpack_descriptor(outbound(cs_a, remote));
      item.csum = 16'hFFFF;
      send_alone(pack_descriptor(item), CODE_FORWARD);
      send_alone(outbound(cs_b, remote), CODE_FORWARD);
      item = unpack_descriptor(inbound(cs_b, remote));
      item.csum = 16'hFFFF;
      send_alone(pack_descriptor(item), CODE_FORWARD);
      send_alone(hairpin(cs_b, cs_a), CODE_DROP);
      item = unpack_descriptor(hairpin(cs_a, cs_b));
      item.csum = 16'hFFFF;
      send_alone(pack_descriptor(item), CODE_FORWARD);
      item.csum = 16'h0000;
      send_alone(pack_descriptor(item), CODE_FORWARD);
      send_alone(outbound_with_result(udp, random_remote(), 16'h0000), CODE_FORWARD);
      send_alone(outbound_with_result(a, remote, 16'h0000), CODE_FORWARD);
      send_alone(outbound_with_result(a, remote, 16'h0001), CODE_FORWARD);
      item = unpack_descriptor(outbound(a, remote));
      item.csum = 16'h0000;
      send_alone(pack_descriptor(item), CODE_FORWARD);

      // Overflow flag
      set_overflow(d, 1'b1);
      send_alone(inbound(d, random_remote()), CODE_OVERFLOW);
      send_alone(hairpin(b, d), CODE_OVERFLOW);

      // Remote limit
      add_remotes(e, 15);
      send_alone(outbound(e, random_remote()), CODE_LIMIT);
      send_alone(hairpin(a, e), CODE_DROP);
      send_alone(hairpin(e, a), CODE_LIMIT);
      add_remotes(f, 14);
      send(outbound(f, random_remote()), 0, CODE_FORWARD);
      send(outbound(f, random_remote()), 0, CODE_DEFERRED);
      wait_idle();
      send_alone(hairpin(b, f), CODE_DROP);
      h = new_flow(8'd6);
      install(h);
      send_alone(hairpin(b, h), CODE_DROP);
      add_remotes(h, 14);
      send(outbound(h, random_remote()), 0, CODE_FORWARD);
      send(hairpin(h, b), 0, CODE_DEFERRED);
      wait_idle();

      // Full filter set
      fill_set(g, remotes);
      send_alone(outbound(g, remotes[4]), CODE_FULL);
      x = flow_with_external_in_set(g, filter_here(id_of(g), remotes[0]), 8'd6);
      install(x);
      send_alone(hairpin(x, g), CODE_DROP);
      send_alone(hairpin(g, x), CODE_FULL);

      // Mapping parity
      k = new_lonely_flow();
      install(k, 0, 1'b0, 1'b1, 1'b0);
      send_alone(outbound(k, random_remote()), CODE_MAP_ERROR);
      send_alone(outbound(k, random_remote()), CODE_NO_FORWARD);
      k = new_lonely_flow();
      install(k, 0, 1'b0, 1'b0, 1'b1);
      send_alone(inbound(k, random_remote()), CODE_MAP_ERROR);
      send_alone(inbound(k, random_remote()), CODE_NO_REVERSE);
      k = new_lonely_flow();
      install(k, 0, 1'b0, 1'b1, 1'b0);
      send_alone(hairpin(k, b), CODE_MAP_ERROR);
      k = new_lonely_flow();
      install(k, 0, 1'b0, 1'b0, 1'b1);
      send_alone(hairpin(b, k), CODE_MAP_ERROR);
      send_alone(hairpin(b, k), CODE_NO_REVERSE);

      // Filter word with two wrong bits
      arm_inject(3, 41);
      remote = random_remote();
      send_alone(outbound(b, remote), CODE_FORWARD);
      send_alone(outbound(b, remote), CODE_FILTER_ERROR);
      arm_inject(12, 60);
      remote = random_remote();
      send_alone(outbound(b, remote), CODE_FORWARD);
      send_alone(inbound(b, remote), CODE_FILTER_ERROR);
      c = new_flow(8'd6);
      install(c);
      arm_inject(20, 33);
      send_alone(hairpin(a, c), CODE_DROP);
      send_alone(hairpin(c, a), CODE_FILTER_ERROR);

      pool_writes();
      print_outcome_latency();
      print_latency_figure();
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // Round trip through each shard: port latency and the ECHO probe

    task automatic run_round_trip();
      int a;
      int b;
      int round_trip[8];
      int worst;
      int least;
      int spread;
      bit [31:0] remote;
      bit [31:0] value;
      watchdog_cycles = 40000;
      start_run(32'h64400000, 17'h4000, 32'd0);
      for (int shard = 0; shard < 8; shard++) begin
        tagged_latency_minimum[shard] = 1000000;
        tagged_latency_maximum[shard] = 0;
        shard_pair(shard, a, b);
        install(a);
        install(b);
        remote = remote_in_shard(a, shard);
        latency_tag = shard;
        send_alone(outbound(a, remote), CODE_FORWARD);
        send_alone(inbound(a, remote), CODE_FORWARD);
        send_alone(inbound(a, remote_in_shard(a, shard)), CODE_DROP);
        send_alone(hairpin(a, b), CODE_DROP);
        send_alone(hairpin(b, a), CODE_FORWARD);
        send_alone(hairpin(a, b), CODE_FORWARD);
        latency_tag = -1;

        axi_write(REG_ECHO, 32'(shard));
        axi_read(REG_ECHO, value);
        round_trip[shard] = int'(value[7:0]);
        if (!value[31]) fail($sformatf("ECHO of shard %0d not done after its write response", shard));
        if (int'(value[10:8]) != shard) fail($sformatf("ECHO names shard %0d, probe went to %0d", value[10:8], shard));
        if (round_trip[shard] != ECHO_ROUND_TRIP)
          fail($sformatf("ECHO round trip of shard %0d is %0d cycles, expected %0d", shard, round_trip[shard],
                         ECHO_ROUND_TRIP));
        $display("shard %0d: ECHO round trip %0d cycles, port latency %0d to %0d cycles", shard, round_trip[shard],
                 tagged_latency_minimum[shard], tagged_latency_maximum[shard]);
      end
      worst = 0;
      least = 1000;
      foreach (round_trip[s]) begin
        if (round_trip[s] > worst) worst = round_trip[s];
        if (round_trip[s] < least) least = round_trip[s];
      end
      spread = worst - least;
      worst = 0;
      least = 1000000;
      for (int s = 0; s < 8; s++) begin
        if (tagged_latency_maximum[s] > worst) worst = tagged_latency_maximum[s];
        if (tagged_latency_minimum[s] < least) least = tagged_latency_minimum[s];
      end
      if (worst - least > spread) spread = worst - least;
      worst = 0;
      foreach (round_trip[s]) if (round_trip[s] > worst) worst = round_trip[s];
      $display("FIGURE round_trip_cycles %0d", worst);
      $display("FIGURE round_trip_spread_cycles %0d", spread);
      print_latency_figure();
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // Random stalls on both outputs and on the AXI responses

    task automatic run_backpressure();
      int full_seen;
      bit [31:0] value;
      watchdog_cycles = 60000;
      start_run(32'h64400000, 17'h4000, 32'd0);
      install_flows(32);
      strict_latency = 1'b0;
      ready_stall_percent = '{35, 35};
      desc_idle_percent = 15;
      response_stall_percent = 30;
      axi_skew_max = 3;
      for (int i = 0; i < 1200; i++) send(random_descriptor());
      for (int i = 0; i < 20; i++) check_register(REG_POOL_BASE, "POOL_BASE");
      wait_sent();

      // One output stalled while the other moves
      for (int i = 0; i < 600; i++) send(random_descriptor());
      ready_force_low[0] = 1'b1;
      wait_cycles(150);
      ready_force_low[0] = 1'b0;
      wait_sent();
      for (int i = 0; i < 600; i++) send(random_descriptor());
      ready_force_low[1] = 1'b1;
      wait_cycles(150);
      ready_force_low[1] = 1'b0;
      wait_sent();

      // Reads and writes at once, with stalled responses and skewed address and data
      fork
        begin
          for (int i = 0; i < 40; i++) begin
            axi_write(REG_TABLE_DATA0 + 12'd8, random32());
            axi_write(REG_INJECT, {18'b0, 6'(random32()), 1'b0, 6'(random32()), 1'b0});
          end
        end
        begin
          for (int i = 0; i < 40; i++) begin
            check_register(REG_ID, "ID beside writes");
            check_register(REG_TABLE_DATA0 + 12'd4, "TABLE_DATA1 beside writes");
            check_register(REG_HASH_SEED, "HASH_SEED beside writes");
          end
        end
      join
      check_register(REG_TABLE_DATA0 + 12'd8, "TABLE_DATA2 after writes beside reads");
      check_register(REG_INJECT, "INJECT after writes beside reads");
      axi_write(REG_INJECT, 32'h0);

      // Both stalled: the context store fills and intake stops at 32
      desc_idle_percent = 0;
      outstanding_maximum = 0;
      ready_force_low = '{1'b1, 1'b1};
      for (int i = 0; i < 100; i++) send(random_descriptor());
      wait_cycles(200);
      full_seen = outstanding_maximum;
      $display("both outputs stalled: %0d descriptors held", full_seen);
      if (full_seen != CONTEXT_ENTRIES) fail($sformatf("intake stopped at %0d descriptors in flight, expected %0d", full_seen,
                                                       CONTEXT_ENTRIES));
      ready_force_low = '{1'b0, 1'b0};
      for (int i = 0; i < 800; i++) send(random_descriptor());
      wait_sent();
      wait_idle();
      ready_stall_percent = '{0, 0};
      response_stall_percent = 0;
      run_station_backpressure();
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // Output stations: ready patterns over the credit loop, stalls, drains and core resets

    // After a stall a port moves three words in five cycles. Against one result in two
    // cycles it gains a word every ten cycles.
    localparam int CATCH_UP_CYCLES = 10;
    localparam int PATTERN_CYCLES = 40;

    bit station_feed_on = 1'b0;

    // Inbound descriptors of installed mappings give only verdicts (FORWARD or DROP), and
    // descriptors with a key that no mapping has give only punts
    function automatic bit [127:0] station_descriptor(int channel);
      int flow;
      if (channel == 1) return pack_descriptor(blank_descriptor(8'd6));
      flow = active_flows[random_below(active_flows.size())];
      return inbound(flow, flow_remotes[flow][random_below(flow_remotes[flow].size())]);
    endfunction

    task automatic station_feed(int channel);
      while (station_feed_on) begin
        if (send_queue.size() < 3) send(station_descriptor(channel));
        @(posedge clk);
      end
    endtask

    task automatic start_station_feed(int channel);
      station_feed_on = 1'b1;
      fork
        station_feed(channel);
      join_none
    endtask

    task automatic stop_station_feed();
      station_feed_on = 1'b0;
      wait_cycles(2);
      wait_idle();
    endtask

    // Every ready pattern of five and of six cycles, which meets each cycle of the credit
    // loop and both halves of a frame. Those high in at least half of their cycles must
    // keep up with full-rate intake, and the others stall it.
    task automatic station_patterns(int channel, string name);
      longint first_cycle;
      longint first_accepted;
      longint frames;
      longint accepted;
      strict_latency = 1'b0;
      start_station_feed(channel);
      wait_cycles(60);
      first_cycle = cycle;
      first_accepted = accepted_total;
      for (int period = CREDIT_LOOP; period <= CREDIT_LOOP + 1; period++) begin
        for (int value = 1; value < (1 << period); value++) begin
          if (2 * $countones(value) < period) continue;
          ready_pattern[channel] = 8'(value);
          ready_period[channel] = period;
          wait_cycles(PATTERN_CYCLES);
        end
      end
      frames = (cycle - first_cycle) / 2;
      accepted = accepted_total - first_accepted;
      $display("%s_ready patterns high at least half the time: %0d descriptors in %0d frames", name, accepted, frames);
      if (accepted < frames - 1)
        fail($sformatf("%s_ready patterns high at least half the time: %0d frames of %0d lost", name, frames - accepted,
                       frames));
      for (int period = CREDIT_LOOP; period <= CREDIT_LOOP + 1; period++) begin
        for (int value = 1; value < (1 << period); value++) begin
          if (2 * $countones(value) >= period) continue;
          ready_pattern[channel] = 8'(value);
          ready_period[channel] = period;
          wait_cycles(PATTERN_CYCLES);
        end
      end
      ready_period[channel] = 0;
      stop_station_feed();
    endtask

    // Stalls under full-rate intake with ready high around them. Once the port has made up
    // the words waiting at the release, at ten cycles a word, every output is on time again.
    task automatic station_stalls(int channel, string name);
      int stalls[3] = '{4, 10, 40};
      longint release_cycle;
      strict_latency = 1'b0;
      start_station_feed(channel);
      wait_cycles(60);
      foreach (stalls[i]) begin
        release_cycle = cycle + 2 + stalls[i];
        ready_low_from[channel] = cycle + 2;
        ready_low_until[channel] = release_cycle;
        backlog_at[channel] = release_cycle;
        while (cycle <= release_cycle) @(posedge clk);
        latency_due_from[channel] = release_cycle + CATCH_UP_CYCLES * backlog[channel] - (LATENCY - 2);
        latency_due_checked[channel] = 0;
        $display("%s stall of %0d cycles: %0d words waiting at the release", name, stalls[i], backlog[channel]);
        while (cycle < release_cycle + CATCH_UP_CYCLES * backlog[channel] + 60) @(posedge clk);
        if (latency_due_checked[channel] < 10)
          fail($sformatf("test plan: %0d %ss checked after a stall of %0d cycles", latency_due_checked[channel], name,
                         stalls[i]));
      end
      latency_due_from[channel] = -1;
      ready_low_from[channel] = -1;
      ready_low_until[channel] = -1;
      backlog_at[channel] = -1;
      stop_station_feed();
    endtask

    // A stalled port with the context store full and intake stopped. After the release the
    // words leave three in every five cycles until the store is empty.
    task automatic station_drain(int channel, string name);
      longint release_cycle;
      longint due;
      bit [127:0] order[$];
      strict_latency = 1'b0;
      ready_low_from[channel] = 0;
      ready_low_until[channel] = longint'(1) << 40;
      for (int i = 0; i < CONTEXT_ENTRIES; i++) send(station_descriptor(channel));
      wait_sent();
      wait_cycles(LATENCY + 4);
      foreach (expected[channel][i]) order.push_back(expected[channel][i].data);
      transfer_cycles[channel].delete();
      transfer_words[channel].delete();
      record_transfers[channel] = 1'b1;
      release_cycle = cycle + 3;
      ready_low_until[channel] = release_cycle;
      wait_idle();
      record_transfers[channel] = 1'b0;
      ready_low_from[channel] = -1;
      ready_low_until[channel] = -1;
      $display("%s drain of %0d words: first in cycle %0d, last in %0d after the release", name,
               transfer_cycles[channel].size(), transfer_cycles[channel][0] - release_cycle,
               transfer_cycles[channel][$] - release_cycle);
      if (transfer_cycles[channel].size() != CONTEXT_ENTRIES)
        fail($sformatf("%s drain moved %0d words, expected %0d", name, transfer_cycles[channel].size(), CONTEXT_ENTRIES));
      foreach (transfer_cycles[channel][j]) begin
        due = release_cycle + CREDIT_LOOP * (j / STATION_WORDS) + j % STATION_WORDS;
        if (transfer_cycles[channel][j] > due) begin
          fail($sformatf("%s drain: word %0d left in cycle %0d after the release, due by %0d", name, j,
                         transfer_cycles[channel][j] - release_cycle, due - release_cycle));
          break;
        end
      end

      // A word that met a full station would take a held word's slot and leave ahead of it
      foreach (transfer_words[channel][j]) begin
        if (j >= order.size() || transfer_words[channel][j] !== order[j]) begin
          fail($sformatf("%s drain: word %0d out of order, %s", name, j, describe(transfer_words[channel][j])));
          break;
        end
      end
    endtask

    task automatic run_station_backpressure();
      for (int channel = 0; channel < 2; channel++) begin
        station_patterns(channel, channel == 0 ? "verdict" : "punt");
        station_stalls(channel, channel == 0 ? "verdict" : "punt");
        station_drain(channel, channel == 0 ? "verdict" : "punt");
      end
    endtask

    // Core resets against a full station with no credit left and words waiting in the store.
    // The first reset comes with ready low, which stays low past the clear, and the next ones
    // meet each cycle of the credit loop after a release. After the last, the port keeps up
    // with full-rate intake at 26 cycles only if the station is empty and all three credits
    // are back.
    task automatic station_resets(int channel, string name, bit [31:0] hash_seed);
      longint release_cycle;
      longint late_before;
      real cycles_per_descriptor;
      late_before = outputs_in_late_cycle;
      for (int step = -1; step <= CREDIT_LOOP; step++) begin
        strict_latency = 1'b0;
        ready_low_from[channel] = 0;
        ready_low_until[channel] = longint'(1) << 40;
        for (int i = 0; i < CONTEXT_ENTRIES; i++) send(station_descriptor(channel));
        wait_sent();
        wait_cycles(LATENCY + 4);
        release_cycle = cycle + 3;
        if (step >= 0) ready_low_until[channel] = release_cycle;
        if (step < CREDIT_LOOP) begin
          core_reset_length = (step == 1) ? 3 : 1;
          core_reset_at = (step < 0) ? release_cycle : release_cycle + step;
          wait (rst_n == 1'b0);
          wait (rst_n == 1'b1);
          core_reset_at = -1;
          active_flows.delete();
          wait_ready();
          if (channel == 0) station_flows(hash_seed);
        end else begin
          wait_idle();
        end
      end
      ready_low_from[channel] = -1;
      ready_low_until[channel] = -1;
      if (outputs_in_late_cycle == late_before)
        fail($sformatf("test plan: no %s taken in the cycle after the first edge of rst_n", name));

      strict_latency = 1'b1;
      start_measure();
      for (int i = 0; i < 24; i++) send(station_descriptor(channel));
      finish_measure($sformatf("%s after the resets", name), cycles_per_descriptor);
      if (cycles_per_descriptor != 2.0)
        fail($sformatf("%s after the resets: %0.3f cycles per descriptor", name, cycles_per_descriptor));
      wait_idle();
    endtask

    // Two mappings for verdicts after a clear
    task automatic station_flows(bit [31:0] hash_seed);
      configure(32'h64400000, 17'h4000, hash_seed, 32'd0);
      for (int f = 0; f < 2; f++) begin
        model.reserve_mapping(flows[f]);
        install(f);
        active_flows.push_back(f);
      end
    endtask

    // Both ports stalled with a word on offer and the store full, and ready still low well
    // past the clear. None of the words held may come out after the reset, and both stations
    // must drain at the full credit loop again.
    task automatic stalled_reset(int reset_cycles, bit [31:0] hash_seed);
      if (active_flows.size() == 0) station_flows(hash_seed);
      strict_latency = 1'b0;
      ready_low_from = '{0, 0};
      ready_low_until = '{longint'(1) << 40, longint'(1) << 40};
      for (int i = 0; i < CONTEXT_ENTRIES; i++) send(station_descriptor(i % 2));
      wait_sent();
      wait_cycles(LATENCY + 4);

      core_reset_length = reset_cycles;
      core_reset_at = cycle + 2;
      wait (rst_n == 1'b0);
      if (verdict_valid !== 1'b1 || punt_valid !== 1'b1)
        fail($sformatf("test plan: no word on offer at both ports before a %0d-cycle rst_n", reset_cycles));
      for (int channel = 0; channel < 2; channel++) begin
        stale_words[channel].delete();
        foreach (expected[channel][i]) stale_words[channel].push_back(expected[channel][i].data);
      end
      stale_words[0].push_back(verdict_data);
      stale_words[1].push_back(punt_data);
      wait (rst_n == 1'b1);
      core_reset_at = -1;
      active_flows.delete();
      wait_ready();
      station_flows(hash_seed);
      station_drain(0, "verdict");
      station_drain(1, "punt");
      ready_low_from = '{-1, -1};
      ready_low_until = '{-1, -1};
      stale_words[0].delete();
      stale_words[1].delete();
      strict_latency = 1'b1;
    endtask

    task automatic run_station_resets(bit [31:0] hash_seed);
      int lengths[3] = '{1, 2, 5};
      station_resets(0, "verdict", hash_seed);
      station_resets(1, "punt", hash_seed);
      stalled_reset(2, hash_seed);
      stalled_reset(5, hash_seed);
      foreach (lengths[i])
        if (stalled_reset_lengths[lengths[i]] != 2'b11)
          fail($sformatf("test plan: no %0d-cycle rst_n met a word stalled at each port", lengths[i]));
    endtask

    // ---------------------------------------------------------------------------
    // rst_n alone in mid-traffic

    // The next cycle at least two ahead in the given half of a frame
    function automatic longint frame_cycle_ahead(bit second_half);
      longint target;
      target = cycle + 3;
      if (((target - frame_start) % 2 == 1) != second_half) target++;
      return target;
    endfunction

    // Descriptors are taken in the first half of a frame, and outputs leave
    // LATENCY cycles later, so their half follows the latency's parity.
    task automatic core_reset_in_traffic(int reset_cycles, bit with_access, bit meet_output);
      int write_ticket;
      int read_ticket;
      int early_ticket;
      int flow;
      longint release_cycle;
      longint taken_before;
      longint outputs_before;
      bit [127:0] word;

      // Settings that a lost reset would leave behind
      axi_write(REG_INJECT, 32'h3F7E);
      axi_write(REG_ECHO, 32'd5);
      axi_write(REG_SWEEP_INTERVAL, 32'h10000);
      axi_write(REG_STATUS, 32'h2);
      check_register(REG_INJECT, "INJECT before rst_n");
      check_register(REG_ECHO, "ECHO before rst_n");
      check_register(REG_STATUS, "STATUS before rst_n");

      // All hairpin, so that no lane 0 slot is free and a table write must wait
      miss_percent = 0;
      traffic_hairpin_percent = 100;
      wait_cycles(60);
      if (with_access) begin
        flow = new_flow(8'd6);
        word = model.mapping_forward_word(flows[flow], 0);
        for (int i = 0; i < 4; i++) axi_write(REG_TABLE_DATA0 + 12'(4 * i), word[32*i+:32]);
        write_ticket = axi_start(1'b1, REG_TABLE_WRITE, {20'b0, 8'(flows[flow].forward.index),
                                                        1'(flows[flow].forward.way), 3'(flows[flow].forward.shard)});
        while (transactions[write_ticket].state != AXI_WAITING && transactions[write_ticket].state != AXI_DONE)
          @(posedge clk);
        wait_cycles(20);
        if (transactions[write_ticket].state == AXI_DONE) fail("table write answered under full hairpin load");
      end

      // The first cycle of the reset meets a descriptor offered at the port, or an output
      taken_before = taken_in_reset_cycle;
      outputs_before = outputs_in_reset_cycle;
      core_reset_length = reset_cycles;
      core_reset_at = frame_cycle_ahead(meet_output && LATENCY % 2 == 1);
      wait (rst_n == 1'b0);
      traffic_on = 1'b0;
      if (with_access) read_ticket = axi_start(1'b0, REG_COUNTERS, '0);
      wait (rst_n == 1'b1);
      core_reset_at = -1;
      active_flows.delete();
      if (!meet_output && taken_in_reset_cycle == taken_before)
        fail("test plan: no descriptor taken in the first cycle of rst_n");
      if (meet_output && outputs_in_reset_cycle == outputs_before)
        fail("test plan: no output taken in the first cycle of rst_n");

      // First axi_clk cycle after the reset: the clear is still running
      early_ticket = axi_start(1'b0, REG_STATUS, '0);
      axi_wait(early_ticket);
      if (transactions[early_ticket].response != SLVERR || transactions[early_ticket].read_data != 0)
        fail($sformatf("STATUS read in the first cycle after rst_n answered %0d with %h, expected SLVERR and 0",
                       transactions[early_ticket].response, transactions[early_ticket].read_data));
      if (with_access) begin
        axi_wait(write_ticket);
        axi_wait(read_ticket);
        if (transactions[write_ticket].response != SLVERR) fail("table write outstanding across rst_n not answered SLVERR");
        if (transactions[read_ticket].response != SLVERR || transactions[read_ticket].read_data != 0)
          fail("read during rst_n not answered SLVERR with data 0");
      end

      wait_ready();
      release_cycle = core_reset_release;
      wait_idle();
      if (first_accept_after_reset >= 0 && first_accept_after_reset != release_cycle + clear_wait_cycles)
        fail($sformatf("first descriptor after rst_n accepted in cycle %0d, desc_ready rose in %0d",
                       first_accept_after_reset, release_cycle + clear_wait_cycles));
      check_all_registers("after rst_n");
      axi_write(REG_STATUS, 32'h2, -1, 4'b0001);
      check_register(REG_STATUS, "STATUS after a write with one strobe");
      axi_write(REG_STATUS, 32'hFFFFFFFD);
      check_register(REG_STATUS, "STATUS after writing 0 to its bit");
      axi_write(REG_STATUS, 32'h2);
      check_register(REG_STATUS, "STATUS after clearing its bit");
    endtask

    // After a clear no old word answers, then the first sixteen mappings return
    task automatic reinstall_all(bit [31:0] hash_seed);
      configure(32'h64400000, 17'h4000, hash_seed, 32'd0);
      foreach (flows[f]) model.reserve_mapping(flows[f]);
      foreach (flows[f]) begin
        send(outbound(f, flow_remotes[f][0]), 0, CODE_NO_FORWARD);
        send(inbound(f, flow_remotes[f][0]), 0, CODE_NO_REVERSE);
      end
      wait_idle();
      for (int f = 0; f < 16; f++) begin
        install(f);
        active_flows.push_back(f);
      end

      // Every remote permitted before the reset, now that its mapping is back with the same
      // generation, is no longer permitted
      for (int f = 0; f < 16; f++) begin
        for (int s = 0; s < 8; s++) begin
          for (int i = 0; i < 256; i++) begin
            for (int w = 0; w < 4; w++) begin
              if (model.filter_before_reset[s][i][w].valid && model.filter_before_reset[s][i][w].mapping_id == id_of(f)
                  && model.filter_before_reset[s][i][w].generation == flows[f].generation)
                send(inbound(f, model.filter_before_reset[s][i][w].remote), 0, CODE_DROP);
            end
          end
        end
      end
      wait_idle();
    endtask

    // Both outputs stalled until the context store is full
    task automatic fill_context_store();
      strict_latency = 1'b0;
      outstanding_maximum = 0;
      ready_force_low = '{1'b1, 1'b1};
      for (int i = 0; i < 40; i++) send(random_descriptor());
      wait_cycles(150);
      $display("both outputs stalled: %0d descriptors held", outstanding_maximum);
      if (outstanding_maximum != CONTEXT_ENTRIES)
        fail($sformatf("intake stopped at %0d descriptors in flight, expected %0d", outstanding_maximum, CONTEXT_ENTRIES));
    endtask

    task automatic run_reset_core();
      bit [31:0] hash_seed;
      watchdog_cycles = 60000;
      start_run(32'h64400000, 17'h4000, 32'd0);
      hash_seed = model.hash_seed;
      install_flows(16, 0);
      start_traffic();
      wait_cycles(400);
      core_reset_in_traffic(6, 1'b1, 1'b0);

      reinstall_all(hash_seed);
      miss_percent = 5;
      start_traffic();
      wait_cycles(300);
      core_reset_in_traffic(1, 1'b0, 1'b1);

      // With the context store full: nothing held is sent after the reset, and all 32 entries
      // are free again
      reinstall_all(hash_seed);
      fill_context_store();
      core_reset_length = 4;
      core_reset_at = cycle + 2;
      wait (rst_n == 1'b0);
      ready_force_low = '{1'b0, 1'b0};
      wait (rst_n == 1'b1);
      core_reset_at = -1;
      active_flows.delete();
      wait_ready();
      wait_idle();
      check_all_registers("after rst_n with the context store full");
      reinstall_all(hash_seed);
      fill_context_store();
      ready_force_low = '{1'b0, 1'b0};
      wait_idle();
      strict_latency = 1'b1;

      miss_percent = 5;
      start_traffic();
      wait_cycles(300);
      stop_traffic();
      run_station_resets(hash_seed);
      print_latency_figure();
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // axi_rst_n alone in mid-traffic and in mid-access

    task automatic axi_reset_then_access(int reset_cycles);
      int read_ticket;
      int write_ticket;
      axi_reset_request = reset_cycles;
      wait (axi_rst_n == 1'b0);
      wait (axi_rst_n == 1'b1);
      read_ticket = axi_start(1'b0, REG_POOL_BASE, '0);
      write_ticket = axi_start(1'b1, REG_SWEEP_INTERVAL, model.sweep_interval);
      axi_wait(read_ticket);
      axi_wait(write_ticket);
      if (transactions[read_ticket].state != AXI_DONE || transactions[read_ticket].response != OKAY
          || transactions[read_ticket].read_data != model.pool_base)
        fail($sformatf("POOL_BASE read in the first cycle after axi_rst_n gave %h, response %0d",
                       transactions[read_ticket].read_data, transactions[read_ticket].response));
      if (transactions[write_ticket].state != AXI_DONE || transactions[write_ticket].response != OKAY)
        fail("write in the first cycle after axi_rst_n not answered OKAY");
    endtask

    // An access whose response is due in the first cycle of axi_rst_n, timed by an idle access
    task automatic response_in_reset_cycle(bit write, bit [11:0] address, bit [31:0] data);
      int ticket;
      longint latency;
      longint target;
      ticket = axi_start(write, address, data);
      axi_wait(ticket);
      latency = transactions[ticket].answered_axi_cycle - transactions[ticket].taken_axi_cycle;
      ticket = axi_start(write, address, data);
      while (transactions[ticket].state == AXI_QUEUED || transactions[ticket].state == AXI_ACTIVE) @(posedge axi_clk);
      target = transactions[ticket].taken_axi_cycle + latency;
      while (axi_cycle < target - 1) @(posedge axi_clk);
      axi_reset_request = 2;
      wait (axi_rst_n == 1'b0);
      wait (axi_rst_n == 1'b1);
      if (transactions[ticket].state == AXI_DONE) begin
        if (transactions[ticket].answered_axi_cycle == target)
          $display("%s response of %h taken in the first cycle of axi_rst_n", write ? "write" : "read", address);
        if (transactions[ticket].response != OKAY) fail($sformatf("access to %h cut by axi_rst_n answered %0d", address,
                                                                  transactions[ticket].response));
        if (!write && transactions[ticket].read_data != model.register_value(address))
          fail($sformatf("read of %h in the first cycle of axi_rst_n returned %h", address,
                         transactions[ticket].read_data));
      end else if (write) begin
        model.register_write(address, data);
      end
      repeat (4) @(posedge axi_clk);
    endtask

    task automatic run_reset_axi();
      int flow;
      int write_ticket;
      int read_ticket;
      bit [127:0] word;
      longint waited;
      real cycles_per_descriptor;
      watchdog_cycles = 60000;
      start_run(32'h64400000, 17'h4000, 32'd0);
      install_flows(16, 0);
      start_traffic();
      wait_cycles(300);

      // Alone in mid-traffic
      axi_reset_then_access(3);
      wait_cycles(100);

      // In mid-access: a table write waiting for a slot under full hairpin load, and a read
      miss_percent = 0;
      traffic_hairpin_percent = 100;
      wait_cycles(60);
      start_measure(1'b0);
      flow = new_flow(8'd6);
      write_word(flows[flow].forward, model.mapping_forward_word(flows[flow], 0));
      word = model.mapping_reverse_word(flows[flow], 1'b0);
      for (int i = 0; i < 4; i++) axi_write(REG_TABLE_DATA0 + 12'(4 * i), word[32*i+:32]);
      write_ticket = axi_start(1'b1, REG_TABLE_WRITE, {20'b0, 8'(flows[flow].reverse.index),
                                                      1'(flows[flow].reverse.way), 3'(flows[flow].reverse.shard)});
      while (transactions[write_ticket].state != AXI_WAITING && transactions[write_ticket].state != AXI_DONE)
        @(posedge axi_clk);
      repeat (20) @(posedge axi_clk);
      if (transactions[write_ticket].state == AXI_DONE) fail("table write answered under full hairpin load");
      read_ticket = axi_start(1'b0, REG_COUNTERS, '0);
      while (transactions[read_ticket].state == AXI_QUEUED || transactions[read_ticket].state == AXI_ACTIVE)
        @(posedge axi_clk);
      if (transactions[read_ticket].state == AXI_DONE) fail("read answered before axi_rst_n could cut it");
      axi_reset_then_access(2);
      if (transactions[write_ticket].state != AXI_DROPPED || transactions[read_ticket].state != AXI_DROPPED)
        fail("an access cut by axi_rst_n was answered");

      // The table write completes on the clk side
      wait_cycles(400);
      finish_measure("full hairpin load with a table write cut by axi_rst_n", cycles_per_descriptor, 1'b0);
      model.advance(cycle);
      model.table_write(flows[flow].reverse.shard, flows[flow].reverse.way, flows[flow].reverse.index, word, 1'b0);
      check_register(REG_STATUS, "STATUS after axi_rst_n");
      check_register(REG_POOL_SIZE, "POOL_SIZE after axi_rst_n");
      check_register(REG_HASH_SEED, "HASH_SEED after axi_rst_n");

      // Requests offered in the first cycle of axi_rst_n are dropped, taken or not
      @(posedge axi_clk);
      start_in_reset_cycle = 1'b1;
      axi_reset_request = 2;
      write_ticket = axi_start(1'b1, REG_POOL_SIZE, 32'h00000100);
      read_ticket = axi_start(1'b0, REG_POOL_BASE, '0);
      wait (axi_rst_n == 1'b0);
      wait (axi_rst_n == 1'b1);
      start_in_reset_cycle = 1'b0;
      if (transactions[write_ticket].state != AXI_DROPPED || transactions[read_ticket].state != AXI_DROPPED)
        fail("an access offered in the first cycle of axi_rst_n was answered");
      if (transactions[write_ticket].in_reset_cycle || transactions[read_ticket].in_reset_cycle)
        $display("requests taken in the first cycle of axi_rst_n: write %0d, read %0d",
                 transactions[write_ticket].in_reset_cycle, transactions[read_ticket].in_reset_cycle);
      repeat (4) @(posedge axi_clk);
      check_register(REG_POOL_SIZE, "POOL_SIZE after a write dropped by axi_rst_n");

      // Responses due in the first cycle of axi_rst_n count as sent, and an access in progress
      // completes on the clk side either way
      response_in_reset_cycle(1'b0, REG_HASH_SEED, '0);
      response_in_reset_cycle(1'b1, REG_TABLE_DATA0 + 12'd8, 32'h5A5AC3C3);
      check_register(REG_TABLE_DATA0 + 12'd8, "TABLE_DATA2 after a write cut by axi_rst_n");
      miss_percent = 5;
      traffic_hairpin_percent = 20;
      stop_traffic();
      send_alone(inbound(flow, random_remote()), CODE_DROP);
      send_alone(outbound(flow, flow_remotes[flow][0]), CODE_FORWARD);
      active_flows.push_back(flow);
      start_traffic();
      wait_cycles(300);
      stop_traffic();
      print_latency_figure();
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // Sweep checks in every shard: keepers refreshed within each epoch stay, and a mapping whose
    // remotes all age out returns to a count of 0

    int keeper_flow = -1;
    bit [31:0] keeper_remotes[$];
    longint keepers_refreshed;

    int emptied_flows[$];

    // Keepers, one remote in each filter shard, and a mapping in each mapping shard whose one
    // remote will age out; its count field starts at 13 so that the limit shows the -1
    task automatic plant_keepers(output int emptied);
      keeper_flow = new_flow(8'd6);
      emptied = new_flow(8'd6);
      install(keeper_flow);
      install(emptied);
      keeper_remotes.delete();
      for (int shard = 0; shard < 8; shard++) begin
        keeper_remotes.push_back(remote_in_shard(keeper_flow, shard));
        send(outbound(keeper_flow, keeper_remotes[shard]), 22, CODE_FORWARD);
        send(outbound(emptied, remote_in_shard(emptied, shard)), 22, CODE_FORWARD);
      end
      emptied_flows.delete();
      for (int shard = 0; shard < 8; shard++) begin
        emptied_flows.push_back(new_flow(8'd6, shard, -1));
        install(emptied_flows[shard], 4'd13);
        send(outbound(emptied_flows[shard], roomy_remote(emptied_flows[shard])), 22, CODE_FORWARD);
      end
      wait_idle();
      keepers_refreshed = cycle;
    endtask

    // The -1s of every mapping shard have landed
    task automatic check_emptied_shards();
      foreach (emptied_flows[i]) begin
        add_remotes(emptied_flows[i], 15 - install_count(emptied_flows[i]));
        send_alone(outbound(emptied_flows[i], random_remote()), CODE_LIMIT);
      end
    endtask

    // Each keeper is seen again within two thirds of an epoch
    task automatic refresh_keepers(longint epoch);
      if (cycle - keepers_refreshed < epoch * 2 / 3 - 200) return;
      foreach (keeper_remotes[i]) send(inbound(keeper_flow, keeper_remotes[i]), 0, CODE_FORWARD);
      wait_idle();
      keepers_refreshed = cycle;
    endtask

    task automatic check_emptied(int emptied);
      if (install_count(emptied) != 0) fail($sformatf("test plan: count %0d after the sweep", install_count(emptied)));
      add_remotes(emptied, 15);
      send_alone(outbound(emptied, random_remote()), CODE_LIMIT);
    endtask

    // Ten full filter sets in a row of one shard, held by four mappings of one mapping shard.
    // The sweep evicts four words at each of ten steps, more -1s than one mapping bank takes
    // in that time, so the engine holds the notices back and they wait in the shard.
    int full_set_owners[$];
    bit [31:0] full_set_remotes[$];

    task automatic plant_full_sets();
      location_t set;
      int first;
      int mapping_shard;
      bit [31:0] remote;
      set.shard = random_below(8);
      set.way = -1;
      mapping_shard = random_below(8);
      full_set_owners.delete();
      full_set_remotes.delete();
      for (int k = 0; k < 4; k++) begin
        full_set_owners.push_back(new_flow(8'd6, mapping_shard, -1));
        install(full_set_owners[k], 4'd5);
      end

      // Ten empty sets in a row, none past index 255
      first = -1;
      for (int attempt = 0; attempt < 1000 && first < 0; attempt++) begin
        first = random_below(256 - 10);
        for (int j = 0; j < 10; j++) begin
          set.index = first + j;
          if (free_ways_of(set) != 4) begin
            first = -1;
            break;
          end
        end
      end
      if (first < 0) begin
        fail("test plan: no ten empty filter sets in a row");
        return;
      end

      // Spaced so that no bank holds many reservations
      for (int j = 0; j < 10; j++) begin
        set.index = first + j;
        foreach (full_set_owners[k]) begin
          remote = remote_in_set(full_set_owners[k], set);
          if (j == 0) full_set_remotes.push_back(remote);
          send(outbound(full_set_owners[k], remote), 6, CODE_FORWARD);
        end
      end
      wait_idle();
      for (int j = 0; j < 10; j++) begin
        set.index = first + j;
        if (free_ways_of(set) != 0) fail($sformatf("test plan: filter set %0d of shard %0d not full", set.index, set.shard));
      end
      $display("full filter sets %0d to %0d of shard %0d, mappings in shard %0d", first, first + 9, set.shard,
               mapping_shard);
    endtask

    // Every evicted word took one off its own mapping's count, and no longer matches
    task automatic check_full_sets();
      foreach (full_set_owners[k]) begin
        if (install_count(full_set_owners[k]) != 5)
          fail($sformatf("test plan: count %0d after the full sets aged out", install_count(full_set_owners[k])));
        send_alone(inbound(full_set_owners[k], full_set_remotes[k]), CODE_DROP);
        add_remotes(full_set_owners[k], 15 - install_count(full_set_owners[k]));
        send_alone(outbound(full_set_owners[k], random_remote()), CODE_LIMIT);
      end
    endtask

    // ---------------------------------------------------------------------------
    // Installs and removes during traffic; remove and reinstall at one location

    task automatic run_tables();
      int emptied;
      int renewed;
      int evicted_flow;
      int other;
      longint sweep_start;
      longint epoch;
      watchdog_cycles = 90000;
      start_run(32'h64400000, 17'h4000, 32'd0);
      install_flows(14, 30, 1'b0);
      for (int f = 0; f < 12; f++) active_flows.push_back(f);
      for (int f = 0; f < 6; f++) void'(new_flow(chance(30) ? 8'd17 : 8'd6));
      renewed = 0;
      evicted_flow = 1;
      for (int r = 0; r < 4; r++) probe_queue.push_back(outbound(renewed, flow_remotes[renewed][r]));
      for (int r = 0; r < 4; r++) probe_queue.push_back(outbound(evicted_flow, flow_remotes[evicted_flow][r]));
      start_traffic();
      wait_cycles(300);

      // Installs during traffic
      for (int f = 14; f < 18; f++) begin
        install(f);
        active_flows.push_back(f);
        wait_cycles(60);
      end

      // Removes during traffic; traffic to a flow stops before its words go
      for (int f = 2; f < 4; f++) remove_active(f);
      remove_active(renewed);
      wait_cycles(12);
      remove(2);
      remove(3);
      probe_queue.push_back(outbound(2, flow_remotes[2][0]));
      probe_queue.push_back(inbound(3, flow_remotes[3][0]));
      probe_queue.push_back(hairpin(4, 2));
      probe_queue.push_back(inbound(2, flow_remotes[2][1]));
      wait_cycles(200);

      // Remove and reinstall at one location with a new generation
      remove(renewed);
      flows[renewed].generation = flows[renewed].generation + 10'd1;
      install(renewed);
      for (int r = 0; r < 4; r++) probe_queue.push_back(inbound(renewed, flow_remotes[renewed][r]));
      probe_queue.push_back(outbound(renewed, flow_remotes[renewed][0]));
      probe_queue.push_back(outbound(renewed, flow_remotes[renewed][1]));
      wait_cycles(200);
      stop_traffic();
      for (int r = 0; r < 4; r++) send_alone(inbound(renewed, flow_remotes[renewed][r]), r < 2 ? CODE_FORWARD : CODE_DROP);
      if (install_count(renewed) != 2) fail($sformatf("test plan: reinstalled flow has count %0d, expected 2",
                                                      install_count(renewed)));

      // Old entries age out while the new ones are kept fresh
      plant_keepers(emptied);
      plant_full_sets();
      epoch = 256 * 8;
      set_sweep(32'd8);
      sweep_start = cycle;
      while (cycle - sweep_start < 3 * epoch + epoch / 2) begin
        send_alone(inbound(renewed, flow_remotes[renewed][0]), CODE_FORWARD);
        send_alone(inbound(renewed, flow_remotes[renewed][1]), CODE_FORWARD);
        send_alone(inbound(renewed, flow_remotes[renewed][2]), CODE_DROP);
        refresh_keepers(epoch);
        wait_cycles(150);
      end
      $display("sweep evicted %0d filter words", model.sweep_settle(sweep_start, cycle, epoch));
      set_sweep(32'd0);
      check_register(REG_COUNTERS + 12'(4 * CNT_EVICTED), "EVICTED");
      check_emptied(emptied);
      check_emptied_shards();
      check_full_sets();

      // The evictions of the old generation left the new count at 2
      add_remotes(renewed, 13);
      send_alone(outbound(renewed, random_remote()), CODE_LIMIT);

      // An evicted remote no longer matches
      send_alone(inbound(evicted_flow, flow_remotes[evicted_flow][0]), CODE_DROP);
      send_alone(outbound(evicted_flow, flow_remotes[evicted_flow][0]), CODE_FORWARD);
      send_alone(inbound(evicted_flow, flow_remotes[evicted_flow][0]), CODE_FORWARD);
      add_remotes(evicted_flow, 15 - install_count(evicted_flow));
      send_alone(outbound(evicted_flow, random_remote()), CODE_LIMIT);
      other = 18;
      install(other);
      send_alone(outbound(other, flow_remotes[other][0]), CODE_FORWARD);

      // The sweep at its two shortest intervals
      for (int interval = 8; interval <= 9; interval++) begin
        add_remotes(other, 2);
        epoch = 256 * interval;
        set_sweep(32'(interval));
        sweep_start = cycle;
        while (cycle - sweep_start < 3 * epoch + epoch / 2) begin
          refresh_keepers(epoch);
          wait_cycles(100);
        end
        $display("SWEEP_INTERVAL %0d: sweep evicted %0d filter words", interval,
                 model.sweep_settle(sweep_start, cycle, epoch));
        set_sweep(32'd0);
        check_register(REG_COUNTERS + 12'(4 * CNT_EVICTED), "EVICTED");
      end
      send_alone(inbound(other, flow_remotes[other][0]), CODE_DROP);
      sweep_beside_busy_bank();
      sweep_beside_refreshed_set();
      sweep_flag_beside_queued_write();
      sweep_flag_beside_granted_write();
      queue_wrap_ages_out();
      print_latency_figure();
      finish_run();
    endtask

    // After a fresh clear, seventeen new remotes in each shard, so that each filter bank's write
    // queue wraps once. The last one fills way (shard % 4) of a set whose lower ways hold the
    // shard's first words, so every way is tried in the slot that the queue reuses. Nothing else
    // is written while the sweep runs for three epochs and a half, and every word must leave.
    task automatic queue_wrap_ages_out();
      int owners[$];
      int owner;
      int next_owner;
      location_t set[8];
      location_t where;
      bit [31:0] remote;
      bit [31:0] last_remote[8];
      int last_owner[8];
      longint sweep_start;
      longint epoch;
      start_run(32'h64400000, 17'h4000, 32'd0);
      for (int i = 0; i < 12; i++) begin
        owners.push_back(new_flow(8'd6));
        install(owners[i]);
      end
      foreach (set[shard]) begin
        set[shard].shard = shard;
        set[shard].way = -1;
        set[shard].index = random_below(256);
      end

      // The lower ways of each set first, then other sets of the shard, and the set's last word
      // as the seventeenth write of its shard
      next_owner = 0;
      for (int write = 0; write < 17; write++) begin
        foreach (set[shard]) begin
          owner = owners[next_owner];
          next_owner = (next_owner + 1) % owners.size();
          if (write < shard % 4 || write == 16) begin
            remote = remote_in_set(owner, set[shard]);
          end else begin
            for (int attempt = 0; attempt < 1000; attempt++) begin
              remote = remote_in_shard(owner, shard);
              where = filter_here(id_of(owner), remote);
              if (where.index != set[shard].index && free_ways_of(where) > 0) break;
            end
          end
          if (write == 16) begin
            last_remote[shard] = remote;
            last_owner[shard] = owner;
          end
          send(outbound(owner, remote), 0, CODE_FORWARD);
        end
      end
      wait_idle();
      foreach (set[shard]) begin
        if (free_ways_of(set[shard]) != 3 - shard % 4)
          fail($sformatf("test plan: set %0d of shard %0d has %0d free ways", set[shard].index, shard,
                         free_ways_of(set[shard])));
      end

      epoch = 256 * 8;
      set_sweep(32'd8);
      sweep_start = cycle;
      wait_cycles(3 * epoch + epoch / 2);
      $display("sweep after seventeen writes in every shard evicted %0d filter words",
               model.sweep_settle(sweep_start, cycle, epoch));
      set_sweep(32'd0);
      check_register(REG_COUNTERS + 12'(4 * CNT_EVICTED), "EVICTED after the write queues wrapped");
      foreach (last_remote[shard]) send_alone(inbound(last_owner[shard], last_remote[shard]), CODE_DROP);
      add_remotes(owners[0], 15);
      send_alone(outbound(owners[0], random_remote()), CODE_LIMIT);
    endtask

    // An outbound flow sends to one filter set in every frame while the sweep runs at
    // SWEEP_INTERVAL 8. Its word and the words of a second mapping in that set are refreshed each
    // epoch, and those writes drain in the slots that the flow's repeats leave empty. Every word
    // must still be found at its own way afterwards.
    task automatic sweep_beside_refreshed_set();
      int a;
      int b;
      bit [31:0] remote_a;
      bit [31:0] remote_b[3];
      location_t set;
      longint sweep_start;
      longint epoch;
      longint touched;
      a = new_flow(8'd6);
      b = new_flow(8'd6);
      install(a);
      install(b);
      remote_a = roomy_remote(a);
      set = filter_here(id_of(a), remote_a);
      send_alone(outbound(a, remote_a), CODE_FORWARD);
      for (int i = 0; i < 3; i++) begin
        remote_b[i] = remote_in_set(b, set);
        send_alone(outbound(b, remote_b[i]), CODE_FORWARD);
      end
      epoch = 256 * 8;
      set_sweep(32'd8);
      sweep_start = cycle;
      touched = cycle;
      while (cycle - sweep_start < 3 * epoch + epoch / 2) begin
        if (send_queue.size() < 3) begin
          if (cycle - touched >= epoch / 4) begin
            foreach (remote_b[i]) send(inbound(b, remote_b[i]), 0, CODE_FORWARD);
            touched = cycle;
          end else begin
            send(outbound(a, remote_a), 0, CODE_FORWARD);
          end
        end
        @(posedge clk);
      end
      wait_idle();
      $display("sweep beside a refreshed set of shard %0d index %0d evicted %0d filter words", set.shard, set.index,
               model.sweep_settle(sweep_start, cycle, epoch));
      set_sweep(32'd0);
      check_register(REG_COUNTERS + 12'(4 * CNT_EVICTED), "EVICTED beside a refreshed set");
      send_alone(inbound(a, remote_a), CODE_FORWARD);
      foreach (remote_b[i]) send_alone(inbound(b, remote_b[i]), CODE_FORWARD);
    endtask

    // Inbound flows compare one filter set in every frame, and between their frames a new remote of
    // another mapping lands in that set. Its write drains in a slot that the flow's repeats leave
    // empty. Over nine trials one sweep flag reaches the shard in the cycle in which the bank arms
    // that drain, and the step that takes the drain over, in an idle cycle, must leave the write
    // to a later cycle: every remote is still found in its set afterwards.
    task automatic sweep_flag_beside_queued_write();
      int owners[3];
      int stranger;
      bit [31:0] owner_remote[3];
      bit [31:0] stranger_remote[9];
      bit [31:0] remote;
      location_t set[3];
      longint sweep_start;
      foreach (owners[i]) begin
        owners[i] = new_flow(8'd6);
        install(owners[i]);
        for (int attempt = 0; attempt < 1000; attempt++) begin
          remote = roomy_remote(owners[i]);
          if (free_ways_of(filter_here(id_of(owners[i]), remote)) == 4) break;
        end
        set[i] = filter_here(id_of(owners[i]), remote);
        if (free_ways_of(set[i]) != 4) fail("test plan: no empty filter set for a queued write");
        owner_remote[i] = remote;
        send_alone(outbound(owners[i], remote), CODE_FORWARD);
      end
      stranger = new_flow(8'd6);
      install(stranger);
      foreach (stranger_remote[t]) stranger_remote[t] = remote_in_set(stranger, set[t / 3]);

      // An odd interval puts every second flag in the other cycle of a frame, and trials ten
      // frames apart meet every phase of the flags
      set_sweep(32'd9);
      sweep_start = cycle;
      for (int t = 0; t < 9; t++) begin
        for (int i = 0; i < 4; i++) send(inbound(owners[t / 3], owner_remote[t / 3]), 0, CODE_FORWARD);
        send(outbound(stranger, stranger_remote[t]), 0, CODE_FORWARD);
        for (int i = 0; i < 5; i++) send(inbound(owners[t / 3], owner_remote[t / 3]), 0, CODE_FORWARD);
      end
      wait_idle();
      $display("sweep flags beside queued writes evicted %0d filter words",
               model.sweep_settle(sweep_start, cycle, 256 * 9));
      set_sweep(32'd0);
      check_register(REG_COUNTERS + 12'(4 * CNT_EVICTED), "EVICTED beside queued writes");

      // Every word in its own way
      foreach (stranger_remote[t]) send_alone(inbound(stranger, stranger_remote[t]), CODE_FORWARD);
      foreach (owners[i]) send_alone(inbound(owners[i], owner_remote[i]), CODE_FORWARD);
    endtask

    // The same race in a granted cycle. In each trial a new remote of stranger lands in a set,
    // and owner, at its limit, reads that set with a hairpin, whose compare keeps the next cycle
    // busy, and then with an outbound insert, which is granted. Nothing repeats, so the bank is
    // busy from the cycle in which the write is queued until that grant. Twelve trials of five
    // frames at SWEEP_INTERVAL 9 meet every phase of the flags, and in one of them a flag arrives
    // with the hairpin's compare. The step then takes over the armed drain, and the write must
    // land once, in a later idle cycle.
    task automatic sweep_flag_beside_granted_write();
      int owner;
      int stranger;
      int partner[3];
      bit [31:0] read_remote[3];
      bit [31:0] stranger_remote[12];
      location_t set[3];
      longint sweep_start;
      longint first_accept;
      owner = new_flow(8'd6);
      install(owner, 4'd15);
      foreach (set[j]) begin
        partner[j] = -1;
        for (int attempt = 0; attempt < 50 && partner[j] < 0; attempt++) begin
          bit used;
          set[j] = filter_here(id_of(owner), random_remote());
          used = 1'b0;
          for (int k = 0; k < j; k++) if (set[k].shard == set[j].shard && set[k].index == set[j].index) used = 1'b1;
          if (used || free_ways_of(set[j]) != 4) continue;
          partner[j] = set_partner(owner, set[j]);
        end
        if (partner[j] < 0) begin
          fail("test plan: no partner for a granted write");
          return;
        end
        install(partner[j]);
        read_remote[j] = remote_in_set(owner, set[j]);
      end
      stranger = new_flow(8'd6);
      install(stranger);
      foreach (stranger_remote[t]) stranger_remote[t] = remote_in_set(stranger, set[t / 4]);

      // Empty frames after the new remote and after the granted insert
      set_sweep(32'd9);
      sweep_start = cycle;
      for (int t = 0; t < 12; t++) begin
        send(outbound(stranger, stranger_remote[t]), 3, CODE_FORWARD);
        send(hairpin(owner, partner[t / 4]), 3, CODE_DROP);
        send(outbound(owner, read_remote[t / 4]), 0, CODE_LIMIT);
      end
      while (send_queue.size() == 36) @(posedge clk);
      first_accept = last_accept;
      wait_idle();
      if (last_accept - first_accept != 116)
        fail($sformatf("test plan: trials took %0d cycles, not 116", last_accept - first_accept));
      $display("sweep flags beside granted writes evicted %0d filter words",
               model.sweep_settle(sweep_start, cycle, 256 * 9));
      set_sweep(32'd0);
      check_register(REG_COUNTERS + 12'(4 * CNT_EVICTED), "EVICTED beside granted writes");
      foreach (stranger_remote[t]) send_alone(inbound(stranger, stranger_remote[t]), CODE_FORWARD);
    endtask

    // Both directions of three hairpin pairs, whose words all lie in one shard, keep its filter
    // bank busy in two frames of every three. No operation repeats one of the five frames before,
    // so a sweep flag often reaches that shard in a busy cycle. Each step then waits for the next
    // idle cycle and the epoch keeps its length: a remote planted there and never seen again is
    // evicted within three epochs, while the flows that run stay.
    task automatic sweep_beside_busy_bank();
      int a[3];
      int b[3];
      int shard;
      int planted;
      int flow;
      int step;
      int busy_step;
      int next_quiet;
      int quiet_flow[$];
      bit [31:0] quiet_remote[$];
      bit [31:0] planted_remote;
      bit [31:0] remote;
      longint sweep_start;
      longint epoch;
      shard = random_below(8);
      foreach (a[p]) begin
        shard_pair(shard, a[p], b[p]);
        install(a[p]);
        install(b[p]);
      end
      planted = new_flow(8'd6);
      install(planted);
      planted_remote = remote_in_shard(planted, shard);
      send_alone(outbound(planted, planted_remote), CODE_FORWARD);
      for (int i = 0; i < 3; i++) begin
        flow = new_flow(8'd6);
        install(flow);
        for (int r = 0; r < 2; r++) begin
          for (int attempt = 0; attempt < 1000; attempt++) begin
            remote = roomy_remote(flow);
            if (filter_here(id_of(flow), remote).shard != shard) break;
          end
          send_alone(outbound(flow, remote), CODE_FORWARD);
          quiet_flow.push_back(flow);
          quiet_remote.push_back(remote);
        end
      end
      foreach (a[p]) begin
        send_alone(hairpin(b[p], a[p]), CODE_DROP);
        send_alone(hairpin(a[p], b[p]), CODE_FORWARD);
      end

      // Every third frame carries a compare in another shard and leaves this bank idle
      epoch = 256 * 8;
      set_sweep(32'd8);
      sweep_start = cycle;
      step = 0;
      busy_step = 0;
      next_quiet = 0;
      while (cycle - sweep_start < 3 * epoch + epoch / 2) begin
        if (send_queue.size() < 3) begin
          if (step % 3 == 2) begin
            send(inbound(quiet_flow[next_quiet], quiet_remote[next_quiet]), 0, CODE_FORWARD);
            next_quiet = (next_quiet + 1) % quiet_flow.size();
          end else begin
            if (busy_step % 2 == 0) send(hairpin(a[busy_step / 2 % 3], b[busy_step / 2 % 3]), 0, CODE_FORWARD);
            else send(hairpin(b[busy_step / 2 % 3], a[busy_step / 2 % 3]), 0, CODE_FORWARD);
            busy_step++;
          end
          step++;
        end
        @(posedge clk);
      end
      wait_idle();
      $display("sweep beside the busy filter bank of shard %0d evicted %0d filter words", shard,
               model.sweep_settle(sweep_start, cycle, epoch));
      set_sweep(32'd0);
      check_register(REG_COUNTERS + 12'(4 * CNT_EVICTED), "EVICTED beside a busy filter bank");
      send_alone(inbound(planted, planted_remote), CODE_DROP);
      foreach (quiet_flow[i]) send_alone(inbound(quiet_flow[i], quiet_remote[i]), CODE_FORWARD);
    endtask

    // ---------------------------------------------------------------------------
    // Remote limit, tracker windows, full sets and the overflow flag

    task automatic run_limits();
      int m;
      int n;
      int p;
      int q;
      int s;
      int t;
      int helper;
      int x;
      bit [31:0] refused;
      bit [31:0] repeated;
      bit [31:0] remotes[5];
      bit [31:0] permitted[$];
      int burst[$];
      int shard;
      watchdog_cycles = 130000;
      start_run(32'h64400000, 17'h4000, 32'd0);
      m = new_flow(8'd6);
      n = new_flow(8'd6);
      p = new_flow(8'd6);
      q = new_flow(8'd6);
      s = new_flow(8'd6);
      t = new_flow(8'd6);
      helper = new_flow(8'd6);
      limit_beside_evictions();
      foreach (flows[i]) install(i);

      // A mapping driven past 15 remotes
      for (int i = 0; i < 15; i++) begin
        permitted.push_back(random_remote());
        send(outbound(m, permitted[i]), 22, CODE_FORWARD);
      end
      wait_idle();
      refused = random_remote();
      send_alone(outbound(m, refused), CODE_LIMIT);
      send_alone(outbound(m, permitted[7]), CODE_FORWARD);
      send_alone(inbound(m, refused), CODE_DROP);
      send_alone(hairpin(helper, m), CODE_DROP);
      send_alone(hairpin(m, helper), CODE_LIMIT);
      send_alone(outbound(m, refused), CODE_LIMIT);

      // Software takes the overflow over
      set_overflow(m, 1'b1);
      send_alone(inbound(m, refused), CODE_OVERFLOW);
      send_alone(inbound(m, permitted[0]), CODE_FORWARD);
      send_alone(hairpin(t, m), CODE_OVERFLOW);
      set_overflow(m, 1'b0);
      send_alone(inbound(m, refused), CODE_DROP);

      // A full filter set refuses, never evicts
      fill_set(n, remotes);
      send_alone(outbound(n, remotes[4]), CODE_FULL);
      send_alone(outbound(n, remotes[4]), CODE_FULL);
      for (int i = 0; i < 4; i++) send_alone(inbound(n, remotes[i]), CODE_FORWARD);
      send_alone(inbound(n, remotes[4]), CODE_DROP);
      set_overflow(n, 1'b1);
      send_alone(inbound(n, remotes[4]), CODE_OVERFLOW);
      x = flow_with_external_in_set(n, filter_here(id_of(n), remotes[0]), 8'd6);
      install(x);
      send_alone(hairpin(x, n), CODE_OVERFLOW);
      send_alone(hairpin(n, x), CODE_FULL);

      // Back-to-back new remotes at count 13
      add_remotes(p, 13);
      for (int i = 0; i < 12; i++) send(outbound(p, random_remote()), 0, i < 2 ? CODE_FORWARD : (i < 7 ? CODE_DEFERRED : CODE_LIMIT));
      wait_idle();
      if (install_count(p) != 15) fail($sformatf("test plan: count %0d after the burst at 13", install_count(p)));
      send_alone(outbound(p, random_remote()), CODE_LIMIT);

      // Back-to-back new remotes at count 14
      add_remotes(q, 14);
      for (int i = 0; i < 12; i++) send(outbound(q, random_remote()), 0, i < 1 ? CODE_FORWARD : (i < 6 ? CODE_DEFERRED : CODE_LIMIT));
      wait_idle();
      send_alone(outbound(q, random_remote()), CODE_LIMIT);

      // One remote twice in a burst at 13: the second finds it, the count rises once
      add_remotes(s, 13);
      repeated = random_remote();
      send(outbound(s, repeated), 0, CODE_FORWARD);
      send(outbound(s, repeated), 0, CODE_FORWARD);
      send(outbound(s, random_remote()), 0, CODE_FORWARD);
      send(outbound(s, random_remote()), 0, CODE_DEFERRED);
      send(outbound(s, repeated), 0, CODE_FORWARD);
      wait_idle();
      if (install_count(s) != 15) fail($sformatf("test plan: count %0d after the burst with a repeat", install_count(s)));
      send_alone(outbound(s, random_remote()), CODE_LIMIT);

      // Hairpin inserts in a burst at 14
      add_remotes(t, 14 - install_count(t));
      hairpin_partner(t, helper);
      send_alone(hairpin(helper, t), CODE_DROP);
      send(outbound(t, random_remote()), 0, CODE_FORWARD);
      send(hairpin(t, helper), 0, CODE_DEFERRED);
      send(hairpin(t, helper), 0, CODE_DEFERRED);
      wait_idle();
      send_alone(hairpin(t, helper), CODE_LIMIT);

      // New remotes of twelve mappings in one mapping shard, two cycles apart, after a table write
      // to that shard. The twelfth meets eleven reservations of the bank, one short of the twelve
      // that defer an insert.
      for (shard = 0; shard < 8; shard++) begin
        burst.delete();
        for (int i = 0; i < 12; i++) begin
          burst.push_back(new_flow(8'd6, shard, -1));
          install(burst[i]);
        end
        write_word(flows[burst[0]].forward, model.mapping_forward_word(flows[burst[0]], 4'd0));
        wait_cycles(40);
        foreach (burst[i]) send(outbound(burst[i], roomy_remote(burst[i])), 0, CODE_FORWARD);
        wait_idle();
      end
      check_register(REG_COUNTERS + 12'(4 * CNT_INSERTED), "INSERTED after twelve mappings of each shard");

      // Random bursts on one mapping, judged by the model alone
      q = new_flow(8'd6);
      install(q);
      add_remotes(q, 9);
      for (int i = 0; i < 40; i++) begin
        permitted.delete();
        for (int r = 0; r < 3; r++) permitted.push_back(random_remote());
        send(outbound(q, permitted[random_below(3)]), chance(50) ? 0 : 2 * random_below(12));
      end
      wait_idle();

      // Eleven new remotes back to back from a count of 5: the last meets five resolved and five
      // pending inserts at the limit. More would reach the 12 reservations of the mapping bank.
      q = new_flow(8'd6);
      install(q, 4'd5);
      for (int i = 0; i < 11; i++) send(outbound(q, roomy_remote(q)), 0, i < 10 ? CODE_FORWARD : CODE_DEFERRED);
      wait_idle();
      wait_cycles(30);
      add_remotes(q, 15 - install_count(q));
      send_alone(outbound(q, random_remote()), CODE_LIMIT);

      limit_triples();
      limit_gap_after_nine();
      held_remotes_in_turn();
      new_remote_beside_rotation(0);
      new_remote_beside_rotation(2);
      new_remote_beside_rotation(1);
      new_remote_beside_rotation(0, 1'b1);
      new_remote_beside_reservation();
      reservations_of_one_mapping();
      new_remotes_of_mappings_in_turn(5, 60, 3);
      new_remotes_of_mappings_in_turn(9, 20, 4);
      reservations_past_expiry();
      held_remote_every_frame();
      held_list_without_repeats();
      held_mark_in_every_entry();
      held_list_replaced_at_decision();
      held_list_after_uncorrectable();
      stale_mark_compares();
      remotes_under_own_flow();
      granted_count_changes(1 + random_below(7), 1'b0);
      granted_count_changes(random_below(8), 1'b1);
      held_list_after_eviction();
      repeat_not_pending();
      print_latency_figure();
      finish_run();
    endtask

    // A repeat counts as no pending insert. At a count of 13, a new remote twelve cycles after a
    // first insert of another and ten after its repeat meets that insert resolved and nothing
    // pending, so it is inserted; counted as pending, the repeat would defer it.
    task automatic repeat_not_pending();
      int q;
      bit [31:0] first;
      q = new_flow(8'd6);
      install(q, 4'd13);
      first = roomy_remote(q);
      send(outbound(q, first), 0, CODE_FORWARD);
      send(outbound(q, first), 0, CODE_FORWARD);
      send(outbound(q, roomy_remote(q)), 9, CODE_FORWARD);
      wait_idle();
      if (accepted_gap != 10) fail($sformatf("test plan: new remote accepted %0d cycles after the repeat", accepted_gap));
      check_register(REG_COUNTERS + 12'(4 * CNT_DEFERRED), "DEFERRED after a new remote beside a repeat");
      wait_cycles(30);
      send_alone(outbound(q, roomy_remote(q)), CODE_LIMIT);
    endtask

    // Filter words of a flow's current generation in the model, which must equal its count
    function automatic int words_held(int flow);
      int words;
      words = 0;
      for (int s = 0; s < 8; s++)
        for (int i = 0; i < 256; i++)
          for (int w = 0; w < 4; w++)
            if (model.filter[s][i][w].valid && model.filter[s][i][w].mapping_id == id_of(flow)
                && model.filter[s][i][w].generation == flows[flow].generation) words++;
      return words;
    endfunction

    task automatic check_words_held(int flow, int expected, string when);
      int words;
      words = words_held(flow);
      if (words != install_count(flow) || words != expected)
        fail($sformatf("test plan: %0d filter words and a count of %0d %s, expected %0d", words,
                       install_count(flow), when, expected));
    endtask

    // Ten remotes held, inserted one at a time, and one flow that sends to them in turn at full
    // rate. From frame 31 on, every frame f with f mod 6 = 5 carries a new remote instead. Every
    // descriptor to a held remote is known held and only compares, so none pends, the new remote
    // meets a count of 10 and nothing pending, and its first descriptor inserts it.
    task automatic held_remotes_in_turn();
      int flow;
      int position;
      bit [31:0] held[10];
      bit [31:0] fresh;
      real cycles_per_descriptor;
      flow = new_flow(8'd6);
      install(flow);
      foreach (held[i]) begin
        held[i] = roomy_remote(flow);
        send(outbound(flow, held[i]), 22, CODE_FORWARD);
      end
      wait_idle();
      wait_cycles(30);
      fresh = roomy_remote(flow);
      position = 0;
      start_measure();
      for (int frame = 0; frame < 600; frame++) begin
        if (frame >= 31 && frame % 6 == 5) begin
          send(outbound(flow, fresh), 0, CODE_FORWARD);
        end else begin
          send(outbound(flow, held[position % 10]), 0, CODE_FORWARD);
          position++;
        end
      end
      finish_measure("ten held remotes in turn and a new one", cycles_per_descriptor);
      if (cycles_per_descriptor != 2.0)
        fail($sformatf("test plan: flow at %0.3f cycles per descriptor, not at full rate", cycles_per_descriptor));
      wait_idle();
      check_register(REG_COUNTERS + 12'(4 * CNT_DEFERRED), "DEFERRED after a new remote beside held ones");
      check_register(REG_COUNTERS + 12'(4 * CNT_INSERTED), "INSERTED after a new remote beside held ones");
      check_words_held(flow, 11, "after the flow");
      add_remotes(flow, 4);
      send_alone(outbound(flow, random_remote()), CODE_LIMIT);
    endtask

    // Codes of the outputs that the engine gave descriptors to a remote while transfers were
    // recorded, in the order of their descriptors, which the fixed latency keeps
    function automatic void codes_to(bit [31:0] remote, output int codes[$]);
      int code_at[longint];
      descriptor_t d;
      codes.delete();
      for (int c = 0; c < 2; c++) begin
        foreach (transfer_words[c][i]) begin
          d = unpack_descriptor(transfer_words[c][i]);
          if (!d.side && d.dst == remote) code_at[transfer_cycles[c][i]] = int'(d.top);
        end
      end
      foreach (code_at[t]) codes.push_back(code_at[t]);
    endfunction

    // The code that the engine itself gives one descriptor sent alone
    task automatic engine_code(bit [127:0] data, output int code);
      descriptor_t d;
      code = -1;
      for (int c = 0; c < 2; c++) begin
        transfer_cycles[c].delete();
        transfer_words[c].delete();
      end
      record_transfers = '{1'b1, 1'b1};
      send_alone(data);
      record_transfers = '{1'b0, 1'b0};
      for (int c = 0; c < 2; c++) begin
        foreach (transfer_words[c][i]) begin
          d = unpack_descriptor(transfer_words[c][i]);
          code = int'(d.top);
        end
      end
    endtask

    // Mapping M holds 14 remotes R1 to R14 and mapping O holds 10, Q1 to Q10, each inserted
    // alone, with a pool of 4096 addresses. For 420 frames M's host sends to R1, R2 and on in
    // turn in even frames and O's host to Q1, Q2 and on in odd ones, 24 remotes in rotation,
    // more than the held list keeps. From M's descriptor j = 21 on, every one with j mod 3 equal
    // to phase goes to a new remote N instead, one every 12 cycles. At a count of 14 N must be
    // inserted by its first descriptor accepted 24 cycles or more after a deferred one, so at
    // most its first two are deferred, every one after the insert is forwarded, and M must end
    // at 15 words and a count of 15. The engine's own outputs and counters are judged here besides
    // the model's check. With taken set, four mappings P1 to P4 at 14 first take all four
    // reservations for new remotes W1 to W4 that do not come again, so N must replace one.
    task automatic new_remote_beside_rotation(int phase, bit taken = 1'b0);
      int m;
      int o;
      int holders[4];
      bit [31:0] holder_first[4];
      bit [31:0] holder_new[4];
      int j;
      int deferred;
      int forwarded;
      int others;
      int code;
      int codes[$];
      int refused_late;
      bit [31:0] held_m[14];
      bit [31:0] held_o[10];
      bit [31:0] fresh;
      bit [31:0] inserted_before;
      bit [31:0] deferred_before;
      bit [31:0] inserted_after;
      bit [31:0] deferred_after;
      real cycles_per_descriptor;
      string label;
      axi_write(REG_POOL_SIZE, 32'h1000);
      if (taken) begin
        foreach (holders[h]) begin
          holders[h] = new_flow(8'd6);
          install(holders[h]);
          holder_first[h] = roomy_remote(holders[h]);
          send(outbound(holders[h], holder_first[h]), 22, CODE_FORWARD);
          for (int i = 1; i < 14; i++) send(outbound(holders[h], roomy_remote(holders[h])), 22, CODE_FORWARD);
          wait_idle();
        end
      end
      m = new_flow(8'd6);
      o = new_flow(8'd6);
      install(m);
      install(o);
      foreach (held_m[i]) begin
        held_m[i] = roomy_remote(m);
        send(outbound(m, held_m[i]), 22, CODE_FORWARD);
      end
      foreach (held_o[i]) begin
        held_o[i] = roomy_remote(o);
        send(outbound(o, held_o[i]), 22, CODE_FORWARD);
      end
      wait_idle();
      wait_cycles(30);

      // Each Wi meets its mapping's pending insert at 14 and reserves
      if (taken) begin
        foreach (holders[h]) begin
          holder_new[h] = roomy_remote(holders[h]);
          send(outbound(holders[h], holder_first[h]), 0, CODE_FORWARD);
          send(outbound(holders[h], holder_new[h]), 0, CODE_DEFERRED);
          wait_idle();
          if (accepted_gap != 2) fail($sformatf("test plan: W%0d accepted %0d cycles after its mapping's first remote",
                                                h + 1, accepted_gap));
        end
      end
      fresh = roomy_remote(m);
      label = $sformatf("new remote of a mapping at 14 beside 24 remotes in rotation, j mod 3 = %0d", phase);
      if (taken) label = {label, ", four reservations taken"};
      axi_read(REG_COUNTERS + 12'(4 * CNT_INSERTED), inserted_before);
      axi_read(REG_COUNTERS + 12'(4 * CNT_DEFERRED), deferred_before);
      for (int c = 0; c < 2; c++) begin
        transfer_cycles[c].delete();
        transfer_words[c].delete();
      end
      record_transfers = '{1'b1, 1'b1};
      start_measure();
      j = 0;
      for (int frame = 0; frame < 420; frame++) begin
        if (frame % 2 == 1) begin
          send(outbound(o, held_o[(frame / 2) % 10]), 0, CODE_FORWARD);
        end else begin
          if (j >= 21 && j % 3 == phase) send(outbound(m, fresh));
          else send(outbound(m, held_m[j % 14]), 0, CODE_FORWARD);
          j++;
        end
      end
      finish_measure(label, cycles_per_descriptor);
      if (cycles_per_descriptor != 2.0)
        fail($sformatf("%s: %0.3f cycles per descriptor, not at full rate", label, cycles_per_descriptor));
      wait_idle();
      record_transfers = '{1'b0, 1'b0};

      // N's outputs: two DEFERRED at most, then FORWARD only
      codes_to(fresh, codes);
      if (codes.size() != 63) fail($sformatf("test plan: %s: %0d outputs to N, expected 63", label, codes.size()));
      deferred = 0;
      forwarded = 0;
      others = 0;
      refused_late = 0;
      foreach (codes[i]) begin
        if (codes[i] == CODE_FORWARD) forwarded++;
        else if (codes[i] == CODE_DEFERRED) deferred++;
        else others++;
        if (codes[i] != CODE_FORWARD && forwarded > 0) refused_late++;
      end
      $display("%s: N forwarded %0d times, deferred %0d, other codes %0d", label, forwarded, deferred, others);
      if (forwarded == 0 || deferred > 2 || others > 0 || refused_late > 0)
        fail($sformatf("%s: N forwarded %0d times, deferred %0d times, %0d other codes, %0d refused after a forward",
                       label, forwarded, deferred, others, refused_late));

      // Counters read from the engine, then against the model
      axi_read(REG_COUNTERS + 12'(4 * CNT_INSERTED), inserted_after);
      axi_read(REG_COUNTERS + 12'(4 * CNT_DEFERRED), deferred_after);
      if (inserted_after - inserted_before != 1)
        fail($sformatf("%s: INSERTED rose by %0d, expected 1", label, inserted_after - inserted_before));
      if (deferred_after - deferred_before > 2)
        fail($sformatf("%s: DEFERRED rose by %0d, expected 2 at most", label, deferred_after - deferred_before));
      check_register(REG_COUNTERS + 12'(4 * CNT_INSERTED), {"INSERTED after ", label});
      check_register(REG_COUNTERS + 12'(4 * CNT_DEFERRED), {"DEFERRED after ", label});

      // M holds N and is at its limit, in the model and in the engine
      if (words_held(m) != 15 || install_count(m) != 15)
        fail($sformatf("%s: the model holds %0d filter words of M at a count of %0d, expected 15", label, words_held(m),
                       install_count(m)));
      engine_code(inbound(m, fresh), code);
      if (code != CODE_FORWARD) fail($sformatf("%s: a reply from N gave %s, expected FORWARD", label, code_name(code)));
      engine_code(outbound(m, roomy_remote(m)), code);
      if (code != CODE_LIMIT)
        fail($sformatf("%s: a further new remote of M gave %s, expected LIMIT", label, code_name(code)));

      // N's reservation replaced W4's, the newest, none having expired, so P4 has its last unit
      // back and P1 not
      if (taken) begin
        engine_code(outbound(holders[3], roomy_remote(holders[3])), code);
        if (code != CODE_FORWARD)
          fail($sformatf("%s: a new remote of P4 after W4's reservation was replaced gave %s, expected FORWARD", label,
                         code_name(code)));
        engine_code(outbound(holders[0], roomy_remote(holders[0])), code);
        if (code != CODE_DEFERRED)
          fail($sformatf("%s: a new remote of P1 beside W1's reservation gave %s, expected DEFERRED", label,
                         code_name(code)));
        engine_code(outbound(holders[0], holder_new[0]), code);
        if (code != CODE_FORWARD)
          fail($sformatf("%s: W1 gave %s, expected FORWARD", label, code_name(code)));
      end
      axi_write(REG_POOL_SIZE, 32'h4000);
    endtask

    // A reservation needs room for its own remote only. M holds R1 to R10, and O's ten and P's six
    // remotes after them leave none of M's in the held list. In six frames in a row M's host sends
    // to R1 to R5 and to a new remote N, which meets five pending inserts at 10, is deferred and
    // reserves M's room for N. From 200 cycles later a second new remote N2 is sent once every
    // 100 frames, eight times, with nothing else of M in flight. N2 meets a count of 10 and N's
    // reservation, so its first descriptor must insert it and every one must be forwarded. M
    // then holds 11 remotes at a count of 11, N's own descriptor still inserts N, and three more
    // remotes take M to its limit.
    task automatic new_remote_beside_reservation();
      int m;
      int o;
      int p;
      int code;
      int codes[$];
      int forwarded;
      bit [31:0] held_m[10];
      bit [31:0] fresh;
      bit [31:0] second;
      bit [31:0] inserted_before;
      bit [31:0] deferred_before;
      bit [31:0] inserted_after;
      bit [31:0] deferred_after;
      string label;
      label = "new remote of a mapping at 10 beside a reservation for another";
      axi_write(REG_POOL_SIZE, 32'h1000);
      m = new_flow(8'd6);
      o = new_flow(8'd6);
      p = new_flow(8'd6);
      install(m);
      install(o);
      install(p);
      foreach (held_m[i]) begin
        held_m[i] = roomy_remote(m);
        send(outbound(m, held_m[i]), 22, CODE_FORWARD);
      end
      for (int i = 0; i < 10; i++) send(outbound(o, roomy_remote(o)), 22, CODE_FORWARD);
      for (int i = 0; i < 6; i++) send(outbound(p, roomy_remote(p)), 22, CODE_FORWARD);
      wait_idle();
      wait_cycles(30);

      // N deferred for five pending inserts, and reserved
      fresh = roomy_remote(m);
      for (int i = 0; i < 5; i++) send(outbound(m, held_m[i]), 0, CODE_FORWARD);
      send(outbound(m, fresh), 0, CODE_DEFERRED);
      wait_idle();
      if (accepted_gap != 2) fail($sformatf("test plan: N accepted %0d cycles after R5", accepted_gap));

      // N2 every 100 frames
      second = roomy_remote(m);
      axi_read(REG_COUNTERS + 12'(4 * CNT_INSERTED), inserted_before);
      axi_read(REG_COUNTERS + 12'(4 * CNT_DEFERRED), deferred_before);
      for (int c = 0; c < 2; c++) begin
        transfer_cycles[c].delete();
        transfer_words[c].delete();
      end
      record_transfers = '{1'b1, 1'b1};
      for (int i = 0; i < 8; i++) send(outbound(m, second), 198, CODE_FORWARD);
      wait_idle();
      record_transfers = '{1'b0, 1'b0};
      if (accepted_gap != 200) fail($sformatf("test plan: N2 sent %0d cycles apart", accepted_gap));

      // N2's outputs from the engine
      codes_to(second, codes);
      forwarded = 0;
      foreach (codes[i]) if (codes[i] == CODE_FORWARD) forwarded++;
      $display("%s: N2 forwarded %0d of %0d times", label, forwarded, codes.size());
      if (codes.size() != 8 || forwarded != 8)
        fail($sformatf("%s: N2 forwarded %0d of %0d times, expected 8 of 8", label, forwarded, codes.size()));
      axi_read(REG_COUNTERS + 12'(4 * CNT_INSERTED), inserted_after);
      axi_read(REG_COUNTERS + 12'(4 * CNT_DEFERRED), deferred_after);
      if (inserted_after - inserted_before != 1)
        fail($sformatf("%s: INSERTED rose by %0d, expected 1", label, inserted_after - inserted_before));
      if (deferred_after != deferred_before)
        fail($sformatf("%s: DEFERRED rose by %0d, expected 0", label, deferred_after - deferred_before));
      check_register(REG_COUNTERS + 12'(4 * CNT_INSERTED), {"INSERTED after ", label});
      check_register(REG_COUNTERS + 12'(4 * CNT_DEFERRED), {"DEFERRED after ", label});

      // M at 11, then N and three more to the limit
      if (words_held(m) != 11 || install_count(m) != 11)
        fail($sformatf("%s: the model holds %0d filter words of M at a count of %0d, expected 11", label, words_held(m),
                       install_count(m)));
      engine_code(inbound(m, second), code);
      if (code != CODE_FORWARD) fail($sformatf("%s: a reply from N2 gave %s, expected FORWARD", label, code_name(code)));
      engine_code(outbound(m, fresh), code);
      if (code != CODE_FORWARD) fail($sformatf("%s: N's own descriptor gave %s, expected FORWARD", label, code_name(code)));
      add_remotes(m, 3);
      check_words_held(m, 15, {"after ", label});
      engine_code(outbound(m, roomy_remote(m)), code);
      if (code != CODE_LIMIT)
        fail($sformatf("%s: a further new remote of M gave %s, expected LIMIT", label, code_name(code)));
      axi_write(REG_POOL_SIZE, 32'h4000);
    endtask

    // Two reservations of one mapping at 14. M's remote R1, outrun in the held list by sixteen
    // remotes of O and P, pends in front of two new remotes N1 and N2 in the next two frames, so both
    // are deferred and both reserve. The older reservation counts no newer one of its class: N2
    // alone is then deferred for N1's unit, N1 is inserted, and N2 meets the limit. Were each
    // reserved remote to count the other's unit, both would wait out their reservations.
    task automatic reservations_of_one_mapping();
      int m;
      int o;
      int p;
      int code;
      bit [31:0] first;
      bit [31:0] fresh[2];
      string label;
      label = "two reservations of a mapping at 14";
      m = new_flow(8'd6);
      o = new_flow(8'd6);
      p = new_flow(8'd6);
      install(m, 4'd13);
      install(o);
      install(p);
      first = roomy_remote(m);
      send_alone(outbound(m, first), CODE_FORWARD);
      for (int i = 0; i < 16; i++) send(outbound(i < 10 ? o : p, roomy_remote(i < 10 ? o : p)), 22, CODE_FORWARD);
      wait_idle();
      wait_cycles(30);
      foreach (fresh[i]) fresh[i] = roomy_remote(m);
      send(outbound(m, first), 0, CODE_FORWARD);
      send(outbound(m, fresh[0]), 0, CODE_DEFERRED);
      send(outbound(m, fresh[1]), 0, CODE_DEFERRED);
      wait_idle();
      if (accepted_gap != 2) fail($sformatf("test plan: N2 accepted %0d cycles after N1", accepted_gap));
      wait_cycles(30);
      engine_code(outbound(m, fresh[1]), code);
      if (code != CODE_DEFERRED) fail($sformatf("%s: N2 before N1 gave %s, expected DEFERRED", label, code_name(code)));
      engine_code(outbound(m, fresh[0]), code);
      if (code != CODE_FORWARD) fail($sformatf("%s: N1 gave %s, expected FORWARD", label, code_name(code)));
      engine_code(outbound(m, fresh[1]), code);
      if (code != CODE_LIMIT) fail($sformatf("%s: N2 after N1 gave %s, expected LIMIT", label, code_name(code)));
      if (words_held(m) != 2 || install_count(m) != 15)
        fail($sformatf("%s: the model holds %0d filter words of M at a count of %0d, expected 2 at 15", label,
                       words_held(m), install_count(m)));
    endtask

    // New remotes of several mappings at 14 in turn. Mappings P1 to Pm hold 14 remotes each,
    // inserted alone, with a pool of 4096 addresses. In every round, each Pi in turn sends to the
    // next of its held remotes, which the held list does not keep, and two cycles later to its
    // new remote Ni, one mapping every 20 cycles. Each Ni meets its mapping's pending insert at
    // 14, is deferred and reserves, and with m above four the others reserve before its next
    // descriptor. Each Ni must be inserted by its descriptor number bound, every later one must
    // be forwarded, and every Pi must end at 15 words and a count of 15.
    task automatic new_remotes_of_mappings_in_turn(int mappings, int rounds, int bound);
      int holders[$];
      bit [31:0] held[$][14];
      bit [31:0] fresh[$];
      bit [31:0] remotes[14];
      int codes[$];
      int deferred;
      int forwarded;
      int others;
      int refused_late;
      int first_forward;
      int worst;
      int code;
      bit [31:0] inserted_before;
      bit [31:0] inserted_after;
      string label;
      label = $sformatf("new remotes of %0d mappings at 14 in turn", mappings);
      axi_write(REG_POOL_SIZE, 32'h1000);
      for (int h = 0; h < mappings; h++) begin
        holders.push_back(new_flow(8'd6));
        install(holders[h]);
      end
      for (int h = 0; h < mappings; h++) begin
        foreach (remotes[i]) begin
          remotes[i] = roomy_remote(holders[h]);
          send(outbound(holders[h], remotes[i]), 38, CODE_FORWARD);
        end
        held.push_back(remotes);
        fresh.push_back(roomy_remote(holders[h]));
      end
      wait_idle();
      wait_cycles(30);
      axi_read(REG_COUNTERS + 12'(4 * CNT_INSERTED), inserted_before);
      for (int c = 0; c < 2; c++) begin
        transfer_cycles[c].delete();
        transfer_words[c].delete();
      end
      record_transfers = '{1'b1, 1'b1};
      for (int round = 0; round < rounds; round++) begin
        for (int h = 0; h < mappings; h++) begin
          send(outbound(holders[h], held[h][round % 14]), 16, CODE_FORWARD);
          send(outbound(holders[h], fresh[h]), 0);
        end
      end
      wait_idle();
      record_transfers = '{1'b0, 1'b0};
      if (accepted_gap != 2) fail($sformatf("test plan: %s: N%0d accepted %0d cycles after its mapping's held remote",
                                            label, mappings, accepted_gap));

      // Each Ni's outputs: DEFERRED up to its insert, then FORWARD only
      worst = 0;
      for (int h = 0; h < mappings; h++) begin
        codes_to(fresh[h], codes);
        if (codes.size() != rounds)
          fail($sformatf("test plan: %s: %0d outputs to N%0d, expected %0d", label, codes.size(), h + 1, rounds));
        deferred = 0;
        forwarded = 0;
        others = 0;
        refused_late = 0;
        first_forward = 0;
        foreach (codes[i]) begin
          if (codes[i] == CODE_FORWARD) begin
            if (forwarded == 0) first_forward = i + 1;
            forwarded++;
          end else if (codes[i] == CODE_DEFERRED) begin
            deferred++;
          end else begin
            others++;
          end
          if (codes[i] != CODE_FORWARD && forwarded > 0) refused_late++;
        end
        if (first_forward > worst) worst = first_forward;
        if (forwarded == 0 || first_forward > bound || others > 0 || refused_late > 0)
          fail($sformatf("%s: N%0d forwarded %0d times, first by its descriptor %0d, deferred %0d times, %0d other codes, %0d refused after a forward",
                         label, h + 1, forwarded, first_forward, deferred, others, refused_late));
      end
      $display("%s: every new remote forwarded by its descriptor %0d at the latest", label, worst);

      // Engine counters, then each mapping at its limit in the model and in the engine
      axi_read(REG_COUNTERS + 12'(4 * CNT_INSERTED), inserted_after);
      if (inserted_after - inserted_before != mappings)
        fail($sformatf("%s: INSERTED rose by %0d, expected %0d", label, inserted_after - inserted_before, mappings));
      check_register(REG_COUNTERS + 12'(4 * CNT_INSERTED), {"INSERTED after ", label});
      check_register(REG_COUNTERS + 12'(4 * CNT_DEFERRED), {"DEFERRED after ", label});
      for (int h = 0; h < mappings; h++) begin
        if (words_held(holders[h]) != 15 || install_count(holders[h]) != 15)
          fail($sformatf("%s: the model holds %0d filter words of P%0d at a count of %0d, expected 15", label,
                         words_held(holders[h]), h + 1, install_count(holders[h])));
        engine_code(inbound(holders[h], fresh[h]), code);
        if (code != CODE_FORWARD)
          fail($sformatf("%s: a reply from N%0d gave %s, expected FORWARD", label, h + 1, code_name(code)));
      end
      engine_code(outbound(holders[0], roomy_remote(holders[0])), code);
      if (code != CODE_LIMIT) fail($sformatf("%s: a further new remote of P1 gave %s, expected LIMIT", label, code_name(code)));
      axi_write(REG_POOL_SIZE, 32'h4000);
    endtask

    // Sixteen inserts of new remotes into two fresh mappings, which leave no earlier remote in
    // the held list
    task automatic outrun_held_list();
      int o;
      int p;
      o = new_flow(8'd6);
      p = new_flow(8'd6);
      install(o);
      install(p);
      for (int i = 0; i < 16; i++) send(outbound(i < 10 ? o : p, roomy_remote(i < 10 ? o : p)), 22, CODE_FORWARD);
      wait_idle();
      wait_cycles(30);
    endtask

    // Reservations older than 1024 frames. M at 14 sends to its remote R1, outrun in the held list,
    // and two cycles later to a new remote N, which is deferred and reserves. N comes again
    // 1,100 frames later, two cycles after R1 once more: its expired reservation still counts
    // for R1, so R1 only compares and N must be inserted. Q at 14 reserves for a new remote W in
    // the same way, and W never comes again. After 1,100 frames a second new remote Y of Q is
    // refused for W's expired unit alone and takes its place, so Y must be inserted by its
    // second descriptor, and W then meets the limit. S at 14 reserves for two new remotes S1 and
    // S2 in the same way, three descriptors in a row, and S1 never comes again. S2 is deferred for
    // S1's unit until that expires, then once more, which ends S1's reservation, and must be
    // inserted by its second descriptor after the 1,100 frames. Then expired entries give way
    // first: 1,100 frames later four mappings E1 to E4 reserve in the same way for new remotes
    // that never come again, which fills the four entries, and 1,100 frames after that three more,
    // F1 to F3, replace E4, E3 and E2. G's reservation must replace E1, the one left expired, and
    // not F3, the newest, so F3's new remote must be inserted when it comes again.
    task automatic reservations_past_expiry();
      int m;
      int q;
      int t;
      int code;
      int codes[$];
      int deferred;
      bit [31:0] first_m;
      bit [31:0] first_q;
      bit [31:0] first_t;
      bit [31:0] fresh;
      bit [31:0] lost;
      bit [31:0] second;
      bit [31:0] pair[2];
      int holders[8];
      bit [31:0] held[8];
      bit [31:0] waiting[8];
      string label;
      label = "reservations past their frames";
      m = new_flow(8'd6);
      q = new_flow(8'd6);
      t = new_flow(8'd6);
      install(m, 4'd13);
      install(q, 4'd13);
      install(t, 4'd13);
      first_m = roomy_remote(m);
      first_q = roomy_remote(q);
      first_t = roomy_remote(t);
      send_alone(outbound(m, first_m), CODE_FORWARD);
      send_alone(outbound(q, first_q), CODE_FORWARD);
      send_alone(outbound(t, first_t), CODE_FORWARD);
      outrun_held_list();
      fresh = roomy_remote(m);
      lost = roomy_remote(q);
      send(outbound(m, first_m), 0, CODE_FORWARD);
      send(outbound(m, fresh), 0, CODE_DEFERRED);
      wait_idle();
      if (accepted_gap != 2) fail($sformatf("test plan: %s: N accepted %0d cycles after R1", label, accepted_gap));
      send(outbound(q, first_q), 0, CODE_FORWARD);
      send(outbound(q, lost), 0, CODE_DEFERRED);
      wait_idle();
      if (accepted_gap != 2) fail($sformatf("test plan: %s: W accepted %0d cycles after R1", label, accepted_gap));
      foreach (pair[i]) pair[i] = roomy_remote(t);
      send(outbound(t, first_t), 0, CODE_FORWARD);
      send(outbound(t, pair[0]), 0, CODE_DEFERRED);
      send(outbound(t, pair[1]), 0, CODE_DEFERRED);
      wait_idle();
      if (accepted_gap != 2) fail($sformatf("test plan: %s: S2 accepted %0d cycles after S1", label, accepted_gap));
      wait_cycles(30);
      engine_code(outbound(t, pair[1]), code);
      if (code != CODE_DEFERRED) fail($sformatf("%s: S2 beside S1's reservation gave %s, expected DEFERRED", label,
                                                code_name(code)));
      wait_cycles(2200);
      outrun_held_list();

      // N two cycles after R1
      for (int c = 0; c < 2; c++) begin
        transfer_cycles[c].delete();
        transfer_words[c].delete();
      end
      record_transfers = '{1'b1, 1'b1};
      send(outbound(m, first_m), 0, CODE_FORWARD);
      send(outbound(m, fresh), 0);
      wait_idle();
      record_transfers = '{1'b0, 1'b0};
      if (accepted_gap != 2) fail($sformatf("test plan: %s: N accepted %0d cycles after R1", label, accepted_gap));
      codes_to(fresh, codes);
      if (codes.size() != 1 || codes[0] != CODE_FORWARD)
        fail($sformatf("%s: N 1,100 frames after its reservation gave %s, expected FORWARD", label,
                       codes.size() == 1 ? code_name(codes[0]) : "no single output"));
      if (words_held(m) != 2 || install_count(m) != 15)
        fail($sformatf("%s: the model holds %0d filter words of M at a count of %0d, expected 2 at 15", label,
                       words_held(m), install_count(m)));

      // Y in W's place
      second = roomy_remote(q);
      deferred = 0;
      for (int i = 0; i < 3; i++) begin
        engine_code(outbound(q, second), code);
        if (code == CODE_FORWARD) break;
        if (code == CODE_DEFERRED) deferred++;
        else fail($sformatf("%s: Y gave %s", label, code_name(code)));
      end
      $display("%s: Y deferred %0d times beside W's expired reservation", label, deferred);
      if (code != CODE_FORWARD || deferred > 1)
        fail($sformatf("%s: Y deferred %0d times and then gave %s, expected FORWARD by its second", label, deferred,
                       code_name(code)));
      engine_code(outbound(q, lost), code);
      if (code != CODE_LIMIT) fail($sformatf("%s: W after Y gave %s, expected LIMIT", label, code_name(code)));
      if (words_held(q) != 2 || install_count(q) != 15)
        fail($sformatf("%s: the model holds %0d filter words of Q at a count of %0d, expected 2 at 15", label,
                       words_held(q), install_count(q)));

      // S2 in S1's place
      deferred = 0;
      for (int i = 0; i < 3; i++) begin
        engine_code(outbound(t, pair[1]), code);
        if (code == CODE_FORWARD) break;
        if (code == CODE_DEFERRED) deferred++;
        else fail($sformatf("%s: S2 gave %s", label, code_name(code)));
      end
      $display("%s: S2 deferred %0d times beside S1's expired reservation", label, deferred);
      if (code != CODE_FORWARD || deferred > 1)
        fail($sformatf("%s: S2 deferred %0d times and then gave %s, expected FORWARD by its second", label, deferred,
                       code_name(code)));
      engine_code(outbound(t, pair[0]), code);
      if (code != CODE_LIMIT) fail($sformatf("%s: S1 after S2 gave %s, expected LIMIT", label, code_name(code)));
      if (words_held(t) != 2 || install_count(t) != 15)
        fail($sformatf("%s: the model holds %0d filter words of S at a count of %0d, expected 2 at 15", label,
                       words_held(t), install_count(t)));

      // E1 to E4, F1 to F3 and G
      foreach (holders[h]) begin
        holders[h] = new_flow(8'd6);
        install(holders[h], 4'd13);
        held[h] = roomy_remote(holders[h]);
        send_alone(outbound(holders[h], held[h]), CODE_FORWARD);
        waiting[h] = roomy_remote(holders[h]);
      end
      outrun_held_list();
      wait_cycles(2200);
      foreach (holders[h]) begin
        if (h == 4) wait_cycles(2200);
        send(outbound(holders[h], held[h]), 0, CODE_FORWARD);
        send(outbound(holders[h], waiting[h]), 0, CODE_DEFERRED);
        wait_idle();
        if (accepted_gap != 2) fail($sformatf("test plan: %s: new remote %0d accepted %0d cycles after its held remote",
                                              label, h, accepted_gap));
      end
      outrun_held_list();
      for (int c = 0; c < 2; c++) begin
        transfer_cycles[c].delete();
        transfer_words[c].delete();
      end
      record_transfers = '{1'b1, 1'b1};
      send(outbound(holders[6], held[6]), 0, CODE_FORWARD);
      send(outbound(holders[6], waiting[6]), 0);
      wait_idle();
      record_transfers = '{1'b0, 1'b0};
      codes_to(waiting[6], codes);
      if (codes.size() != 1 || codes[0] != CODE_FORWARD)
        fail($sformatf("%s: F3's new remote beside G's reservation gave %s, expected FORWARD", label,
                       codes.size() == 1 ? code_name(codes[0]) : "no single output"));
    endtask

    // Fourteen remotes held and one flow that sends to the first in every frame, and to a new
    // remote in every seventh. The new remote is inserted by its first descriptor.
    task automatic held_remote_every_frame();
      int flow;
      bit [31:0] held[14];
      bit [31:0] fresh;
      real cycles_per_descriptor;
      flow = new_flow(8'd6);
      install(flow);
      foreach (held[i]) begin
        held[i] = roomy_remote(flow);
        send(outbound(flow, held[i]), 22, CODE_FORWARD);
      end
      wait_idle();
      wait_cycles(30);
      fresh = roomy_remote(flow);
      start_measure();
      for (int frame = 0; frame < 300; frame++)
        send(outbound(flow, frame % 7 == 3 ? fresh : held[0]), 0, CODE_FORWARD);
      finish_measure("one held remote every frame and a new one", cycles_per_descriptor);
      if (cycles_per_descriptor != 2.0)
        fail($sformatf("test plan: flow at %0.3f cycles per descriptor, not at full rate", cycles_per_descriptor));
      wait_idle();
      check_register(REG_COUNTERS + 12'(4 * CNT_DEFERRED), "DEFERRED after a new remote beside one held remote");
      check_words_held(flow, 15, "after the flow");
      send_alone(outbound(flow, random_remote()), CODE_LIMIT);
    endtask

    // A result equal to an entry adds none, so forty hits of one remote leave the other thirteen
    // remotes of the mapping in the list. A pending insert of one of them then counts nothing
    // beside a new remote at a count of 14.
    task automatic held_list_without_repeats();
      int flow;
      bit [31:0] held[14];
      flow = new_flow(8'd6);
      install(flow);
      foreach (held[i]) begin
        held[i] = roomy_remote(flow);
        send(outbound(flow, held[i]), 22, CODE_FORWARD);
      end
      wait_idle();
      for (int frame = 0; frame < 40; frame++) send(outbound(flow, held[0]), 0, CODE_FORWARD);
      send(outbound(flow, held[5]), 0, CODE_FORWARD);
      send(outbound(flow, roomy_remote(flow)), 0, CODE_FORWARD);
      wait_idle();
      check_words_held(flow, 15, "after a new remote beside repeated ones");
      send_alone(outbound(flow, random_remote()), CODE_LIMIT);
    endtask

    // Every entry of the held list marks its remote. Sixteen mappings at 14 each hold one remote
    // H, inserted alone, and send to H again and then, 2 to 10 cycles later, to a new remote. H is
    // known held and only compares, so the new remote meets nothing pending and is inserted;
    // were H's entry to miss, H's insert would pend and defer it. The list gains two entries a
    // round, H and the new remote, so one more remote of another mapping after the eighth round
    // puts the later Hs in the entries between. The model's copy of the list shows the entry.
    task automatic held_mark_in_every_entry();
      bit probed[16];
      int spare;
      int flow;
      int distance;
      bit [31:0] marked;
      foreach (probed[e]) probed[e] = 1'b0;
      spare = new_flow(8'd6);
      install(spare);
      for (int round = 0; round < 16; round++) begin
        if (round == 8) send_alone(outbound(spare, roomy_remote(spare)), CODE_FORWARD);
        flow = new_flow(8'd6);
        install(flow, 4'd13);
        marked = roomy_remote(flow);
        send_alone(outbound(flow, marked), CODE_FORWARD);
        wait_cycles(30);
        distance = 2 + 2 * (round % 5);
        send(outbound(flow, marked), 0, CODE_FORWARD);
        send(outbound(flow, roomy_remote(flow)), distance - 1, CODE_FORWARD);
        wait_idle();
        if (accepted_gap != distance)
          fail($sformatf("test plan: new remote accepted %0d cycles after H, meant %0d", accepted_gap, distance));
        foreach (model.held[e])
          if (model.held[e].valid && model.held[e].remote == marked && model.held[e].mapping_id == id_of(flow))
            probed[e] = 1'b1;
        wait_cycles(30);
        send_alone(outbound(flow, roomy_remote(flow)), CODE_LIMIT);
      end
      foreach (probed[e]) if (!probed[e]) fail($sformatf("test plan: no H in entry %0d of the held list", e));
      check_register(REG_COUNTERS + 12'(4 * CNT_DEFERRED), "DEFERRED after a held remote in every entry");
    endtask

    // An entry that an addition replaces in the last cycle of a joiner's precompute frame is not
    // seen by that joiner, though its remote and place were compared before the write. The
    // remote X of a mapping at 14 is the oldest entry when a new remote of another mapping of
    // the same way and generation is inserted 14 cycles ahead of X's own descriptor. X's insert
    // then pends unknown, and a new remote a frame after X is deferred. Were the new entry's way
    // and generation taken with X's compare, X would pend as held and the new remote go in.
    task automatic held_list_replaced_at_decision();
      int flow;
      int other;
      bit [31:0] held[14];
      other = -1;
      flow = new_flow(8'd6);
      for (int attempt = 0; attempt < 100 && other < 0; attempt++) begin
        other = new_flow(8'd6);
        if (flows[other].forward.way != flows[flow].forward.way) begin
          model.release_mapping(flows[other]);
          other = -1;
        end
      end
      if (other < 0) begin
        fail("test plan: no mapping in the way of the first");
        return;
      end
      flows[other].generation = flows[flow].generation;
      install(flow);
      install(other);
      foreach (held[i]) begin
        held[i] = roomy_remote(flow);
        send(outbound(flow, held[i]), 22, CODE_FORWARD);
      end
      for (int i = 0; i < 2; i++) send(outbound(other, roomy_remote(other)), 22, CODE_FORWARD);
      wait_idle();
      send(outbound(other, roomy_remote(other)), 0, CODE_FORWARD);
      send(outbound(flow, held[0]), 13, CODE_FORWARD);
      send(outbound(flow, roomy_remote(flow)), 1, CODE_DEFERRED);
      wait_idle();
      if (accepted_gap != 2) fail($sformatf("test plan: last descriptors %0d cycles apart", accepted_gap));
      check_words_held(flow, 14, "after a new remote beside a replaced entry");
    endtask

    // An uncorrectable filter word clears the list, since its mapping's count stays one high and
    // its generation may be given again. Ten remotes held in turn then pend unknown for a round,
    // and a new remote in the sixth frame is deferred; its retry a frame later is inserted. Their
    // hits fill the list again, so a second new remote in frame 29 meets nothing pending.
    task automatic held_list_after_uncorrectable();
      int flow;
      int other;
      bit [31:0] held[10];
      bit [31:0] victim;
      bit [31:0] fresh;
      bit [31:0] second;
      flow = new_flow(8'd6);
      install(flow);
      other = new_flow(8'd6);
      install(other);
      foreach (held[i]) begin
        held[i] = roomy_remote(flow);
        send(outbound(flow, held[i]), 22, CODE_FORWARD);
      end
      wait_idle();
      victim = roomy_remote(other);
      arm_inject(3, 40);
      send_alone(outbound(other, victim), CODE_FORWARD);
      send_alone(outbound(other, victim), CODE_FILTER_ERROR);
      wait_cycles(30);
      fresh = roomy_remote(flow);
      second = roomy_remote(flow);
      for (int frame = 0; frame < 30; frame++) begin
        if (frame == 5) send(outbound(flow, fresh), 0, CODE_DEFERRED);
        else if (frame == 6) send(outbound(flow, fresh), 0, CODE_FORWARD);
        else if (frame == 29) send(outbound(flow, second), 0, CODE_FORWARD);
        else send(outbound(flow, held[frame % 10]), 0, CODE_FORWARD);
      end
      wait_idle();
      if (accepted_gap != 2) fail($sformatf("test plan: flow not at full rate, last gap %0d cycles", accepted_gap));
      check_words_held(flow, 12, "after the list was cleared");
    endtask

    // A stale mark costs a deferral, never an insert. At a count of 13 remote R is inserted with
    // two flipped bits, so the list holds R and its word is uncorrectable. R's next descriptor
    // finds the error and drops the word, leaving the count one high at 14. Before that result
    // clears the list, R's descriptor REPEAT_FRAMES + 1 frames later, past the frames that a repeat reaches,
    // is still marked known held: it only compares, misses and is deferred. A new remote a frame
    // after it then meets a count of 14 and nothing pending, and is inserted: a count of 15 over
    // one word. Had the marked descriptor inserted R again and been left out of the new remote's
    // pending inserts, both +1s would land and take the count word past 15.
    task automatic stale_mark_compares();
      int flow;
      bit [31:0] stale;
      bit [31:0] fresh;
      flow = new_flow(8'd6);
      install(flow, 4'd13);
      stale = roomy_remote(flow);
      arm_inject(3, 40);
      send_alone(outbound(flow, stale), CODE_FORWARD);
      wait_cycles(30);
      fresh = roomy_remote(flow);
      send(outbound(flow, stale), 0, CODE_FILTER_ERROR);
      send(outbound(flow, stale), 2 * REPEAT_FRAMES, CODE_DEFERRED);
      send(outbound(flow, fresh), 0, CODE_FORWARD);
      wait_idle();
      if (accepted_gap != 2) fail($sformatf("test plan: new remote accepted %0d cycles after the stale one", accepted_gap));
      wait_cycles(30);
      if (install_count(flow) != 15 || words_held(flow) != 1)
        fail($sformatf("stale mark: count %0d over %0d filter words, expected 15 over 1", install_count(flow),
                       words_held(flow)));
      send_alone(outbound(flow, roomy_remote(flow)), CODE_LIMIT);
      send_alone(inbound(flow, fresh), CODE_FORWARD);
      send_alone(inbound(flow, stale), CODE_DROP);
    endtask

    // The safety of the list: a remote in the list whose word the sweep evicts must not count as
    // known held afterwards. The stale remote enters the list with its insert and is never sent
    // again while the sweep runs for three epochs and more, which evicts it and every older word.
    // Fourteen new remotes follow, so the list would still hold the stale one had its notice not
    // cleared it. The stale remote and a new one then arrive a frame apart at a count of 14: the
    // stale one's insert pends unknown, the new one is deferred, and the mapping ends with 15
    // words and a count of 15. Taken as held, the new one would be inserted beside it, a 16th.
    task automatic held_list_after_eviction();
      int flow;
      bit [31:0] stale;
      bit [31:0] kept[14];
      bit [31:0] fresh;
      longint sweep_start;
      longint epoch;
      flow = new_flow(8'd6);
      install(flow);
      stale = roomy_remote(flow);
      send_alone(outbound(flow, stale), CODE_FORWARD);
      wait_cycles(30);
      epoch = 256 * 8;
      set_sweep(32'd8);
      sweep_start = cycle;
      wait_cycles(int'(3 * epoch + epoch / 4 + 100));
      foreach (kept[i]) begin
        kept[i] = roomy_remote(flow);
        send(outbound(flow, kept[i]), 22, CODE_FORWARD);
      end
      wait_idle();
      set_sweep(32'd0);
      $display("remote evicted from the held list's mapping: %0d filter words evicted",
               model.sweep_settle(sweep_start, cycle, epoch));
      check_register(REG_COUNTERS + 12'(4 * CNT_EVICTED), "EVICTED after the stale remote");
      check_words_held(flow, 14, "after the stale remote's eviction");
      fresh = roomy_remote(flow);
      send(outbound(flow, stale), 0, CODE_FORWARD);
      send(outbound(flow, fresh), 0, CODE_DEFERRED);
      wait_idle();
      if (accepted_gap != 2) fail($sformatf("test plan: descriptors %0d cycles apart", accepted_gap));
      wait_cycles(30);
      check_words_held(flow, 15, "after the stale remote's return");
      send_alone(outbound(flow, roomy_remote(flow)), CODE_LIMIT);
      send_alone(inbound(flow, stale), CODE_FORWARD);
      foreach (kept[i]) send_alone(inbound(flow, kept[i]), CODE_FORWARD);
      send_alone(inbound(flow, fresh), CODE_DROP);
    endtask

    // An outbound flow adds remotes to its mapping while the sweep's -1s for the same word wait
    // in that mapping bank, so that a count update is read in a cycle in which a lookup of its word
    // could take the read over. The count is then checked through the limit. The old remotes lie
    // in sets that the sweep reaches late in its round, and the new ones are touched again and
    // again, so that every filter word is clearly evicted or clearly fresh when the sweep stops.
    // The count stays well below the limit meanwhile, since the model learns of the evictions
    // only afterwards.
    task automatic limit_beside_evictions();
      int m;
      int next_new;
      bit [31:0] fresh[$];
      location_t set;
      longint sweep_start;
      longint epoch;
      longint stream_start;
      m = new_flow(8'd6);
      install(m);
      for (int i = 0; i < 5; i++) begin
        set.shard = random_below(8);
        set.way = 0;
        set.index = 200 + 10 * i;
        send(outbound(m, remote_in_set(m, set)), 22, CODE_FORWARD);
      end
      wait_idle();
      epoch = 256 * 8;
      set_sweep(32'd8);
      sweep_start = cycle;
      stream_start = sweep_start + 2 * epoch + 3 * epoch / 4 + 40;
      wait_cycles(int'(stream_start - cycle));
      next_new = 0;
      while (cycle - sweep_start < 3 * epoch + epoch / 2) begin
        if (send_queue.size() < 3) begin
          if (fresh.size() < 5 && (cycle - stream_start) >= 150 * longint'(fresh.size())) begin
            fresh.push_back(roomy_remote(m));
            send(outbound(m, fresh[fresh.size() - 1]), 0, CODE_FORWARD);
          end else begin
            send(outbound(m, fresh[next_new % fresh.size()]), 0, CODE_FORWARD);
            next_new++;
          end
        end
        @(posedge clk);
      end
      wait_idle();
      $display("outbound flow beside its own evictions: %0d new remotes, %0d filter words evicted", fresh.size(),
               model.sweep_settle(sweep_start, cycle, epoch));
      set_sweep(32'd0);
      check_register(REG_COUNTERS + 12'(4 * CNT_EVICTED), "EVICTED beside an outbound flow");
      if (install_count(m) != fresh.size())
        fail($sformatf("test plan: count %0d after the evictions, expected %0d", install_count(m), fresh.size()));
      add_remotes(m, 15 - install_count(m));
      send_alone(outbound(m, fresh[0]), CODE_FORWARD);
      send_alone(outbound(m, random_remote()), CODE_LIMIT);
    endtask

    // A hairpin flow in one shard adds three new remotes in consecutive frames, after the remote
    // of its own first descriptor. Their +1s for one word drain in the slots that the flow's
    // repeats leave empty, and a lookup of the flow may take a read over. The count is then
    // checked through the limit.
    task automatic remotes_under_own_flow();
      int a;
      int b;
      shard_pair(random_below(8), a, b);
      install(a);
      install(b);
      send_alone(hairpin(b, a), CODE_DROP);
      for (int i = 0; i < 120; i++) begin
        if (i >= 40 && i < 43) begin
          send(outbound(a, roomy_remote(a)));
        end else begin
          send(hairpin(a, b));
        end
      end
      wait_idle();
      if (install_count(a) != 4) fail($sformatf("test plan: count %0d after the flow, expected 4", install_count(a)));
      add_remotes(a, 15 - install_count(a));
      send_alone(outbound(a, random_remote()), CODE_LIMIT);
    endtask

    // A hairpin pair whose forward word of A and reverse word of B share one index of a shard
    task automatic pair_at_one_index(int shard, output int a, output int b);
      mapping_t m;
      b = -1;
      for (int attempt = 0; attempt < 50 && b < 0; attempt++) begin
        a = new_flow(8'd6, shard, -1);
        if (model.reserved[shard][1 - flows[a].forward.way][flows[a].forward.index]) continue;
        for (int inner = 0; inner < 200000; inner++) begin
          m = candidate_mapping(8'd6);
          if (!keys_free(m)) continue;
          m.reverse = model.mapping_place(1'b1, reverse_key(m.external_offset, m.external_port, m.protocol));
          if (m.reverse.shard != shard || m.reverse.index != flows[a].forward.index) continue;
          if (!model.place_mapping(m)) continue;
          b = add_flow(m);
          break;
        end
      end
      if (b < 0) fail($sformatf("test plan: no hairpin pair at one index of shard %0d", shard));
    endtask

    // Count changes that only granted cycles can take. Six hairpin flows in turn keep the shard's
    // mapping bank busy, and A, whose forward word shares its index with B's reverse word, sends
    // to two new remotes. The first +1 arrives in the frame before two frames of A to B (one frame
    // apart, or two with a rotation frame between when far is set); the first of those takes its
    // read over and the second, issued because the second +1 rides in its slot, grants its write
    // through map_write_grant (or map_write_grant_far). The next two frames of A to B repeat and
    // leave just the idle cycles that the second +1 needs. The rotation then fills the bank again
    // for 40 frames, which must hold nothing, because no reserved write is left there.
    task automatic granted_count_changes(int shard, bit far);
      int a;
      int b;
      int target[2];
      longint extra;
      real cycles_per_descriptor;
      string grant;
      grant = far ? "far" : "near";
      pair_at_one_index(shard, a, b);
      install(a);
      install(b);
      send_alone(hairpin(b, a), CODE_DROP);
      send_alone(hairpin(a, b), CODE_FORWARD);
      foreach (target[i]) begin
        for (int attempt = 0; attempt < 20; attempt++) begin
          target[i] = new_flow(8'd6, -1, shard);
          if (free_ways_of(filter_here(id_of(a), external_here(flows[target[i]].external_offset))) > 1
              && flows[target[i]].external_offset != flows[b].external_offset
              && (i == 0 || flows[target[i]].external_offset != flows[target[0]].external_offset)) break;
        end
        install(target[i]);
      end
      lookup_rotation(shard);

      // A +1 rides in slot A of the frame eleven after its descriptor's
      start_measure();
      for (int frame = 0; frame < 12; frame++) send(rotation_hairpin(), 0, CODE_FORWARD);
      send(hairpin(a, target[0]), 0, CODE_DROP);
      for (int frame = 1; frame <= 1 + far; frame++) send(rotation_hairpin(), 0, CODE_FORWARD);
      send(hairpin(a, target[1]), 0, CODE_DROP);
      for (int frame = 3 + far; frame <= 11; frame++) send(rotation_hairpin(), 0, CODE_FORWARD);
      send(hairpin(a, b), 0, CODE_FORWARD);
      if (far) send(rotation_hairpin(), 0, CODE_FORWARD);
      for (int frame = 0; frame < 3; frame++) send(hairpin(a, b), 0, CODE_FORWARD);
      for (int frame = 0; frame < 40; frame++) send(rotation_hairpin(), 0, CODE_FORWARD);
      finish_measure($sformatf("count changes granted in shard %0d beside six flows in turn, %s grant", shard, grant),
                     cycles_per_descriptor);
      extra = (measure_last - measure_first) - 2 * longint'(measure_count - 1);
      if (extra != 0)
        fail($sformatf("count changes granted in shard %0d: intake held for %0d cycles", shard, extra));
      wait_idle();
      if (install_count(a) != 3) fail($sformatf("test plan: count %0d after the new remotes, expected 3",
                                                install_count(a)));
      add_remotes(a, 12);
      send_alone(outbound(a, random_remote()), CODE_LIMIT);
    endtask

    // Three new remotes of one mapping at a count of 13, the second two cycles before the third and
    // the first d cycles before it. Whether the first is pending, resolved or read with the count,
    // the third meets two inserts and is deferred, unless its remote is the first's.
    task automatic limit_triples();
      int flow;
      bit [31:0] first;
      bit repeated;
      for (int d = 4; d <= 24; d += 2) begin
        for (int variant = 0; variant < 2; variant++) begin
          repeated = variant == 1;
          if (repeated && d % 6 != 0) continue;
          flow = new_flow(8'd6);
          install(flow, 4'd13);
          first = roomy_remote(flow);
          send(outbound(flow, first), 0, CODE_FORWARD);
          send(outbound(flow, roomy_remote(flow)), d - 3, CODE_FORWARD);
          send(outbound(flow, repeated ? first : roomy_remote(flow)), 1, repeated ? CODE_FORWARD : CODE_DEFERRED);
          wait_idle();
          if (accepted_gap != 2) fail($sformatf("test plan: last two descriptors %0d cycles apart", accepted_gap));
        end
      end
      check_register(REG_COUNTERS + 12'(4 * CNT_DEFERRED), "DEFERRED after triples");
    endtask

    // Nine new remotes back to back and a tenth after a free frame: from a count of 6 the tenth
    // meets five resolved and four pending inserts, and no insert in the frame before it
    task automatic limit_gap_after_nine();
      int flow;
      for (int count = 5; count <= 7; count++) begin
        flow = new_flow(8'd6);
        install(flow, 4'(count));
        for (int i = 0; i < 9; i++) send(outbound(flow, roomy_remote(flow)), 0, count + i < 15 ? CODE_FORWARD : CODE_DEFERRED);
        send(outbound(flow, roomy_remote(flow)), 3, count + 9 < 15 ? CODE_FORWARD : CODE_DEFERRED);
        wait_idle();
        if (accepted_gap != 4) fail($sformatf("test plan: tenth descriptor %0d cycles after the ninth", accepted_gap));
        wait_cycles(30);
        add_remotes(flow, 15 - install_count(flow));
        send_alone(outbound(flow, roomy_remote(flow)), CODE_LIMIT);
      end
    endtask

    // ---------------------------------------------------------------------------
    // Counterexamples of the protocol models, as far as the interface fixes their outcome

    function automatic bit [31:0] roomy_remote(int flow);
      bit [31:0] remote;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        remote = random_remote();
        if (free_ways_of(filter_here(id_of(flow), remote)) > 0) return remote;
      end
      fail("test plan: no remote with a free way");
      return remote;
    endfunction

    // Two new remotes of one mapping d cycles apart. The count field written by software stands
    // for the remotes already inserted.
    task automatic limit_pair(int count, bit first_hits, int distance, int first_code, int second_code, int after_code);
      int flow;
      bit [31:0] first;
      bit [31:0] second;
      flow = new_flow(8'd6);
      install(flow, 4'(count));
      first = roomy_remote(flow);
      second = roomy_remote(flow);
      if (first_hits) begin
        send_alone(outbound(flow, first), CODE_FORWARD);
        wait_cycles(30);
      end
      send(outbound(flow, first), 0, first_code);
      send(outbound(flow, second), distance - 1, second_code);
      wait_idle();
      if (accepted_gap != distance) fail($sformatf("test plan: descriptors %0d cycles apart, meant %0d", accepted_gap, distance));
      wait_cycles(30);
      send_alone(outbound(flow, first), CODE_FORWARD);
      send_alone(outbound(flow, second), after_code);
    endtask

    task automatic limit_windows();
      int flow;
      bit [31:0] x;
      bit [31:0] y;
      for (int d = 2; d <= 22; d += 2)
        limit_pair(14, 1'b0, d, CODE_FORWARD, d <= 10 ? CODE_DEFERRED : CODE_LIMIT, CODE_LIMIT);

      // A first remote already held pends known held, so the second is inserted at any distance
      for (int d = 2; d <= 22; d += 2)
        limit_pair(13, 1'b1, d, CODE_FORWARD, CODE_FORWARD, CODE_FORWARD);

      // One remote pending twice counts once
      flow = new_flow(8'd6);
      install(flow);
      add_remotes(flow, 13);
      x = roomy_remote(flow);
      y = roomy_remote(flow);
      send(outbound(flow, x), 0, CODE_FORWARD);
      send(outbound(flow, x), 1, CODE_FORWARD);
      send(outbound(flow, y), 1, CODE_FORWARD);
      send(outbound(flow, roomy_remote(flow)), 35, CODE_LIMIT);
      wait_idle();
      check_register(REG_COUNTERS + 12'(4 * CNT_INSERTED), "INSERTED after one remote pending twice");
    endtask

    // A removal answered while an insert of the removed mapping is in flight, then a new
    // mapping at the same location with the next generation
    task automatic generation_reuse(output int reused, output bit [31:0] stale);
      int removed;
      int ticket;
      mapping_t m;
      removed = new_flow(8'd6);
      install(removed);
      stale = roomy_remote(removed);
      for (int i = 0; i < 4; i++) axi_write(REG_TABLE_DATA0 + 12'(4 * i), 32'h0);
      send(outbound(removed, stale), 0, CODE_FORWARD);
      wait_sent();
      ticket = axi_start(1'b1, REG_TABLE_WRITE, {20'b0, 8'(flows[removed].forward.index), 1'(flows[removed].forward.way),
                                                3'(flows[removed].forward.shard)});
      axi_wait(ticket);
      $display("removal answered %0d cycles after the insert's descriptor was accepted", cycle - last_accept);
      wait_idle();
      write_word(flows[removed].reverse, '0);

      m = candidate_mapping(8'd6);
      m.inside_port = flows[removed].inside_port;
      m.inside_address = solve_hash({8'b0, 32'b0, m.inside_port, 8'd6}, 24, flows[removed].forward.shard,
                                    flows[removed].forward.index);
      m.generation = flows[removed].generation + 10'd1;
      m.forward = flows[removed].forward;
      m.reverse = model.mapping_place(1'b1, reverse_key(m.external_offset, m.external_port, 8'd6));
      m.reverse = way_at(m.reverse);
      if (!keys_free(m)) fail("test plan: reused mapping's keys taken");
      reused = add_flow(m);
      install(reused);
      send_alone(inbound(reused, stale), CODE_DROP);
      add_remotes(reused, 15);
    endtask

    // Many mappings of one shard whose remotes age out together, so that -1s reach that shard's
    // mapping bank while table writes go there
    task automatic evictions_of_shard(int shard, output int owners[$]);
      owners.delete();
      for (int i = 0; i < 12; i++) begin
        owners.push_back(new_flow(8'd6, shard, -1));
        install(owners[i]);
      end
      for (int r = 0; r < 8; r++) foreach (owners[i]) send(outbound(owners[i], roomy_remote(owners[i])), 5, CODE_FORWARD);
      wait_idle();
    endtask

    // Inserts into a filter bank that one hairpin flow reaches only between its repeats, which
    // leave the other frames idle; each outbound frame leaves an idle cycle too, so none is deferred
    task automatic starved_filter_bank(int shard);
      int a;
      int b;
      int inserters[$];
      int flow[$];
      int starved_before;
      bit [31:0] remote;
      bit [31:0] remotes[$];
      real cycles_per_descriptor;
      shard_pair(shard, a, b);
      install(a);
      install(b);
      for (int i = 0; i < 4; i++) begin
        inserters.push_back(new_flow(8'd6));
        install(inserters[i]);
      end
      send_alone(hairpin(b, a), CODE_DROP);
      send_alone(hairpin(a, b), CODE_FORWARD);
      starved_before = holds_for_starvation;
      start_measure();
      for (int i = 0; i < 48; i++) begin
        for (int frame = 0; frame < 15; frame++) send(hairpin(a, b), 0, CODE_FORWARD);
        for (int attempt = 0; attempt < 100; attempt++) begin
          remote = remote_in_shard(inserters[i % 4], shard);
          if (free_ways_of(filter_here(id_of(inserters[i % 4]), remote)) > 0) break;
        end
        flow.push_back(inserters[i % 4]);
        remotes.push_back(remote);
        send(outbound(inserters[i % 4], remote), 0, CODE_FORWARD);
        while (send_queue.size() > 8) @(posedge clk);
      end
      finish_measure($sformatf("inserts into the busy filter bank of shard %0d", shard), cycles_per_descriptor);
      wait_idle();
      $display("inserts into the busy filter bank of shard %0d: intake held in %0d frames", shard,
               holds_for_starvation - starved_before);
      foreach (flow[i]) send(inbound(flow[i], remotes[i]), 0, CODE_FORWARD);
      wait_idle();
    endtask

    // REPEAT_FRAMES + 1 hairpin flows in turn, both ways of pairs and one way of the last, whose
    // words all lie in one shard. No lookup or filter operation repeats one of the REPEAT_FRAMES
    // frames before, so both banks of that shard have no idle cycle. The first descriptor of the
    // last pair inserts a new remote, whose filter write and +1 find no granted cycle and wait
    // until intake is held for a busy bank (Timing); the remote is then found.
    task automatic starved_without_repeats(int shard);
      int from[$];
      int to[$];
      int a;
      int b;
      int fresh_a;
      int fresh_b;
      int holds_before;
      real cycles_per_descriptor;
      while (from.size() < REPEAT_FRAMES) begin
        shard_pair(shard, a, b);
        install(a);
        install(b);
        send_alone(hairpin(b, a), CODE_DROP);
        send_alone(hairpin(a, b), CODE_FORWARD);
        from.push_back(a);
        to.push_back(b);
        if (from.size() < REPEAT_FRAMES) begin
          from.push_back(b);
          to.push_back(a);
        end
      end
      shard_pair(shard, fresh_a, fresh_b);
      install(fresh_a);
      install(fresh_b);
      send_alone(hairpin(fresh_b, fresh_a), CODE_DROP);
      holds_before = holds_for_starvation;
      start_measure();
      for (int i = 0; i < 40; i++) begin
        foreach (from[k]) send(hairpin(from[k], to[k]), 0, CODE_FORWARD);
        send(hairpin(fresh_a, fresh_b), 0, CODE_FORWARD);
      end
      finish_measure($sformatf("%0d hairpin flows in turn in shard %0d with a new remote", from.size() + 1, shard),
                     cycles_per_descriptor);
      wait_idle();
      $display("%0d hairpin flows in turn in shard %0d: intake held in %0d frames for a busy bank", from.size() + 1,
               shard, holds_for_starvation - holds_before);
      if (holds_for_starvation == holds_before)
        fail($sformatf("a write under %0d flows in turn drained without a held frame", from.size() + 1));
      send_alone(inbound(fresh_a, external_here(flows[fresh_b].external_offset)), CODE_FORWARD);
      add_remotes(fresh_a, 15 - install_count(fresh_a));
      send_alone(outbound(fresh_a, random_remote()), CODE_LIMIT);
    endtask

    // REPEAT_FRAMES + 1 hairpin flows in turn whose lookups all land in one shard: both ways of
    // pairs, the last pair one way when the count is odd, each pair with both words of each
    // mapping there and its filter sets where the hash puts them. No lookup repeats one of the
    // REPEAT_FRAMES frames before, so the shard's mapping bank has no idle cycle while they run.
    int rotation_from[$];
    int rotation_to[$];
    int rotation_next = 0;
    int rotation_shard = -1;

    task automatic lookup_rotation(int shard);
      int a;
      int b;
      rotation_from.delete();
      rotation_to.delete();
      rotation_next = 0;
      rotation_shard = shard;
      while (rotation_from.size() < REPEAT_FRAMES + 1) begin
        a = new_flow(8'd6, shard, shard);
        for (int attempt = 0; attempt < 20; attempt++) begin
          b = new_flow(8'd6, shard, shard);
          if (pair_has_room(a, b)) break;
        end
        if (!pair_has_room(a, b)) fail($sformatf("test plan: no pair of mappings with room in shard %0d", shard));
        install(a);
        install(b);
        send_alone(hairpin(b, a), CODE_DROP);
        send_alone(hairpin(a, b), CODE_FORWARD);
        rotation_from.push_back(a);
        rotation_to.push_back(b);
        if (rotation_from.size() < REPEAT_FRAMES + 1) begin
          rotation_from.push_back(b);
          rotation_to.push_back(a);
        end
      end
    endtask

    function automatic bit [127:0] rotation_hairpin();
      int step;
      step = rotation_next;
      rotation_next = (rotation_next + 1) % rotation_from.size();
      return hairpin(rotation_from[step], rotation_to[step]);
    endfunction

    // A -1 and then +1s for a mapping whose forward word sits in a mapping bank that six hairpin
    // flows in turn keep busy; they drain in held frames and the count stays exact
    task automatic starved_mapping_bank(int shard);
      int counted;
      bit [31:0] gone;
      longint sweep_start;
      longint epoch;
      real cycles_per_descriptor;
      lookup_rotation(shard);
      counted = new_flow(8'd6, shard, -1);
      install(counted);
      gone = roomy_remote(counted);
      send_alone(outbound(counted, gone), CODE_FORWARD);

      // The flows run until the remote has aged out, then new remotes join
      epoch = 256 * 8;
      set_sweep(32'd8);
      sweep_start = cycle;
      start_measure();
      while (cycle - sweep_start < 3 * epoch + epoch / 2) begin
        if (send_queue.size() < 3) send(rotation_hairpin(), 0, CODE_FORWARD);
        @(posedge clk);
      end
      for (int i = 0; i < 12; i++) begin
        for (int frame = 0; frame < 15; frame++) send(rotation_hairpin(), 0, CODE_FORWARD);
        send(outbound(counted, roomy_remote(counted)), 0, CODE_FORWARD);
        while (send_queue.size() > 8) @(posedge clk);
      end
      finish_measure($sformatf("six hairpin flows beside count changes of another mapping in shard %0d", shard),
                     cycles_per_descriptor);
      wait_idle();
      $display("sweep evicted %0d filter words", model.sweep_settle(sweep_start, cycle, epoch));
      set_sweep(32'd0);
      send_alone(inbound(counted, gone), CODE_DROP);
      add_remotes(counted, 15 - install_count(counted));
      send_alone(outbound(counted, random_remote()), CODE_LIMIT);
    endtask

    // A table write issued while six hairpin flows in turn keep the mapping bank of the shard
    // busy. They read only their own words, so the word written is read only by descriptors
    // accepted after the write response, the first of them while it is still queued.
    task automatic busy_table_write(location_t where, bit [127:0] word, bit invert_parity);
      int ticket;
      for (int i = 0; i < 4; i++) begin
        if (model.register_value(REG_TABLE_DATA0 + 12'(4 * i)) != word[32*i+:32])
          axi_write(REG_TABLE_DATA0 + 12'(4 * i), word[32*i+:32]);
      end
      ticket = axi_start(1'b1, REG_TABLE_WRITE, {15'b0, invert_parity, 4'b0, 8'(where.index), 1'(where.way),
                                                3'(where.shard)});
      while (!axi_ticket_done(ticket)) begin
        if (send_queue.size() < 3) send(rotation_hairpin(), 0, CODE_FORWARD);
        @(posedge clk);
      end
    endtask

    // Twelve rewrites of one forward word with new external ports, in a row, so that they take
    // every slot of the shard's word store. The hairpin from flow to b reads each new word.
    task automatic rewrite_ports(int flow, int a, int b, bit [15:0] ports[12]);
      bit [127:0] word;
      foreach (ports[k]) begin
        word = forward_word(1'b1, flows[flow].generation, flows[flow].protocol, flows[flow].inside_port,
                            flows[flow].inside_address, ports[k], flows[flow].external_offset,
                            4'(install_count(flow)));
        busy_table_write(flows[flow].forward, word, 1'b0);
        send(hairpin(flow, b), 0, CODE_FORWARD);
        send(hairpin(b, a), 0, CODE_FORWARD);
        send(hairpin(flow, b), 0, CODE_FORWARD);
        wait_idle();
      end
    endtask

    // Table words read from the write queue: forward words in both ways of one index, each
    // rewritten in every slot of the word store with a port and then with its inverse. Then
    // copies with inverted parity in every slot. The lookup a frame after the one that finds the
    // error repeats it and reports the error again, and the next lookup that reaches the bank must
    // see the invalidation. Last, a rewrite of another word of that way beside a lookup that finds
    // a parity error.
    task automatic queued_table_words();
      int shard;
      int a;
      int b;
      int twin;
      int other;
      bit [15:0] ports[12];
      bit [15:0] twin_ports[12];
      bit [127:0] word;
      bit [31:0] remote;
      shard = random_below(8);
      shard_pair(shard, a, b);
      install(a);
      install(b);
      send_alone(hairpin(b, a), CODE_DROP);
      send_alone(hairpin(a, b), CODE_FORWARD);
      twin = twin_of(a);
      if (twin < 0) begin
        $display("no free way beside a forward word of shard %0d", shard);
      end else begin
        install(twin);
        send_alone(hairpin(b, twin), CODE_DROP);
        send_alone(hairpin(twin, b), CODE_FORWARD);
      end
      lookup_rotation(shard);
      foreach (ports[k]) ports[k] = 16'(random32());
      foreach (twin_ports[k]) twin_ports[k] = 16'(random32());
      for (int pass = 0; pass < 2; pass++) begin
        rewrite_ports(a, a, b, ports);
        if (twin >= 0) rewrite_ports(twin, a, b, twin_ports);
        foreach (ports[k]) ports[k] = ~ports[k];
        foreach (twin_ports[k]) twin_ports[k] = ~twin_ports[k];
      end

      word = model.mapping_forward_word(flows[a], 4'(install_count(a)));
      for (int i = 0; i < 12; i++) begin
        busy_table_write(flows[a].forward, word, 1'b1);
        send(hairpin(a, b), 0, CODE_MAP_ERROR);
        send(hairpin(a, b), 0, CODE_MAP_ERROR);
        for (int frame = 0; frame < REPEAT_FRAMES - 1; frame++) send(hairpin(b, a), 0, CODE_FORWARD);
        send(hairpin(a, b), 0, CODE_NO_FORWARD);
        send(hairpin(b, a), 0, CODE_FORWARD);
        wait_idle();
      end

      // Another forward word in the same way of this shard
      other = -1;
      for (int attempt = 0; attempt < 40 && other < 0; attempt++) begin
        other = new_flow(8'd6, shard, -1);
        if (flows[other].forward.way != flows[a].forward.way || flows[other].forward.index == flows[a].forward.index)
          other = -1;
      end
      if (other < 0) begin
        $display("no second forward word in way %0d of shard %0d", flows[a].forward.way, shard);
        return;
      end
      install(other);
      remote = roomy_remote(other);
      send_alone(outbound(other, remote), CODE_FORWARD);
      write_word(flows[a].forward, word, 1'b1);
      word = forward_word(1'b1, flows[other].generation, flows[other].protocol, flows[other].inside_port,
                          flows[other].inside_address, ~flows[other].external_port, flows[other].external_offset,
                          4'(install_count(other)));
      busy_table_write(flows[other].forward, word, 1'b0);
      send(hairpin(a, b), 0, CODE_MAP_ERROR);
      send(outbound(other, remote), 0, CODE_FORWARD);
      send(hairpin(b, a), 0, CODE_FORWARD);
      wait_idle();
      send_alone(outbound(other, remote), CODE_FORWARD);
    endtask

    // Generation reuse after a round that evicts nearly the whole filter table, on four
    // placements
    // Mass evictions, run after the cases in the same run
    task automatic mass_evictions();
      watchdog_cycles = cycle + 400000;
      for (int placement = 0; placement < 4; placement++) begin
        start_run(32'h0A000000, 17'h10000, 32'd0);
        reuse_after_mass_evictions();
      end
      start_run(32'h64400000, 17'h4000, 32'd0);
      decrements_beside_increments();
    endtask

    // -1s beside +1s for one mapping bank. Old remotes of five mappings of one shard fill one way
    // in four shards' filter sets at eleven indices ten apart, so each of those steps of the
    // third round sends four notices at once, and both lanes' count fields carry their -1s.
    // Meanwhile twelve other mappings of that shard insert new remotes, one every five frames,
    // so the +1 of slot A meets -1s of its bank. Every count is then checked through the limit.
    task automatic decrements_beside_increments();
      longint epoch = 256 * 8;
      int shard;
      int first_shard;
      int next;
      int old_owners[$];
      int inserters[$];
      location_t set;
      longint sweep_start;
      longint stream_start;
      longint stream_end;
      shard = random_below(8);
      first_shard = random_below(8);
      for (int k = 0; k < 5; k++) begin
        old_owners.push_back(new_flow(8'd6, shard, -1));
        install(old_owners[k]);
      end
      for (int k = 0; k < 12; k++) begin
        inserters.push_back(new_flow(8'd6, shard, -1));
        install(inserters[k]);
      end
      next = 0;
      set.way = -1;
      for (int b = 0; b < 11; b++) begin
        for (int j = 0; j < 4; j++) begin
          set.shard = (first_shard + 2 * j) % 8;
          set.index = 140 + 10 * b;
          send(outbound(old_owners[next % 5], remote_in_set(old_owners[next % 5], set)), 6, CODE_FORWARD);
          next++;
        end
      end
      wait_idle();

      // The third round reaches index 140 about 2 * epoch + 140 * 8 cycles after the write.
      // The new remotes stay within the model's last epoch at the check.
      set_sweep(32'd8);
      sweep_start = cycle;
      stream_start = sweep_start + 2 * epoch + 140 * 8 - 40;
      stream_end = sweep_start + 2 * epoch + 240 * 8 + 80;
      wait_cycles(int'(stream_start - cycle));
      next = 0;
      while (cycle < stream_end) begin
        send(outbound(inserters[next % 12], roomy_remote(inserters[next % 12])), 0, CODE_FORWARD);
        next++;
        wait_cycles(10);
      end
      wait_idle();
      while (cycle - sweep_start < 3 * epoch + epoch / 4 + 4) @(posedge clk);
      $display("-1s beside %0d new remotes in mapping shard %0d: %0d filter words evicted", next, shard,
               model.sweep_settle(sweep_start, cycle, epoch));
      set_sweep(32'd0);
      check_register(REG_COUNTERS + 12'(4 * CNT_EVICTED), "EVICTED beside new remotes");
      foreach (old_owners[k]) check_emptied(old_owners[k]);
      foreach (inserters[k]) begin
        add_remotes(inserters[k], 15 - install_count(inserters[k]));
        send_alone(outbound(inserters[k], random_remote()), CODE_LIMIT);
      end
    endtask

    task automatic run_cases();
      int reused;
      int quiet;
      int owners[$];
      int shard;
      int ticket;
      int table_write_latency;
      bit [31:0] stale;
      bit [127:0] word;
      longint sweep_start;
      longint epoch;
      watchdog_cycles = 120000;
      start_run(32'h64400000, 17'h4000, 32'd0);
      limit_windows();

      shard = random_below(8);
      generation_reuse(reused, stale);
      evictions_of_shard(shard, owners);
      quiet = new_flow(8'd6, shard, -1);
      install(quiet);

      // Three epochs and more: the reused mapping's remotes are kept, the stale word and the
      // remotes of the shard's mappings leave, while table writes go to that shard
      keeper_flow = reused;
      keeper_remotes.delete();
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 256; i++) begin
          for (int w = 0; w < 4; w++) begin
            if (model.filter[s][i][w].valid && model.filter[s][i][w].mapping_id == id_of(reused)
                && model.filter[s][i][w].generation == flows[reused].generation)
              keeper_remotes.push_back(model.filter[s][i][w].remote);
          end
        end
      end
      keepers_refreshed = cycle;
      epoch = 256 * 8;
      set_sweep(32'd8);
      sweep_start = cycle;
      table_write_latency = 0;
      while (cycle - sweep_start < 3 * epoch + epoch / 2) begin
        refresh_keepers(epoch);
        flows[quiet].generation = flows[quiet].generation + 10'd1;
        word = model.mapping_forward_word(flows[quiet], 4'd0);
        for (int i = 0; i < 4; i++) axi_write(REG_TABLE_DATA0 + 12'(4 * i), word[32*i+:32]);
        ticket = axi_start(1'b1, REG_TABLE_WRITE, {20'b0, 8'(flows[quiet].forward.index),
                                                  1'(flows[quiet].forward.way), 3'(flows[quiet].forward.shard)});
        axi_wait(ticket);
        if (cycle - transactions[ticket].taken_cycle > table_write_latency)
          table_write_latency = int'(cycle - transactions[ticket].taken_cycle);
        wait_cycles(200);
      end
      $display("sweep evicted %0d filter words", model.sweep_settle(sweep_start, cycle, epoch));
      $display("table writes to shard %0d during evictions answered within %0d cycles", shard, table_write_latency);
      set_sweep(32'd0);
      check_register(REG_COUNTERS + 12'(4 * CNT_EVICTED), "EVICTED");
      send_alone(outbound(reused, roomy_remote(reused)), CODE_LIMIT);
      send_alone(inbound(reused, stale), CODE_DROP);
      for (int i = 0; i < 3; i++) check_emptied(owners[i]);
      send_alone(outbound(quiet, roomy_remote(quiet)), CODE_FORWARD);
      if (table_write_latency > 2 * SLOT_WAIT_FRAMES + 64)
        fail($sformatf("a table write during evictions waited %0d cycles", table_write_latency));

      // Banks kept busy by hairpin flows. While the sweep runs, its steps may take the filter bank's
      // idle cycles, and whether inserts are deferred then is open, so that bank is tried with
      // the sweep stopped.
      starved_filter_bank(random_below(8));
      starved_mapping_bank(random_below(8));
      starved_without_repeats(random_below(8));
      check_register(REG_COUNTERS + 12'(4 * CNT_DEFERRED), "DEFERRED after banks kept busy");
      queued_table_words();
      check_register(REG_COUNTERS + 12'(4 * CNT_MAP_ERRORS), "MAP_ERRORS after queued table words");
      sweep_in_busy_bank(0);
      for (shard = 0; shard < 8; shard++) kept_words_beside_queued_writes(shard);
      reuse_after_busy_sweep();
      mass_evictions();

      print_latency_figure();
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // Generation reuse under a busy shard. Four hairpin pairs and an outbound flow in turn, all in
    // one shard, leave its filter bank one idle slot in ten cycles. V's remotes, inserted once the
    // sweep has wrapped twice, must all be gone four epochs of 256 * (SWEEP_INTERVAL + 3) cycles
    // after V's removal, so that V installed again with the same generation permits none of them.
    task automatic reuse_after_busy_sweep();
      longint reuse_cycles = 4 * 256 * (8 + 3);
      int shard;
      int other;
      int c;
      int v;
      int step;
      int ticket;
      bit [31:0] y;
      bit [31:0] remotes[12];
      bit [127:0] steps[$];
      longint sweep_start;
      longint removed_at;
      longint held_before;
      real cycles_per_descriptor;
      string label;
      // Shard 0 is the busy bank of sweep_in_busy_bank, so this case takes another
      pairs_in_shard(REPEAT_FRAMES, shard, 1 + random_below(7));
      c = new_flow(8'd6);
      install(c);
      y = remote_in_shard(c, shard);
      send_alone(outbound(c, y), CODE_FORWARD);
      other = (shard + 1 + random_below(7)) % 8;
      v = new_flow(8'd6, other, other);
      install(v);
      foreach (turn_a[p]) steps.push_back(hairpin(turn_a[p], turn_b[p]));
      steps.push_back(outbound(c, y));

      // The flows' words are seen once in epoch 1, so that the second wrap leaves them
      set_sweep(32'd8);
      sweep_start = cycle;
      wait_cycles(256 * 8);
      foreach (steps[i]) send_alone(steps[i], CODE_FORWARD);
      while (cycle - sweep_start < 4112) @(posedge clk);
      foreach (remotes[i]) begin
        remotes[i] = random_remote();
        send_alone(outbound(v, remotes[i]), CODE_FORWARD);
      end
      remove(v);
      removed_at = cycle;

      label = $sformatf("%0d hairpin pairs and an outbound flow in turn in shard %0d, SWEEP_INTERVAL 8", REPEAT_FRAMES,
                        shard);
      held_before = frames_held;
      step = 0;
      // The sweep is stopped before the window ends, which only makes the case stricter
      start_measure(1'b0);
      ticket = -1;
      while (cycle - removed_at < reuse_cycles) begin
        if (send_queue.size() < 3) begin
          send(steps[step % steps.size()], 0, CODE_FORWARD);
          step++;
        end
        if (cycle - removed_at == reuse_cycles - 40) ticket = axi_start(1'b1, REG_SWEEP_INTERVAL, 32'd0);
        @(posedge clk);
      end
      finish_measure(label, cycles_per_descriptor);
      axi_wait(ticket);
      if (transactions[ticket].taken_cycle >= removed_at + reuse_cycles)
        fail("test plan: the sweep stopped after the window");
      $display("%s: %0.3f cycles per descriptor, %0d frames held", label, cycles_per_descriptor,
               frames_held - held_before);
      wait_idle();
      $display("sweep evicted %0d filter words", model.sweep_settle(sweep_start, removed_at + reuse_cycles, 256 * 8));

      install(v);
      foreach (remotes[i]) send_alone(inbound(v, remotes[i]), CODE_DROP);
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // Generation reuse under mass evictions. 7,900 of the 8,192 filter words are valid when the
    // sweep starts, four in nearly every set, so a round of steps evicts them all. Four mappings
    // whose 60 remotes lie last in the sweep order are removed; installed again with the same
    // generations four epochs of 256 * (SWEEP_INTERVAL + 3) cycles after the write of
    // SWEEP_INTERVAL, they must permit none of the old remotes and keep their count.
    task automatic reuse_after_mass_evictions();
      longint reuse_cycles = 4 * 256 * (8 + 3);
      int others = 523;
      int other_remotes = 7840;
      int removed[4];
      int owners[$];
      int planned[8][256];
      bit [31:0] other_list[$];
      bit [31:0] remote;
      bit [31:0] old_remotes[4][15];
      location_t set;
      longint sweep_start;
      bit [31:0] evicted;
      bit [31:0] forwarded_before;
      bit [31:0] forwarded_after;
      for (int s = 0; s < 8; s++) for (int i = 0; i < 256; i++) planned[s][i] = 0;
      for (int v = 0; v < 4; v++) begin
        removed[v] = new_flow(8'd6);
        install(removed[v]);
        for (int r = 0; r < 15; r++) begin
          for (int attempt = 0; attempt < 1000; attempt++) begin
            set.shard = random_below(8);
            set.index = 248 + random_below(8);
            set.way = -1;
            if (planned[set.shard][set.index] < 4) break;
          end
          remote = remote_in_set(removed[v], set);
          planned[set.shard][set.index]++;
          old_remotes[v][r] = remote;
        end
      end
      for (int f = 0; f < others; f++) begin
        owners.push_back(new_flow(8'd6));
        install(owners[f]);
      end
      // Remote k belongs to mapping k % others, so the list takes the mappings in turn
      for (int k = 0; k < other_remotes; k++) begin
        for (int attempt = 0; attempt < 10000; attempt++) begin
          remote = random_remote();
          set = filter_here(id_of(owners[k % others]), remote);
          if (planned[set.shard][set.index] < 4) break;
        end
        if (planned[set.shard][set.index] >= 4) fail("test plan: no free filter way left");
        planned[set.shard][set.index]++;
        other_list.push_back(remote);
      end

      // The mappings take turns, one outbound descriptor each, at full rate
      for (int r = 0; r * others < other_remotes; r++) begin
        for (int v = 0; v < 4; v++) if (r < 15) send(outbound(removed[v], old_remotes[v][r]), 0, CODE_FORWARD);
        for (int k = r * others; k < (r + 1) * others && k < other_remotes; k++)
          send(outbound(owners[k % others], other_list[k]), 0, CODE_FORWARD);
        wait_sent();
      end
      wait_idle();
      for (int v = 0; v < 4; v++) remove(removed[v]);
      set_sweep(32'd8);
      sweep_start = cycle;
      for (int at = 1; at <= 3; at++) begin
        while (cycle - sweep_start < at * reuse_cycles / 3) @(posedge clk);
        axi_read(REG_COUNTERS + 12'(4 * CNT_EVICTED), evicted);
        $display("EVICTED reads %0d at %0d cycles after the write of SWEEP_INTERVAL", evicted, cycle - sweep_start);
        // The last evictions, read every 64 cycles
        while (at == 2 && evicted < other_remotes + 60 && cycle - sweep_start < reuse_cycles - 64) begin
          wait_cycles(64);
          axi_read(REG_COUNTERS + 12'(4 * CNT_EVICTED), evicted);
          if (evicted >= other_remotes + 60)
            $display("EVICTED reads %0d at %0d cycles after the write of SWEEP_INTERVAL", evicted, cycle - sweep_start);
        end
      end
      while (cycle - sweep_start < reuse_cycles + 12) @(posedge clk);
      $display("sweep evicted %0d filter words by the reuse", model.sweep_settle(sweep_start, cycle, 256 * 8));
      // The sweep stops at the reuse, so the old remotes must be gone by then, and the new
      // remotes below stay
      set_sweep(32'd0);
      for (int v = 0; v < 4; v++) install(removed[v]);
      axi_read(REG_COUNTERS + 12'(4 * CNT_FORWARDED), forwarded_before);
      for (int v = 0; v < 4; v++) for (int r = 0; r < 15; r++) send_alone(inbound(removed[v], old_remotes[v][r]), CODE_DROP);
      axi_read(REG_COUNTERS + 12'(4 * CNT_FORWARDED), forwarded_after);
      $display("old remotes forwarded: %0d of 60", forwarded_after - forwarded_before);
      for (int v = 0; v < 4; v++) send_alone(outbound(removed[v], random_remote()), CODE_FORWARD);
      wait_cycles(4000);
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // Sweep steps in a filter bank that hairpin flows in turn keep busy. There every step takes a
    // frame that the engine holds for it, and nothing else holds intake, so after a fresh clear
    // the step of hold h is the sweep's step h - 1 at index (h - 1) % 256, in epoch (h - 1) / 256.
    // The bench places descriptors between given holds, which reach the bank in the same order.

    bit busy_flow_on = 1'b0;
    bit [127:0] busy_flow_steps[$];
    int busy_flow_next = 0;
    bit [127:0] busy_specials[$];
    int busy_special_codes[$];

    task automatic busy_flow_loop();
      while (busy_flow_on) begin
        if (send_queue.size() == 0) begin
          if (busy_specials.size() > 0) send(busy_specials.pop_front(), 0, busy_special_codes.pop_front());
          else begin
            send(busy_flow_steps[busy_flow_next], 0, CODE_FORWARD);
            busy_flow_next = (busy_flow_next + 1) % busy_flow_steps.size();
          end
        end
        @(posedge clk);
      end
    endtask

    // Descriptors sent in the interval after the given hold, which has room for three of them;
    // each must be taken before the next hold
    task automatic after_hold_all(longint base, longint hold, bit [127:0] data[$], int codes[$]);
      while (frames_held - base < hold) @(posedge clk);
      if (frames_held - base > hold) fail($sformatf("test plan: hold %0d already passed", hold));
      foreach (data[i]) begin
        busy_specials.push_back(data[i]);
        busy_special_codes.push_back(codes[i]);
      end
      while (busy_specials.size() > 0 || send_queue.size() > 0) @(posedge clk);
      if (frames_held - base != hold) fail($sformatf("test plan: descriptors after hold %0d were taken after hold %0d", hold,
                                                     frames_held - base));
    endtask

    task automatic after_hold(longint base, longint hold, bit [127:0] data, int code);
      bit [127:0] one[$];
      int one_code[$];
      one.push_back(data);
      one_code.push_back(code);
      after_hold_all(base, hold, one, one_code);
    endtask

    // A partner whose external address is a remote of owner in the given filter set, and whose
    // own filter set for owner's address lies in the same shard, so a hairpin either way between
    // them keeps both of the frame's filter slots in that shard. Its count is 15, so its own
    // inserts are refused and only read.
    function automatic int set_partner(int owner, location_t set);
      mapping_t m;
      location_t where;
      for (int offset = 0; offset < int'(model.pool_size); offset++) begin
        bit taken;
        where = filter_here(id_of(owner), external_here(16'(offset)));
        if (where.shard != set.shard || where.index != set.index) continue;
        taken = 1'b0;
        foreach (flows[f]) if (flows[f].external_offset == 16'(offset)) taken = 1'b1;
        if (taken) continue;
        for (int attempt = 0; attempt < 200; attempt++) begin
          m = candidate_mapping(8'd6);
          m.external_offset = 16'(offset);
          if (!keys_free(m) || !model.place_mapping(m, 1'b0)) continue;
          if (filter_here(mapping_id_of(m.forward), external_here(flows[owner].external_offset)).shard != set.shard)
            continue;
          model.reserve_mapping(m);
          return add_flow(m);
        end
      end
      return -1;
    endfunction

    function automatic location_t word_of(int flow, bit [31:0] remote);
      location_t where;
      where = filter_here(id_of(flow), remote);
      where.way = -1;
      for (int w = 0; w < 4; w++) begin
        if (model.filter[where.shard][where.index][w].valid && model.filter[where.shard][where.index][w].remote == remote
            && model.filter[where.shard][where.index][w].mapping_id == id_of(flow))
          where.way = w;
      end
      if (where.way < 0) fail("test plan: word not found");
      return where;
    endfunction

    // The eviction against a queued write-back of the protocol models, and reads of words whose
    // eviction waits in the eviction register. A step corrects a word with one wrong bit that it
    // does not evict, so a word reaches its evicting step with the bit still wrong only when the
    // step before found a write queued for it. Each such word therefore lies at index 0 and is
    // inserted right behind another shard write in the last interval of an epoch, so that the
    // first step of the next epoch leaves it alone. Any read of index 0 corrects every word there,
    // so each of these words has an epoch of its own. Words of owner, all in the busy shard:
    //   E at index 200, inserted with one wrong bit in epoch 0 after its step there,
    //   X2 at index 0, inserted with one wrong bit at the end of epoch 0 right behind the
    //     corrected write-back that a read of E queues,
    //   V at index 100, seen again at the end of epochs 1 and 2, which queues its age refresh,
    //   X at index 0, inserted with one wrong bit at the end of epoch 1 right behind V's refresh,
    //   X3 at index 0, inserted with one wrong bit at the end of epoch 2 right behind the
    //     write-back that the read of X queues,
    //   Z, four words in each of two neighbouring sets, planted before the sweep.
    // The sweep reaches each evicting step at these timings of the read that corrects the word:
    //   X2: read 32 steps ahead, its write-back drained, evicted by the step of epoch 2,
    //   Z: no error and no read ahead, evicted in epoch 2. Words of every way are compared while
    //     their eviction waits in the eviction register, and the others after it has drained, a
    //     miss every time,
    //   X: read two steps before its step of epoch 3, behind V's refresh, so its write-back is
    //     still queued at the step, which evicts X all the same and voids the write-back, so that
    //     X never comes back,
    //   X3: no read ahead. The step of epoch 4 finds the wrong bit and evicts X3, counting it as
    //     corrected and evicted. Compares while the eviction waits and after it has drained miss
    //     and correct nothing.
    // A step also latches the request fields of the slot it takes. W, a word of owner_w at index
    // 10 inserted with one wrong bit in epoch 3 after its step, meets its step of epoch 4 in the
    // empty slot B of a hairpin whose reverse lookup finds a parity error in the other way. That
    // slot carries the dropped compare, whose fields are W's own. The write-back keeps W's old age
    // all the same, and the step of epoch 5 evicts W. F, a word without error inserted just
    // before W, takes way 0, so that W's write-back goes to way 1.
    // The bank is kept busy by REPEAT_FRAMES + 1 hairpin flows in turn, both ways of pairs and one
    // way of the last when the count is odd, whose words all lie in the shard, so that no filter
    // operation repeats one of the REPEAT_FRAMES frames before and every slot reaches the bank.
    // Their inserts are refused at the limit and take no armed injection. The case runs at an odd interval, where the held frames that pay for the
    // owed steps come 10 and 12 cycles apart.
    task automatic sweep_in_busy_bank(int shard);
      int a;
      int b;
      int pair[(REPEAT_FRAMES + 2) / 2][2];
      int owner;
      int partner_x;
      int partner_x2;
      int partner_x3;
      int partner_y;
      int partner_z[2][4];
      int partner_v;
      int partner_e;
      int owner_w;
      int partner_w;
      int partner_f;
      int blocker;
      int z_index;
      longint pacing_steps;
      longint pacing_cycles;
      real cycles_per_descriptor;
      location_t word_w;
      bit [31:0] interval;
      bit [127:0] compares[$];
      int codes[$];
      longint base;
      longint first_hold_cycle;
      location_t set;
      mapping_t m;
      start_run(32'h64400000, 17'h4000, 32'd0);

      // The flows' own words keep out of the sets below
      foreach (pair[p]) begin
        for (int attempt = 0; attempt < 20; attempt++) begin
          location_t first;
          location_t second;
          shard_pair(shard, a, b);
          first = filter_here(id_of(a), external_here(flows[b].external_offset));
          second = filter_here(id_of(b), external_here(flows[a].external_offset));
          if (!(first.index inside {0, 10, [20:95], 100, 200}) && !(second.index inside {0, 10, [20:95], 100, 200}))
            break;
        end
        install(a, 4'd14);
        install(b, 4'd14);
        send_alone(hairpin(b, a), CODE_DROP);
        send_alone(hairpin(a, b), CODE_FORWARD);
        pair[p] = '{a, b};
      end

      // Owner's words lie in other shards; partners for its remotes at indexes 0, 100, 200 and two
      // neighbouring indexes from 20 on
      partner_x = -1;
      set.shard = shard;
      set.way = -1;
      for (int attempt = 0; attempt < 50 && partner_x < 0; attempt++) begin
        owner = -1;
        for (int inner = 0; inner < 2000 && owner < 0; inner++) begin
          m = candidate_mapping(8'd6);
          if (!keys_free(m) || !model.place_mapping(m, 1'b0)) continue;
          if (m.forward.shard == shard || m.reverse.shard == shard) continue;
          model.reserve_mapping(m);
          owner = add_flow(m);
        end
        set.index = 0;
        partner_x = set_partner(owner, set);
        partner_x2 = partner_x < 0 ? -1 : set_partner(owner, set);
        partner_x3 = partner_x2 < 0 ? -1 : set_partner(owner, set);
        partner_y = partner_x3 < 0 ? -1 : set_partner(owner, set);
        if (partner_y < 0) partner_x = -1;
      end
      z_index = -1;
      for (int index = 20; index < 90 && z_index < 0; index += 2) begin
        z_index = index;
        for (int k = 0; k < 2; k++) begin
          set.index = index + k;
          for (int w = 0; w < 4; w++) begin
            partner_z[k][w] = z_index < 0 ? -1 : set_partner(owner, set);
            if (partner_z[k][w] < 0) z_index = -1;
          end
        end
      end
      set.index = 100;
      partner_v = set_partner(owner, set);
      set.index = 200;
      partner_e = set_partner(owner, set);

      // Owner_w and its partner at index 10, and a mapping whose reverse word shares the index
      // of owner_w's reverse word, stored with a parity error
      partner_w = -1;
      for (int attempt = 0; attempt < 50 && partner_w < 0; attempt++) begin
        owner_w = -1;
        for (int inner = 0; inner < 2000 && owner_w < 0; inner++) begin
          m = candidate_mapping(8'd6);
          if (!keys_free(m) || !model.place_mapping(m, 1'b0)) continue;
          if (m.forward.shard == shard || m.reverse.shard == shard || m.reverse.way != 0) continue;
          if (model.reserved[m.reverse.shard][1][m.reverse.index]) continue;
          model.reserve_mapping(m);
          owner_w = add_flow(m);
        end
        set.index = 10;
        partner_f = set_partner(owner_w, set);
        partner_w = partner_f < 0 ? -1 : set_partner(owner_w, set);
      end
      blocker = -1;
      for (int attempt = 0; attempt < 200000 && blocker < 0 && partner_w >= 0; attempt++) begin
        m = candidate_mapping(8'd6);
        if (!keys_free(m)) continue;
        m.reverse = model.mapping_place(1'b1, reverse_key(m.external_offset, m.external_port, m.protocol));
        if (m.reverse.shard != flows[owner_w].reverse.shard || m.reverse.index != flows[owner_w].reverse.index) continue;
        if (!model.place_mapping(m)) continue;
        if (m.reverse.way != 1) begin
          model.release_mapping(m);
          continue;
        end
        blocker = add_flow(m);
      end
      if (partner_x < 0 || z_index < 0 || partner_v < 0 || partner_e < 0 || blocker < 0) begin
        fail($sformatf("test plan: no partners for the sweep race in shard %0d", shard));
        return;
      end
      install(owner);
      install(partner_x, 4'd15);
      install(partner_x2, 4'd15);
      install(partner_x3, 4'd15);
      install(partner_y, 4'd15);
      install(partner_v, 4'd15);
      install(partner_e, 4'd15);
      foreach (partner_z[k, w]) begin
        install(partner_z[k][w], 4'd15);
        send_alone(hairpin(owner, partner_z[k][w]), CODE_DROP);
      end
      send_alone(hairpin(owner, partner_v), CODE_DROP);
      install(owner_w);
      install(partner_w, 4'd15);
      install(partner_f, 4'd15);
      install(blocker, 4'd0, 1'b0, 1'b0, 1'b1);

      // The flows, then the sweep; the interval is known before its write response
      busy_flow_steps.delete();
      foreach (pair[p]) begin
        busy_flow_steps.push_back(hairpin(pair[p][0], pair[p][1]));
        if (busy_flow_steps.size() < REPEAT_FRAMES + 1) busy_flow_steps.push_back(hairpin(pair[p][1], pair[p][0]));
      end
      busy_flow_next = 0;
      busy_flow_on = 1'b1;
      fork
        busy_flow_loop();
      join_none
      start_measure(1'b0);
      wait_cycles(100);
      base = frames_held;
      interval = 32'd9;
      model.sweep_interval = interval;
      set_sweep(interval);
      while (frames_held == base) @(posedge clk);
      first_hold_cycle = last_hold;

      // Epoch 0: E after its step, then X2 behind E's write-back
      while (frames_held - base < 185) @(posedge clk);
      arm_inject(17);
      after_hold(base, 205, hairpin(owner, partner_e), CODE_DROP);
      wait_cycles(20);
      arm_inject(45);
      after_hold(base, 255, hairpin(partner_e, owner), CODE_LIMIT);
      after_hold(base, 255, hairpin(owner, partner_x2), CODE_DROP);

      // Epoch 1: X2's bit corrected well ahead of its step; V's refresh, then X
      after_hold(base, 480, hairpin(partner_y, owner), CODE_DROP);
      arm_inject(21);
      after_hold(base, 511, hairpin(partner_v, owner), CODE_LIMIT);
      after_hold(base, 511, hairpin(owner, partner_x), CODE_DROP);

      // Epoch 2: X2 leaves at its step (hold 513), the two sets of Z at theirs, E at its own.
      // Ways 3 to 1 of the first set and ways 0 and 1 of the second are compared while their
      // eviction waits, the rest after it has drained.
      while (frames_held - base < 513) @(posedge clk);
      model.evict(word_of(owner, external_here(flows[partner_x2].external_offset)));
      codes = '{CODE_DROP, CODE_DROP, CODE_DROP};
      while (frames_held - base < 513 + z_index) @(posedge clk);
      for (int w = 0; w < 4; w++) model.evict(word_of(owner, external_here(flows[partner_z[0][w]].external_offset)));
      compares = '{hairpin(partner_z[0][3], owner), hairpin(partner_z[0][2], owner), hairpin(partner_z[0][1], owner)};
      after_hold_all(base, 513 + z_index, compares, codes);
      for (int w = 0; w < 4; w++) model.evict(word_of(owner, external_here(flows[partner_z[1][w]].external_offset)));
      compares = '{hairpin(partner_z[1][0], owner), hairpin(partner_z[1][1], owner)};
      after_hold_all(base, 514 + z_index, compares, codes);
      compares = '{hairpin(partner_z[0][0], owner), hairpin(partner_z[1][2], owner), hairpin(partner_z[1][3], owner)};
      after_hold_all(base, 517 + z_index, compares, codes);
      check_register(REG_COUNTERS + 12'(4 * CNT_EVICTED), "EVICTED after the steps at X2 and Z");
      while (frames_held - base < 713) @(posedge clk);
      model.evict(word_of(owner, external_here(flows[partner_e].external_offset)));

      // End of epoch 2: V's refresh, the read of X's set, and X3 behind X's write-back. Hold 768
      // drains the refresh, so the step of hold 769 finds both writes of index 0 queued and
      // evicts X, whose write-back keeps its old age.
      arm_inject(33);
      compares = '{hairpin(partner_v, owner), hairpin(partner_y, owner), hairpin(owner, partner_x3)};
      codes = '{CODE_LIMIT, CODE_DROP, CODE_DROP};
      after_hold_all(base, 767, compares, codes);
      while (frames_held - base < 769) @(posedge clk);
      model.evict(word_of(owner, external_here(flows[partner_x].external_offset)));
      while (frames_held - base < 771) @(posedge clk);
      check_register(REG_COUNTERS + 12'(4 * CNT_EVICTED), "EVICTED after the step that evicts X beside its write-back");
      check_register(REG_COUNTERS + 12'(4 * CNT_CORRECTED), "CORRECTED after the step that evicts X");

      // Epoch 3: F and W after their step
      after_hold(base, 790, hairpin(owner_w, partner_f), CODE_DROP);
      wait_cycles(20);
      arm_inject(40);
      after_hold(base, 800, hairpin(owner_w, partner_w), CODE_DROP);
      word_w = word_of(owner_w, external_here(flows[partner_w].external_offset));
      if (word_w.way != 1) fail($sformatf("test plan: W in way %0d", word_w.way));

      // Epoch 4: X3 leaves at the step of hold 1025 with its bit still wrong
      while (frames_held - base < 1025) @(posedge clk);
      model.evict(word_of(owner, external_here(flows[partner_x3].external_offset)));
      compares = '{hairpin(partner_x3, owner), hairpin(partner_x, owner), hairpin(partner_x2, owner)};
      codes = '{CODE_DROP, CODE_DROP, CODE_DROP};
      after_hold_all(base, 1025, compares, codes);
      after_hold(base, 1026, hairpin(partner_x3, owner), CODE_DROP);
      pacing_steps = frames_held - base - 1;
      pacing_cycles = last_hold - first_hold_cycle;

      // W's step of epoch 4 takes the empty slot of the dropped compare. That frame breaks the
      // flow's run, so a later hold may come without a step, and hold 1293 is placed two holds
      // after W's step of epoch 5 to allow for it. V leaves at its step of epoch 4.
      after_hold(base, 1034, hairpin(partner_w, owner_w), CODE_MAP_ERROR);
      model.sweep_correct(word_w);
      while (frames_held - base < 1040) @(posedge clk);
      check_register(REG_COUNTERS + 12'(4 * CNT_CORRECTED), "CORRECTED after W's step");
      while (frames_held - base < 1130) @(posedge clk);
      model.evict(word_of(owner, external_here(flows[partner_v].external_offset)));

      // Epoch 5: W leaves with its old age
      while (frames_held - base < 1293) @(posedge clk);
      model.evict(word_of(owner_w, external_here(flows[partner_f].external_offset)));
      model.evict(word_w);
      after_hold(base, 1293, hairpin(partner_w, owner_w), CODE_DROP);
      $display("sweep in the busy bank of shard %0d: %0d steps in %0d cycles, %0.2f cycles a step at SWEEP_INTERVAL %0d",
               shard, pacing_steps, pacing_cycles, real'(pacing_cycles) / real'(pacing_steps), interval);
      // Holds start on frame boundaries, so the two ends may each be off by part of a step
      if (pacing_cycles > pacing_steps * sweep_step_cycles(interval, 1'b1) + sweep_step_cycles(interval, 1'b1)
          || pacing_cycles < pacing_steps * sweep_step_cycles(interval, 1'b1) - sweep_step_cycles(interval, 1'b1))
        fail($sformatf("sweep took %0d cycles for %0d steps at SWEEP_INTERVAL %0d under one flow, not %0d a step",
                       pacing_cycles, pacing_steps, interval, sweep_step_cycles(interval, 1'b1)));
      busy_flow_on = 1'b0;
      finish_measure($sformatf("sweep in the busy bank of shard %0d", shard), cycles_per_descriptor);
      set_sweep(32'd0);
      wait_idle();
      check_counters();
      send_alone(hairpin(partner_x, owner), CODE_DROP);
      add_remotes(owner, 15 - install_count(owner));
      send_alone(outbound(owner, random_remote()), CODE_LIMIT);
      add_remotes(owner_w, 15 - install_count(owner_w));
      send_alone(outbound(owner_w, random_remote()), CODE_LIMIT);
    endtask

    // A step that finds a queued write of a word that it keeps leaves that write, in every way.
    // In the busy bank of one shard every held frame takes one step, that of index hold - 1, and
    // drains one queued write, as in the case above. Owner's sets at indexes 40, 42, 44 and 46 of
    // that shard hold 0 to 3 of its words before the sweep. Its next word in each, which takes the
    // next way, is inserted after the hold whose step is one index short of the set, right behind
    // a word at index 100 to 103. The next hold's step reads the set and its drain takes the
    // other word, so the write is still queued when the step decides. Every word must stay.
    task automatic kept_words_beside_queued_writes(int shard);
      int pair[(REPEAT_FRAMES + 2) / 2][2];
      int partners[4][4];
      int others[4];
      int owner;
      int a;
      int b;
      bit found;
      longint base;
      location_t set;
      location_t word;
      mapping_t m;
      start_run(32'h64400000, 17'h4000, 32'd0);

      // The flows' own words keep out of owner's sets
      foreach (pair[p]) begin
        for (int attempt = 0; attempt < 20; attempt++) begin
          location_t first;
          location_t second;
          shard_pair(shard, a, b);
          first = filter_here(id_of(a), external_here(flows[b].external_offset));
          second = filter_here(id_of(b), external_here(flows[a].external_offset));
          if (!(first.index inside {[40:46], [100:103]}) && !(second.index inside {[40:46], [100:103]})) break;
        end
        install(a, 4'd14);
        install(b, 4'd14);
        send_alone(hairpin(b, a), CODE_DROP);
        send_alone(hairpin(a, b), CODE_FORWARD);
        pair[p] = '{a, b};
      end

      // Owner's mapping words lie in other shards, its partners' remotes in the sets
      set.shard = shard;
      set.way = -1;
      found = 1'b0;
      for (int attempt = 0; attempt < 50 && !found; attempt++) begin
        owner = -1;
        for (int inner = 0; inner < 2000 && owner < 0; inner++) begin
          m = candidate_mapping(8'd6);
          if (!keys_free(m) || !model.place_mapping(m, 1'b0)) continue;
          if (m.forward.shard == shard || m.reverse.shard == shard) continue;
          model.reserve_mapping(m);
          owner = add_flow(m);
        end
        found = 1'b1;
        for (int k = 0; k < 4; k++) begin
          set.index = 40 + 2 * k;
          for (int w = 0; w <= k; w++) begin
            partners[k][w] = found ? set_partner(owner, set) : -1;
            if (partners[k][w] < 0) found = 1'b0;
          end
          set.index = 100 + k;
          others[k] = found ? set_partner(owner, set) : -1;
          if (others[k] < 0) found = 1'b0;
        end
      end
      if (!found) begin
        fail($sformatf("test plan: no partners for queued writes beside steps in shard %0d", shard));
        return;
      end
      install(owner);
      for (int k = 0; k < 4; k++) begin
        for (int w = 0; w <= k; w++) install(partners[k][w], 4'd15);
        install(others[k], 4'd15);
        for (int w = 0; w < k; w++) send_alone(hairpin(owner, partners[k][w]), CODE_DROP);
      end

      busy_flow_steps.delete();
      foreach (pair[p]) begin
        busy_flow_steps.push_back(hairpin(pair[p][0], pair[p][1]));
        if (busy_flow_steps.size() < REPEAT_FRAMES + 1) busy_flow_steps.push_back(hairpin(pair[p][1], pair[p][0]));
      end
      busy_flow_next = 0;
      busy_flow_on = 1'b1;
      fork
        busy_flow_loop();
      join_none
      wait_cycles(100);
      base = frames_held;
      model.sweep_interval = 32'd9;
      set_sweep(32'd9);
      for (int k = 0; k < 4; k++)
        after_hold_all(base, 40 + 2 * k, '{hairpin(owner, others[k]), hairpin(owner, partners[k][k])}, '{CODE_DROP, CODE_DROP});
      while (frames_held - base < 50) @(posedge clk);
      busy_flow_on = 1'b0;
      set_sweep(32'd0);
      wait_idle();
      check_register(REG_COUNTERS + 12'(4 * CNT_EVICTED), "EVICTED after queued writes beside steps");
      for (int k = 0; k < 4; k++) begin
        for (int w = 0; w <= k; w++) begin
          word = word_of(owner, external_here(flows[partners[k][w]].external_offset));
          if (word.index != 40 + 2 * k || word.way != w)
            fail($sformatf("test plan: word %0d of set %0d at index %0d way %0d", w, k, word.index, word.way));
          send_alone(hairpin(partners[k][w], owner), CODE_LIMIT);
        end
        send_alone(hairpin(others[k], owner), CODE_LIMIT);
      end
    endtask

    // ---------------------------------------------------------------------------
    // Every shard: SRAM addresses, the check bits of every filter way, full sets and the
    // forwarding of queued writes

    int set_indexes[$];
    int ways_flows[$];

    // All ones and all zeros, each with every bit flipped, then others at random
    function automatic void choose_set_indexes();
      bit taken[256];
      set_indexes = '{255, 0};
      for (int b = 0; b < 8; b++) begin
        set_indexes.push_back(255 ^ (1 << b));
        set_indexes.push_back(1 << b);
      end
      foreach (taken[i]) taken[i] = 1'b0;
      foreach (set_indexes[i]) taken[set_indexes[i]] = 1'b1;
      while (set_indexes.size() < 72) begin
        int index;
        index = random_below(256);
        if (taken[index]) continue;
        taken[index] = 1'b1;
        set_indexes.push_back(index);
      end
    endfunction

    // Software may write the count as 0 again, which keeps a few mappings inserting
    task automatic reset_count(int flow);
      wait_idle();
      wait_cycles(30);
      write_word(flows[flow].forward, model.mapping_forward_word(flows[flow], 4'd0));
    endtask

    function automatic int roomy_flow();
      int flow;
      flow = ways_flows[0];
      foreach (ways_flows[i]) if (install_count(ways_flows[i]) < install_count(flow)) flow = ways_flows[i];
      return flow;
    endfunction

    // Forward words in both ways at indexes one bit away from all ones and all zeros
    task automatic mapping_addresses(int shard);
      mapping_t m;
      int placed[$];
      for (int i = 0; i < 18; i++) begin
        for (int way = 0; way < 2; way++) begin
          for (int attempt = 0; attempt < 100; attempt++) begin
            m = candidate_mapping(8'd6);
            m.inside_address = solve_hash({8'b0, 32'b0, m.inside_port, 8'd6}, 24, shard, set_indexes[i]);
            if (keys_free(m)) break;
          end
          m.forward = model.mapping_place(1'b0, forward_key(m.inside_address, m.inside_port, 8'd6));
          if (model.free_way(m.forward) < 0) continue;
          m.forward = way_at(m.forward);
          m.reverse = m.forward;
          placed.push_back(add_flow(m));
          write_word(m.forward, model.mapping_forward_word(m, 4'd0));
        end
      end
      // Their remotes keep out of the sets that the filter checks use. Count updates of one
      // mapping bank are spread, so that the engine never holds 12 reservations there.
      foreach (placed[i]) send(outbound(placed[i], remote_in_set(placed[i], spare_set())), 4, CODE_FORWARD);
      wait_idle();
    endtask

    function automatic location_t spare_set();
      location_t set;
      bit used;
      set.shard = random_below(8);
      set.way = -1;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        set.index = random_below(256);
        used = 1'b0;
        foreach (set_indexes[i]) if (set_indexes[i] == set.index) used = 1'b1;
        if (!used && free_ways_of(set) > 1) break;
      end
      return set;
    endfunction

    function automatic int free_ways_of(location_t set);
      int free;
      free = 0;
      for (int w = 0; w < 4; w++) if (!model.filter[set.shard][set.index][w].valid) free++;
      return free;
    endfunction

    // Four words in each of 64 sets, each inserted with one bit wrong, so that every check
    // bit of every way meets an error; then a fifth remote of a full set, and sets with a word
    // that has two bits wrong
    task automatic filter_ways(int shard);
      location_t set;
      int ticket;
      int flow;
      int inserted_flow[$];
      bit [31:0] inserted_remote[$];
      bit [31:0] remote;
      bit [31:0] value;
      set.shard = shard;
      set.way = -1;
      for (int k = 0; k < 64; k++) begin
        set.index = set_indexes[k];
        while (free_ways_of(set) > 0) begin
          flow = roomy_flow();
          if (install_count(flow) >= 10) begin
            reset_count(flow);
          end
          remote = remote_in_set(flow, set);
          value = (free_ways_of(set) % 2 == 0) ? {24'b0, 6'(k), 1'b1} : {18'b0, 6'(k), 1'b1, 7'b0};
          ticket = axi_start(1'b1, REG_INJECT, value);
          send(outbound(flow, remote), 0, CODE_FORWARD, ticket);
          wait_sent();
          wait_cycles(16);
          inserted_flow.push_back(flow);
          inserted_remote.push_back(remote);
        end
      end
      foreach (inserted_flow[i]) send(inbound(inserted_flow[i], inserted_remote[i]), 0, CODE_FORWARD);
      wait_idle();
      check_register(REG_COUNTERS + 12'(4 * CNT_CORRECTED), $sformatf("CORRECTED after the ways of shard %0d", shard));

      // A full set refuses
      set.index = set_indexes[0];
      flow = roomy_flow();
      send_alone(outbound(flow, remote_in_set(flow, set)), CODE_FULL);

      // Two bits wrong in way k of a set whose lower ways hold good words; an insert of
      // another remote meets it first, then a compare
      for (int k = 0; k < 4; k++) begin
        set.index = set_indexes[64 + k];
        while (free_ways_of(set) > 4 - k) begin
          flow = roomy_flow();
          send_alone(outbound(flow, remote_in_set(flow, set)), CODE_FORWARD);
        end
        if (free_ways_of(set) == 0) continue;
        flow = roomy_flow();
        if (install_count(flow) >= 10) reset_count(flow);
        arm_inject(13 + k, 40 - k);
        remote = remote_in_set(flow, set);
        send_alone(outbound(flow, remote), CODE_FORWARD);
        send_alone(outbound(flow, remote_in_set(flow, set)), CODE_FILTER_ERROR);
        send_alone(inbound(flow, remote), CODE_DROP);
      end
      check_register(REG_COUNTERS + 12'(4 * CNT_UNCORRECTABLE), $sformatf("UNCORRECTABLE after shard %0d", shard));
    endtask

    // Inserts that queue behind a saturated filter bank, and compares that must see them
    task automatic queued_writes(int shard);
      int a;
      int b;
      int partners[$];
      int ticket;
      int twin;
      int frames;
      bit [31:0] olds[$];
      bit [127:0] word;
      real cycles_per_descriptor;
      mapping_t m;
      location_t set;
      shard_pair(shard, a, b);
      install(a);
      install(b);
      twin = twin_of(a);
      if (twin < 0) twin = twin_of(b);
      if (twin < 0) $display("no free way beside the pair's forward words in shard %0d", shard);
      else install(twin);

      // Partners whose external address is a new remote of a in this shard, and whose own
      // filter set for a's address lies here too. Each takes two ways of a set of a's that no
      // other partner and not b's address uses.
      for (int attempt = 0; attempt < 20000 && partners.size() < 5; attempt++) begin
        bit shared;
        m = candidate_mapping(8'd6);
        if (!keys_free(m) || !model.place_mapping(m, 1'b0)) continue;
        if (filter_here(id_of(a), external_here(m.external_offset)).shard != shard) continue;
        if (filter_here(mapping_id_of(m.forward), external_here(flows[a].external_offset)).shard != shard) continue;
        if (free_ways_of(filter_here(id_of(a), external_here(m.external_offset))) < 2) continue;
        set = filter_here(id_of(a), external_here(m.external_offset));
        shared = set.index == filter_here(id_of(a), external_here(flows[b].external_offset)).index;
        foreach (partners[k])
          if (set.index == filter_here(id_of(a), external_here(flows[partners[k]].external_offset)).index) shared = 1'b1;
        if (shared) continue;
        if (free_ways_of(filter_here(mapping_id_of(m.forward), external_here(flows[a].external_offset))) < 1) continue;
        model.reserve_mapping(m);
        partners.push_back(add_flow(m));
        install(partners[partners.size() - 1]);
      end

      // An older word in the set of each partner's address
      foreach (partners[k]) begin
        olds.push_back(remote_in_set(a, filter_here(id_of(a), external_here(flows[partners[k]].external_offset))));
        send(outbound(a, olds[k]), 22, CODE_FORWARD);
      end
      wait_idle();
      send_alone(hairpin(b, a), CODE_DROP);
      send_alone(hairpin(a, b), CODE_FORWARD);
      foreach (partners[k]) send_alone(hairpin(partners[k], a), CODE_DROP);

      // Both lane 0 slots of every frame land here, and both lane 1 slots apart from the flow's
      // repeats. A table write of a's forward word waits for a slot meanwhile; the count updates
      // of the inserts after its response must add to the new word. The inserts to the partners'
      // addresses and the compares after them repeat nothing, so their writes stay queued until
      // those compares have read them.
      word = model.mapping_forward_word(flows[a], 4'(install_count(a) + 2));
      for (int i = 0; i < 4; i++) axi_write(REG_TABLE_DATA0 + 12'(4 * i), word[32*i+:32]);
      ticket = axi_start(1'b1, REG_TABLE_WRITE, {20'b0, 8'(flows[a].forward.index), 1'(flows[a].forward.way),
                                                3'(flows[a].forward.shard)});
      frames = 0;
      start_measure();
      while (!axi_ticket_done(ticket)) begin
        if (send_queue.size() < 3) begin
          frames++;
          if (twin >= 0 && frames % 8 == 0 && frames <= 48) send(outbound(twin, roomy_remote(twin)), 0, CODE_FORWARD);
          else send(hairpin(a, b), 0, CODE_FORWARD);
        end
        @(posedge clk);
      end
      finish_measure($sformatf("one hairpin flow beside a table write in shard %0d", shard), cycles_per_descriptor,
                     1'b0);
      for (int i = 0; i < 4; i++) send(hairpin(a, b), 0, CODE_FORWARD);
      foreach (partners[k]) send(hairpin(a, partners[k]), 0, CODE_FORWARD);

      // Compares that read the queued words through hairpins, which leave no idle slot
      foreach (partners[k]) send(hairpin(partners[k], a), 0, CODE_FORWARD);
      foreach (partners[k]) begin
        send(hairpin(a, b), 0, CODE_FORWARD);
        send(inbound(a, external_here(flows[partners[k]].external_offset)), 0, CODE_FORWARD);
        send(hairpin(a, b), 0, CODE_FORWARD);
        send(inbound(a, olds[k]), 0, CODE_FORWARD);
      end
      wait_idle();
      foreach (partners[k]) send_alone(hairpin(partners[k], a), CODE_FORWARD);

      // New remotes of a near its limit while its +1s wait in the mapping bank, which six hairpin
      // flows in turn keep busy
      lookup_rotation(shard);
      for (int i = 0; i < 6; i++) begin
        send(rotation_hairpin(), 0, CODE_FORWARD);
        send(rotation_hairpin(), 0, CODE_FORWARD);
        send(outbound(a, roomy_remote(a)));
      end
      wait_idle();
      wait_cycles(30);
      add_remotes(a, 15 - install_count(a));
      send_alone(outbound(a, random_remote()), CODE_LIMIT);
      if (twin >= 0) begin
        add_remotes(twin, 15 - install_count(twin));
        send_alone(outbound(twin, random_remote()), CODE_LIMIT);
      end
      queued_set(shard, a, b);
    endtask

    // Four new remotes of b in one empty filter set, one per way, inserted and then compared by
    // hairpins whose filter operations all land here and none repeats, so the bank has no idle
    // cycle between them. Each partner's own set for b's address lies in this shard too, apart
    // from that set and from the others'.
    task automatic queued_set(int shard, int a, int b);
      int offsets[256][$];
      int partners[$];
      int chosen;
      location_t set;
      location_t own_set;
      mapping_t m;
      set.shard = shard;
      set.way = -1;
      for (int offset = 0; offset < int'(model.pool_size); offset++) begin
        set = filter_here(id_of(b), external_here(16'(offset)));
        if (set.shard == shard && free_ways_of(set) == 4 && offset != int'(flows[a].external_offset)
            && offset != int'(flows[b].external_offset))
          offsets[set.index].push_back(offset);
      end
      chosen = -1;
      for (int index = 0; index < 256; index++) begin
        if (offsets[index].size() >= 4 && (chosen < 0 || random_below(4) == 0)) chosen = index;
      end
      if (chosen < 0) begin
        fail($sformatf("test plan: no empty filter set of shard %0d with four pool addresses", shard));
        return;
      end
      set.shard = shard;
      set.index = chosen;
      for (int k = 0; k < offsets[chosen].size() && partners.size() < 4; k++) begin
        for (int attempt = 0; attempt < 400; attempt++) begin
          m = candidate_mapping(8'd6);
          m.external_offset = 16'(offsets[chosen][k]);
          if (!keys_free(m) || !model.place_mapping(m, 1'b0)) continue;
          own_set = filter_here(mapping_id_of(m.forward), external_here(flows[b].external_offset));
          if (own_set.shard != shard || free_ways_of(own_set) == 0 || own_set.index == chosen) continue;
          if (partners.size() > 0) begin
            bit shared;
            shared = 1'b0;
            foreach (partners[p])
              if (own_set.index == filter_here(id_of(partners[p]), external_here(flows[b].external_offset)).index)
                shared = 1'b1;
            if (shared) continue;
          end
          model.reserve_mapping(m);
          partners.push_back(add_flow(m));
          install(partners[partners.size() - 1]);
          break;
        end
      end
      if (partners.size() < 4) begin
        fail($sformatf("test plan: no partners found for a filter set of shard %0d", shard));
        return;
      end
      for (int i = 0; i < 4; i++) send(hairpin(a, b), 0, CODE_FORWARD);
      foreach (partners[k]) send(hairpin(b, partners[k]), 0, CODE_DROP);
      foreach (partners[k]) send(hairpin(partners[k], b), 0, CODE_FORWARD);
      for (int i = 0; i < 4; i++) send(hairpin(a, b), 0, CODE_FORWARD);
      wait_idle();
      if (free_ways_of(set) != 0) fail($sformatf("test plan: filter set of shard %0d not filled", shard));
      check_register(REG_COUNTERS + 12'(4 * CNT_CORRECTED), $sformatf("CORRECTED after queued words of shard %0d", shard));
      check_register(REG_COUNTERS + 12'(4 * CNT_UNCORRECTABLE), $sformatf("UNCORRECTABLE after queued words of shard %0d",
                                                                         shard));
      foreach (partners[k]) send_alone(inbound(b, external_here(flows[partners[k]].external_offset)), CODE_FORWARD);
    endtask

    // A mapping whose forward word shares the index of another's, in the other way
    function automatic int twin_of(int flow);
      mapping_t m;
      for (int attempt = 0; attempt < 100; attempt++) begin
        m = candidate_mapping(8'd6);
        m.inside_address = solve_hash({8'b0, 32'b0, m.inside_port, 8'd6}, 24, flows[flow].forward.shard,
                                      flows[flow].forward.index);
        if (!keys_free(m) || !model.place_mapping(m, 1'b0)) continue;
        if (m.forward.way == flows[flow].forward.way) continue;
        model.reserve_mapping(m);
        return add_flow(m);
      end
      return -1;
    endfunction

    // Count updates of two words at one index, queued behind a mapping bank that the six hairpin
    // flows in turn of queued_writes keep busy; the lookups read them through the queue, up to the
    // limit
    task automatic queued_counts(int shard);
      int a;
      int b;
      int twin;
      int flow;
      shard_pair(shard, a, b);
      install(a);
      install(b);
      twin = twin_of(a);
      if (twin < 0) begin
        twin = a;
        a = b;
        b = twin;
        twin = twin_of(a);
      end
      if (twin < 0) begin
        $display("no free way beside the pair's forward words in shard %0d", shard);
        return;
      end
      install(twin);
      send_alone(hairpin(b, a), CODE_DROP);
      send_alone(hairpin(a, b), CODE_FORWARD);
      if (rotation_shard != shard) fail($sformatf("test plan: no flows in turn in shard %0d", shard));
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 8; i++) begin
          flow = (i % 2 == 0) ? a : twin;
          send(rotation_hairpin(), 0, CODE_FORWARD);
          send(rotation_hairpin(), 0, CODE_FORWARD);
          send(outbound(flow, roomy_remote(flow)));
        end
        wait_idle();
      end
      rewritten_count(shard);
      wait_cycles(30);
      add_remotes(a, 15 - install_count(a));
      send_alone(outbound(a, random_remote()), CODE_LIMIT);
      add_remotes(twin, 15 - install_count(twin));
      send_alone(outbound(twin, random_remote()), CODE_LIMIT);
    endtask

    // A remote outside the pool that the filter bank holds for a flow, from the model
    function automatic bit [31:0] permitted_remote(int flow);
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 256; i++) begin
          for (int w = 0; w < 4; w++) begin
            if (model.filter[s][i][w].valid && model.filter[s][i][w].mapping_id == id_of(flow)
                && model.filter[s][i][w].generation == flows[flow].generation
                && !address_in_pool(model.filter[s][i][w].remote, model.pool_base, model.pool_size))
              return model.filter[s][i][w].remote;
          end
        end
      end
      fail("test plan: flow holds no remote");
      return '0;
    endfunction

    // A descriptor from flow to a pool address that no mapping holds, with a destination port
    // whose reverse lookup lands in the given shard. The reverse lookup misses, and the insert of
    // the new remote stands.
    function automatic bit [127:0] reverse_miss(int flow, int shard);
      descriptor_t d;
      bit [15:0] offset;
      bit taken;
      location_t set;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        offset = 16'(random_below(int'(model.pool_size)));
        taken = 1'b0;
        foreach (flows[f]) if (flows[f].external_offset == offset) taken = 1'b1;
        if (taken || free_ways_of(filter_here(id_of(flow), external_here(offset))) == 0) continue;

        // A pool address that the flow already holds would hit, not insert
        set = filter_here(id_of(flow), external_here(offset));
        for (int w = 0; w < 4; w++)
          if (model.filter[set.shard][set.index][w].valid && model.filter[set.shard][set.index][w].mapping_id == id_of(flow)
              && model.filter[set.shard][set.index][w].remote == external_here(offset))
            taken = 1'b1;
        if (taken) continue;
        d = unpack_descriptor(hairpin(flow, flow));
        d.dst = external_here(offset);
        for (int port = 0; port < 64; port++) begin
          d.dport = 16'(random32());
          if (model.mapping_place(1'b1, reverse_key(offset, d.dport, d.proto)).shard == shard
              && !used_key.exists({1'b1, reverse_key(offset, d.dport, d.proto)}))
            return pack_descriptor(d);
        end
      end
      fail("test plan: no pool address for a reverse miss");
      return pack_descriptor(d);
    endfunction

    // Count updates of a way 0 word at 13 wait behind six hairpin flows in turn, which keep both
    // lane 0 slots of every frame in this shard, and between the first and the second software
    // removes the way 1 word at the same index. The removal ends nothing of way 0, so a lookup in
    // a slot after the second +1 must find the mapping full. The removal takes slot B of an
    // outbound frame of a and one of b, which keep the bank busy in slot A. Each round queues five
    // writes in that bank (the count written back to 13, a new remote of a or b, both +1s and
    // the removal), so sixteen rounds place the first +1 in every entry of its write queue.
    task automatic count_beside_removal(int shard);
      int a;
      int b;
      int counted;
      int twin;
      int ticket;
      int fillers;
      bit [31:0] known;
      bit [31:0] known_b;
      bit [127:0] word;
      shard_pair(shard, a, b);
      install(a);
      install(b);
      counted = -1;
      for (int attempt = 0; attempt < 40 && counted < 0; attempt++) begin
        counted = new_flow(8'd6, shard, -1);
        if (flows[counted].forward.way != 0) counted = -1;
      end
      twin = counted < 0 ? -1 : twin_of(counted);
      if (twin < 0) begin
        fail($sformatf("test plan: no two free ways at one index of shard %0d", shard));
        return;
      end
      install(counted);
      known = roomy_remote(a);
      known_b = roomy_remote(b);
      send_alone(outbound(a, known), CODE_FORWARD);
      send_alone(outbound(b, known_b), CODE_FORWARD);
      send_alone(hairpin(b, a), CODE_DROP);
      send_alone(hairpin(a, b), CODE_FORWARD);
      lookup_rotation(shard);
      word = model.mapping_forward_word(flows[counted], 4'd13);

      for (int round = 0; round < 16; round++) begin
        write_word(flows[counted].forward, word);
        axi_write(REG_TABLE_DATA0, {word[31:1], 1'b0});
        send_alone(outbound(round % 2 == 0 ? a : b, roomy_remote(round % 2 == 0 ? a : b)), CODE_FORWARD);

        // The removal waits behind full frames before the first +1 is issued
        for (int i = 0; i < 20; i++) send(rotation_hairpin(), 0, CODE_FORWARD);
        ticket = axi_start(1'b1, REG_TABLE_WRITE, {20'b0, 8'(flows[twin].forward.index), 1'(flows[twin].forward.way),
                                                  3'(flows[twin].forward.shard)});
        while (transactions[ticket].state != AXI_WAITING && transactions[ticket].state != AXI_DONE) @(posedge clk);
        wait_cycles(4);
        fillers = send_queue.size();
        send(reverse_miss(counted, shard), 0, CODE_NO_REVERSE);
        for (int i = 0; i < 5; i++) send(rotation_hairpin(), 0, CODE_FORWARD);
        send(reverse_miss(counted, shard), 0, CODE_NO_REVERSE);
        for (int i = 0; i < 5; i++) send(rotation_hairpin(), 0, CODE_FORWARD);
        send(outbound(a, known), 0, CODE_FORWARD);
        send(outbound(b, known_b), 0, CODE_FORWARD);
        for (int i = 0; i < 4; i++) send(rotation_hairpin(), 0, CODE_FORWARD);
        send(outbound(counted, roomy_remote(counted)), 0, CODE_LIMIT);
        for (int i = 0; i < 3; i++) send(rotation_hairpin(), 0, CODE_FORWARD);
        if (fillers < 2) fail($sformatf("test plan: %0d frames left ahead of the +1s", fillers));
        axi_wait(ticket);
        if (send_queue.size() > 9) fail("test plan: the removal was answered before the outbound frames");
        wait_idle();
        if (install_count(counted) != 15) fail($sformatf("test plan: count %0d after two +1s from 13", install_count(counted)));
      end
      check_register(REG_COUNTERS + 12'(4 * CNT_LIMITED), $sformatf("LIMITED beside removals in shard %0d", shard));
      send_alone(outbound(counted, roomy_remote(counted)), CODE_LIMIT);
    endtask

    // A +1 waits behind the six hairpin flows in turn of queued_writes, which take both lane 0
    // slots of every frame in this shard, when software rewrites that forward word with its
    // generation and a count of 13. A frame left empty carries the write's two beats. A new remote
    // after the write response adds to 13, and a third, 24 cycles later, reads 14 and is still
    // allowed: the first +1 ended with the rewrite. Both ways of one index are tried.
    task automatic rewritten_count(int shard);
      int counted[2];
      int partners[$];
      int flow;
      int ticket;
      longint gap_taken;
      real cycles_per_descriptor;
      mapping_t m;
      bit [127:0] word;
      counted[1] = -1;
      for (int attempt = 0; attempt < 40 && counted[1] < 0; attempt++) begin
        counted[0] = new_flow(8'd6, shard, -1);
        if (flows[counted[0]].forward.way == 0) counted[1] = twin_of(counted[0]);
      end
      if (counted[1] < 0) begin
        $display("no free way beside a forward word of shard %0d", shard);
        return;
      end
      install(counted[0]);
      install(counted[1]);

      // Partners' reverse words lie in this shard, and their addresses in sets elsewhere
      for (int attempt = 0; attempt < 20000 && partners.size() < 6; attempt++) begin
        m = candidate_mapping(8'd6);
        if (!keys_free(m) || !model.place_mapping(m, 1'b0)) continue;
        if (m.reverse.shard != shard) continue;
        if (filter_here(id_of(counted[0]), external_here(m.external_offset)).shard == shard
            || filter_here(id_of(counted[1]), external_here(m.external_offset)).shard == shard) continue;
        if (free_ways_of(filter_here(id_of(counted[0]), external_here(m.external_offset))) == 0
            || free_ways_of(filter_here(id_of(counted[1]), external_here(m.external_offset))) == 0) continue;
        model.reserve_mapping(m);
        partners.push_back(add_flow(m));
        install(partners[partners.size() - 1]);
      end
      if (partners.size() < 6) begin
        fail($sformatf("test plan: no partners found for shard %0d", shard));
        return;
      end
      if (rotation_shard != shard) fail($sformatf("test plan: no flows in turn in shard %0d", shard));

      foreach (counted[k]) begin
        flow = counted[k];
        word = model.mapping_forward_word(flows[flow], 4'd13);
        for (int i = 0; i < 4; i++) axi_write(REG_TABLE_DATA0 + 12'(4 * i), word[32*i+:32]);
        for (int i = 0; i < 8; i++) send(rotation_hairpin(), 0, CODE_FORWARD);
        send(hairpin(flow, partners[3 * k]), 0, CODE_DROP);
        for (int i = 0; i < 11; i++) send(rotation_hairpin(), 0, CODE_FORWARD);
        send(rotation_hairpin(), 3, CODE_FORWARD);
        gap_taken = accepted_total + send_queue.size();
        while (send_queue.size() > 12) @(posedge clk);
        ticket = axi_start(1'b1, REG_TABLE_WRITE, {20'b0, 8'(flows[flow].forward.index), 1'(flows[flow].forward.way),
                                                  3'(flows[flow].forward.shard)});

        // Measured from the descriptor after the gap
        while (!axi_ticket_done(ticket)) begin
          if (send_queue.size() < 3) send(rotation_hairpin(), 0, CODE_FORWARD);
          if (!measuring && accepted_total >= gap_taken) start_measure(1'b0);
          @(posedge clk);
        end
        send(hairpin(flow, partners[3 * k + 1]), 0, CODE_DROP);
        for (int i = 0; i < 11; i++) send(rotation_hairpin(), 0, CODE_FORWARD);
        send(hairpin(flow, partners[3 * k + 2]), 0, CODE_DROP);
        for (int i = 0; i < 3; i++) send(rotation_hairpin(), 0, CODE_FORWARD);
        while (!measuring) begin
          if (accepted_total >= gap_taken) start_measure(1'b0);
          else @(posedge clk);
        end
        finish_measure($sformatf("six hairpin flows beside a count rewrite in shard %0d", shard), cycles_per_descriptor);
        wait_idle();
        if (install_count(flow) != 15) fail($sformatf("test plan: rewritten count reads %0d", install_count(flow)));
        check_register(REG_COUNTERS + 12'(4 * CNT_INSERTED), $sformatf("INSERTED after a rewrite in shard %0d", shard));
        check_register(REG_COUNTERS + 12'(4 * CNT_LIMITED), $sformatf("LIMITED after a rewrite in shard %0d", shard));
        send_alone(outbound(flow, roomy_remote(flow)), CODE_LIMIT);
      end
    endtask

    task automatic run_shards();
      watchdog_cycles = 400000;
      start_run(32'h64400000, 17'h4000, 32'd0);
      choose_set_indexes();
      ways_flows.delete();
      for (int i = 0; i < 4; i++) begin
        ways_flows.push_back(new_flow(8'd6));
        install(ways_flows[i]);
      end
      for (int shard = 0; shard < 8; shard++) begin
        queued_writes(shard);
        queued_counts(shard);
        mapping_addresses(shard);
        filter_ways(shard);
        check_counters();
        $display("shard %0d done at cycle %0d", shard, cycle);
      end
      count_beside_removal(1);
      print_latency_figure();
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // Errors injected into mapping parity and filter words

    int inject_flows[$];

    // An insert that takes the armed bits, a compare of the word, and a second compare that
    // finds it written back; the flow with the most room takes the remote
    task automatic inject_check(int compare_code);
      int flow;
      bit [31:0] remote;
      flow = inject_flows[0];
      foreach (inject_flows[i]) if (install_count(inject_flows[i]) < install_count(flow)) flow = inject_flows[i];
      remote = random_remote();
      send_alone(outbound(flow, remote), CODE_FORWARD);
      send_alone(inbound(flow, remote), compare_code);
      send_alone(inbound(flow, remote), compare_code == CODE_FORWARD ? CODE_FORWARD : CODE_DROP);
    endtask

    // A lone mapping whose forward word is in way 0 of the given shard, away from an index in use
    function automatic int lonely_flow_in_shard(int shard, int avoid_index);
      mapping_t m;
      for (int attempt = 0; attempt < 200000; attempt++) begin
        m = candidate_mapping(8'd6);
        m.forward = model.mapping_place(1'b0, forward_key(m.inside_address, m.inside_port, m.protocol));
        if (m.forward.shard != shard || m.forward.index == avoid_index) continue;
        if (!keys_free(m) || !model.place_mapping(m, 1'b0)) continue;
        if (m.forward.way != 0 || model.reserved[shard][1][m.forward.index]) continue;
        model.reserve_mapping(m);
        model.reserved[shard][1][m.forward.index] = 1'b1;
        return add_flow(m);
      end
      fail("test plan: no lone mapping found in the shard");
      return 0;
    endfunction

    // A key that no mapping uses, whose forward lookup lands at the given place
    function automatic bit [127:0] missing_at(int shard, int index);
      mapping_t m;
      location_t where;
      for (int attempt = 0; attempt < 400000; attempt++) begin
        m = candidate_mapping(8'd6);
        if (!keys_free(m)) continue;
        where = model.mapping_place(1'b0, forward_key(m.inside_address, m.inside_port, m.protocol));
        if (where.shard != shard || where.index != index) continue;
        return outbound(add_flow(m), random_remote());
      end
      fail("test plan: no free key found for a mapping index");
      return '0;
    endfunction

    // Words with inverted parity in way 1 beside the forward words of two mappings of one shard.
    // Lookups of unused keys at both indexes find them bad, so two invalidations of way 1 wait in
    // the bank while an outbound flow of the first mapping keeps reading its index. Each must land
    // at its own index: the second mapping's next lookup finds no error.
    task automatic invalidations_under_flow();
      int first;
      int second;
      bit [31:0] remote;
      bit [127:0] filler;
      bit [127:0] probe[2];
      location_t bad;
      first = lonely_flow_in_shard(random_below(8), -1);
      second = lonely_flow_in_shard(flows[first].forward.shard, flows[first].forward.index);
      install(first);
      install(second);
      probe[0] = missing_at(flows[first].forward.shard, flows[first].forward.index);
      probe[1] = missing_at(flows[second].forward.shard, flows[second].forward.index);
      foreach (probe[i]) begin
        filler = model.mapping_forward_word(flows[i == 0 ? first : second], 4'd0);
        filler[69:54] = ~filler[69:54];
        bad = flows[i == 0 ? first : second].forward;
        bad.way = 1;
        write_word(bad, filler, 1'b1);
      end
      remote = random_remote();
      send(probe[0], 0, CODE_MAP_ERROR);
      send(probe[1], 0, CODE_MAP_ERROR);
      for (int i = 0; i < 40; i++) send(outbound(first, remote), 0, CODE_FORWARD);
      wait_idle();
      check_register(REG_COUNTERS + 12'(4 * CNT_MAP_ERRORS), "MAP_ERRORS after two invalidations under a flow");
      send_alone(outbound(second, random_remote()), CODE_FORWARD);
      send_alone(outbound(first, remote), CODE_FORWARD);
    endtask

    // A word with inverted parity in way 1 beside the forward word of a hairpin flow in one shard.
    // A lookup of an unused key at that index queues the invalidation, which drains in the slot
    // that a repeat of the flow's next forward lookup leaves empty. That lookup, two cycles after
    // the probe, must see the invalidated word, not the bad one.
    task automatic invalidation_under_hairpin_flow();
      int a;
      int b;
      int shard;
      bit [127:0] filler;
      bit [127:0] probe;
      location_t bad;
      for (int attempt = 0; attempt < 20; attempt++) begin
        shard = random_below(8);
        shard_pair(shard, a, b);
        if (flows[a].forward.way == 0 && !model.reserved[shard][1][flows[a].forward.index]) break;
      end
      if (flows[a].forward.way != 0) fail("test plan: no flow pair with a free way 1 beside its forward word");
      bad = flows[a].forward;
      bad.way = 1;
      model.reserved[bad.shard][1][bad.index] = 1'b1;
      install(a);
      install(b);
      send_alone(hairpin(b, a), CODE_DROP);
      send_alone(hairpin(a, b), CODE_FORWARD);
      probe = missing_at(bad.shard, bad.index);
      filler = model.mapping_forward_word(flows[a], 4'd0);
      filler[69:54] = ~filler[69:54];
      write_word(bad, filler, 1'b1);
      send(probe, 0, CODE_MAP_ERROR);
      for (int i = 0; i < 40; i++) send(hairpin(a, b), 0, CODE_FORWARD);
      wait_idle();
      check_register(REG_COUNTERS + 12'(4 * CNT_MAP_ERRORS), "MAP_ERRORS after an invalidation under a hairpin flow");
    endtask

    // Repeats answered by the engine. A compare or insert in each of the REPEAT_FRAMES frames after
    // one that met a word with two wrong bits repeats it and punts with FILTER_ERROR too, while
    // UNCORRECTABLE counts the word once; the next is issued and finds the word gone, and an
    // insert that the list still marks known held then only compares and is deferred. An
    // INSERT_LIMITED that repeats or meets such a word punts with FILTER_ERROR and is no LIMIT
    // refusal. A compare after an insert of its operands is issued, also when the insert is slot
    // A of its own frame (a hairpin to its own external address).
    task automatic repeat_answers();
      int f;
      int m;
      bit [31:0] remote;
      bit [31:0] own;
      f = new_flow(8'd6);
      install(f);
      arm_inject(3, 40);
      remote = roomy_remote(f);
      send_alone(outbound(f, remote), CODE_FORWARD);
      for (int i = 0; i <= REPEAT_FRAMES; i++) send(inbound(f, remote), 0, CODE_FILTER_ERROR);
      send(inbound(f, remote), 0, CODE_DROP);
      wait_idle();
      check_register(REG_COUNTERS + 12'(4 * CNT_UNCORRECTABLE), "UNCORRECTABLE after repeated compares");

      arm_inject(0, 56);
      remote = roomy_remote(f);
      send_alone(outbound(f, remote), CODE_FORWARD);
      for (int i = 0; i <= REPEAT_FRAMES; i++) send(outbound(f, remote), 0, CODE_FILTER_ERROR);
      send(outbound(f, remote), 0, CODE_DEFERRED);
      wait_idle();
      check_register(REG_COUNTERS + 12'(4 * CNT_UNCORRECTABLE), "UNCORRECTABLE after repeated inserts");
      send_alone(outbound(f, remote), CODE_FORWARD);

      m = new_flow(8'd6);
      install(m, 4'd14);
      arm_inject(9, 63);
      remote = roomy_remote(m);
      send_alone(outbound(m, remote), CODE_FORWARD);
      for (int i = 0; i <= REPEAT_FRAMES; i++) send(outbound(m, remote), 0, CODE_FILTER_ERROR);
      send(outbound(m, remote), 0, CODE_LIMIT);
      wait_idle();
      check_counters();

      remote = roomy_remote(f);
      send(inbound(f, remote), 0, CODE_DROP);
      send(outbound(f, remote), 0, CODE_FORWARD);
      send(inbound(f, remote), 0, CODE_FORWARD);
      send(inbound(f, remote), 0, CODE_FORWARD);
      own = external_here(flows[f].external_offset);
      send(inbound(f, own), 0, CODE_DROP);
      send(hairpin(f, f), 0, CODE_FORWARD);
      wait_idle();
      check_counters();
    endtask

    // The same beside two hairpin pairs of one shard in alternate frames. The invalidation drains
    // in the slot that a repeat of A2's lookup leaves empty, just after A1's forward lookup of the
    // frame after next. That lookup must see the invalidated word, and no frame may be held.
    task automatic invalidation_under_two_pairs();
      int a[2];
      int b[2];
      int shard;
      longint extra;
      real cycles_per_descriptor;
      bit [127:0] filler;
      bit [127:0] probe;
      location_t bad;
      for (int attempt = 0; attempt < 20; attempt++) begin
        shard = random_below(8);
        shard_pair(shard, a[0], b[0]);
        if (flows[a[0]].forward.way == 0 && !model.reserved[shard][1][flows[a[0]].forward.index]) break;
      end
      if (flows[a[0]].forward.way != 0) fail("test plan: no flow pair with a free way 1 beside its forward word");
      bad = flows[a[0]].forward;
      bad.way = 1;
      model.reserved[bad.shard][1][bad.index] = 1'b1;
      shard_pair(shard, a[1], b[1]);
      for (int p = 0; p < 2; p++) begin
        install(a[p]);
        install(b[p]);
        send_alone(hairpin(b[p], a[p]), CODE_DROP);
        send_alone(hairpin(a[p], b[p]), CODE_FORWARD);
      end
      probe = missing_at(bad.shard, bad.index);
      filler = model.mapping_forward_word(flows[a[0]], 4'd0);
      filler[69:54] = ~filler[69:54];
      write_word(bad, filler, 1'b1);
      start_measure();
      send(probe, 0, CODE_MAP_ERROR);
      for (int i = 0; i < 40; i++) begin
        send(hairpin(a[1], b[1]), 0, CODE_FORWARD);
        send(hairpin(a[0], b[0]), 0, CODE_FORWARD);
      end
      finish_measure("invalidation beside two hairpin pairs in alternate frames", cycles_per_descriptor);
      extra = (measure_last - measure_first) - 2 * longint'(measure_count - 1);
      if (extra != 0) fail($sformatf("invalidation beside two hairpin pairs: intake held for %0d cycles", extra));
      wait_idle();
      check_register(REG_COUNTERS + 12'(4 * CNT_MAP_ERRORS), "MAP_ERRORS after an invalidation under two hairpin pairs");
    endtask

    task automatic run_errors();
      int a;
      int b;
      int c;
      int d;
      int e;
      int g;
      int h;
      int p;
      int q;
      int emptied;
      bit [31:0] remote;
      bit [31:0] remote_two;
      longint sweep_start;
      longint epoch;
      watchdog_cycles = 60000;
      start_run(32'h64400000, 17'h4000, 32'd0);
      a = new_lonely_flow();
      b = new_lonely_flow();
      c = new_lonely_flow();
      d = new_flow(8'd6);
      e = new_flow(8'd6);
      g = new_lonely_flow();
      h = new_flow(8'd6);

      // Mapping words with inverted parity
      install(a, 0, 1'b0, 1'b1, 1'b0);
      install(b, 0, 1'b0, 1'b0, 1'b1);
      install(c, 0, 1'b0, 1'b1, 1'b0);
      install(d);
      install(e);
      install(g);
      install(h);
      send_alone(outbound(a, random_remote()), CODE_MAP_ERROR);
      send_alone(outbound(a, random_remote()), CODE_NO_FORWARD);
      send_alone(inbound(b, random_remote()), CODE_MAP_ERROR);
      send_alone(inbound(b, random_remote()), CODE_NO_REVERSE);
      send_alone(hairpin(c, d), CODE_MAP_ERROR);
      send_alone(hairpin(c, d), CODE_NO_FORWARD);
      check_register(REG_COUNTERS + 12'(4 * CNT_MAP_ERRORS), "MAP_ERRORS");
      flows[a].generation = flows[a].generation + 10'd1;
      install(a);
      send_alone(outbound(a, random_remote()), CODE_FORWARD);

      // A parity error in either way punts even when the other way hits
      shared_reverse_pair(p, q);
      install(p, 0, 1'b0, 1'b0, 1'b1);
      install(q);
      remote = random_remote();
      send_alone(outbound(q, remote), CODE_FORWARD);
      send_alone(inbound(q, remote), CODE_MAP_ERROR);
      send_alone(inbound(q, remote), CODE_FORWARD);
      write_word(flows[q].reverse, model.mapping_reverse_word(flows[q], 1'b0), 1'b1);
      write_word(flows[p].reverse, model.mapping_reverse_word(flows[p], 1'b0));
      remote_two = random_remote();
      send_alone(outbound(p, remote_two), CODE_FORWARD);
      send_alone(inbound(p, remote_two), CODE_MAP_ERROR);
      send_alone(inbound(p, remote_two), CODE_FORWARD);
      write_word(flows[p].reverse, model.mapping_reverse_word(flows[p], 1'b0), 1'b1);
      write_word(flows[q].reverse, model.mapping_reverse_word(flows[q], 1'b0), 1'b1);
      check_register(REG_COUNTERS + 12'(4 * CNT_MAP_ERRORS), "MAP_ERRORS before both ways");
      send_alone(inbound(p, remote_two), CODE_MAP_ERROR);
      send_alone(inbound(q, remote), CODE_NO_REVERSE);

      // One lookup that finds both words bad counts once
      check_register(REG_COUNTERS + 12'(4 * CNT_MAP_ERRORS), "MAP_ERRORS after a lookup with both ways bad");

      // A hairpin whose reverse lookup meets a parity error still inserts
      write_word(flows[p].reverse, model.mapping_reverse_word(flows[p], 1'b0), 1'b1);
      write_word(flows[q].reverse, model.mapping_reverse_word(flows[q], 1'b0));
      send_alone(hairpin(e, q), CODE_MAP_ERROR);
      check_register(REG_COUNTERS + 12'(4 * CNT_INSERTED), "INSERTED after a hairpin with a parity error");
      send_alone(hairpin(e, q), CODE_DROP);
      send_alone(hairpin(q, e), CODE_FORWARD);

      invalidations_under_flow();
      invalidation_under_hairpin_flow();
      invalidation_under_two_pairs();

      // One wrong bit: used corrected, written back, counted once
      arm_inject(5);
      remote = random_remote();
      send_alone(outbound(d, remote), CODE_FORWARD);
      check_register(REG_INJECT, "INJECT after the insert");
      send_alone(inbound(d, remote), CODE_FORWARD);
      send_alone(inbound(d, remote), CODE_FORWARD);
      check_register(REG_COUNTERS + 12'(4 * CNT_CORRECTED), "CORRECTED");
      arm_inject(61);
      remote = random_remote();
      send_alone(outbound(d, remote), CODE_FORWARD);
      send_alone(outbound(d, remote), CODE_FORWARD);
      check_register(REG_COUNTERS + 12'(4 * CNT_CORRECTED), "CORRECTED");

      // Two wrong bits: invalidated, counted, the descriptor punts
      arm_inject(3, 40);
      remote = random_remote();
      send_alone(outbound(d, remote), CODE_FORWARD);
      send_alone(inbound(d, remote), CODE_FILTER_ERROR);
      send_alone(inbound(d, remote), CODE_DROP);
      send_alone(outbound(d, remote), CODE_FORWARD);
      send_alone(inbound(d, remote), CODE_FORWARD);
      arm_inject(0, 56);
      remote = random_remote();
      send_alone(outbound(d, remote), CODE_FORWARD);
      send_alone(outbound(d, remote), CODE_FILTER_ERROR);
      send_alone(outbound(d, remote), CODE_FORWARD);
      check_register(REG_COUNTERS + 12'(4 * CNT_UNCORRECTABLE), "UNCORRECTABLE");
      arm_inject(9, 63);
      send_alone(hairpin(d, e), CODE_DROP);
      send_alone(hairpin(e, d), CODE_FILTER_ERROR);

      // Each lost word left the count one high: the limit comes early
      $display("flow with lost filter words has count %0d", install_count(d));
      add_remotes(d, 15 - install_count(d));
      send_alone(outbound(d, random_remote()), CODE_LIMIT);
      write_word(flows[p].reverse, model.mapping_reverse_word(flows[p], 1'b0), 1'b1);
      send_alone(hairpin(d, p), CODE_MAP_ERROR);
      check_register(REG_COUNTERS + 12'(4 * CNT_LIMITED), "LIMITED after a hairpin with a parity error");

      // Arm bits go to the next allowed insert, even one that finds its remote present
      remote = random_remote();
      send_alone(outbound(e, remote), CODE_FORWARD);
      arm_inject(7);
      send_alone(outbound(e, remote), CODE_FORWARD);
      check_register(REG_INJECT, "INJECT after an insert that hit");
      remote_two = random_remote();
      send_alone(outbound(e, remote_two), CODE_FORWARD);
      send_alone(inbound(e, remote_two), CODE_FORWARD);
      check_register(REG_COUNTERS + 12'(4 * CNT_CORRECTED), "CORRECTED after an insert that hit");
      arm_inject(11, 44);
      send_alone(outbound(d, random_remote()), CODE_LIMIT);
      check_register(REG_INJECT, "INJECT after a refused insert");
      remote = random_remote();
      send_alone(outbound(e, remote), CODE_FORWARD);
      check_register(REG_INJECT, "INJECT after an allowed insert");
      send_alone(inbound(e, remote), CODE_FILTER_ERROR);

      repeat_answers();

      // Every bit of the filter word alone is corrected, and pairs whose bit numbers differ in one
      // place are not
      inject_flows.delete();
      for (int i = 0; i < 6; i++) begin
        inject_flows.push_back(new_flow(8'd6));
        install(inject_flows[i]);
      end
      for (int k = 0; k < 64; k++) begin
        if (k % 2 == 0) arm_inject(k);
        else arm_inject(-1, k);
        inject_check(CODE_FORWARD);
      end
      check_register(REG_COUNTERS + 12'(4 * CNT_CORRECTED), "CORRECTED after every bit");
      for (int j = 0; j < 6; j++) begin
        arm_inject(45, 45 ^ (1 << j));
        inject_check(CODE_FILTER_ERROR);
      end
      arm_inject(22, 22);
      inject_check(CODE_FORWARD);
      check_register(REG_COUNTERS + 12'(4 * CNT_UNCORRECTABLE), "UNCORRECTABLE after pairs");

      // A count update that reads a word with bad parity, and the sweep meeting bad filter words
      remote = random_remote();
      send_alone(outbound(g, remote), CODE_FORWARD);
      write_word(flows[g].forward, model.mapping_forward_word(flows[g], 4'(install_count(g))), 1'b1);
      arm_inject(30);
      send_alone(outbound(h, random_remote()), CODE_FORWARD);
      arm_inject(31, 50);
      remote_two = random_remote();
      send_alone(outbound(h, remote_two), CODE_FORWARD);
      plant_keepers(emptied);
      epoch = 256 * 8;
      set_sweep(32'd8);
      sweep_start = cycle;
      while (cycle - sweep_start < 3 * epoch + epoch / 2) begin
        refresh_keepers(epoch);
        wait_cycles(100);
      end
      $display("sweep evicted %0d filter words", model.sweep_settle(sweep_start, cycle, epoch));
      set_sweep(32'd0);
      check_counters();
      check_emptied(emptied);
      check_emptied_shards();
      send_alone(outbound(g, remote), CODE_NO_FORWARD);
      send_alone(inbound(h, remote_two), CODE_DROP);
      print_latency_figure();
      finish_run();
    endtask

  endclass

  bench_runs runs = new();

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model.explain = 1'b1;
    random_state = random_state ^ (64'(seed) * 64'hD1B54A32D192ED03);
    wait (started);
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": runs.run_workload();
      "throughput": runs.run_throughput();
      "latency": runs.run_latency();
      "round_trip": runs.run_round_trip();
      "backpressure": runs.run_backpressure();
      "reset_core": runs.run_reset_core();
      "reset_axi": runs.run_reset_axi();
      "tables": runs.run_tables();
      "limits": runs.run_limits();
      "errors": runs.run_errors();
      "shards": runs.run_shards();
      "cases": runs.run_cases();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_now();
      end
    endcase
  end

endmodule
