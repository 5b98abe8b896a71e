// Descriptor queue of the slice. Descriptors from the port register wait in a 4-entry queue and
// leave it in order: PAGE to a block-table lookup, TABLE to a block-table write, FLUSH and CLEAR to
// the merge command register. With the queue empty, the port register drives the table directly,
// which saves a cycle on the request path. Every descriptor that leaves returns one credit.
module slice_desc (
  input logic clk,
  input logic rst_n,
  input logic desc_valid,
  input logic [1:0] desc_op,
  input logic [7:0] desc_index,
  input logic [31:0] desc_payload,
  output logic desc_credit,
  input logic table_sweeping,
  input logic page_ready,
  output logic lookup_valid,
  output logic [7:0] lookup_index,
  output logic update_valid,
  output logic [7:0] update_index,
  output logic [31:0] update_entry,
  output logic cmd_valid,
  output logic cmd_clear,
  output logic [3:0] cmd_count,
  input logic cmd_ready,
  output logic busy
);

  import kvg_pkg::*;

  localparam int DEPTH = DESC_CREDITS;
  localparam int WIDTH = 42;

  logic [WIDTH-1:0] queue [DEPTH];
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] count;
  logic queue_empty;
  logic [WIDTH-1:0] head;
  logic head_valid;
  logic [1:0] head_op;
  logic [7:0] head_index;
  logic [31:0] head_payload;
  logic take;
  logic push;
  logic pop;

  // Head of the queue, or the port register when the queue is empty
  assign queue_empty = count == 3'd0;
  assign head = queue_empty ? {desc_op, desc_index, desc_payload} : queue[read_pointer];
  assign head_valid = ~queue_empty | desc_valid;
  assign head_op = head[41:40];
  assign head_index = head[39:32];
  assign head_payload = head[31:0];

  // Dispatch, held back while the table is swept
  assign lookup_valid = head_valid & ~table_sweeping & (head_op == SOP_PAGE) & page_ready;
  assign lookup_index = head_payload[7:0];
  assign update_valid = head_valid & ~table_sweeping & (head_op == SOP_TABLE);
  assign update_index = head_index;
  assign update_entry = head_payload;
  assign cmd_valid = head_valid & ~table_sweeping & ((head_op == SOP_FLUSH) | (head_op == SOP_CLEAR));
  assign cmd_clear = head_op == SOP_CLEAR;
  assign cmd_count = head_payload[3:0];
  assign take = lookup_valid | update_valid | (cmd_valid & cmd_ready);

  // Queue
  assign push = desc_valid & ~(queue_empty & take);
  assign pop = ~queue_empty & take;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= {desc_op, desc_index, desc_payload};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_credit <= 1'b0;
    end else begin
      desc_credit <= take;
    end
  end

  assign busy = desc_valid | ~queue_empty;

endmodule
