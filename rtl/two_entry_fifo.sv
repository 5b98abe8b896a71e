// Two-entry FIFO of flops
module two_entry_fifo #(
  parameter int WIDTH = 32
) (
  input logic clk,
  input logic rst_n,
  input logic push,
  input logic [WIDTH-1:0] push_data,
  input logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0] count
);

  logic [WIDTH-1:0] entry_0;
  logic [WIDTH-1:0] entry_1;
  logic write_pointer;
  logic read_pointer;
  logic do_push;
  logic do_pop;

  assign do_pop = pop & head_valid;
  assign do_push = push & ((count != 2'd2) | do_pop);
  assign head_valid = count != 2'd0;
  assign head_data = read_pointer ? entry_1 : entry_0;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (do_push) begin
        write_pointer <= !write_pointer;
      end
      if (do_pop) begin
        read_pointer <= !read_pointer;
      end
      if (do_push && !do_pop) begin
        count <= count + 2'd1;
      end else if (do_pop && !do_push) begin
        count <= count - 2'd1;
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (do_push && !write_pointer) begin
      entry_0 <= push_data;
    end
    if (do_push && write_pointer) begin
      entry_1 <= push_data;
    end
  end

endmodule
