// In-flight part of the context store: one stage per frame from intake to
// the end of the insert window. All stages advance together at the end of a
// frame, and the join and the outcome rewrite a descriptor's state on its way
// into stages 7 and 12. The count of descriptors held, in flight or waiting
// at an output, stops intake at 32.
module adf_context
  import adf_pkg::*;
  import adf_engine_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic frame_last,

  // Stage inputs
  input  logic intake_valid,
  input  early_context_t intake_context,
  input  late_context_t joined,
  input  final_context_t finished,

  // Transfers at the ports, from the hub's report registers
  input  logic verdict_taken,
  input  logic punt_taken,

  // Stages
  output logic [6:1] early_valid,
  output early_context_t [6:1] early_stage,
  output logic [11:7] late_valid,
  output late_context_t [11:7] late_stage,
  output logic final_valid,
  output final_context_t final_stage,
  output logic [16:12] window_valid,
  output window_entry_t [16:12] window_stage,

  output logic context_full
);

  logic [5:0] early_moving;
  logic [10:6] late_moving;
  early_context_t [6:0] early_chain;
  late_context_t [11:6] late_chain;
  logic final_clock;
  logic [16:13] resolved_valid;
  window_entry_t [16:13] resolved_stage;
  window_entry_t final_entry;
  logic [5:0] held;
  logic [5:0] held_next;
  logic [3:0] held_above;

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= '0;
      late_valid <= '0;
      final_valid <= 1'b0;
      resolved_valid <= '0;
    end else if (frame_last) begin
      early_valid <= {early_valid[5:1], intake_valid};
      late_valid <= {late_valid[10:7], early_valid[6]};
      final_valid <= late_valid[11];
      resolved_valid <= {resolved_valid[15:13], final_valid};
    end
  end

  // Stages 1 to 6, clocked only when a descriptor moves in
  assign early_moving = {early_valid[5:1], intake_valid};
  assign early_chain[0] = intake_context;

  for (genvar stage = 1; stage <= 6; stage++) begin : early_stages
    logic stage_clock;
    early_context_t stage_state;

    adf_clock_gate stage_gate (
      .clk(clk),
      .enable(frame_last && early_moving[stage - 1]),
      .scan_en(scan_en),
      .clk_gated(stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_state <= early_chain[stage - 1];
    end

    assign early_chain[stage] = stage_state;
  end

  assign early_stage = early_chain[6:1];

  // Stages 7 to 11
  assign late_moving = {late_valid[10:7], early_valid[6]};
  assign late_chain[6] = joined;

  for (genvar stage = 7; stage <= 11; stage++) begin : late_stages
    logic stage_clock;
    late_context_t stage_state;

    adf_clock_gate stage_gate (
      .clk(clk),
      .enable(frame_last && late_moving[stage - 1]),
      .scan_en(scan_en),
      .clk_gated(stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_state <= late_chain[stage - 1];
    end

    assign late_chain[stage] = stage_state;
  end

  assign late_stage = late_chain[11:7];

  // Stage 12
  adf_clock_gate final_gate (
    .clk(clk),
    .enable(frame_last && late_valid[11]),
    .scan_en(scan_en),
    .clk_gated(final_clock)
  );

  always_ff @(posedge final_clock) begin
    final_stage <= finished;
  end

  // Stages 13 to 16 keep a resolved insert for the window
  assign final_entry.inserted = final_stage.inserted;
  assign final_entry.location = final_stage.location;
  assign final_entry.generation = final_stage.generation;

  always_ff @(posedge clk) begin
    if (frame_last) begin
      resolved_stage <= {resolved_stage[15:13], final_entry};
    end
  end

  assign window_valid = {resolved_valid, final_valid};
  assign window_stage = {resolved_stage, final_entry};

  // Descriptors held
  // The count changes by -2 to +1 in a cycle, so the limit is checked against flags of
  // the registered count for each change, which keeps the adder off the path to
  // desc_ready.
  assign held_next = held + {5'b0, intake_valid} - {5'b0, verdict_taken} - {5'b0, punt_taken};

  always_comb begin
    case ({intake_valid, verdict_taken, punt_taken})
      3'b100: context_full = held_above[0];
      3'b000, 3'b110, 3'b101: context_full = held_above[1];
      3'b010, 3'b001, 3'b111: context_full = held_above[2];
      default: context_full = held_above[3];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      held_above <= '0;
    end else begin
      held <= held_next;
      for (int step = 0; step < 4; step++) begin
        held_above[step] <= held_next >= 6'(CONTEXT_ENTRIES - 1 + step);
      end
    end
  end

endmodule
