// Simulation model of the 256x32 single-port SRAM macro
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input [31:0] wd_in,
  input [7:0] addr_in,
  input we_in,
  input ce_in,
  input clk
);

  reg [31:0] mem [0:255];

  // Power-up contents are random, like a real array.
  integer row;
  initial begin
    for (row = 0; row < 256; row = row + 1) begin
      mem[row] = $urandom;
    end
  end

  // The output holds valid data only after a read edge. A write or an idle edge leaves it unknown,
  // so logic that samples it at any other time shows up in simulation.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {32{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
