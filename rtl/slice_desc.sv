// Descriptor queues of the slice. PAGE and TABLE wait in a 4-entry queue and leave it in order for a
// block-table lookup or write. With that queue empty, the port register drives the table directly, which
// saves a cycle on the request path. FLUSH and CLEAR, which the top has already placed among the
// partials, wait in a queue of their own, whose head is the merge unit's command, so they never wait
// behind a PAGE. Every descriptor that leaves either queue returns one credit.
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
  input logic cmd_done,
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
  logic page_arrival;
  logic command_arrival;
  logic take;
  logic push;
  logic pop;
  logic command_queue [DEPTH];
  logic [1:0] command_read;
  logic [1:0] command_write;
  logic [2:0] command_count;
  logic command_pop;
  logic [1:0] credits_owed;
  logic [2:0] credit_events;

  assign command_arrival = desc_valid & desc_op[1];
  assign page_arrival = desc_valid & ~desc_op[1];

  // Head of the queue, or the port register when the queue is empty
  assign queue_empty = count == 3'd0;
  assign head = queue_empty ? {desc_op, desc_index, desc_payload} : queue[read_pointer];
  assign head_valid = ~queue_empty | page_arrival;
  assign head_op = head[41:40];
  assign head_index = head[39:32];
  assign head_payload = head[31:0];

  // Dispatch, held back while the table is swept
  assign lookup_valid = head_valid & ~table_sweeping & (head_op == SOP_PAGE) & page_ready;
  assign lookup_index = head_payload[7:0];
  assign update_valid = head_valid & ~table_sweeping & (head_op == SOP_TABLE);
  assign update_index = head_index;
  assign update_entry = head_payload;
  assign take = lookup_valid | update_valid;

  // Queue
  assign push = page_arrival & ~(queue_empty & take);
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

  // Command queue
  assign cmd_valid = command_count != 3'd0;
  assign cmd_clear = command_queue[command_read];
  assign command_pop = cmd_done;

  always_ff @(posedge clk) begin
    if (command_arrival) begin
      command_queue[command_write] <= desc_op == SOP_CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_read <= 2'd0;
      command_write <= 2'd0;
      command_count <= 3'd0;
    end else begin
      if (command_arrival) begin
        command_write <= command_write + 2'd1;
      end
      if (command_pop) begin
        command_read <= command_read + 2'd1;
      end
      command_count <= command_count + {2'd0, command_arrival} - {2'd0, command_pop};
    end
  end

  // Credits. Both queues can free a slot in one cycle, and the port sends one pulse a cycle, so the
  // second credit is owed and sent in a later cycle.
  assign credit_events = {2'b0, take} + {2'b0, command_pop} + {1'b0, credits_owed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_credit <= 1'b0;
      credits_owed <= 2'd0;
    end else begin
      desc_credit <= credit_events != 3'd0;
      if (credit_events != 3'd0) begin
        credits_owed <= 2'(credit_events - 3'd1);
      end
    end
  end

  assign busy = desc_valid | ~queue_empty | (command_count != 3'd0);

endmodule
