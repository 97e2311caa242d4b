// Output station at the port's pins: the port register, a buffer of two
// words and the port's clock gate, the only logic that the ready input
// reaches. A word from the hub loads the port register at once when the
// buffer is empty and the register is empty or being emptied, and otherwise
// waits in the buffer behind any word already there. The hub sends only
// against a credit, and each transfer is reported in taken.
module adf_port_station (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Word from the hub's output register
  input  logic in_valid,
  input  logic [127:0] in_word,

  // Port
  output logic out_valid,
  input  logic out_ready,
  output logic [127:0] out_data,

  output logic report
);

  logic transfer;
  logic port_free;
  logic head_valid;
  logic [127:0] head_word;
  logic direct;
  logic to_buffer;
  logic take_head;
  logic port_load;
  logic port_clock;
  logic [1:0] buffer_valid;
  logic [1:0][127:0] buffer_word;
  logic read_slot;
  logic write_slot;

  // The floorplan finds the station's cells by instance name, and a flop takes
  // its name from one of the nets that it drives. The report's net is also
  // named in the hub, so the attribute makes this name the one kept.
  (* keep *) logic taken;

  assign transfer = out_valid && out_ready;
  assign port_free = !out_valid || out_ready;
  assign head_valid = buffer_valid[read_slot];
  assign head_word = buffer_word[read_slot];
  assign direct = in_valid && port_free && !head_valid;
  assign to_buffer = in_valid && !direct;
  assign take_head = transfer && head_valid;

  // Port register
  // The valid flag runs on the free clock with the load as its enable, so
  // that the core reset clears it without opening the data's gate: the
  // reset comes from the hub, too far for a gate enable in one cycle (r24,
  // -92.6 ps at SS).
  assign port_load = transfer || (in_valid && !out_valid);

  adf_clock_gate port_gate (
    .clk(clk),
    .enable(port_load),
    .scan_en(scan_en),
    .clk_gated(port_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (port_load) begin
      out_valid <= head_valid || in_valid;
    end
  end

  always_ff @(posedge port_clock) begin
    out_data <= head_valid ? head_word : in_word;
  end

  // Buffer words
  // Every arriving word is written at write_slot, also one that goes
  // straight to the port register, which keeps the ready input out of these
  // enables. The credits leave that slot free whenever a word arrives.
  for (genvar slot = 0; slot < 2; slot++) begin : slots
    logic slot_clock;
    logic [127:0] slot_word;

    adf_clock_gate buffer_gate (
      .clk(clk),
      .enable(in_valid && write_slot == 1'(slot)),
      .scan_en(scan_en),
      .clk_gated(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_word <= in_word;
    end

    assign buffer_word[slot] = slot_word;
  end

  // Buffer flags, slots and the transfer report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
      taken <= 1'b0;
    end else begin
      if (to_buffer) begin
        buffer_valid[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (take_head) begin
        buffer_valid[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
      taken <= transfer;
    end
  end

  assign report = taken;

`ifndef SYNTHESIS
  // Three words at most, the port register and both slots, by the hub's credits
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(in_valid && buffer_valid == 2'b11)) else $error("port station overflow");
    end
  end
`endif

endmodule
