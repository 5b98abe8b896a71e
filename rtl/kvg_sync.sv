// Two-flop synchronizer
module kvg_sync #(
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // No reset and no logic ahead of the first flop, so the pair stays a clean crossing.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
