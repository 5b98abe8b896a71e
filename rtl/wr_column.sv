// Write-stream column stage: two slices' write slots and one stage of the eastward chain
//
// Each slice owns two slots here, which are its write credits. The stage picks, by round robin over slice
// numbers, between the beat coming from the west and the two local slots, and queues it in a two-entry
// buffer. The buffer takes a beat only while it holds fewer than two, so the eastern stage's pop, which
// depends on its own state only, is the one signal that crosses between stages and a steady stream still
// moves one beat a cycle.
module wr_column #(
  parameter int COLUMN = 0
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic upper_valid,
  input logic [265:0] upper_beat,
  output logic upper_credit,
  input logic lower_valid,
  input logic [265:0] lower_beat,
  output logic lower_credit,
  input logic west_valid,
  input logic [268:0] west_beat,
  output logic west_pop,
  output logic east_valid,
  output logic [268:0] east_beat,
  input logic east_pop
);

  import kvg_pkg::*;

  localparam logic [2:0] UPPER = 3'(COLUMN);
  localparam logic [2:0] LOWER = 3'(COLUMN + COLUMNS);

  logic [1:0] slot_valid;
  logic [265:0] slot_head [2];
  logic [1:0] slot_pop;
  logic [1:0] count;
  logic [2:0] pointer;
  logic [2:0] west_slice;
  logic [2:0] west_distance;
  logic [2:0] upper_distance;
  logic [2:0] lower_distance;
  logic pick_west;
  logic pick_upper;
  logic pick_lower;
  logic room;
  logic push;
  logic [268:0] push_beat;

  // Write slots
  two_entry_fifo #(
    .WIDTH(266),
    .SHIFT(1'b0)
  ) u_upper_slot (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(upper_valid),
    .push_data(upper_beat),
    .pop(slot_pop[0]),
    .head_valid(slot_valid[0]),
    .head_data(slot_head[0]),
    .count()
  );

  two_entry_fifo #(
    .WIDTH(266),
    .SHIFT(1'b0)
  ) u_lower_slot (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(lower_valid),
    .push_data(lower_beat),
    .pop(slot_pop[1]),
    .head_valid(slot_valid[1]),
    .head_data(slot_head[1]),
    .count()
  );

  // Round robin over slice numbers: the nearest candidate at or after the pointer wins
  assign west_slice = west_beat[268:266];
  assign west_distance = west_slice - pointer;
  assign upper_distance = UPPER - pointer;
  assign lower_distance = LOWER - pointer;

  always_comb begin
    pick_west = 1'b0;
    pick_upper = 1'b0;
    pick_lower = 1'b0;
    if (west_valid && (!slot_valid[0] || (west_distance < upper_distance)) && (!slot_valid[1] || (west_distance < lower_distance))) begin
      pick_west = 1'b1;
    end else if (slot_valid[0] && (!slot_valid[1] || (upper_distance < lower_distance))) begin
      pick_upper = 1'b1;
    end else if (slot_valid[1]) begin
      pick_lower = 1'b1;
    end
  end

  assign room = count != 2'd2;
  assign push = room && (pick_west || pick_upper || pick_lower);
  assign west_pop = room && pick_west;
  assign slot_pop = {room && pick_lower, room && pick_upper};

  always_comb begin
    if (pick_west) begin
      push_beat = west_beat;
    end else if (pick_upper) begin
      push_beat = {UPPER, slot_head[0]};
    end else begin
      push_beat = {LOWER, slot_head[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
    end else if (push) begin
      pointer <= push_beat[268:266] + 3'd1;
    end
  end

  // Stage buffer
  two_entry_fifo #(
    .WIDTH(269),
    .SHIFT(1'b0)
  ) u_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(push_beat),
    .pop(east_pop),
    .head_valid(east_valid),
    .head_data(east_beat),
    .count(count)
  );

  // Credit pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_credit <= 1'b0;
      lower_credit <= 1'b0;
    end else begin
      upper_credit <= slot_pop[0];
      lower_credit <= slot_pop[1];
    end
  end

endmodule
