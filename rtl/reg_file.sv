// Register file of the core domain, its side of the ring crossing, the soft reset and the group settings
//
// The ring node holds an access stable behind a four-phase handshake. We synchronize its request, capture
// the access, answer it one cycle later and hold the answer with ack until the request falls. After a hard
// reset the crossing takes a request only once it has seen the request low, so an access cut by the reset
// is never done twice. The down flag tells the ring node that the core is in reset. It is set by the hard
// reset and falls only once the core registers are out of reset and the node's echo of it is seen, so the
// node sees every reset, however short, and every access taken while it is up is refused. A write of
// 0x0000000A to RST is answered at once, then new grants and descriptors stop, and once the fabric has no
// request outstanding the core is reset for SOFT_RESET_CYCLES cycles. The crossing, the down flag and the
// soft-reset sequencer are reset by the pin reset only.
module reg_file (
  input logic clk,
  input logic hard_rst_n,
  input logic rst_n,
  input logic scan_en,
  input logic ring_req,
  input logic [11:0] ring_addr,
  input logic ring_write,
  input logic [31:0] ring_wdata,
  output logic ring_ack,
  output logic [31:0] ring_rdata,
  output logic ring_error,
  output logic ring_down,
  input logic ring_down_echo,
  output logic soft_reset,
  output logic soft_pending,
  input logic fabric_quiet,
  output logic [23:0] head_group,
  output logic [23:0] leader_of,
  output logic [7:0] cfg_leader,
  output logic [15:0] grp_half_free,
  output logic [7:0] table_sweep,
  input logic [15:0] stat_half_free,
  input logic [7:0] stat_busy,
  input logic [7:0] stat_error,
  input logic [7:0] stat_ready,
  input logic ingress_busy,
  input logic [7:0] credits_full,
  input logic bad_desc,
  input logic dropping,
  input logic page_written,
  input logic flush_written
);

  import kvg_pkg::*;

  localparam logic [23:0] ID_PART = 24'h4B_5647;
  localparam logic [23:0] HEAD_GROUP_RESET = 24'hFA_C688;
  localparam logic [31:0] RST_KEY = 32'h0000_000A;
  localparam int SOFT_RESET_CYCLES = 8;

  localparam logic [11:0] ADDR_RST = 12'h000;
  localparam logic [11:0] ADDR_ID = 12'h004;
  localparam logic [11:0] ADDR_HEAD_GROUP = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [11:0] ADDR_PAGES = 12'h014;
  localparam logic [11:0] ADDR_FLUSHES = 12'h018;

  // Crossing
  logic request_seen;
  logic hard_rst_n_prev;
  logic armed;
  logic take;
  logic access;
  logic [11:0] access_addr;
  logic access_write;
  logic [31:0] access_wdata;
  logic access_clk;
  logic down_echo;

  // Soft reset
  logic [4:0] soft_count;
  logic in_soft;
  logic refused;
  logic core_rst_n_prev;
  logic [1:0] core_rst_n_late;

  // Access decode
  logic [31:0] read_data;
  logic access_error;
  logic write_rst;
  logic write_head_group;
  logic write_error;
  logic [23:0] new_group;
  logic [7:0] moved;
  logic [7:0] affected;
  logic [7:0] slice_idle;
  logic group_accept;

  // Registers and captured status
  logic [9:0] error_bits;
  logic [31:0] pages;
  logic [31:0] flushes;
  logic [15:0] half_free_q;
  logic [7:0] busy_q;
  logic [7:0] error_q;
  logic [7:0] ready_q;
  logic [23:0] leader_next;
  logic [15:0] group_free_next;

  // Request synchronizer
  kvg_sync u_request_sync (
    .clk(clk),
    .d(ring_req),
    .q(request_seen)
  );

  // Arming: cleared in the first cycle of a hard reset, set whenever the request is seen low
  always_ff @(posedge clk) begin
    hard_rst_n_prev <= hard_rst_n;
  end

  always_ff @(posedge clk) begin
    armed <= !request_seen || (armed && !(hard_rst_n_prev && !hard_rst_n));
  end

  assign take = hard_rst_n && armed && request_seen && !ring_ack && !access;

  always_ff @(posedge clk) begin
    if (!hard_rst_n) begin
      access <= 1'b0;
      ring_ack <= 1'b0;
    end else begin
      access <= take;
      if (access) begin
        ring_ack <= 1'b1;
      end else if (!request_seen) begin
        ring_ack <= 1'b0;
      end
    end
  end

  // Down flag and its echo from the ring node
  kvg_sync u_down_echo_sync (
    .clk(clk),
    .d(ring_down_echo),
    .q(down_echo)
  );

  // The flag stays up two cycles past the end of the core side's error answers, so that it falls at least
  // 10 ns after the hard reset at either speed grade and down_seen never falls within two ring cycles of it.
  always_ff @(posedge clk) begin
    core_rst_n_late <= {core_rst_n_late[0], core_rst_n_prev};
  end

  always_ff @(posedge clk) begin
    ring_down <= !hard_rst_n || (ring_down && !(down_echo && rst_n && core_rst_n_prev && (&core_rst_n_late)));
  end

  // The ring side holds these stable while its request is high.
  kvg_clock_gate u_access_gate (
    .clk(clk),
    .enable(take || !hard_rst_n),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_addr <= ring_addr;
    access_write <= ring_write;
    access_wdata <= ring_wdata;
  end

  // The answer is held without reset, so a ring side that sees ack reads a whole answer.
  always_ff @(posedge clk) begin
    if (access) begin
      ring_rdata <= access_write ? 32'h0 : read_data;
      ring_error <= access_error;
    end
  end

  // Soft reset sequencer
  always_ff @(posedge clk) begin
    core_rst_n_prev <= rst_n;
  end

  assign in_soft = soft_pending || soft_reset || !rst_n || !core_rst_n_prev;
  assign refused = in_soft || ring_down;
  assign write_rst = access && access_write && (access_addr == ADDR_RST) && !refused && (access_wdata == RST_KEY);

  always_ff @(posedge clk) begin
    if (!hard_rst_n) begin
      soft_pending <= 1'b0;
      soft_count <= 5'd0;
    end else if (write_rst) begin
      soft_pending <= 1'b1;
    end else if (soft_pending && fabric_quiet) begin
      soft_pending <= 1'b0;
      soft_count <= 5'(SOFT_RESET_CYCLES);
    end else if (soft_count != 5'd0) begin
      soft_count <= soft_count - 5'd1;
    end
  end

  assign soft_reset = soft_count != 5'd0;

  // Revision field, drawn in metal
  logic [7:0] revision;

  kvg_revision #(.REVISION(8'h04)) u_revision (.revision(revision));

  // Read data
  always_comb begin
    read_data = 32'h0;
    case (access_addr)
      ADDR_RST: read_data = 32'h0;
      ADDR_ID: read_data = {ID_PART, revision};
      ADDR_HEAD_GROUP: read_data = {8'h00, head_group};
      ADDR_STATUS: read_data = {8'h00, ready_q, 5'h00, dropping, in_soft, ingress_busy, busy_q};
      ADDR_ERROR: read_data = {22'h0, error_bits};
      ADDR_PAGES: read_data = pages;
      ADDR_FLUSHES: read_data = flushes;
      default: read_data = 32'h0;
    endcase
  end

  // Head-group change check: every slice of the old and the new group of every moved slice must be idle
  assign new_group = access_wdata[23:0];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      moved[s] = new_group[3*s +: 3] != head_group[3*s +: 3];
      slice_idle[s] = !busy_q[s] && credits_full[s];
    end
    for (int u = 0; u < SLICES; u++) begin
      affected[u] = 1'b0;
      for (int t = 0; t < SLICES; t++) begin
        if (moved[t] && ((head_group[3*u +: 3] == head_group[3*t +: 3]) || (new_group[3*u +: 3] == new_group[3*t +: 3]))) begin
          affected[u] = 1'b1;
        end
      end
    end
  end

  assign group_accept = !ingress_busy && ((affected & ~slice_idle) == 8'h00);
  assign write_head_group = access && access_write && (access_addr == ADDR_HEAD_GROUP) && !refused;

  // Error answer
  always_comb begin
    write_error = 1'b1;
    case (access_addr)
      ADDR_RST: write_error = access_wdata != RST_KEY;
      ADDR_HEAD_GROUP: write_error = !group_accept;
      ADDR_ERROR: write_error = 1'b0;
      default: write_error = 1'b1;
    endcase
  end

  always_comb begin
    if (refused) begin
      access_error = 1'b1;
    end else if (access_write) begin
      access_error = write_error;
    end else begin
      access_error = (access_addr > ADDR_FLUSHES) || (access_addr[1:0] != 2'b00);
    end
  end

  // Head group and table sweeps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_group <= HEAD_GROUP_RESET;
      table_sweep <= 8'h00;
    end else begin
      table_sweep <= 8'h00;
      if (write_head_group && group_accept) begin
        head_group <= new_group;
        table_sweep <= affected;
      end
    end
  end

  // Error bits: sticky, write one to clear; a new event wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= 10'h000;
    end else begin
      if (access && access_write && (access_addr == ADDR_ERROR) && !refused) begin
        error_bits <= (error_bits & ~access_wdata[9:0]) | {write_head_group && !group_accept, bad_desc, error_q};
      end else begin
        error_bits <= error_bits | {write_head_group && !group_accept, bad_desc, error_q};
      end
    end
  end

  // Counters of completed write streams
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pages <= 32'h0;
      flushes <= 32'h0;
    end else begin
      if (page_written) begin
        pages <= pages + 32'h1;
      end
      if (flush_written) begin
        flushes <= flushes + 32'h1;
      end
    end
  end

  // Slice status, registered once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_free_q <= 16'h0000;
      busy_q <= 8'h00;
      error_q <= 8'h00;
      ready_q <= 8'h00;
    end else begin
      half_free_q <= stat_half_free;
      busy_q <= stat_busy;
      error_q <= stat_error;
      ready_q <= stat_ready;
    end
  end

  // Group settings for the slices: leader is the lowest-numbered member, half free is ANDed over members
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      leader_next[3*s +: 3] = 3'(s);
      for (int t = SLICES - 1; t >= 0; t--) begin
        if (head_group[3*t +: 3] == head_group[3*s +: 3]) begin
          leader_next[3*s +: 3] = 3'(t);
        end
      end
      group_free_next[2*s +: 2] = 2'b11;
      for (int t = 0; t < SLICES; t++) begin
        if (head_group[3*t +: 3] == head_group[3*s +: 3]) begin
          group_free_next[2*s +: 2] = group_free_next[2*s +: 2] & half_free_q[2*t +: 2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leader_of <= HEAD_GROUP_RESET;
      cfg_leader <= 8'hFF;
      grp_half_free <= 16'h0000;
    end else begin
      leader_of <= leader_next;
      for (int s = 0; s < SLICES; s++) begin
        cfg_leader[s] <= leader_next[3*s +: 3] == 3'(s);
      end
      grp_half_free <= group_free_next;
    end
  end

endmodule
