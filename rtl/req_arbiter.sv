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
  input logic scan_en,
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
  logic [7:0] eligible;
  logic [7:0] masked;
  logic [7:0] first_masked;
  logic [7:0] first_any;
  logic [7:0] one_hot;
  logic [2:0] winner;
  logic found;
  logic load;
  logic grant;
  logic [31:0] request;
  logic accepted;
  logic [8:0] outstanding;
  logic output_clk;

  // Column stages
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    req_column u_column (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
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
      .scan_en(scan_en),
      .push(queue_push[s]),
      .push_data(column_data[C]),
      .pop(queue_pop[s]),
      .head_valid(queue_valid[s]),
      .head_data(queue_head[s]),
      .count()
    );
  end

  // Round robin: the lowest waiting slice at or above the turn, else the lowest waiting slice
  assign masked = queue_valid & eligible;
  assign first_masked = masked & (~masked + 8'd1);
  assign first_any = queue_valid & (~queue_valid + 8'd1);
  assign one_hot = (masked != 8'h00) ? first_masked : first_any;
  assign found = queue_valid != 8'h00;

  always_comb begin
    winner = 3'd0;
    request = 32'h0;
    for (int s = 0; s < SLICES; s++) begin
      if (one_hot[s]) begin
        winner = winner | 3'(s);
      end
      request = request | ({32{one_hot[s]}} & queue_head[s]);
    end
  end

  // The fabric's ready goes straight into the output register's load enable.
  assign load = !fab_req_valid || fab_req_ready;
  assign grant = load && found && !hold;
  assign queue_pop = {8{grant}} & one_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req_valid <= 1'b0;
      eligible <= 8'hFF;
    end else if (load) begin
      fab_req_valid <= grant;
      if (grant) begin
        eligible <= ~((one_hot << 1) - 8'd1);
      end
    end
  end

  // Address {die, tile, ppage, request, 9'b0} and tag {slice, half, request}
  kvg_clock_gate u_output_gate (
    .clk(clk),
    .enable(grant || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    fab_req_addr <= {request[31:5], request[3:0], 9'h000};
    fab_req_tag <= {winner, request[4], request[3:0]};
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
