// Read-request arbiter: column stages, per-slice queues at the west end and the fabric request port
//
// Each column stage forwards its two slices' requests west, where every slice has a two-entry queue whose
// slots are the slice's request credits. A round-robin grant loads the fab_req output register in one
// cycle, and fab_req_ready enters that load directly so a refused request is neither lost nor repeated.
// We count requests accepted by the fabric and not yet ended by fab_rsp_last, so a soft reset can wait
// for the fabric to go quiet.
module req_arbiter (
  input logic clk,
  input logic rst_n,
  input logic hold,
  input logic [7:0] slice_req_valid,
  input logic [255:0] slice_req_data,
  output logic [7:0] slice_req_credit,
  output logic fab_req_valid,
  output logic [39:0] fab_req_addr,
  output logic [7:0] fab_req_tag,
  input logic fab_req_ready,
  input logic response_done,
  output logic quiet
);

  import kvg_pkg::*;

  logic [COLUMNS-1:0] column_valid;
  logic [COLUMNS-1:0] column_lower;
  logic [31:0] column_data [COLUMNS];
  logic [7:0] queue_push;
  logic [7:0] queue_pop;
  logic [7:0] queue_valid;
  logic [31:0] queue_head [SLICES];
  logic [2:0] pointer;
  logic [2:0] winner;
  logic found;
  logic load;
  logic grant;
  logic [31:0] request;
  logic accepted;
  logic [8:0] outstanding;

  // Column stages
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    req_column u_column (
      .clk(clk),
      .rst_n(rst_n),
      .upper_valid(slice_req_valid[c]),
      .upper_data(slice_req_data[32*c +: 32]),
      .lower_valid(slice_req_valid[c+4]),
      .lower_data(slice_req_data[32*(c+4) +: 32]),
      .column_valid(column_valid[c]),
      .column_lower(column_lower[c]),
      .column_data(column_data[c])
    );
  end

  // Per-slice queues
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    localparam int C = s % COLUMNS;
    localparam logic LOWER = s >= COLUMNS;

    assign queue_push[s] = column_valid[C] && (column_lower[C] == LOWER);

    two_entry_fifo #(
      .WIDTH(32)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .push(queue_push[s]),
      .push_data(column_data[C]),
      .pop(queue_pop[s]),
      .head_valid(queue_valid[s]),
      .head_data(queue_head[s]),
      .count()
    );
  end

  // Round robin from the pointer
  always_comb begin
    found = 1'b0;
    winner = pointer;
    for (int k = 0; k < SLICES; k++) begin
      if (!found && queue_valid[3'(pointer + 3'(k))]) begin
        found = 1'b1;
        winner = 3'(pointer + 3'(k));
      end
    end
  end

  // The fabric's ready goes straight into the output register's load enable.
  assign load = !fab_req_valid || fab_req_ready;
  assign grant = load && found && !hold;
  assign request = queue_head[winner];

  always_comb begin
    queue_pop = 8'h00;
    queue_pop[winner] = grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req_valid <= 1'b0;
      pointer <= 3'd0;
    end else if (load) begin
      fab_req_valid <= grant;
      if (grant) begin
        pointer <= winner + 3'd1;
      end
    end
  end

  // Address {die, tile, ppage, request, 9'b0} and tag {slice, half, request}
  always_ff @(posedge clk) begin
    if (grant) begin
      fab_req_addr <= {request[31:5], request[3:0], 9'h000};
      fab_req_tag <= {winner, request[4], request[3:0]};
    end
  end

  // Credit pulses back to the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_req_credit <= 8'h00;
    end else begin
      slice_req_credit <= queue_pop;
    end
  end

  // Outstanding requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      outstanding <= 9'd0;
    end else begin
      accepted <= fab_req_valid && fab_req_ready;
      if (accepted && !response_done) begin
        outstanding <= outstanding + 9'd1;
      end else if (!accepted && response_done && (outstanding != 9'd0)) begin
        outstanding <= outstanding - 9'd1;
      end
    end
  end

  assign quiet = !fab_req_valid && !accepted && (outstanding == 9'd0);

endmodule
