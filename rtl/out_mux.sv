// Write-stream multiplexer: collects the slices' write beats through a chain of column stages to the wr_
// output register at the east end
//
// The output register loads whenever it is empty or wr_ready is high, and wr_ready enters that load enable
// directly, so a beat refused for one cycle is neither lost nor repeated. The tag gains the slice number.
module out_mux (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic [7:0] slice_wr_valid,
  input logic [7:0] slice_wr_kind,
  input logic [63:0] slice_wr_beat,
  input logic [7:0] slice_wr_last,
  input logic [2047:0] slice_wr_data,
  output logic [7:0] slice_wr_credit,
  output logic wr_valid,
  output logic [255:0] wr_data,
  output logic [11:0] wr_tag,
  output logic wr_last,
  input logic wr_ready,
  output logic page_written,
  output logic flush_written
);

  import kvg_pkg::*;

  logic [265:0] slice_beat [SLICES];
  logic [COLUMNS:0] chain_valid;
  logic [268:0] chain_beat [COLUMNS+1];
  logic [COLUMNS:0] chain_pop;
  logic load;
  logic [268:0] last_beat;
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
      .upper_valid(slice_wr_valid[c]),
      .upper_beat(slice_beat[c]),
      .upper_credit(slice_wr_credit[c]),
      .lower_valid(slice_wr_valid[c+4]),
      .lower_beat(slice_beat[c+4]),
      .lower_credit(slice_wr_credit[c+4]),
      .west_valid(chain_valid[c]),
      .west_beat(chain_beat[c]),
      .west_pop(chain_pop[c]),
      .east_valid(chain_valid[c+1]),
      .east_beat(chain_beat[c+1]),
      .east_pop(chain_pop[c+1])
    );
  end

  // Output register; wr_ready goes straight into its load enable.
  assign load = !wr_valid || wr_ready;
  assign chain_pop[COLUMNS] = load;
  assign last_beat = chain_beat[COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (load) begin
      wr_valid <= chain_valid[COLUMNS];
    end
  end

  // {slice, kind, beat}
  kvg_clock_gate u_output_gate (
    .clk(clk),
    .enable((load && chain_valid[COLUMNS]) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    wr_tag <= {last_beat[268:266], last_beat[265], last_beat[264:257]};
    wr_last <= last_beat[256];
    wr_data <= last_beat[255:0];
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

endmodule
