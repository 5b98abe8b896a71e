// FP32 add of the merge datapath, four register stages
//
// Stage 1 orders the operands by magnitude, stage 2 aligns the smaller one
// with guard, round and sticky bits and adds, stage 3 normalizes and stage 4
// rounds to nearest even. Subnormal operands and results flush to zero of
// their sign, an exact zero sum is +0 unless both operands are -0, and a NaN
// operand or opposite infinities give the canonical quiet NaN.
module merge_fp_add (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Operand fields
  logic        zero_x;
  logic        zero_y;
  logic        inf_x;
  logic        inf_y;
  logic        nan_x;
  logic        nan_y;
  logic [30:0] key_x;
  logic [30:0] key_y;
  logic        x_is_greater;
  logic [31:0] greater;
  logic [31:0] lesser;
  logic        zero_greater;
  logic        zero_lesser;

  assign zero_x = (x[30:23] == 8'd0);
  assign zero_y = (y[30:23] == 8'd0);
  assign inf_x = (x[30:23] == 8'hFF) && (x[22:0] == 23'd0);
  assign inf_y = (y[30:23] == 8'hFF) && (y[22:0] == 23'd0);
  assign nan_x = (x[30:23] == 8'hFF) && (x[22:0] != 23'd0);
  assign nan_y = (y[30:23] == 8'hFF) && (y[22:0] != 23'd0);
  assign key_x = zero_x ? 31'd0 : x[30:0];
  assign key_y = zero_y ? 31'd0 : y[30:0];
  assign x_is_greater = (key_x >= key_y);
  assign greater = x_is_greater ? x : y;
  assign lesser = x_is_greater ? y : x;
  assign zero_greater = x_is_greater ? zero_x : zero_y;
  assign zero_lesser = x_is_greater ? zero_y : zero_x;

  // Stage 1, order by magnitude
  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic [7:0]  s1_exp;
  logic [7:0]  s1_shift;
  logic [23:0] s1_sig_greater;
  logic [23:0] s1_sig_lesser;

  always_ff @(posedge clk) begin
    s1_sign <= greater[31];
    s1_subtract <= greater[31] ^ lesser[31];
    s1_nan <= nan_x || nan_y || (inf_x && inf_y && (x[31] != y[31]));
    s1_inf <= inf_x || inf_y;
    s1_inf_sign <= inf_x ? x[31] : y[31];
    s1_exp <= greater[30:23];
    s1_shift <= greater[30:23] - lesser[30:23];
    s1_sig_greater <= zero_greater ? 24'd0 : {1'b1, greater[22:0]};
    s1_sig_lesser <= zero_lesser ? 24'd0 : {1'b1, lesser[22:0]};
  end

  // Stage 2, align the smaller operand and add
  logic [4:0]  shift_capped;
  logic [53:0] wide;
  logic [26:0] aligned;
  logic [27:0] extended;

  assign shift_capped = (s1_shift > 8'd27) ? 5'd27 : s1_shift[4:0];
  assign wide = {s1_sig_lesser, 30'd0} >> shift_capped;
  assign aligned = {wide[53:28], (wide[27:0] != 28'd0)};
  assign extended = {1'b0, s1_sig_greater, 3'b000};

  logic        s2_sign;
  logic        s2_subtract;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic [7:0]  s2_exp;
  logic [27:0] s2_sum;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_subtract <= s1_subtract;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_exp <= s1_exp;
    if (s1_subtract) begin
      s2_sum <= extended - {1'b0, aligned};
    end else begin
      s2_sum <= extended + {1'b0, aligned};
    end
  end

  // Stage 3, normalize so that the leading one sits at bit 27
  logic [4:0]  leading_zeros;
  logic [27:0] normalized;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 28; i++) begin
      if (s2_sum[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  assign normalized = s2_sum << leading_zeros;

  logic              s3_sign;
  logic              s3_zero;
  logic              s3_zero_sign;
  logic              s3_nan;
  logic              s3_inf;
  logic              s3_inf_sign;
  logic signed [9:0] s3_exp;
  logic [22:0]       s3_fraction;
  logic              s3_guard;
  logic              s3_sticky;

  always_ff @(posedge clk) begin
    s3_sign <= s2_sign;
    s3_zero <= !normalized[27];
    s3_zero_sign <= s2_sign && !s2_subtract;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
    s3_exp <= $signed({2'b00, s2_exp}) + 10'sd1 - $signed({5'd0, leading_zeros});
    s3_fraction <= normalized[26:4];
    s3_guard <= normalized[3];
    s3_sticky <= (normalized[2:0] != 3'd0);
  end

  // Stage 4, round and pack
  logic              round_up;
  logic [23:0]       fraction_rounded;
  logic signed [9:0] exp_final;

  assign round_up = s3_guard && (s3_sticky || s3_fraction[0]);
  assign fraction_rounded = {1'b0, s3_fraction} + {23'd0, round_up};
  assign exp_final = s3_exp + $signed({9'd0, fraction_rounded[23]});

  always_ff @(posedge clk) begin
    if (s3_nan) begin
      sum <= QUIET_NAN;
    end else if (s3_inf) begin
      sum <= {s3_inf_sign, 8'hFF, 23'd0};
    end else if (s3_zero) begin
      sum <= {s3_zero_sign, 31'd0};
    end else if (exp_final > 10'sd254) begin
      sum <= {s3_sign, 8'hFF, 23'd0};
    end else if (exp_final < 10'sd1) begin
      sum <= {s3_sign, 31'd0};
    end else begin
      sum <= {s3_sign, exp_final[7:0], fraction_rounded[22:0]};
    end
  end

endmodule
