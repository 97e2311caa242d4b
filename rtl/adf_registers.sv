// Register map of the engine on clk. A command from the AXI port is taken when
// command_toggle differs from response_toggle, decoded in the next cycle, and answered by
// copying command_toggle into response_toggle. A write is answered in its decode cycle and
// a read in the cycle after, from a registered copy of its data. A write of POOL_BASE or
// POOL_SIZE is answered in the cycle in which the intake applies it, once the pool's sums
// have settled. Table writes and echoes are answered once the core reports them done, and
// every access is answered SLVERR with data 0 while the core is not ready. During rst_n and
// one cycle after it the answer follows the command at once, so the AXI port keeps working
// through a core reset.
module adf_registers
  import adf_engine_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Commands from the AXI port
  input  logic command_toggle,
  input  logic command_write,
  input  logic [11:0] command_address,
  input  logic [31:0] command_data,
  input  logic [3:0] command_strobe,
  output logic response_toggle,
  output logic [31:0] response_data,
  output logic response_error,
  output logic core_ready,

  // Settings
  output logic [31:0] pool_base,
  output logic [16:0] pool_size,
  output logic [31:0] hash_seed,
  output logic [31:0] sweep_interval,
  output logic pool_apply,

  // Table writes
  output logic table_request,
  output logic [127:0] table_word,
  output logic [2:0] table_shard,
  output logic table_way,
  output logic [7:0] table_index,
  output logic table_invert_parity,
  input  logic table_done,

  // Echo
  output logic echo_request,
  output logic [2:0] echo_shard,
  input  logic echo_done,
  input  logic [7:0] echo_cycles,

  // Error injection
  output logic inject_arm_a,
  output logic [5:0] inject_bit_a,
  output logic inject_arm_b,
  output logic [5:0] inject_bit_b,
  input  logic inject_taken,

  // Status
  input  logic core_ready_in,
  input  logic tables_cleared,

  // Events per cycle
  input  logic [0:0] event_descriptor,
  input  logic [0:0] event_forwarded,
  input  logic [0:0] event_dropped,
  input  logic [0:0] event_punted,
  input  logic [0:0] event_inserted,
  input  logic [0:0] event_limited,
  input  logic [0:0] event_deferred,
  input  logic [0:0] event_full,
  input  logic [1:0] event_evicted,
  input  logic [1:0] event_map_error,
  input  logic [1:0] event_corrected,
  input  logic [1:0] event_uncorrectable
);

  localparam logic [31:0] ID_VALUE = 32'hADF00001;
  localparam int COUNTERS = 12;

  // Word offsets, address bits 7:2
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_STATUS = 6'h01;
  localparam logic [5:0] WORD_POOL_BASE = 6'h04;
  localparam logic [5:0] WORD_POOL_SIZE = 6'h05;
  localparam logic [5:0] WORD_HASH_SEED = 6'h06;
  localparam logic [5:0] WORD_SWEEP_INTERVAL = 6'h07;
  localparam logic [5:0] WORD_TABLE_DATA0 = 6'h08;
  localparam logic [5:0] WORD_TABLE_DATA1 = 6'h09;
  localparam logic [5:0] WORD_TABLE_DATA2 = 6'h0A;
  localparam logic [5:0] WORD_TABLE_DATA3 = 6'h0B;
  localparam logic [5:0] WORD_TABLE_WRITE = 6'h0C;
  localparam logic [5:0] WORD_ECHO = 6'h0D;
  localparam logic [5:0] WORD_INJECT = 6'h0E;
  localparam logic [5:0] WORD_FIRST_COUNTER = 6'h20;
  localparam logic [5:0] WORD_LAST_COUNTER = 6'h2B;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    READ_ANSWER,
    TABLE_WAIT,
    ECHO_WAIT,
    POOL_WAIT
  } state_t;

  state_t state;

  logic reset_delayed_n;
  logic toggle_reset_n;
  logic command_pending;
  logic [5:0] command_word;
  logic address_aligned;
  logic word_in_status;
  logic word_in_settings;
  logic word_in_counters;
  logic command_mapped;
  logic command_allowed;

  logic [5:0] request_word;
  logic request_allowed;
  logic request_write;
  logic request_table;
  logic request_echo;
  logic request_pool;

  logic [31:0] read_data;
  logic [31:0] read_word;
  logic read_error;
  logic access_ok;
  logic decode_write;
  logic table_launch;
  logic echo_launch;
  logic pool_launch;
  logic [2:0] pool_wait;
  logic answer_now;
  logic answer_error;
  logic [31:0] answer_data;

  logic [3:0][31:0] table_data;
  logic tables_cleared_flag;
  logic echo_complete;
  logic [7:0] echo_round_trip;

  logic [COUNTERS-1:0][1:0] event_now;
  logic [COUNTERS-1:0][1:0] event_count;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0] carry_pending;
  logic [COUNTERS-1:0] carry_now;
  logic [COUNTERS-1:0][15:0] low_next;
  logic counter_settling;

  // Core readiness
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_ready_in;
    end
  end

  // Toggle reset, one cycle longer than rst_n
  // After a one-edge reset of both domains the AXI port clears command_toggle at the last
  // edge of rst_n, which the copy in rst_n alone would miss.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_delayed_n <= 1'b0;
    end else begin
      reset_delayed_n <= 1'b1;
    end
  end

  assign toggle_reset_n = rst_n & reset_delayed_n;

  // Address check
  assign command_pending = toggle_reset_n && (command_toggle != response_toggle) && (state == IDLE);
  assign command_word = command_address[7:2];
  assign address_aligned = (command_address[11:8] == 4'h0) && (command_address[1:0] == 2'b00);
  assign word_in_status = command_word <= WORD_STATUS;
  assign word_in_settings = (command_word >= WORD_POOL_BASE) && (command_word <= WORD_INJECT);
  assign word_in_counters = (command_word >= WORD_FIRST_COUNTER) && (command_word <= WORD_LAST_COUNTER);
  assign command_mapped = address_aligned && (word_in_status || word_in_settings || word_in_counters);

  // Access rights
  // ID and the counters are read-only and TABLE_WRITE is write-only
  assign command_allowed = command_mapped
                           && (command_write ? (&command_strobe && !command_word[5] && command_word != WORD_ID)
                                             : command_word != WORD_TABLE_WRITE);

  // Command capture
  // command_data is held by the AXI port until the answer, so the decode cycle reads it
  // without a copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_word <= '0;
      request_allowed <= 1'b0;
      request_write <= 1'b0;
      request_table <= 1'b0;
      request_echo <= 1'b0;
      request_pool <= 1'b0;
    end else if (command_pending) begin
      request_word <= command_word;
      request_allowed <= command_allowed;
      request_write <= command_write;
      request_table <= command_word == WORD_TABLE_WRITE;
      request_echo <= command_word == WORD_ECHO;
      request_pool <= command_word == WORD_POOL_BASE || command_word == WORD_POOL_SIZE;
    end
  end

  // Read data
  always_comb begin
    read_data = '0;
    if (request_word[5]) begin
      read_data = {count_high[request_word[3:0]], count_low[request_word[3:0]]};
    end else begin
      case (request_word)
        WORD_ID: read_data = ID_VALUE;
        WORD_STATUS: read_data = {30'b0, tables_cleared_flag, core_ready};
        WORD_POOL_BASE: read_data = pool_base;
        WORD_POOL_SIZE: read_data = {15'b0, pool_size};
        WORD_HASH_SEED: read_data = hash_seed;
        WORD_SWEEP_INTERVAL: read_data = sweep_interval;
        WORD_TABLE_DATA0: read_data = table_data[0];
        WORD_TABLE_DATA1: read_data = table_data[1];
        WORD_TABLE_DATA2: read_data = table_data[2];
        WORD_TABLE_DATA3: read_data = table_data[3];
        WORD_ECHO: read_data = {echo_complete, 20'b0, echo_shard, echo_round_trip};
        WORD_INJECT: read_data = {18'b0, inject_bit_b, inject_arm_b, inject_bit_a, inject_arm_a};
        default: read_data = '0;
      endcase
    end
  end

  // Decode
  assign access_ok = request_allowed && core_ready;
  assign decode_write = (state == DECODE) && access_ok && request_write;
  assign table_launch = decode_write && request_table;
  assign echo_launch = decode_write && request_echo;
  assign pool_launch = decode_write && request_pool;

  // A pool write waits while the intake sums the new end
  always_ff @(posedge clk) begin
    if (pool_launch) begin
      pool_wait <= 3'(POOL_SETTLE_CYCLES);
    end else if (pool_wait != '0) begin
      pool_wait <= pool_wait - 3'd1;
    end
  end

  assign pool_apply = (state == POOL_WAIT) && pool_wait == '0;

  // A counter read waits one cycle while the carry of its low half is still on its way
  // to the high half, so that it never returns a half-updated value
  assign counter_settling = access_ok && !request_write && request_word[5] && carry_pending[request_word[3:0]];

  // Read answer, registered in the decode cycle
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      read_word <= access_ok ? read_data : '0;
      read_error <= ~access_ok;
    end
  end

  // Answer
  always_comb begin
    answer_now = 1'b0;
    answer_error = ~core_ready;
    answer_data = '0;
    case (state)
      DECODE: begin
        answer_now = request_write & ~table_launch & ~echo_launch & ~pool_launch;
        answer_error = ~access_ok;
      end
      READ_ANSWER: begin
        answer_now = 1'b1;
        answer_error = read_error;
        answer_data = read_word;
      end
      TABLE_WAIT: answer_now = table_done | ~core_ready;
      ECHO_WAIT: answer_now = echo_done | ~core_ready;
      POOL_WAIT: answer_now = pool_apply;
      default: answer_now = 1'b0;
    endcase
  end

  // In reset and one cycle after it the answer copies the toggle every cycle, so any
  // command outstanding or arriving then is answered SLVERR without a decode.
  always_ff @(posedge clk) begin
    if (!toggle_reset_n) begin
      response_toggle <= command_toggle;
      response_error <= 1'b1;
      response_data <= '0;
    end else if (answer_now) begin
      response_toggle <= command_toggle;
      response_error <= answer_error;
      response_data <= answer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (command_pending) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (table_launch) begin
            state <= TABLE_WAIT;
          end else if (echo_launch) begin
            state <= ECHO_WAIT;
          end else if (pool_launch) begin
            state <= POOL_WAIT;
          end else if (request_write) begin
            state <= IDLE;
          end else if (!counter_settling) begin
            state <= READ_ANSWER;
          end
        end
        READ_ANSWER: state <= IDLE;
        default: begin
          if (answer_now) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_base <= '0;
      pool_size <= '0;
      hash_seed <= '0;
      sweep_interval <= '0;
      table_data <= '0;
    end else if (decode_write) begin
      case (request_word)
        WORD_POOL_BASE: pool_base <= command_data;
        WORD_POOL_SIZE: pool_size <= command_data[16:0];
        WORD_HASH_SEED: hash_seed <= command_data;
        WORD_SWEEP_INTERVAL: sweep_interval <= command_data;
        WORD_TABLE_DATA0: table_data[0] <= command_data;
        WORD_TABLE_DATA1: table_data[1] <= command_data;
        WORD_TABLE_DATA2: table_data[2] <= command_data;
        WORD_TABLE_DATA3: table_data[3] <= command_data;
        default: ;
      endcase
    end
  end

  // Sticky clear flag, set wins over a write of 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_cleared_flag <= 1'b0;
    end else if (tables_cleared) begin
      tables_cleared_flag <= 1'b1;
    end else if (decode_write && request_word == WORD_STATUS && command_data[1]) begin
      tables_cleared_flag <= 1'b0;
    end
  end

  // Table write, held until the core has issued both beats
  // TABLE_DATA cannot change while the request is up, since the block serves one access at
  // a time, so the word is driven from the registers themselves.
  assign table_word = table_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      table_shard <= '0;
      table_way <= 1'b0;
      table_index <= '0;
      table_invert_parity <= 1'b0;
    end else if (table_launch) begin
      table_request <= 1'b1;
      table_shard <= command_data[2:0];
      table_way <= command_data[3];
      table_index <= command_data[11:4];
      table_invert_parity <= command_data[16];
    end else if (table_done || !core_ready) begin
      table_request <= 1'b0;
    end
  end

  // Echo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      echo_request <= 1'b0;
      echo_shard <= '0;
      echo_complete <= 1'b0;
      echo_round_trip <= '0;
    end else if (echo_launch) begin
      echo_request <= 1'b1;
      echo_shard <= command_data[2:0];
      echo_complete <= 1'b0;
    end else if (!core_ready) begin
      echo_request <= 1'b0;
    end else if (echo_request && echo_done) begin
      echo_request <= 1'b0;
      echo_complete <= 1'b1;
      echo_round_trip <= echo_cycles;
    end
  end

  // Error injection, a write wins over the clear of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm_a <= 1'b0;
      inject_bit_a <= '0;
      inject_arm_b <= 1'b0;
      inject_bit_b <= '0;
    end else if (decode_write && request_word == WORD_INJECT) begin
      inject_arm_a <= command_data[0];
      inject_bit_a <= command_data[6:1];
      inject_arm_b <= command_data[7];
      inject_bit_b <= command_data[13:8];
    end else if (inject_taken) begin
      inject_arm_a <= 1'b0;
      inject_arm_b <= 1'b0;
    end
  end

  // Event counters, in register order from 0x080
  assign event_now[0] = {1'b0, event_descriptor};
  assign event_now[1] = {1'b0, event_forwarded};
  assign event_now[2] = {1'b0, event_dropped};
  assign event_now[3] = {1'b0, event_punted};
  assign event_now[4] = {1'b0, event_inserted};
  assign event_now[5] = {1'b0, event_limited};
  assign event_now[6] = {1'b0, event_deferred};
  assign event_now[7] = {1'b0, event_full};
  assign event_now[8] = event_evicted;
  assign event_now[9] = event_map_error;
  assign event_now[10] = event_corrected;
  assign event_now[11] = event_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= '0;
    end else begin
      event_count <= event_now;
    end
  end

  // Each counter is two halves. The high half takes the carry of the low half one cycle
  // later, which keeps the carry chain at 16 bits. The low half wraps at most once every
  // 21,845 cycles, so at most one carry is ever pending.
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      {carry_now[index], low_next[index]} = add_low(count_low[index], event_count[index]);
    end
  end

  // Low half plus 0 to 2 by carry select
  // Only the lowest nibble adds, and the others are chosen between themselves and their
  // increments by the carry into them, which keeps the carry chain four bits long.
  function automatic logic [16:0] add_low(input logic [15:0] value, input logic [1:0] increment);
    logic [4:0] nibble_sum;
    logic [3:1] all_ones;
    logic carry;
    logic [16:0] sum;
    nibble_sum = {1'b0, value[3:0]} + {3'b0, increment};
    sum[3:0] = nibble_sum[3:0];
    carry = nibble_sum[4];
    for (int nibble = 1; nibble < 4; nibble++) begin
      all_ones[nibble] = &value[4 * nibble +: 4];
      sum[4 * nibble +: 4] = carry ? value[4 * nibble +: 4] + 4'd1 : value[4 * nibble +: 4];
      carry = carry && all_ones[nibble];
    end
    sum[16] = carry;
    return sum;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      carry_pending <= '0;
    end else begin
      count_low <= low_next;
      carry_pending <= carry_now;
      for (int index = 0; index < COUNTERS; index++) begin
        count_high[index] <= count_high[index] + 16'(carry_pending[index]);
      end
    end
  end

endmodule
