// Simulation model of the fakeregfile_64x64 macro, written from its LEF pins
module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] mem [0:63];

  // Contents start unknown, or preloaded by +rf_fill=nan or +rf_fill=random
  initial begin : fill
    reg [8*16-1:0] mode;
    integer i;
    if (!$value$plusargs("rf_fill=%s", mode)) begin
      mode = "x";
    end
    for (i = 0; i < 64; i = i + 1) begin
      if (mode == "nan") begin
        mem[i] = {2{32'h7FC0_0000}};
      end else if (mode == "random") begin
        mem[i] = {$urandom, $urandom};
      end else begin
        mem[i] = {64{1'bx}};
      end
    end
  end

  // Registered read, unknown after an edge with ren_in low
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

  // Write under the bit mask, after any read at the same edge
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
