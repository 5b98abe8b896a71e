// Descriptor ingress: decodes each descriptor and hands it to every slice that must see it
//
// PAGE and TABLE go to every member of the named head group in the same cycle, and only when every member
// holds a descriptor credit. FLUSH and CLEAR reach the command order unit from the pin register, and go to
// their slice once placed, ahead of the head of the buffer. A bad descriptor is dropped and flagged. The
// broadcast leaves through a dispatch register and one register a column.
module desc_ingress (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic hold,
  input logic stop,
  input logic desc_valid,
  input logic [63:0] desc_data,
  output logic desc_ready,
  output logic pin_taken,
  output logic [63:0] pin_word,
  input logic [7:0] placed_valid,
  input logic [7:0] placed_clear,
  output logic [7:0] placed_taken,
  input logic [23:0] head_group,
  output logic [7:0] slice_desc_valid,
  output logic [15:0] slice_desc_op,
  output logic [63:0] slice_desc_index,
  output logic [255:0] slice_desc_payload,
  input logic [7:0] slice_desc_credit,
  output logic [7:0] credits_full,
  output logic busy,
  output logic bad_desc
);

  import kvg_pkg::*;

  logic head_valid;
  logic [63:0] head;
  logic head_pop;
  logic skid_occupied;
  logic [3:0] op;
  logic [2:0] group;
  logic [7:0] members;
  logic [7:0] targets;
  logic [7:0] has_credit;
  logic [7:0] has_page_credits;
  logic is_page;
  logic is_table;
  logic is_slice_op;
  logic bad;
  logic deliver;
  logic [2:0] credit [SLICES];
  logic [7:0] command_ready;
  logic [7:0] command_pick;
  logic command_send;
  logic [2:0] command_slice;
  logic [2:0] command_turn;

  logic [7:0] dispatch_valid;
  logic [1:0] dispatch_op;
  logic [7:0] dispatch_index;
  logic [31:0] dispatch_payload;
  logic [7:0] column_valid;
  logic [1:0] column_op [COLUMNS];
  logic [7:0] column_index [COLUMNS];
  logic [31:0] column_payload [COLUMNS];
  logic dispatch_clk;
  logic [COLUMNS-1:0] column_clk;

  // Pin register and skid buffer
  input_skid #(
    .WIDTH(64)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hold(hold),
    .stop(stop),
    .in_valid(desc_valid),
    .in_data(desc_data),
    .in_ready(desc_ready),
    .out_valid(head_valid),
    .out_data(head),
    .out_pop(head_pop),
    .occupied(skid_occupied),
    .taken(pin_taken),
    .taken_data(pin_word)
  );

  // Decode
  assign op = head[63:60];
  assign group = head[59:57];
  assign is_page = op == DESC_PAGE;
  assign is_table = op == DESC_TABLE;
  assign is_slice_op = (op == DESC_FLUSH) || (op == DESC_CLEAR);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      members[s] = head_group[3*s +: 3] == group;
      has_credit[s] = credit[s] != 3'd0;
      has_page_credits[s] = credit[s] >= 3'd2;
    end
  end

  assign targets = (is_page || is_table) ? members : 8'h00;
  assign bad = !(is_page || is_table || is_slice_op) || (!is_slice_op && (targets == 8'h00))
               || (is_page && (head[31:8] != 24'h0));

  // Placed commands, round robin over the slices that hold a credit
  assign command_ready = hold ? 8'h00 : (placed_valid & has_credit);
  assign command_send = command_ready != 8'h00;

  always_comb begin
    command_slice = command_turn;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (command_ready[3'(command_turn + 3'(k))]) begin
        command_slice = 3'(command_turn + 3'(k));
      end
    end
  end

  always_comb begin
    command_pick = 8'h00;
    command_pick[command_slice] = command_send;
  end

  assign placed_taken = command_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_turn <= 3'd0;
    end else if (command_send) begin
      command_turn <= command_slice + 3'd1;
    end
  end

  // A PAGE or TABLE leaves the buffer when every target holds two credits and no command goes this cycle,
  // so one credit always stays for a placed command. The copy of a FLUSH or CLEAR is dropped, since its
  // command already waits in the order unit.
  assign deliver = head_valid && !hold && !bad && !is_slice_op && !command_send
                   && ((targets & ~has_page_credits) == 8'h00);
  assign head_pop = head_valid && !hold && (bad || is_slice_op || deliver);

  // Dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 8'h00;
      bad_desc <= 1'b0;
    end else begin
      dispatch_valid <= command_send ? command_pick : (deliver ? targets : 8'h00);
      bad_desc <= head_valid && !hold && bad;
    end
  end

  kvg_clock_gate u_dispatch_gate (
    .clk(clk),
    .enable(deliver || command_send || !rst_n),
    .test_enable(scan_en),
    .gated_clk(dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    if (command_send) begin
      dispatch_op <= placed_clear[command_slice] ? SOP_CLEAR : SOP_FLUSH;
      dispatch_index <= 8'd0;
      dispatch_payload <= 32'd0;
    end else begin
      dispatch_op <= op[1:0] - 2'd1;
      dispatch_index <= head[47:40];
      dispatch_payload <= head[31:0];
    end
  end

  // Column registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 8'h00;
    end else begin
      column_valid <= dispatch_valid;
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    kvg_clock_gate u_column_gate (
      .clk(clk),
      .enable(dispatch_valid[c] || dispatch_valid[c+4] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(column_clk[c])
    );

    logic [1:0] op_q;
    logic [7:0] index_q;
    logic [31:0] payload_q;

    always_ff @(posedge column_clk[c]) begin
      op_q <= dispatch_op;
      index_q <= dispatch_index;
      payload_q <= dispatch_payload;
    end

    assign column_op[c] = op_q;
    assign column_index[c] = index_q;
    assign column_payload[c] = payload_q;
  end

  assign slice_desc_valid = column_valid;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_desc_op[2*s +: 2] = column_op[s % COLUMNS];
      slice_desc_index[8*s +: 8] = column_index[s % COLUMNS];
      slice_desc_payload[32*s +: 32] = column_payload[s % COLUMNS];
    end
  end

  // Descriptor credits, four a slice
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    logic sent;

    assign sent = (deliver && targets[s]) || command_pick[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s] <= 3'(DESC_CREDITS);
      end else if (sent && !slice_desc_credit[s]) begin
        credit[s] <= credit[s] - 3'd1;
      end else if (!sent && slice_desc_credit[s]) begin
        credit[s] <= credit[s] + 3'd1;
      end
    end

    assign credits_full[s] = credit[s] == 3'(DESC_CREDITS);
  end

  assign busy = skid_occupied || (dispatch_valid != 8'h00) || (column_valid != 8'h00);

endmodule
