// Input port register with a two-entry skid buffer behind it
//
// The port's ready is a flop, so it is decided one cycle ahead. We count the beat in the pin register,
// the entries in the buffer and a beat that may still arrive while ready is high, and keep ready high
// only while all of them fit. A steady stream with one pop a cycle keeps ready high.
module input_skid #(
  parameter int WIDTH = 64
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic hold,
  input logic stop,
  input logic in_valid,
  input logic [WIDTH-1:0] in_data,
  output logic in_ready,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input logic out_pop,
  output logic occupied,
  output logic taken,
  output logic [WIDTH-1:0] taken_data
);

  logic pin_valid;
  logic [WIDTH-1:0] pin_data;
  logic accept;
  logic push;
  logic pop;
  logic [1:0] count;
  logic [2:0] occupancy;
  logic pin_clk;

  assign accept = in_valid & in_ready;
  assign pop = out_pop & out_valid;
  assign push = pin_valid & ((count != 2'd2) | pop);

  // Pin register, and a flag for the cycle in which it holds a beat just taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      pin_valid <= accept | (pin_valid & !push);
      taken <= accept;
    end
  end

  kvg_clock_gate u_pin_gate (
    .clk(clk),
    .enable(accept || !rst_n),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= in_data;
  end

  // Skid entries
  two_entry_fifo #(
    .WIDTH(WIDTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(pin_data),
    .pop(pop),
    .head_valid(out_valid),
    .head_data(out_data),
    .count(count)
  );

  assign occupied = pin_valid | out_valid;
  assign taken_data = pin_data;

  // Registered ready
  assign occupancy = {2'b00, pin_valid} + {1'b0, count} + {2'b00, in_ready} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !hold && !stop && (occupancy <= 3'd2);
    end
  end

endmodule
