// Prefetch buffer: two halves, each a pair of 256x128 SRAMs side by side (row bits 255:128 in the
// odd SRAM). Landing writes one half while write-out reads the other; each half's SRAM clocks run
// only in cycles that access it.
module prefetch_buf (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic [1:0] half_open,
  input logic write_valid,
  input logic write_half,
  input logic [7:0] write_row,
  input logic [255:0] write_data,
  input logic read_valid,
  input logic read_half,
  input logic [7:0] read_row,
  output logic [255:0] read_data
);

  logic [255:0] half_data [2];
  logic read_half_q;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic writing;
    logic access;
    logic half_clk;
    logic [7:0] address;

    assign writing = write_valid & (write_half == half);
    assign access = writing | (read_valid & (read_half == half));
    // A half open to landing is never read, so the state picks the address and the late beat valid
    // only reaches the enables.
    assign address = half_open[half] ? write_row : read_row;

    kvg_clock_gate u_gate (
      .clk(clk),
      .enable(access | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(half_clk)
    );

    kvg_sram_256x128 u_low (
      .clk(half_clk),
      .enable(access),
      .write(writing),
      .address(address),
      .write_data(write_data[127:0]),
      .read_data(half_data[half][127:0])
    );

    kvg_sram_256x128 u_high (
      .clk(half_clk),
      .enable(access),
      .write(writing),
      .address(address),
      .write_data(write_data[255:128]),
      .read_data(half_data[half][255:128])
    );
  end

  // Read data of the half read at the last edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_half_q <= 1'b0;
    end else if (read_valid) begin
      read_half_q <= read_half;
    end
  end

  assign read_data = half_data[read_half_q];

endmodule
