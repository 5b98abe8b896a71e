// Write-out: streams FULL halves, alternating from half 0, row by row, and the merge unit's flush
// beats onto the write port, one stream at a time, taking turns when both wait. SRAM reads run
// one cycle ahead into a 2-entry queue. Write-out asks the top for a slot for every beat, the rows of a
// page one a cycle from the start of the half and a flush beat once it is queued, and the output
// register loads the queue head on every grant, so a beat can leave every cycle.
module writeout (
  input logic clk,
  input logic rst_n,
  input logic [1:0] half_full,
  input logic group_restart,
  output logic [1:0] drain_start,
  output logic [1:0] drain_done,
  output logic read_valid,
  output logic read_half,
  output logic [7:0] read_row,
  input logic [255:0] read_data,
  input logic merge_valid,
  input logic [7:0] merge_beat,
  input logic merge_last,
  input logic [255:0] merge_data,
  output logic merge_ready,
  input logic write_grant,
  output logic wr_request,
  output logic wr_valid,
  output logic wr_kind,
  output logic [7:0] wr_beat,
  output logic wr_last,
  output logic [255:0] wr_data,
  output logic busy
);

  import kvg_pkg::*;

  // Queue entry: {half, kind, last, beat[7:0], data[255:0]}
  localparam int WIDTH = 267;

  logic page_active;
  logic flush_active;
  logic drain_half;
  logic [7:0] row;
  logic inflight;
  logic inflight_half;
  logic [7:0] inflight_row;
  logic [WIDTH-1:0] queue [2];
  logic read_pointer;
  logic write_pointer;
  logic [1:0] count;
  logic [7:0] requests_left;
  logic page_requesting;
  logic pop;
  logic room;
  logic start_page;
  logic take_merge;
  logic page_turn_taken;
  logic push;
  logic [WIDTH-1:0] push_entry;
  logic [WIDTH-1:0] head;

  // Every grant answers a request for a beat that is queued by then, so a grant always finds a head.
  assign pop = write_grant;

  // Room for a read: the queue holds at most one entry after this edge, counting the read in flight
  always_comb begin
    case (count)
      2'd0: room = 1'b1;
      2'd1: room = ~inflight | pop;
      default: room = ~inflight & pop;
    endcase
  end

  // Page stream. A page and a waiting flush take turns, so neither stream starves the other.
  assign start_page = ~page_active & ~flush_active & half_full[drain_half] & ~(merge_valid & page_turn_taken);
  assign read_valid = (page_active | start_page) & room;
  assign read_half = drain_half;
  assign read_row = row;
  assign drain_start[0] = start_page & read_valid & ~drain_half;
  assign drain_start[1] = start_page & read_valid & drain_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_active <= 1'b0;
      drain_half <= 1'b0;
      row <= 8'd0;
      inflight <= 1'b0;
    end else begin
      inflight <= read_valid;
      if (read_valid) begin
        row <= row + 8'd1;
        page_active <= row != 8'd255;
        if (row == 8'd255) begin
          drain_half <= ~drain_half;
        end
      end
      if (group_restart) begin
        drain_half <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      inflight_half <= drain_half;
      inflight_row <= row;
    end
  end

  // Flush stream. It waits out a page read still in flight, so the queue takes one push an edge.
  assign merge_ready = ~page_active & ~inflight & (flush_active | ~half_full[drain_half] | page_turn_taken)
                       & ({1'b0, count} - {2'd0, pop} <= 3'd1);
  assign take_merge = merge_valid & merge_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
    end else if (take_merge) begin
      flush_active <= ~merge_last;
    end
  end

  // Turn between the streams
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_turn_taken <= 1'b0;
    end else if (start_page & read_valid) begin
      page_turn_taken <= 1'b1;
    end else if (take_merge) begin
      page_turn_taken <= 1'b0;
    end
  end

  // Output queue
  assign push = inflight | take_merge;
  assign push_entry = inflight ? {inflight_half, WR_KIND_PAGE, inflight_row == 8'd255, inflight_row, read_data}
                               : {1'b0, WR_KIND_MERGE, merge_last, merge_beat, merge_data};
  assign head = queue[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  // Slot requests: the rows of a page one a cycle from its start, never ahead of their reads, and each
  // flush beat as it is queued. The two never overlap, since a flush is taken only after the page's last read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_requesting <= 1'b0;
      requests_left <= 8'd0;
      wr_request <= 1'b0;
    end else begin
      if (start_page & read_valid) begin
        page_requesting <= 1'b1;
        requests_left <= 8'd254;
      end else if (page_requesting) begin
        page_requesting <= requests_left != 8'd0;
        requests_left <= requests_left - 8'd1;
      end
      wr_request <= (start_page & read_valid) | page_requesting | take_merge;
    end
  end

  // Output register. The data field loads every cycle and counts only with wr_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_kind <= 1'b0;
      wr_last <= 1'b0;
      wr_beat <= 8'd0;
    end else begin
      wr_valid <= pop;
      if (pop) begin
        wr_kind <= head[265];
        wr_last <= head[264];
        wr_beat <= head[263:256];
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= head[255:0];
  end

  // A page half is free again once its last beat is on the port
  assign drain_done[0] = pop & (head[265] == WR_KIND_PAGE) & head[264] & ~head[266];
  assign drain_done[1] = pop & (head[265] == WR_KIND_PAGE) & head[264] & head[266];

  assign busy = page_active | flush_active | inflight | (count != 2'd0) | wr_valid;

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_grant && (count == 2'd0)))
        else $error("writeout: grant finds no queued beat");
      assert (!((start_page & read_valid) && (page_requesting || take_merge)))
        else $error("writeout: two slot requests in one cycle");
    end
  end

endmodule
