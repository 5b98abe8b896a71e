// Command order: places each slice's FLUSH and CLEAR among its partials as both were taken at the pins
//
// A command enters its slice's queue from the ingress pin register, with its place P, the number of the
// slice's headers taken at the pins up to its own cycle. The oldest unplaced command is placed once the
// router has sent every header before it and, for FLUSH(c), c headers since the last placement. Each header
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
    logic [7:0] headers_taken;
    logic [7:0] headers_sent;
    logic [3:0] placed;
    logic [3:0] since_placed;
    logic [POINTER_BITS:0] write_pointer;
    logic [POINTER_BITS:0] place_pointer;
    logic [POINTER_BITS:0] read_pointer;
    logic [POINTER_BITS:0] occupancy;
    logic entry_clear [DEPTH];
    logic [3:0] entry_count [DEPTH];
    logic [7:0] entry_place [DEPTH];
    logic [POINTER_BITS-1:0] head;
    logic [7:0] behind;

    assign header_taken = part_taken && part_first && (part_slice == s);
    assign header_sent = send_header && (send_slice == s);
    assign push = command_taken && (command_slice == s);
    assign head = place_pointer[POINTER_BITS-1:0];
    assign occupancy = write_pointer - read_pointer;

    // Headers sent since the place, read as a signed number: the oldest unplaced command is at most 3
    // headers ahead of the router and at most 119 behind it
    assign behind = headers_sent - entry_place[head];
    assign place = (place_pointer != write_pointer) && !behind[7]
                   && (entry_clear[head] || (since_placed >= entry_count[head]));

    // Counts
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        headers_taken <= 8'd0;
        headers_sent <= 8'd0;
        placed <= 4'd0;
        since_placed <= 4'd0;
      end else begin
        headers_taken <= headers_taken + {7'd0, header_taken};
        headers_sent <= headers_sent + {7'd0, header_sent};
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

    // A header taken in the same cycle comes before the command
    always_ff @(posedge clk) begin
      if (push) begin
        entry_clear[write_pointer[POINTER_BITS-1:0]] <= command_clear;
        entry_count[write_pointer[POINTER_BITS-1:0]] <= command_count;
        entry_place[write_pointer[POINTER_BITS-1:0]] <= headers_taken + {7'd0, header_taken};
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
      end
    end
  end

  assign header_order = order[send_slice];
  assign stop = full != 8'h00;

endmodule
