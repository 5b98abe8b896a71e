// One bit of the metal-programmable revision
//
// The layout builds each instance as a tie-high and a tie-low cell side by side, with q joined to the one
// that VALUE names, so that a later revision changes by metal alone. The module stays a level of its own in
// synthesis, so that the constant does not fold into the logic that reads it.
module kvg_rev_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic q
);

  assign q = VALUE;

endmodule
