// Write-stream column stage: the request and grant registers of the column's two slices, and one stage of
// the eastward beat chain
//
// The port grants slots so that at most one beat enters the chain on any edge, so the stage register needs
// no handshake. It loads the beat of one of its two slices, or the beat from the west.
module wr_column #(
  parameter int COLUMN = 0
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic upper_request,
  input logic lower_request,
  output logic upper_request_q,
  output logic lower_request_q,
  input logic grant_valid,
  input logic [2:0] grant_slice,
  output logic upper_grant,
  output logic lower_grant,
  input logic upper_valid,
  input logic [265:0] upper_beat,
  input logic lower_valid,
  input logic [265:0] lower_beat,
  input logic west_valid,
  input logic [268:0] west_beat,
  output logic east_valid,
  output logic [268:0] east_beat
);

  import kvg_pkg::*;

  localparam logic [2:0] UPPER = 3'(COLUMN);
  localparam logic [2:0] LOWER = 3'(COLUMN + COLUMNS);

  logic load;
  logic stage_clk;

  // Requests and grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_request_q <= 1'b0;
      lower_request_q <= 1'b0;
      upper_grant <= 1'b0;
      lower_grant <= 1'b0;
    end else begin
      upper_request_q <= upper_request;
      lower_request_q <= lower_request;
      upper_grant <= grant_valid && (grant_slice == UPPER);
      lower_grant <= grant_valid && (grant_slice == LOWER);
    end
  end

  // Stage register
  assign load = upper_valid || lower_valid || west_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= load;
    end
  end

  kvg_clock_gate u_stage_gate (
    .clk(clk),
    .enable(load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (upper_valid) begin
      east_beat <= {UPPER, upper_beat};
    end else if (lower_valid) begin
      east_beat <= {LOWER, lower_beat};
    end else begin
      east_beat <= west_beat;
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(upper_valid) + 32'(lower_valid) + 32'(west_valid) <= 1)
        else $error("wr_column: two beats meet in column %0d", COLUMN);
    end
  end

endmodule

