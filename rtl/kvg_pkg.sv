// Shared sizes and encodings of the KV gather engine
package kvg_pkg;

  // Merge lanes per slice (1 or 2)
  parameter int MERGE_LANES = 2;

  // Slices and columns
  parameter int SLICES = 8;
  parameter int COLUMNS = 4;

  // Credits between slice and top
  parameter int DESC_CREDITS = 4;
  // Six partial beats let the next header arrive while the lanes still have about 20 cycles of work
  parameter int PART_CREDITS = 6;
  parameter int REQ_CREDITS = 2;

  // FLUSH and CLEAR waiting in the top for their place among a slice's partials, or for a credit
  parameter int ORDER_QUEUE = 8;

  // Write slots: edges from the port's grant register to the port buffer, and the buffer's places
  parameter int WR_LOOP = 8;
  parameter int WR_BUFFER_DEPTH = 10;

  // Scan chains
  parameter int SLICE_CHAINS = 4;
  parameter int TOP_CHAINS = 35;

  // Fabric: cycles without a response beat that end the drop window after a core reset
  parameter int FAB_QUIET = 1024;

  // Descriptor operations at the top port
  parameter logic [3:0] DESC_PAGE = 4'd1;
  parameter logic [3:0] DESC_TABLE = 4'd2;
  parameter logic [3:0] DESC_FLUSH = 4'd3;
  parameter logic [3:0] DESC_CLEAR = 4'd4;

  // Descriptor operations at the slice port
  parameter logic [1:0] SOP_PAGE = 2'd0;
  parameter logic [1:0] SOP_TABLE = 2'd1;
  parameter logic [1:0] SOP_FLUSH = 2'd2;
  parameter logic [1:0] SOP_CLEAR = 2'd3;

  // Ring operations
  parameter logic [1:0] RING_READ = 2'd0;
  parameter logic [1:0] RING_WRITE = 2'd1;
  parameter logic [1:0] RING_READ_RSP = 2'd2;
  parameter logic [1:0] RING_WRITE_RSP = 2'd3;

  // Write-stream kinds
  parameter logic WR_KIND_PAGE = 1'b0;
  parameter logic WR_KIND_MERGE = 1'b1;

  // FP32 constants
  parameter logic [31:0] FP_ONE = 32'h3F80_0000;
  parameter logic [31:0] FP_NEG_INF = 32'hFF80_0000;
  parameter logic [31:0] FP_QNAN = 32'h7FC0_0000;

endpackage
