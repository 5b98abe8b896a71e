// Root clock gate of the slice and the gates of the payload port registers
module slice_clock (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic desc_valid,
  input logic rsp_valid,
  input logic part_valid,
  input logic wake,
  input logic busy,
  output logic core_clk,
  output logic desc_clk,
  output logic rsp_clk,
  output logic part_clk
);

  // Payload port registers load only behind their pin valid. They sit ahead of the root gate, so a
  // beat that reaches an idle slice is captured while the root gate is still closed.
  kvg_clock_gate u_desc_gate (
    .clk(clk),
    .enable(desc_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(desc_clk)
  );

  kvg_clock_gate u_rsp_gate (
    .clk(clk),
    .enable(rsp_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  kvg_clock_gate u_part_gate (
    .clk(clk),
    .enable(part_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(part_clk)
  );

  // Root gate
  kvg_clock_gate u_root_gate (
    .clk(clk),
    .enable(~rst_n | wake | busy),
    .test_enable(scan_en),
    .gated_clk(core_clk)
  );

endmodule
