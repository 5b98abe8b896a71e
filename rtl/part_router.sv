// Partial router: sends each partial (a header beat and 16 data beats) to the slice named in its header
//
// A header (part_first) names the slice in data[66:64], and the beats up to part_last follow it there. A
// beat leaves the skid buffer only when its slice holds a partial credit, so one busy slice stalls the link.
// Beats outside a partial, which after a core reset means every beat up to the first header, are dropped.
// A header leaves with its place among the slice's commands in bits [75:72], which the pins ignore.
module part_router (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic part_valid,
  input logic [255:0] part_data,
  input logic part_first,
  input logic part_last,
  output logic part_ready,
  output logic pin_taken,
  output logic pin_first,
  output logic [2:0] pin_slice,
  output logic send_header,
  output logic [2:0] header_slice,
  input logic [3:0] header_order,
  output logic [7:0] slice_part_valid,
  output logic [7:0] slice_part_first,
  output logic [7:0] slice_part_last,
  output logic [2047:0] slice_part_data,
  input logic [7:0] slice_part_credit
);

  import kvg_pkg::*;

  logic head_valid;
  logic [257:0] head;
  logic head_pop;
  logic head_first;
  logic head_last;
  logic [255:0] head_data;
  logic [255:0] send_data;
  logic [257:0] pin_word;
  logic in_partial;
  logic [2:0] target;
  logic [2:0] destination;
  logic [2:0] credit [SLICES];
  logic [7:0] has_credit;
  logic drop;
  logic send;
  logic [7:0] send_slice;
  logic [7:0] column_valid;
  logic column_first [COLUMNS];
  logic column_last [COLUMNS];
  logic [255:0] column_data [COLUMNS];
  logic [COLUMNS-1:0] column_clk;

  // Pin register and skid buffer
  input_skid #(
    .WIDTH(258)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hold(1'b0),
    .stop(1'b0),
    .in_valid(part_valid),
    .in_data({part_first, part_last, part_data}),
    .in_ready(part_ready),
    .out_valid(head_valid),
    .out_data(head),
    .out_pop(head_pop),
    .occupied(),
    .taken(pin_taken),
    .taken_data(pin_word)
  );

  assign pin_first = pin_word[257];
  assign pin_slice = pin_word[66:64];

  assign head_first = head[257];
  assign head_last = head[256];
  assign head_data = head[255:0];

  // Destination: the header's slice, or the slice of the partial in progress
  assign destination = head_first ? head_data[66:64] : target;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      has_credit[s] = credit[s] != 3'd0;
    end
  end

  assign drop = head_valid && !head_first && !in_partial;
  assign send = head_valid && (head_first || in_partial) && has_credit[destination];
  assign head_pop = drop || send;

  always_comb begin
    send_slice = 8'h00;
    send_slice[destination] = send;
  end

  assign send_header = send && head_first;
  assign header_slice = destination;
  assign send_data = head_first ? {head_data[255:76], header_order, head_data[71:0]} : head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_partial <= 1'b0;
    end else if (send) begin
      in_partial <= !head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (send && head_first) begin
      target <= destination;
    end
  end

  // Column registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 8'h00;
    end else begin
      column_valid <= send_slice;
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    kvg_clock_gate u_column_gate (
      .clk(clk),
      .enable(send_slice[c] || send_slice[c+4] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(column_clk[c])
    );

    logic first_q;
    logic last_q;
    logic [255:0] data_q;

    always_ff @(posedge column_clk[c]) begin
      first_q <= head_first;
      last_q <= head_last;
      data_q <= send_data;
    end

    assign column_first[c] = first_q;
    assign column_last[c] = last_q;
    assign column_data[c] = data_q;
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_part_valid[s] = column_valid[s];
      slice_part_first[s] = column_first[s % COLUMNS];
      slice_part_last[s] = column_last[s % COLUMNS];
      slice_part_data[256*s +: 256] = column_data[s % COLUMNS];
    end
  end

  // Partial credits, six a slice
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s] <= 3'(PART_CREDITS);
      end else if (send_slice[s] && !slice_part_credit[s]) begin
        credit[s] <= credit[s] - 3'd1;
      end else if (!send_slice[s] && slice_part_credit[s]) begin
        credit[s] <= credit[s] + 3'd1;
      end
    end
  end

endmodule
