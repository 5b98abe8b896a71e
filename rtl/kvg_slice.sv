// KV gather slice: one head group's block table, page fetch, double-buffered prefetch and write-out,
// and the merge unit. Every port is a flop. The reset, valid and credit flops run on the free clock,
// the payload flops behind gates opened by their pin valid, and everything else behind the root gate,
// which opens on reset, on any registered valid or credit, or while any unit is busy.
module kvg_slice (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  // Scan chains are stitched by the layout flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,
  input logic cfg_leader,
  input logic [1:0] grp_half_free,
  input logic table_sweep,
  input logic desc_valid,
  input logic [1:0] desc_op,
  input logic [7:0] desc_index,
  input logic [31:0] desc_payload,
  output logic desc_credit,
  input logic rsp_valid,
  input logic rsp_half,
  input logic [3:0] rsp_request,
  input logic [255:0] rsp_data,
  input logic part_valid,
  input logic part_first,
  input logic part_last,
  input logic [255:0] part_data,
  output logic part_credit,
  output logic req_valid,
  output logic [31:0] req_data,
  input logic req_credit,
  output logic wr_valid,
  output logic wr_kind,
  output logic [7:0] wr_beat,
  output logic wr_last,
  output logic [255:0] wr_data,
  input logic wr_grant,
  output logic wr_request,
  output logic [1:0] stat_half_free,
  output logic stat_busy,
  output logic stat_error,
  output logic stat_ready
);

  logic core_clk;
  logic desc_clk;
  logic rsp_clk;
  logic part_clk;

  // Free-running port registers
  logic rst_n_q;
  logic desc_valid_q;
  logic rsp_valid_q;
  logic part_valid_q;
  logic req_credit_q;
  logic wr_grant_q;
  logic table_sweep_q;
  logic cfg_leader_q;
  logic [1:0] grp_half_free_q;

  // Payload port registers
  logic [1:0] desc_op_q;
  logic [7:0] desc_index_q;
  logic [31:0] desc_payload_q;
  logic rsp_half_q;
  logic [3:0] rsp_request_q;
  logic [255:0] rsp_data_q;
  logic part_first_q;
  logic part_last_q;
  logic [255:0] part_data_q;

  // Unit connections
  logic desc_busy;
  logic table_sweeping;
  logic page_ready;
  logic lookup_valid;
  logic [7:0] lookup_index;
  logic update_valid;
  logic [7:0] update_index;
  logic [31:0] update_entry;
  logic lookup_done;
  logic [31:0] lookup_entry;
  logic cmd_valid;
  logic cmd_clear;
  logic cmd_done;
  logic land_valid;
  logic land_half;
  logic [7:0] land_row;
  logic [1:0] drain_start;
  logic [1:0] drain_done;
  logic [1:0] half_full;
  logic [1:0] half_free;
  logic [1:0] half_open;
  logic fetch_error;
  logic fetch_busy;
  logic read_valid;
  logic read_half;
  logic [7:0] read_row;
  logic [255:0] read_data;
  logic merge_out_valid;
  logic [7:0] merge_out_beat;
  logic merge_out_last;
  logic [255:0] merge_out_data;
  logic merge_out_ready;
  logic merge_part_credit;
  logic merge_busy;
  logic writeout_busy;
  logic busy;
  logic wake;

  assign scan_out = 4'd0;

  // Reset, valid and credit registers. The valids clear with the pin reset, so they leave reset
  // on the same edge as rst_n_q.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    desc_valid_q <= rst_n & desc_valid;
    rsp_valid_q <= rst_n & rsp_valid;
    part_valid_q <= rst_n & part_valid;
    req_credit_q <= rst_n & req_credit;
    wr_grant_q <= rst_n & wr_grant;
    table_sweep_q <= rst_n & table_sweep;
    cfg_leader_q <= rst_n & cfg_leader;
    grp_half_free_q <= {2{rst_n}} & grp_half_free;
  end

  // Payload registers
  always_ff @(posedge desc_clk) begin
    desc_op_q <= desc_op;
    desc_index_q <= desc_index;
    desc_payload_q <= desc_payload;
  end

  always_ff @(posedge rsp_clk) begin
    rsp_half_q <= rsp_half;
    rsp_request_q <= rsp_request;
    rsp_data_q <= rsp_data;
  end

  always_ff @(posedge part_clk) begin
    part_first_q <= part_first;
    part_last_q <= part_last;
    part_data_q <= part_data;
  end

  // Clock gates
  assign wake = desc_valid_q | rsp_valid_q | part_valid_q | req_credit_q | wr_grant_q | table_sweep_q
                | desc_credit | part_credit | req_valid | stat_error | stat_busy | ~stat_ready;
  assign busy = desc_busy | table_sweeping | fetch_busy | writeout_busy | merge_busy;

  slice_clock u_clock (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .rsp_valid(rsp_valid),
    .part_valid(part_valid),
    .wake(wake),
    .busy(busy),
    .core_clk(core_clk),
    .desc_clk(desc_clk),
    .rsp_clk(rsp_clk),
    .part_clk(part_clk)
  );

  // Descriptors
  slice_desc u_desc (
    .clk(core_clk),
    .rst_n(rst_n_q),
    .desc_valid(desc_valid_q),
    .desc_op(desc_op_q),
    .desc_index(desc_index_q),
    .desc_payload(desc_payload_q),
    .desc_credit(desc_credit),
    .table_sweeping(table_sweeping),
    .page_ready(page_ready),
    .lookup_valid(lookup_valid),
    .lookup_index(lookup_index),
    .update_valid(update_valid),
    .update_index(update_index),
    .update_entry(update_entry),
    .cmd_valid(cmd_valid),
    .cmd_clear(cmd_clear),
    .cmd_done(cmd_done),
    .busy(desc_busy)
  );

  block_table u_table (
    .clk(core_clk),
    .rst_n(rst_n_q),
    .sweep_request(table_sweep_q),
    .lookup_valid(lookup_valid),
    .lookup_index(lookup_index),
    .update_valid(update_valid),
    .update_index(update_index),
    .update_entry(update_entry),
    .lookup_done(lookup_done),
    .lookup_entry(lookup_entry),
    .sweeping(table_sweeping)
  );

  // Fetch and prefetch buffer
  fetch_ctrl u_fetch (
    .clk(core_clk),
    .rst_n(rst_n_q),
    .leader(cfg_leader_q),
    .group_half_free(grp_half_free_q),
    .group_restart(table_sweep_q),
    .lookup_done(lookup_done),
    .lookup_entry(lookup_entry),
    .page_ready(page_ready),
    .request_valid(req_valid),
    .request_data(req_data),
    .request_credit(req_credit_q),
    .beat_valid(rsp_valid_q),
    .beat_half(rsp_half_q),
    .beat_request(rsp_request_q),
    .land_valid(land_valid),
    .land_half(land_half),
    .land_row(land_row),
    .drain_start(drain_start),
    .drain_done(drain_done),
    .half_full(half_full),
    .half_free(half_free),
    .half_open(half_open),
    .error(fetch_error),
    .busy(fetch_busy)
  );

  prefetch_buf u_buffer (
    .clk(core_clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .half_open(half_open),
    .write_valid(land_valid),
    .write_half(land_half),
    .write_row(land_row),
    .write_data(rsp_data_q),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_row(read_row),
    .read_data(read_data)
  );

  // Write-out
  writeout u_writeout (
    .clk(core_clk),
    .rst_n(rst_n_q),
    .half_full(half_full),
    .group_restart(table_sweep_q),
    .drain_start(drain_start),
    .drain_done(drain_done),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_row(read_row),
    .read_data(read_data),
    .merge_valid(merge_out_valid),
    .merge_beat(merge_out_beat),
    .merge_last(merge_out_last),
    .merge_data(merge_out_data),
    .merge_ready(merge_out_ready),
    .write_grant(wr_grant_q),
    .wr_request(wr_request),
    .wr_valid(wr_valid),
    .wr_kind(wr_kind),
    .wr_beat(wr_beat),
    .wr_last(wr_last),
    .wr_data(wr_data),
    .busy(writeout_busy)
  );

  // Merge
  merge_ctrl u_merge (
    .clk(core_clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .part_valid(part_valid_q),
    .part_first(part_first_q),
    .part_last(part_last_q),
    .part_data(part_data_q),
    .part_credit(merge_part_credit),
    .cmd_valid(cmd_valid),
    .cmd_clear(cmd_clear),
    .cmd_done(cmd_done),
    .out_valid(merge_out_valid),
    .out_beat(merge_out_beat),
    .out_last(merge_out_last),
    .out_data(merge_out_data),
    .out_ready(merge_out_ready),
    .busy(merge_busy)
  );

  // Status and credit registers
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      part_credit <= 1'b0;
      stat_half_free <= 2'b11;
      stat_busy <= 1'b0;
      stat_error <= 1'b0;
      stat_ready <= 1'b0;
    end else begin
      part_credit <= merge_part_credit;
      stat_half_free <= half_free;
      stat_busy <= desc_busy | fetch_busy | writeout_busy | merge_busy;
      stat_error <= fetch_error;
      stat_ready <= ~table_sweeping;
    end
  end

endmodule
