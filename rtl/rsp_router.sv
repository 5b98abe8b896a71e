// Response router: takes fabric response beats at the west end and multicasts each one to the slices of
// the tagged leader's group
//
// fab_rsp_ready comes from a register that is low only in reset, since the slices never push back. After
// every core reset the root drops every beat until the fabric has been quiet for FAB_QUIET cycles in a
// row, so that beats of requests issued before the reset never land in a new page. The drop window holds
// the request grants as well. A beat then passes one register a column eastward, and each column hands it
// to those of its two slices whose leader matches the tag.
module rsp_router (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic fab_rsp_valid,
  input logic [255:0] fab_rsp_data,
  input logic [7:0] fab_rsp_tag,
  input logic fab_rsp_last,
  output logic fab_rsp_ready,
  input logic [23:0] leader_of,
  output logic [7:0] slice_rsp_valid,
  output logic [7:0] slice_rsp_half,
  output logic [31:0] slice_rsp_request,
  output logic [2047:0] slice_rsp_data,
  output logic response_done,
  output logic dropping
);

  import kvg_pkg::*;

  logic root_valid;
  logic [255:0] root_data;
  logic [7:0] root_tag;
  logic root_last;
  logic [9:0] quiet_cycles;
  logic ready_counted;
  logic [7:0] root_targets;
  logic [7:0] stage_targets [COLUMNS];
  logic [4:0] stage_tag [COLUMNS];
  logic [255:0] stage_data [COLUMNS];
  logic root_clk;
  logic [COLUMNS-1:0] stage_clk;

  // Root register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rsp_ready <= 1'b0;
      root_valid <= 1'b0;
    end else begin
      fab_rsp_ready <= 1'b1;
      root_valid <= fab_rsp_valid & fab_rsp_ready;
    end
  end

  kvg_clock_gate u_root_gate (
    .clk(clk),
    .enable((fab_rsp_valid && fab_rsp_ready) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_data <= fab_rsp_data;
    root_tag <= fab_rsp_tag;
    root_last <= fab_rsp_last;
  end

  // Drop window: restarts at every beat, ends after FAB_QUIET quiet cycles
  //
  // A cycle counts only once its edge has sampled fab_rsp_ready high. The copy of ready lags the pin by the
  // same edge as root_valid, so a window with no beat at all ends where a beat taken at the first ready
  // edge would have ended it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_counted <= 1'b0;
    end else begin
      ready_counted <= fab_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      quiet_cycles <= 10'd0;
    end else if (root_valid) begin
      quiet_cycles <= 10'd0;
    end else if (dropping && ready_counted) begin
      if (quiet_cycles == 10'(FAB_QUIET - 1)) begin
        dropping <= 1'b0;
      end
      quiet_cycles <= quiet_cycles + 10'd1;
    end
  end

  // Multicast targets: every slice whose leader is the tagged slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      root_targets[s] = root_valid && !dropping && (leader_of[3*s +: 3] == root_tag[7:5]);
    end
  end

  assign response_done = root_valid && !dropping && root_last;

  // Column stages, west to east. A stage loads data only when some slice at or east of it takes the beat.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_stage
    logic [7:0] upstream_targets;
    logic [4:0] upstream_tag;
    logic [255:0] upstream_data;
    logic [7:0] reach;

    if (c == 0) begin : g_root
      assign upstream_targets = root_targets;
      assign upstream_tag = root_tag[4:0];
      assign upstream_data = root_data;
    end else begin : g_chain
      assign upstream_targets = stage_targets[c-1];
      assign upstream_tag = stage_tag[c-1];
      assign upstream_data = stage_data[c-1];
    end

    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        reach[s] = (s % COLUMNS) >= c;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_targets[c] <= 8'h00;
      end else begin
        stage_targets[c] <= upstream_targets & reach;
      end
    end

    kvg_clock_gate u_stage_gate (
      .clk(clk),
      .enable(((upstream_targets & reach) != 8'h00) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(stage_clk[c])
    );

    logic [4:0] tag_q;
    logic [255:0] data_q;

    always_ff @(posedge stage_clk[c]) begin
      tag_q <= upstream_tag;
      data_q <= upstream_data;
    end

    assign stage_tag[c] = tag_q;
    assign stage_data[c] = data_q;
  end

  // Slice ports
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_rsp_valid[s] = stage_targets[s % COLUMNS][s];
      slice_rsp_half[s] = stage_tag[s % COLUMNS][4];
      slice_rsp_request[4*s +: 4] = stage_tag[s % COLUMNS][3:0];
      slice_rsp_data[256*s +: 256] = stage_data[s % COLUMNS];
    end
  end

endmodule
