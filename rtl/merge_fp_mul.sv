// FP32 multiply of the merge datapath, three register stages
//
// Rounds to nearest even, flushes subnormal operands and results to zero of
// their sign, and returns the canonical quiet NaN for a NaN operand or for
// infinity times zero. The significand product is split into three 24 x 8
// slices in the first stage and summed in the second.
module merge_fp_mul (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic [31:0] product
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Operand fields
  logic       sign_x;
  logic       sign_y;
  logic [7:0] exp_x;
  logic [7:0] exp_y;
  logic       zero_x;
  logic       zero_y;
  logic       inf_x;
  logic       inf_y;
  logic       nan_x;
  logic       nan_y;
  logic [23:0] sig_x;
  logic [23:0] sig_y;

  assign sign_x = x[31];
  assign sign_y = y[31];
  assign exp_x = x[30:23];
  assign exp_y = y[30:23];
  assign zero_x = (exp_x == 8'd0);
  assign zero_y = (exp_y == 8'd0);
  assign inf_x = (exp_x == 8'hFF) && (x[22:0] == 23'd0);
  assign inf_y = (exp_y == 8'hFF) && (y[22:0] == 23'd0);
  assign nan_x = (exp_x == 8'hFF) && (x[22:0] != 23'd0);
  assign nan_y = (exp_y == 8'hFF) && (y[22:0] != 23'd0);
  assign sig_x = {1'b1, x[22:0]};
  assign sig_y = {1'b1, y[22:0]};

  // Stage 1, special cases, exponent sum, partial products
  logic              s1_sign;
  logic              s1_nan;
  logic              s1_inf;
  logic              s1_zero;
  logic signed [9:0] s1_exp;
  logic [31:0]       s1_low;
  logic [31:0]       s1_middle;
  logic [31:0]       s1_high;

  always_ff @(posedge clk) begin
    s1_sign <= sign_x ^ sign_y;
    s1_nan <= nan_x || nan_y || (inf_x && zero_y) || (zero_x && inf_y);
    s1_inf <= inf_x || inf_y;
    s1_zero <= zero_x || zero_y;
    s1_exp <= $signed({2'b00, exp_x}) + $signed({2'b00, exp_y}) - 10'sd127;
    s1_low <= sig_x * sig_y[7:0];
    s1_middle <= sig_x * sig_y[15:8];
    s1_high <= sig_x * sig_y[23:16];
  end

  // Stage 2, full significand product
  logic              s2_sign;
  logic              s2_nan;
  logic              s2_inf;
  logic              s2_zero;
  logic signed [9:0] s2_exp;
  logic [47:0]       s2_product;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
    s2_exp <= s1_exp;
    s2_product <= {s1_high, 16'd0} + {8'd0, s1_middle, 8'd0} + {16'd0, s1_low};
  end

  // Stage 3, normalize, round, pack
  logic              top;
  logic [22:0]       fraction;
  logic              guard;
  logic              sticky;
  logic              round_up;
  logic [23:0]       fraction_rounded;
  logic signed [9:0] exp_final;
  logic              underflow;
  logic              overflow;

  assign top = s2_product[47];
  assign fraction = top ? s2_product[46:24] : s2_product[45:23];
  assign guard = top ? s2_product[23] : s2_product[22];
  assign sticky = top ? (s2_product[22:0] != 23'd0) : (s2_product[21:0] != 22'd0);
  assign round_up = guard && (sticky || fraction[0]);
  assign fraction_rounded = {1'b0, fraction} + {23'd0, round_up};
  assign exp_final = s2_exp + $signed({9'd0, top}) + $signed({9'd0, fraction_rounded[23]});
  assign underflow = (exp_final < 10'sd1);
  assign overflow = (exp_final > 10'sd254);

  always_ff @(posedge clk) begin
    if (s2_nan) begin
      product <= QUIET_NAN;
    end else if (s2_inf || (overflow && !s2_zero)) begin
      product <= {s2_sign, 8'hFF, 23'd0};
    end else if (s2_zero || underflow) begin
      product <= {s2_sign, 31'd0};
    end else begin
      product <= {s2_sign, exp_final[7:0], fraction_rounded[22:0]};
    end
  end

endmodule
