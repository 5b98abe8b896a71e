// Block table: one 256x32 SRAM mapping a logical page to its fabric page. Descriptors read it
// (PAGE) or write it (TABLE), one access a cycle. After reset and on a sweep request every entry
// is written invalid, one a cycle, and the table serves no descriptor until the sweep ends.
module block_table (
  input logic clk,
  input logic rst_n,
  input logic sweep_request,
  input logic lookup_valid,
  input logic [7:0] lookup_index,
  input logic update_valid,
  input logic [7:0] update_index,
  input logic [31:0] update_entry,
  output logic lookup_done,
  output logic [31:0] lookup_entry,
  output logic sweeping
);

  logic [7:0] sweep_index;
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [31:0] sram_write_data;

  // SRAM port
  assign sram_enable = sweeping | lookup_valid | update_valid;
  assign sram_write = sweeping | update_valid;
  assign sram_address = sweeping ? sweep_index : (update_valid ? update_index : lookup_index);
  assign sram_write_data = sweeping ? 32'd0 : update_entry;

  kvg_sram_256x32 u_table (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(lookup_entry)
  );

  // Read data is valid only in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_done <= 1'b0;
    end else begin
      lookup_done <= lookup_valid & ~sweeping;
    end
  end

  // Invalidation sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_index <= 8'd0;
    end else if (sweep_request) begin
      sweeping <= 1'b1;
      sweep_index <= 8'd0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'd255) begin
        sweeping <= 1'b0;
      end
    end
  end

endmodule
