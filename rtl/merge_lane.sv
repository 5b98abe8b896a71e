// One merge lane, result = add(mul(a, x), mul(b, y)) in FP32
//
// Both products are rounded to FP32 before the add, exactly as the reference
// arithmetic does, so the lane is two multipliers feeding one adder rather
// than a fused multiply-add. Operands must come straight from registers, and
// the result appears seven clock edges after they are presented.
module merge_lane (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] x,
  input  logic [31:0] b,
  input  logic [31:0] y,
  output logic [31:0] result
);

  logic [31:0] product_old;
  logic [31:0] product_new;

  merge_fp_mul u_mul_old (
    .clk     (clk),
    .x       (a),
    .y       (x),
    .product (product_old)
  );

  merge_fp_mul u_mul_new (
    .clk     (clk),
    .x       (b),
    .y       (y),
    .product (product_new)
  );

  merge_fp_add u_add (
    .clk (clk),
    .x   (product_old),
    .y   (product_new),
    .sum (result)
  );

endmodule
