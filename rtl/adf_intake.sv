// Descriptor intake. desc_ready is a register that can be high only in the
// first cycle of a frame, and an accepted descriptor is registered at the
// port. In the next cycle it is classified against the pool, its pool
// offset is formed and an inside descriptor's forward lookup is hashed for
// slot A. The reverse lookup of an inbound or hairpin descriptor is hashed
// one cycle later from stage 1, for slot B.
module adf_intake
  import adf_pkg::*;
  import adf_engine_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  // Descriptor port
  input  logic desc_valid,
  output logic desc_ready,
  // verilator lint_off UNUSEDSIGNAL
  // Bits 127:124 are ignored on input
  input  logic [127:0] desc_data,
  // verilator lint_on UNUSEDSIGNAL

  // Frame and holds
  input  logic frame_last,
  input  logic accept_allowed,

  // Settings
  input  logic [31:0] pool_base,
  input  logic [16:0] pool_size,
  input  logic pool_apply,
  input  logic [31:0] hash_seed,
  output logic [10:0] seed_hash,

  // Pool in use, for the translated address
  output logic [31:0] applied_base,
  output logic [15:0] applied_high_next,

  // Slot A
  output logic intake_valid,
  output early_context_t intake_context,
  output lane0_request_t lookup_a,

  // Slot B
  input  logic stage1_reverse,
  input  logic [15:0] stage1_offset,
  input  logic [15:0] stage1_destination_port,
  input  logic [7:0] stage1_protocol,
  output lane0_request_t lookup_b
);

  logic intake_clock;
  descriptor_t descriptor;
  logic [3:0][7:0] pool_end;
  logic [2:0] pool_carry;
  logic pool_wraps;
  logic [15:0] high_next;
  logic high_carry;
  logic [31:0] applied_end;
  logic applied_wraps;
  logic above_base;
  logic below_end;
  // verilator lint_off UNUSEDSIGNAL
  // The carry out of the offset is not used
  logic [16:0] offset_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic in_pool;
  logic [55:0] forward_key;
  logic [10:0] hash_a;
  lookup_payload_t payload_a;
  logic [55:0] key_b;
  logic [10:0] hash_b;
  lookup_payload_t payload_b;

  // Ready for the next frame
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= frame_last && accept_allowed;
    end
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= desc_valid && desc_ready;
    end
  end

  adf_clock_gate intake_gate (
    .clk(clk),
    .enable(desc_ready),
    .scan_en(scan_en),
    .clk_gated(intake_clock)
  );

  always_ff @(posedge intake_clock) begin
    descriptor <= descriptor_t'(desc_data[123:0]);
  end

  // The seed's share of every hash, a register since the seed only changes
  // by a register write
  always_ff @(posedge clk) begin
    seed_hash <= seed_term(hash_seed);
  end

  // Pool sums, a byte per cycle: the end, and POOL_BASE[31:16] + 1 for the
  // translated address
  always_ff @(posedge clk) begin
    {pool_carry[0], pool_end[0]} <= {1'b0, pool_base[7:0]} + {1'b0, pool_size[7:0]};
    {pool_carry[1], pool_end[1]} <= {1'b0, pool_base[15:8]} + {1'b0, pool_size[15:8]} + {8'b0, pool_carry[0]};
    {pool_carry[2], pool_end[2]} <= {1'b0, pool_base[23:16]} + {8'b0, pool_size[16]} + {8'b0, pool_carry[1]};
    {pool_wraps, pool_end[3]} <= {1'b0, pool_base[31:24]} + {8'b0, pool_carry[2]};
    {high_carry, high_next[7:0]} <= {1'b0, pool_base[23:16]} + 9'd1;
    high_next[15:8] <= pool_base[31:24] + {7'b0, high_carry};
  end

  // Pool in use. The register block applies a write once the sums have
  // settled, and the base, the end and the wrap flag change in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied_base <= '0;
      applied_end <= '0;
      applied_wraps <= 1'b0;
      applied_high_next <= 16'd1;
    end else if (pool_apply) begin
      applied_base <= pool_base;
      applied_end <= pool_end;
      applied_wraps <= pool_wraps;
      applied_high_next <= high_next;
    end
  end

  // Pool and kind. The end is a register, so the check is two comparisons
  // in parallel; a pool that wraps past 2^32 takes either side.
  assign above_base = at_least32(descriptor.destination, applied_base);
  assign below_end = !at_least32(descriptor.destination, applied_end);
  assign in_pool = applied_wraps ? (above_base || below_end) : (above_base && below_end);
  assign offset_sum = select_sum16(descriptor.destination[15:0], ~applied_base[15:0], 1'b1);

  // Slot A: the forward key of an inside descriptor
  assign forward_key = {descriptor.source, descriptor.source_port, descriptor.protocol};
  assign hash_a = seed_hash ^ mapping_term(KIND_FORWARD, forward_key);

  always_comb begin
    payload_a.key = forward_key;
    payload_a.index = hash_a[10:3];
    payload_a.kind = KIND_FORWARD;
    lookup_a = '0;
    lookup_a.valid = intake_valid && !descriptor.side;
    lookup_a.hop = hash_a[2:0];
    lookup_a.op = OP0_LOOKUP;
    lookup_a.payload = payload_a;
  end

  always_comb begin
    intake_context.descriptor = descriptor;
    intake_context.hairpin = !descriptor.side && in_pool;
    intake_context.inbound = descriptor.side;
    intake_context.in_pool = in_pool;
    intake_context.offset = offset_sum[15:0];
    intake_context.shard = hash_a[2:0];
    intake_context.index = hash_a[10:3];
  end

  // Slot B: the reverse key of the destination, for an inbound descriptor
  // in the pool and for a hairpin
  assign key_b = {16'b0, stage1_offset, stage1_destination_port, stage1_protocol};
  assign hash_b = seed_hash ^ mapping_term(KIND_REVERSE, key_b);

  always_comb begin
    payload_b.key = key_b;
    payload_b.index = hash_b[10:3];
    payload_b.kind = KIND_REVERSE;
    lookup_b = '0;
    lookup_b.valid = stage1_reverse;
    lookup_b.hop = hash_b[2:0];
    lookup_b.op = OP0_LOOKUP;
    lookup_b.payload = payload_b;
  end

endmodule
