// Revision field of the ID register: eight revision cells
module kvg_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    kvg_rev_bit #(.VALUE(REVISION[bit_index])) u_cell (.q(revision[bit_index]));
  end

endmodule
