// Fetch control: owns the two prefetch halves (FREE, FILLING, FULL, DRAINING). The group leader
// takes a looked-up page into the next half once that half is free in every group member, and
// issues its 16 requests as request credits allow. Every member lands response beats by their tag:
// a counter per (half, request) gives the row, and a half is FULL after its 256th beat.
module fetch_ctrl (
  input logic clk,
  input logic rst_n,
  input logic leader,
  input logic [1:0] group_half_free,
  input logic group_restart,
  input logic lookup_done,
  input logic [31:0] lookup_entry,
  output logic page_ready,
  output logic request_valid,
  output logic [31:0] request_data,
  input logic request_credit,
  input logic beat_valid,
  input logic beat_half,
  input logic [3:0] beat_request,
  output logic land_valid,
  output logic land_half,
  output logic [7:0] land_row,
  input logic [1:0] drain_start,
  input logic [1:0] drain_done,
  output logic [1:0] half_full,
  output logic [1:0] half_free,
  output logic [1:0] half_open,
  output logic error,
  output logic busy
);

  import kvg_pkg::*;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  logic [1:0] half_state [2];
  logic [7:0] landed [2];
  logic [3:0] beat_count [32];
  logic page_valid;
  logic [27:0] page_entry;
  logic fill_half;
  logic [3:0] request_number;
  localparam int CREDIT_BITS = $clog2(REQ_CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic credit_available;
  logic page_live;
  logic start_ready;
  logic issue;
  logic page_drop;
  logic [4:0] beat_slot;

  // Looked-up page
  assign page_ready = ~page_valid & ~lookup_done;
  assign page_live = page_valid & page_entry[27] & leader;
  assign page_drop = page_valid & ~(page_entry[27] & leader);
  assign error = page_valid & ~page_entry[27];

  always_ff @(posedge clk) begin
    if (lookup_done) begin
      page_entry <= {lookup_entry[31], lookup_entry[26:0]};
    end
  end

  // Request issue, leader only
  assign credit_available = (credits != '0) | request_credit;
  assign start_ready = (half_state[fill_half] == FREE) & group_half_free[fill_half];
  assign issue = page_live & ((request_number != 4'd0) | start_ready) & credit_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_valid <= 1'b0;
      fill_half <= 1'b0;
      request_number <= 4'd0;
      credits <= CREDIT_BITS'(REQ_CREDITS);
      request_valid <= 1'b0;
    end else begin
      if (lookup_done) begin
        page_valid <= 1'b1;
      end else if (page_drop) begin
        page_valid <= 1'b0;
      end else if (issue & (request_number == 4'd15)) begin
        page_valid <= 1'b0;
      end
      if (issue) begin
        request_number <= request_number + 4'd1;
        if (request_number == 4'd15) begin
          fill_half <= ~fill_half;
        end
      end
      // A new group starts every member at half 0, so the leader's fills and each member's drains agree
      if (group_restart) begin
        fill_half <= 1'b0;
      end
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(request_credit);
      request_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_data <= {page_entry[26:0], fill_half, request_number};
    end
  end

  // Beat landing. A beat for a half that is FULL or DRAINING cannot come from a request of ours,
  // so it is dropped rather than written over data that write-out still reads.
  assign beat_slot = {beat_half, beat_request};
  assign land_valid = beat_valid & half_open[beat_half];
  assign land_half = beat_half;
  assign land_row = {beat_request, beat_count[beat_slot]};

  // Each counter steps on its own, which keeps the row mux off the update path
  for (genvar slot = 0; slot < 32; slot++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_count[slot] <= 4'd0;
      end else if (land_valid & (beat_slot == slot)) begin
        beat_count[slot] <= beat_count[slot] + 4'd1;
      end
    end
  end

  // Half states
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic landing;
    logic starting;

    assign landing = land_valid & (land_half == half);
    assign starting = issue & (request_number == 4'd0) & (fill_half == half);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_state[half] <= FREE;
        landed[half] <= 8'd0;
      end else begin
        if (landing) begin
          landed[half] <= landed[half] + 8'd1;
        end
        case (half_state[half])
          FREE: begin
            if (landing | starting) begin
              half_state[half] <= FILLING;
            end
          end
          FILLING: begin
            if (landing & (landed[half] == 8'd255)) begin
              half_state[half] <= FULL;
            end
          end
          FULL: begin
            if (drain_start[half]) begin
              half_state[half] <= DRAINING;
            end
          end
          default: begin
            if (drain_done[half]) begin
              half_state[half] <= FREE;
            end
          end
        endcase
      end
    end

    assign half_full[half] = half_state[half] == FULL;
    assign half_free[half] = half_state[half] == FREE;
    assign half_open[half] = (half_state[half] == FREE) | (half_state[half] == FILLING);
  end

  assign busy = page_valid | lookup_done | ~half_free[0] | ~half_free[1];

endmodule
