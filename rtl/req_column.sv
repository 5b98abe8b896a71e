// Column request stage: forwards the requests of the column's upper and lower slice in turn
//
// A request that loses the turn waits in its slice's hold register and wins the next cycle, because the
// turn passes to the other slice after every grant. A slice has two credits, so it can never bring a
// third request while one is held. The output register is never stalled: the west queues behind it have
// room for every credit.
module req_column (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic upper_valid,
  input logic [31:0] upper_data,
  input logic lower_valid,
  input logic [31:0] lower_data,
  output logic column_valid,
  output logic column_lower,
  output logic [31:0] column_data
);

  logic [1:0] in_valid;
  logic [31:0] in_data [2];
  logic [1:0] hold_valid;
  logic [31:0] hold_data [2];
  logic [1:0] candidate;
  logic [31:0] candidate_data [2];
  logic prefer_lower;
  logic grant_any;
  logic grant_lower;
  logic [1:0] granted;
  logic column_clk;
  logic [1:0] hold_load;
  logic [1:0] hold_clk;

  assign in_valid = {lower_valid, upper_valid};
  assign in_data[0] = upper_data;
  assign in_data[1] = lower_data;

  // Held requests go first within their slice
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      candidate[i] = hold_valid[i] | in_valid[i];
      candidate_data[i] = hold_valid[i] ? hold_data[i] : in_data[i];
    end
  end

  assign grant_any = candidate[0] | candidate[1];
  assign grant_lower = candidate[1] & (!candidate[0] | prefer_lower);
  assign granted = {grant_any & grant_lower, grant_any & !grant_lower};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      prefer_lower <= 1'b0;
      hold_valid <= 2'b00;
    end else begin
      column_valid <= grant_any;
      if (grant_any) begin
        prefer_lower <= !grant_lower;
      end
      for (int i = 0; i < 2; i++) begin
        hold_valid[i] <= (hold_valid[i] & !granted[i]) | (in_valid[i] & !(granted[i] & !hold_valid[i]));
      end
    end
  end

  kvg_clock_gate u_column_gate (
    .clk(clk),
    .enable(grant_any || !rst_n),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_lower <= grant_lower;
    column_data <= candidate_data[grant_lower];
  end

  // A request that is not forwarded at once waits here
  for (genvar i = 0; i < 2; i++) begin : g_hold
    assign hold_load[i] = in_valid[i] && !(granted[i] && !hold_valid[i]);

    kvg_clock_gate u_hold_gate (
      .clk(clk),
      .enable(hold_load[i] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(hold_clk[i])
    );

    logic [31:0] data_q;

    always_ff @(posedge hold_clk[i]) begin
      data_q <= in_data[i];
    end

    assign hold_data[i] = data_q;
  end

endmodule
