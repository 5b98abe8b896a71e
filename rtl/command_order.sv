// Command order: places each slice's FLUSH and CLEAR among its partials as both were taken at the pins
//
// A command enters its slice's queue from the ingress pin register, and counts the slice's headers that
// were taken at the pins up to its own cycle but are still in the router. The oldest unplaced command is
// placed once the router has sent all of those and, for FLUSH(c), c headers since the last placement. Each header
// that the router sends carries N, the number of the slice's commands placed before it, modulo 16, and the
// placed commands go to the slice in order.
module command_order (
  input logic clk,
  input logic rst_n,
  input logic desc_taken,
  input logic [63:0] desc_word,
  input logic part_taken,
  input logic part_first,
  input logic [2:0] part_slice,
  input logic send_header,
  input logic [2:0] send_slice,
  output logic [3:0] header_order,
  output logic [7:0] placed_valid,
  output logic [7:0] placed_clear,
  input logic [7:0] placed_taken,
  output logic [7:0] waiting,
  output logic stop
);

  import kvg_pkg::*;

  localparam int DEPTH = ORDER_QUEUE;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic command_taken;
  logic command_clear;
  logic [3:0] command_count;
  logic [2:0] command_slice;
  logic [3:0] order [SLICES];
  logic [7:0] full;

  assign command_taken = desc_taken && ((desc_word[63:60] == DESC_FLUSH) || (desc_word[63:60] == DESC_CLEAR));
  assign command_clear = desc_word[63:60] == DESC_CLEAR;
  assign command_count = desc_word[3:0];
  assign command_slice = desc_word[50:48];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic header_taken;
    logic header_sent;
    logic push;
    logic place;
    logic [1:0] routed;
    logic [1:0] ahead_now;
    logic [3:0] placed;
    logic [3:0] since_placed;
    logic [POINTER_BITS:0] write_pointer;
    logic [POINTER_BITS:0] place_pointer;
    logic [POINTER_BITS:0] read_pointer;
    logic [POINTER_BITS:0] occupancy;
    logic entry_clear [DEPTH];
    logic [3:0] entry_count [DEPTH];
    logic [1:0] entry_ahead [DEPTH];
    logic [POINTER_BITS-1:0] head;
    logic [POINTER_BITS-1:0] next;

    assign header_taken = part_taken && part_first && (part_slice == s);
    assign header_sent = send_header && (send_slice == s);
    assign push = command_taken && (command_slice == s);
    assign head = place_pointer[POINTER_BITS-1:0];
    assign next = head + 1'b1;
    assign occupancy = write_pointer - read_pointer;

    // Headers in the pin register and the skid buffer, and those of them that come before a command taken now
    assign ahead_now = routed + {1'b0, header_taken} - {1'b0, header_sent};
    assign place = (place_pointer != write_pointer) && (entry_ahead[head] == 2'd0)
                   && (entry_clear[head] || (since_placed >= entry_count[head]));

    // Counts
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        routed <= 2'd0;
        placed <= 4'd0;
        since_placed <= 4'd0;
      end else begin
        routed <= ahead_now;
        placed <= placed + {3'd0, place};
        if (place) begin
          since_placed <= {3'd0, header_sent};
        end else if (header_sent && (since_placed != 4'd15)) begin
          since_placed <= since_placed + 4'd1;
        end
      end
    end

    // Queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        place_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (place) begin
          place_pointer <= place_pointer + 1'b1;
        end
        if (placed_taken[s]) begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
    end

    // A header taken in the same cycle comes before the command. The router sends the headers in order, so
    // each one sent is ahead of every command still counting.
    always_ff @(posedge clk) begin
      if (push) begin
        entry_clear[write_pointer[POINTER_BITS-1:0]] <= command_clear;
        entry_count[write_pointer[POINTER_BITS-1:0]] <= command_count;
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (push && (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(e))) begin
          entry_ahead[e] <= ahead_now;
        end else if (header_sent && (entry_ahead[e] != 2'd0)) begin
          entry_ahead[e] <= entry_ahead[e] - 2'd1;
        end
      end
    end

    assign order[s] = placed + {3'd0, place};
    assign placed_valid[s] = place_pointer != read_pointer;
    assign placed_clear[s] = entry_clear[read_pointer[POINTER_BITS-1:0]];
    assign waiting[s] = write_pointer != read_pointer;

    // Room for the three descriptors that can still be taken before ready falls
    assign full[s] = occupancy >= (POINTER_BITS + 1)'(DEPTH - 2);

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(push && (occupancy == (POINTER_BITS + 1)'(DEPTH)) && !placed_taken[s]))
          else $error("command_order: FLUSH or CLEAR of slice %0d finds its queue full", s);
        assert (!(header_sent && (routed == 2'd0)) && !(header_taken && !header_sent && (routed == 2'd3)))
          else $error("command_order: count of slice %0d's headers in the router out of range", s);
        assert (!(header_sent && place && (place_pointer + 1'b1 != write_pointer) && (entry_ahead[next] == 2'd0)
                  && (entry_clear[next] || (entry_count[next] == 4'd0))))
          else $error("command_order: a header of slice %0d is sent before a command placed ahead of it", s);
      end
    end
  end

  assign header_order = order[send_slice];
  assign stop = full != 8'h00;

endmodule
