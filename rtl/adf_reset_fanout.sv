// Two-stage pipeline of a synchronous active-low reset, with one copy of
// the second stage for each group of loads. Each copy behaves as
// adf_reset_pipe's output; the copies let placement put each one's tree
// near its group.
module adf_reset_fanout #(
  parameter int COPIES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic [COPIES-1:0] reset_out_n
);

  logic first_n;

  // Assertion reaches the outputs after one edge, release after two
  always_ff @(posedge clk) begin
    first_n <= reset_in_n;
  end

  // Kept apart: synthesis would merge equal registers into one
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    (* keep *) logic second_n;
    (* keep *)
    always_ff @(posedge clk) begin
      second_n <= reset_in_n && first_n;
    end
    assign reset_out_n[i] = second_n;
  end

endmodule
