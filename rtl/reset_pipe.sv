// Core reset synchronizer and reset tree
//
// The pin reset passes a two-flop synchronizer and one register (hard reset, which alone clears the core
// side of the ring crossing and the soft-reset sequencer). The soft reset joins at the tree root, and one
// register a column carries it to the slices. The top's own logic is released four cycles after the slices,
// so that no credit pulse a slice sends while it leaves reset can reach a counter that is already running,
// and no transfer reaches a slice whose units are still in reset.
module reset_pipe (
  input logic clk,
  input logic rst_n,
  input logic soft_reset,
  output logic hard_rst_n,
  output logic top_rst_n,
  output logic [7:0] slice_rst_n
);

  import kvg_pkg::*;

  logic sync_rst_n;
  logic root_rst_n;
  logic [COLUMNS-1:0] column_rst_n;
  logic [3:0] release_delay;

  kvg_sync u_sync (
    .clk(clk),
    .d(rst_n),
    .q(sync_rst_n)
  );

  always_ff @(posedge clk) begin
    hard_rst_n <= sync_rst_n;
  end

  // Tree root
  always_ff @(posedge clk) begin
    root_rst_n <= hard_rst_n & !soft_reset;
  end

  // Column registers toward the slices
  always_ff @(posedge clk) begin
    column_rst_n <= {COLUMNS{root_rst_n}};
  end

  assign slice_rst_n = {column_rst_n, column_rst_n};

  // Top logic: asserted with the columns, released four cycles after them
  always_ff @(posedge clk) begin
    release_delay <= {release_delay[2:0], root_rst_n};
  end

  always_ff @(posedge clk) begin
    top_rst_n <= root_rst_n & (&release_delay);
  end

endmodule
