// Two-entry FIFO. The writer pushes only while there is room (count below two, or a pop in the same cycle).
//
// With SHIFT set the head is always entry 0, so a reader decodes straight from a flop, at the cost of a
// multiplexer ahead of entry 0. Without it the entries are written in turn and the head is selected by a
// read pointer, which is cheaper for wide words whose reader only forwards them.
module two_entry_fifo #(
  parameter int WIDTH = 32,
  parameter bit SHIFT = 1'b1
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic push,
  input logic [WIDTH-1:0] push_data,
  input logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0] count
);

  logic [WIDTH-1:0] entry_0;
  logic [WIDTH-1:0] entry_1;
  logic do_pop;
  logic load_0;
  logic load_1;
  logic clk_0;
  logic clk_1;

  assign do_pop = pop & head_valid;
  assign head_valid = count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (push && !do_pop) begin
      count <= count + 2'd1;
    end else if (do_pop && !push) begin
      count <= count - 2'd1;
    end
  end

  if (SHIFT) begin : g_shift
    // Entry 0 takes the pushed word when it is free or freed, or moves up entry 1 on a pop of a full FIFO.
    assign load_0 = (push && ((count == 2'd0) || ((count == 2'd1) && do_pop))) || (do_pop && (count == 2'd2));
    assign load_1 = push && (((count == 2'd1) && !do_pop) || ((count == 2'd2) && do_pop));
    assign head_data = entry_0;

    always_ff @(posedge clk_0) begin
      entry_0 <= (count == 2'd2) ? entry_1 : push_data;
    end
  end else begin : g_pointer
    logic write_pointer;
    logic read_pointer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        if (push) begin
          write_pointer <= !write_pointer;
        end
        if (do_pop) begin
          read_pointer <= !read_pointer;
        end
      end
    end

    assign load_0 = push && !write_pointer;
    assign load_1 = push && write_pointer;
    assign head_data = read_pointer ? entry_1 : entry_0;

    always_ff @(posedge clk_0) begin
      entry_0 <= push_data;
    end
  end

  kvg_clock_gate u_gate_0 (
    .clk(clk),
    .enable(load_0 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_0)
  );

  kvg_clock_gate u_gate_1 (
    .clk(clk),
    .enable(load_1 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_1)
  );

  always_ff @(posedge clk_1) begin
    entry_1 <= push_data;
  end

endmodule
