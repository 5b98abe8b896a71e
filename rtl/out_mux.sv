// Write-stream multiplexer: grants the slices' write slots ahead of their beats and collects the beats
// through a chain of column stages into the port buffer and the wr_ output register at the east end
//
// Each slice asks for a slot per beat. The port grants one slot a cycle, round robin over the slices with
// requests waiting, while fewer than BUFFER_DEPTH places are promised. A grant reaches the column of slice s
// after a delay of its column number, so that every granted beat arrives at the buffer 8 edges after its
// grant register, whichever column sent it. The output register loads whenever it is empty or wr_ready is
// high, and wr_ready enters that load enable directly, so a beat refused for one cycle is neither lost nor
// repeated. The tag gains the slice number.
module out_mux (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic [7:0] slice_wr_request,
  output logic [7:0] slice_wr_grant,
  input logic [7:0] slice_wr_valid,
  input logic [7:0] slice_wr_kind,
  input logic [63:0] slice_wr_beat,
  input logic [7:0] slice_wr_last,
  input logic [2047:0] slice_wr_data,
  output logic wr_valid,
  output logic [255:0] wr_data,
  output logic [11:0] wr_tag,
  output logic wr_last,
  input logic wr_ready,
  output logic page_written,
  output logic flush_written
);

  import kvg_pkg::*;

  localparam int ARRIVAL = WR_LOOP - COLUMNS;

  logic [265:0] slice_beat [SLICES];
  logic [SLICES-1:0] request_q;
  logic [8:0] waiting [SLICES];
  logic [SLICES-1:0] ready;
  logic [SLICES-1:0] mask;
  logic [SLICES-1:0] masked;
  logic [SLICES-1:0] chosen;
  logic [SLICES-1:0] granted;
  logic [COLUMNS:0] chain_valid;
  logic [268:0] chain_beat [COLUMNS+1];
  logic [2:0] pick;
  logic pick_valid;
  logic [3:0] in_flight;
  logic [3:0] buffered;
  logic room;
  logic grant;
  logic [COLUMNS-1:0] grant_valid;
  logic [2:0] grant_slice [COLUMNS];
  logic [ARRIVAL-1:0] arriving;
  logic head_valid;
  logic [268:0] head_beat;
  logic load;
  logic output_clk;

  // Slice beats as {kind, beat, last, data}
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_beat[s] = {slice_wr_kind[s], slice_wr_beat[8*s +: 8], slice_wr_last[s], slice_wr_data[256*s +: 256]};
    end
  end

  assign chain_valid[0] = 1'b0;
  assign chain_beat[0] = '0;

  // Column stages, west to east
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    wr_column #(
      .COLUMN(c)
    ) u_column (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .upper_request(slice_wr_request[c]),
      .lower_request(slice_wr_request[c+4]),
      .upper_request_q(request_q[c]),
      .lower_request_q(request_q[c+4]),
      .grant_valid(grant_valid[c]),
      .grant_slice(grant_slice[c]),
      .upper_grant(slice_wr_grant[c]),
      .lower_grant(slice_wr_grant[c+4]),
      .upper_valid(slice_wr_valid[c]),
      .upper_beat(slice_beat[c]),
      .lower_valid(slice_wr_valid[c+4]),
      .lower_beat(slice_beat[c+4]),
      .west_valid(chain_valid[c]),
      .west_beat(chain_beat[c]),
      .east_valid(chain_valid[c+1]),
      .east_beat(chain_beat[c+1])
    );
  end

  // Round robin over slices with requests waiting: the lowest slice at or above the mask wins, else the
  // lowest of all. ready is registered beside the counts, so the choice starts from flops.
  assign masked = ready & mask;

  always_comb begin
    chosen = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if ((masked != '0) ? masked[s] : ready[s]) begin
        chosen = '0;
        chosen[s] = 1'b1;
      end
    end
  end

  always_comb begin
    pick = 3'd0;
    for (int s = 0; s < SLICES; s++) begin
      if (chosen[s]) begin
        pick = pick | 3'(s);
      end
    end
  end

  assign pick_valid = ready != '0;

  // Places promised: grants in flight and beats in the buffer
  assign room = (5'(in_flight) + 5'(buffered)) < 5'(WR_BUFFER_DEPTH);
  assign grant = pick_valid && room;
  assign granted = room ? chosen : '0;

  // Waiting requests. Both next values are formed ahead of the grant, which only selects one.
  for (genvar s = 0; s < SLICES; s++) begin : g_waiting
    logic [8:0] added;
    logic [8:0] taken;

    assign added = waiting[s] + 9'(request_q[s]);
    assign taken = added - 9'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[s] <= 9'd0;
        ready[s] <= 1'b0;
      end else begin
        waiting[s] <= granted[s] ? taken : added;
        ready[s] <= granted[s] ? (taken != 9'd0) : (added != 9'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '1;
      in_flight <= 4'd0;
    end else begin
      if (grant) begin
        mask <= ~((chosen << 1) - SLICES'(1));
      end
      in_flight <= in_flight + 4'(grant) - 4'(arriving[ARRIVAL-1]);
    end
  end

  // Grant register and its delay line: column c takes stage c
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      arriving <= '0;
    end else begin
      grant_valid <= {grant_valid[COLUMNS-2:0], grant};
      arriving <= {arriving[ARRIVAL-2:0], grant_valid[COLUMNS-1]};
    end
  end

  always_ff @(posedge clk) begin
    grant_slice[0] <= pick;
    for (int c = 1; c < COLUMNS; c++) begin
      grant_slice[c] <= grant_slice[c-1];
    end
  end

  // Port buffer. A slot that arrives without its beat frees its place all the same.
  assign load = !wr_valid || wr_ready;

  wr_buffer #(
    .WIDTH(269),
    .DEPTH(WR_BUFFER_DEPTH)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(chain_valid[COLUMNS]),
    .push_data(chain_beat[COLUMNS]),
    .pop(load),
    .head_valid(head_valid),
    .head_data(head_beat),
    .count(buffered)
  );

  // Output register; wr_ready goes straight into its load enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (load) begin
      wr_valid <= head_valid;
    end
  end

  // {slice, kind, beat}
  kvg_clock_gate u_output_gate (
    .clk(clk),
    .enable((load && head_valid) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    wr_tag <= {head_beat[268:266], head_beat[265], head_beat[264:257]};
    wr_last <= head_beat[256];
    wr_data <= head_beat[255:0];
  end

  // Completed streams for the PAGES and FLUSHES counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_written <= 1'b0;
      flush_written <= 1'b0;
    end else begin
      page_written <= wr_valid && wr_ready && wr_last && (wr_tag[8] == WR_KIND_PAGE);
      flush_written <= wr_valid && wr_ready && wr_last && (wr_tag[8] == WR_KIND_MERGE);
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(chain_valid[COLUMNS] && !arriving[ARRIVAL-1]))
        else $error("out_mux: beat arrives without a slot");
      assert (!(arriving[ARRIVAL-1] && !chain_valid[COLUMNS]))
        else $error("out_mux: granted slot arrives empty");
      assert (!(chain_valid[COLUMNS] && (buffered == 4'(WR_BUFFER_DEPTH)) && !(load && head_valid)))
        else $error("out_mux: port buffer overflows");
      for (int s = 0; s < SLICES; s++) begin
        assert (waiting[s] <= 9'd258)
          else $error("out_mux: slice %0d has %0d requests waiting", s, waiting[s]);
      end
    end
  end

endmodule

