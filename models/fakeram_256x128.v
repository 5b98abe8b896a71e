// Simulation model of the 256x128 single-port SRAM macro
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input [127:0] wd_in,
  input [7:0] addr_in,
  input we_in,
  input ce_in,
  input clk
);

  reg [127:0] mem [0:255];

  // Power-up contents are random, like a real array.
  integer row;
  integer word;
  initial begin
    for (row = 0; row < 256; row = row + 1) begin
      for (word = 0; word < 4; word = word + 1) begin
        mem[row][word*32 +: 32] = $urandom;
      end
    end
  end

  // The output holds valid data only after a read edge. A write or an idle edge leaves it unknown,
  // so logic that samples it at any other time shows up in simulation.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
