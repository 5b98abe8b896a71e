// KV gather and reduction engine: eight slices under the shared top
module kvg_top (
  input logic clk,
  input logic ring_clk,
  input logic rst_n,
  input logic ring_rst_n,
  input logic scan_en,
  input logic [40:0] scan_in,
  output logic [40:0] scan_out,
  input logic desc_valid,
  input logic [63:0] desc_data,
  output logic desc_ready,
  output logic fab_req_valid,
  output logic [39:0] fab_req_addr,
  output logic [7:0] fab_req_tag,
  input logic fab_req_ready,
  input logic fab_rsp_valid,
  input logic [255:0] fab_rsp_data,
  input logic [7:0] fab_rsp_tag,
  input logic fab_rsp_last,
  output logic fab_rsp_ready,
  input logic part_valid,
  input logic [255:0] part_data,
  input logic part_first,
  input logic part_last,
  output logic part_ready,
  output logic wr_valid,
  output logic [255:0] wr_data,
  output logic [11:0] wr_tag,
  output logic wr_last,
  input logic wr_ready,
  input logic ring_in_valid,
  input logic [63:0] ring_in_data,
  output logic ring_in_ready,
  output logic ring_out_valid,
  output logic [63:0] ring_out_data,
  input logic ring_out_ready
);

  import kvg_pkg::*;

  // Resets
  logic hard_rst_n;
  logic top_rst_n;
  logic [7:0] slice_rst_n;
  logic soft_reset;
  logic soft_pending;

  // Settings and status
  logic [23:0] head_group;
  logic [23:0] leader_of;
  logic [7:0] cfg_leader;
  logic [15:0] grp_half_free;
  logic [7:0] table_sweep;
  logic [15:0] stat_half_free;
  logic [7:0] stat_busy;
  logic [7:0] stat_error;
  logic [7:0] stat_ready;
  logic ingress_busy;
  logic [7:0] credits_full;
  logic bad_desc;
  logic dropping;
  logic fabric_quiet;
  logic response_done;
  logic page_written;
  logic flush_written;

  // Ring crossing
  logic core_req;
  logic [11:0] core_addr;
  logic core_write;
  logic [31:0] core_wdata;
  logic core_ack;
  logic core_down;
  logic core_down_echo;
  logic [31:0] core_rdata;
  logic core_error;

  // Slice ports
  logic [7:0] slice_desc_valid;
  logic [15:0] slice_desc_op;
  logic [63:0] slice_desc_index;
  logic [255:0] slice_desc_payload;
  logic [7:0] slice_desc_credit;
  logic [7:0] slice_rsp_valid;
  logic [7:0] slice_rsp_half;
  logic [31:0] slice_rsp_request;
  logic [2047:0] slice_rsp_data;
  logic [7:0] slice_part_valid;
  logic [7:0] slice_part_first;
  logic [7:0] slice_part_last;
  logic [2047:0] slice_part_data;
  logic [7:0] slice_part_credit;

  // Command order
  logic desc_pin_taken;
  logic [63:0] desc_pin_word;
  logic part_pin_taken;
  logic part_pin_first;
  logic [2:0] part_pin_slice;
  logic part_send_header;
  logic [2:0] part_header_slice;
  logic [3:0] header_order;
  logic [7:0] placed_valid;
  logic [7:0] placed_clear;
  logic [7:0] placed_taken;
  logic [7:0] commands_waiting;
  logic order_stop;
  logic [7:0] slice_busy;
  logic [7:0] slice_req_valid;
  logic [255:0] slice_req_data;
  logic [7:0] slice_req_credit;
  logic [7:0] slice_wr_valid;
  logic [7:0] slice_wr_kind;
  logic [63:0] slice_wr_beat;
  logic [7:0] slice_wr_last;
  logic [2047:0] slice_wr_data;
  logic [7:0] slice_wr_request;
  logic [7:0] slice_wr_grant;

  reset_pipe u_reset_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .hard_rst_n(hard_rst_n),
    .top_rst_n(top_rst_n),
    .slice_rst_n(slice_rst_n)
  );

  desc_ingress u_desc_ingress (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .hold(soft_pending || soft_reset),
    .stop(order_stop),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .pin_taken(desc_pin_taken),
    .pin_word(desc_pin_word),
    .placed_valid(placed_valid),
    .placed_clear(placed_clear),
    .placed_taken(placed_taken),
    .head_group(head_group),
    .slice_desc_valid(slice_desc_valid),
    .slice_desc_op(slice_desc_op),
    .slice_desc_index(slice_desc_index),
    .slice_desc_payload(slice_desc_payload),
    .slice_desc_credit(slice_desc_credit),
    .credits_full(credits_full),
    .busy(ingress_busy),
    .bad_desc(bad_desc)
  );

  req_arbiter u_req_arbiter (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .hold(soft_pending || soft_reset || dropping),
    .slice_req_valid(slice_req_valid),
    .slice_req_data(slice_req_data),
    .slice_req_credit(slice_req_credit),
    .fab_req_valid(fab_req_valid),
    .fab_req_addr(fab_req_addr),
    .fab_req_tag(fab_req_tag),
    .fab_req_ready(fab_req_ready),
    .response_done(response_done),
    .quiet(fabric_quiet)
  );

  rsp_router u_rsp_router (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_data(fab_rsp_data),
    .fab_rsp_tag(fab_rsp_tag),
    .fab_rsp_last(fab_rsp_last),
    .fab_rsp_ready(fab_rsp_ready),
    .leader_of(leader_of),
    .slice_rsp_valid(slice_rsp_valid),
    .slice_rsp_half(slice_rsp_half),
    .slice_rsp_request(slice_rsp_request),
    .slice_rsp_data(slice_rsp_data),
    .response_done(response_done),
    .dropping(dropping)
  );

  part_router u_part_router (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .part_valid(part_valid),
    .part_data(part_data),
    .part_first(part_first),
    .part_last(part_last),
    .part_ready(part_ready),
    .pin_taken(part_pin_taken),
    .pin_first(part_pin_first),
    .pin_slice(part_pin_slice),
    .send_header(part_send_header),
    .header_slice(part_header_slice),
    .header_order(header_order),
    .slice_part_valid(slice_part_valid),
    .slice_part_first(slice_part_first),
    .slice_part_last(slice_part_last),
    .slice_part_data(slice_part_data),
    .slice_part_credit(slice_part_credit)
  );

  command_order u_command_order (
    .clk(clk),
    .rst_n(top_rst_n),
    .desc_taken(desc_pin_taken),
    .desc_word(desc_pin_word),
    .part_taken(part_pin_taken),
    .part_first(part_pin_first),
    .part_slice(part_pin_slice),
    .send_header(part_send_header),
    .send_slice(part_header_slice),
    .header_order(header_order),
    .placed_valid(placed_valid),
    .placed_clear(placed_clear),
    .placed_taken(placed_taken),
    .waiting(commands_waiting),
    .stop(order_stop)
  );

  // A slice shows busy while a command of it waits in the top
  assign slice_busy = stat_busy | commands_waiting;

  out_mux u_out_mux (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .slice_wr_request(slice_wr_request),
    .slice_wr_grant(slice_wr_grant),
    .slice_wr_valid(slice_wr_valid),
    .slice_wr_kind(slice_wr_kind),
    .slice_wr_beat(slice_wr_beat),
    .slice_wr_last(slice_wr_last),
    .slice_wr_data(slice_wr_data),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_tag(wr_tag),
    .wr_last(wr_last),
    .wr_ready(wr_ready),
    .page_written(page_written),
    .flush_written(flush_written)
  );

  reg_file u_reg_file (
    .clk(clk),
    .hard_rst_n(hard_rst_n),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .ring_req(core_req),
    .ring_addr(core_addr),
    .ring_write(core_write),
    .ring_wdata(core_wdata),
    .ring_ack(core_ack),
    .ring_rdata(core_rdata),
    .ring_error(core_error),
    .ring_down(core_down),
    .ring_down_echo(core_down_echo),
    .soft_reset(soft_reset),
    .soft_pending(soft_pending),
    .fabric_quiet(fabric_quiet),
    .head_group(head_group),
    .leader_of(leader_of),
    .cfg_leader(cfg_leader),
    .grp_half_free(grp_half_free),
    .table_sweep(table_sweep),
    .stat_half_free(stat_half_free),
    .stat_busy(slice_busy),
    .stat_error(stat_error),
    .stat_ready(stat_ready),
    .ingress_busy(ingress_busy),
    .credits_full(credits_full),
    .bad_desc(bad_desc),
    .dropping(dropping),
    .page_written(page_written),
    .flush_written(flush_written)
  );

  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_ready(ring_out_ready),
    .core_req(core_req),
    .core_addr(core_addr),
    .core_write(core_write),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_error(core_error),
    .core_down(core_down),
    .down_echo(core_down_echo)
  );

  // Slices: s and s+4 share column s, slices 4 to 7 form the lower (mirrored) row
  kvg_slice u_slice_0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .cfg_leader(cfg_leader[0]),
    .grp_half_free(grp_half_free[1:0]),
    .table_sweep(table_sweep[0]),
    .desc_valid(slice_desc_valid[0]),
    .desc_op(slice_desc_op[1:0]),
    .desc_index(slice_desc_index[7:0]),
    .desc_payload(slice_desc_payload[31:0]),
    .desc_credit(slice_desc_credit[0]),
    .rsp_valid(slice_rsp_valid[0]),
    .rsp_half(slice_rsp_half[0]),
    .rsp_request(slice_rsp_request[3:0]),
    .rsp_data(slice_rsp_data[255:0]),
    .part_valid(slice_part_valid[0]),
    .part_first(slice_part_first[0]),
    .part_last(slice_part_last[0]),
    .part_data(slice_part_data[255:0]),
    .part_credit(slice_part_credit[0]),
    .req_valid(slice_req_valid[0]),
    .req_data(slice_req_data[31:0]),
    .req_credit(slice_req_credit[0]),
    .wr_valid(slice_wr_valid[0]),
    .wr_kind(slice_wr_kind[0]),
    .wr_beat(slice_wr_beat[7:0]),
    .wr_last(slice_wr_last[0]),
    .wr_data(slice_wr_data[255:0]),
    .wr_grant(slice_wr_grant[0]),
    .wr_request(slice_wr_request[0]),
    .stat_half_free(stat_half_free[1:0]),
    .stat_busy(stat_busy[0]),
    .stat_error(stat_error[0]),
    .stat_ready(stat_ready[0])
  );

  kvg_slice u_slice_1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .cfg_leader(cfg_leader[1]),
    .grp_half_free(grp_half_free[3:2]),
    .table_sweep(table_sweep[1]),
    .desc_valid(slice_desc_valid[1]),
    .desc_op(slice_desc_op[3:2]),
    .desc_index(slice_desc_index[15:8]),
    .desc_payload(slice_desc_payload[63:32]),
    .desc_credit(slice_desc_credit[1]),
    .rsp_valid(slice_rsp_valid[1]),
    .rsp_half(slice_rsp_half[1]),
    .rsp_request(slice_rsp_request[7:4]),
    .rsp_data(slice_rsp_data[511:256]),
    .part_valid(slice_part_valid[1]),
    .part_first(slice_part_first[1]),
    .part_last(slice_part_last[1]),
    .part_data(slice_part_data[511:256]),
    .part_credit(slice_part_credit[1]),
    .req_valid(slice_req_valid[1]),
    .req_data(slice_req_data[63:32]),
    .req_credit(slice_req_credit[1]),
    .wr_valid(slice_wr_valid[1]),
    .wr_kind(slice_wr_kind[1]),
    .wr_beat(slice_wr_beat[15:8]),
    .wr_last(slice_wr_last[1]),
    .wr_data(slice_wr_data[511:256]),
    .wr_grant(slice_wr_grant[1]),
    .wr_request(slice_wr_request[1]),
    .stat_half_free(stat_half_free[3:2]),
    .stat_busy(stat_busy[1]),
    .stat_error(stat_error[1]),
    .stat_ready(stat_ready[1])
  );

  kvg_slice u_slice_2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .cfg_leader(cfg_leader[2]),
    .grp_half_free(grp_half_free[5:4]),
    .table_sweep(table_sweep[2]),
    .desc_valid(slice_desc_valid[2]),
    .desc_op(slice_desc_op[5:4]),
    .desc_index(slice_desc_index[23:16]),
    .desc_payload(slice_desc_payload[95:64]),
    .desc_credit(slice_desc_credit[2]),
    .rsp_valid(slice_rsp_valid[2]),
    .rsp_half(slice_rsp_half[2]),
    .rsp_request(slice_rsp_request[11:8]),
    .rsp_data(slice_rsp_data[767:512]),
    .part_valid(slice_part_valid[2]),
    .part_first(slice_part_first[2]),
    .part_last(slice_part_last[2]),
    .part_data(slice_part_data[767:512]),
    .part_credit(slice_part_credit[2]),
    .req_valid(slice_req_valid[2]),
    .req_data(slice_req_data[95:64]),
    .req_credit(slice_req_credit[2]),
    .wr_valid(slice_wr_valid[2]),
    .wr_kind(slice_wr_kind[2]),
    .wr_beat(slice_wr_beat[23:16]),
    .wr_last(slice_wr_last[2]),
    .wr_data(slice_wr_data[767:512]),
    .wr_grant(slice_wr_grant[2]),
    .wr_request(slice_wr_request[2]),
    .stat_half_free(stat_half_free[5:4]),
    .stat_busy(stat_busy[2]),
    .stat_error(stat_error[2]),
    .stat_ready(stat_ready[2])
  );

  kvg_slice u_slice_3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .cfg_leader(cfg_leader[3]),
    .grp_half_free(grp_half_free[7:6]),
    .table_sweep(table_sweep[3]),
    .desc_valid(slice_desc_valid[3]),
    .desc_op(slice_desc_op[7:6]),
    .desc_index(slice_desc_index[31:24]),
    .desc_payload(slice_desc_payload[127:96]),
    .desc_credit(slice_desc_credit[3]),
    .rsp_valid(slice_rsp_valid[3]),
    .rsp_half(slice_rsp_half[3]),
    .rsp_request(slice_rsp_request[15:12]),
    .rsp_data(slice_rsp_data[1023:768]),
    .part_valid(slice_part_valid[3]),
    .part_first(slice_part_first[3]),
    .part_last(slice_part_last[3]),
    .part_data(slice_part_data[1023:768]),
    .part_credit(slice_part_credit[3]),
    .req_valid(slice_req_valid[3]),
    .req_data(slice_req_data[127:96]),
    .req_credit(slice_req_credit[3]),
    .wr_valid(slice_wr_valid[3]),
    .wr_kind(slice_wr_kind[3]),
    .wr_beat(slice_wr_beat[31:24]),
    .wr_last(slice_wr_last[3]),
    .wr_data(slice_wr_data[1023:768]),
    .wr_grant(slice_wr_grant[3]),
    .wr_request(slice_wr_request[3]),
    .stat_half_free(stat_half_free[7:6]),
    .stat_busy(stat_busy[3]),
    .stat_error(stat_error[3]),
    .stat_ready(stat_ready[3])
  );

  kvg_slice u_slice_4 (
    .clk(clk),
    .rst_n(slice_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .cfg_leader(cfg_leader[4]),
    .grp_half_free(grp_half_free[9:8]),
    .table_sweep(table_sweep[4]),
    .desc_valid(slice_desc_valid[4]),
    .desc_op(slice_desc_op[9:8]),
    .desc_index(slice_desc_index[39:32]),
    .desc_payload(slice_desc_payload[159:128]),
    .desc_credit(slice_desc_credit[4]),
    .rsp_valid(slice_rsp_valid[4]),
    .rsp_half(slice_rsp_half[4]),
    .rsp_request(slice_rsp_request[19:16]),
    .rsp_data(slice_rsp_data[1279:1024]),
    .part_valid(slice_part_valid[4]),
    .part_first(slice_part_first[4]),
    .part_last(slice_part_last[4]),
    .part_data(slice_part_data[1279:1024]),
    .part_credit(slice_part_credit[4]),
    .req_valid(slice_req_valid[4]),
    .req_data(slice_req_data[159:128]),
    .req_credit(slice_req_credit[4]),
    .wr_valid(slice_wr_valid[4]),
    .wr_kind(slice_wr_kind[4]),
    .wr_beat(slice_wr_beat[39:32]),
    .wr_last(slice_wr_last[4]),
    .wr_data(slice_wr_data[1279:1024]),
    .wr_grant(slice_wr_grant[4]),
    .wr_request(slice_wr_request[4]),
    .stat_half_free(stat_half_free[9:8]),
    .stat_busy(stat_busy[4]),
    .stat_error(stat_error[4]),
    .stat_ready(stat_ready[4])
  );

  kvg_slice u_slice_5 (
    .clk(clk),
    .rst_n(slice_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .cfg_leader(cfg_leader[5]),
    .grp_half_free(grp_half_free[11:10]),
    .table_sweep(table_sweep[5]),
    .desc_valid(slice_desc_valid[5]),
    .desc_op(slice_desc_op[11:10]),
    .desc_index(slice_desc_index[47:40]),
    .desc_payload(slice_desc_payload[191:160]),
    .desc_credit(slice_desc_credit[5]),
    .rsp_valid(slice_rsp_valid[5]),
    .rsp_half(slice_rsp_half[5]),
    .rsp_request(slice_rsp_request[23:20]),
    .rsp_data(slice_rsp_data[1535:1280]),
    .part_valid(slice_part_valid[5]),
    .part_first(slice_part_first[5]),
    .part_last(slice_part_last[5]),
    .part_data(slice_part_data[1535:1280]),
    .part_credit(slice_part_credit[5]),
    .req_valid(slice_req_valid[5]),
    .req_data(slice_req_data[191:160]),
    .req_credit(slice_req_credit[5]),
    .wr_valid(slice_wr_valid[5]),
    .wr_kind(slice_wr_kind[5]),
    .wr_beat(slice_wr_beat[47:40]),
    .wr_last(slice_wr_last[5]),
    .wr_data(slice_wr_data[1535:1280]),
    .wr_grant(slice_wr_grant[5]),
    .wr_request(slice_wr_request[5]),
    .stat_half_free(stat_half_free[11:10]),
    .stat_busy(stat_busy[5]),
    .stat_error(stat_error[5]),
    .stat_ready(stat_ready[5])
  );

  kvg_slice u_slice_6 (
    .clk(clk),
    .rst_n(slice_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .cfg_leader(cfg_leader[6]),
    .grp_half_free(grp_half_free[13:12]),
    .table_sweep(table_sweep[6]),
    .desc_valid(slice_desc_valid[6]),
    .desc_op(slice_desc_op[13:12]),
    .desc_index(slice_desc_index[55:48]),
    .desc_payload(slice_desc_payload[223:192]),
    .desc_credit(slice_desc_credit[6]),
    .rsp_valid(slice_rsp_valid[6]),
    .rsp_half(slice_rsp_half[6]),
    .rsp_request(slice_rsp_request[27:24]),
    .rsp_data(slice_rsp_data[1791:1536]),
    .part_valid(slice_part_valid[6]),
    .part_first(slice_part_first[6]),
    .part_last(slice_part_last[6]),
    .part_data(slice_part_data[1791:1536]),
    .part_credit(slice_part_credit[6]),
    .req_valid(slice_req_valid[6]),
    .req_data(slice_req_data[223:192]),
    .req_credit(slice_req_credit[6]),
    .wr_valid(slice_wr_valid[6]),
    .wr_kind(slice_wr_kind[6]),
    .wr_beat(slice_wr_beat[55:48]),
    .wr_last(slice_wr_last[6]),
    .wr_data(slice_wr_data[1791:1536]),
    .wr_grant(slice_wr_grant[6]),
    .wr_request(slice_wr_request[6]),
    .stat_half_free(stat_half_free[13:12]),
    .stat_busy(stat_busy[6]),
    .stat_error(stat_error[6]),
    .stat_ready(stat_ready[6])
  );

  kvg_slice u_slice_7 (
    .clk(clk),
    .rst_n(slice_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .cfg_leader(cfg_leader[7]),
    .grp_half_free(grp_half_free[15:14]),
    .table_sweep(table_sweep[7]),
    .desc_valid(slice_desc_valid[7]),
    .desc_op(slice_desc_op[15:14]),
    .desc_index(slice_desc_index[63:56]),
    .desc_payload(slice_desc_payload[255:224]),
    .desc_credit(slice_desc_credit[7]),
    .rsp_valid(slice_rsp_valid[7]),
    .rsp_half(slice_rsp_half[7]),
    .rsp_request(slice_rsp_request[31:28]),
    .rsp_data(slice_rsp_data[2047:1792]),
    .part_valid(slice_part_valid[7]),
    .part_first(slice_part_first[7]),
    .part_last(slice_part_last[7]),
    .part_data(slice_part_data[2047:1792]),
    .part_credit(slice_part_credit[7]),
    .req_valid(slice_req_valid[7]),
    .req_data(slice_req_data[255:224]),
    .req_credit(slice_req_credit[7]),
    .wr_valid(slice_wr_valid[7]),
    .wr_kind(slice_wr_kind[7]),
    .wr_beat(slice_wr_beat[63:56]),
    .wr_last(slice_wr_last[7]),
    .wr_data(slice_wr_data[2047:1792]),
    .wr_grant(slice_wr_grant[7]),
    .wr_request(slice_wr_request[7]),
    .stat_half_free(stat_half_free[15:14]),
    .stat_busy(stat_busy[7]),
    .stat_error(stat_error[7]),
    .stat_ready(stat_ready[7])
  );

  // The top's own chains (32 to 40) are stitched after placement.
  assign scan_out[40:32] = '0;

  // The slices leave reset four cycles before the top and have no beat to ask a slot for until then.
  always_ff @(posedge clk) begin
    if (slice_rst_n[0] && !top_rst_n) begin
      assert (slice_wr_request == '0)
        else $error("kvg_top: a slice asks for a write slot while the write path is in reset");
    end
  end

endmodule

