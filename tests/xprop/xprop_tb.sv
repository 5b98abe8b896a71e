// Four-state reset check of kvg_top: no control output is unknown after the minimum resets
module xprop_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // Clocks and reset lengths
  localparam int CLK_HALF = 625;
  localparam int RING_HALF = 5000;
  localparam int RING_PHASE = 3300;
  localparam int RST_CYCLES = 8;
  localparam int RING_RST_CYCLES = 8;

  // The pins rise 100 ps after a falling clock edge, clear of every rising edge, so exactly RST_CYCLES clk
  // edges and RING_RST_CYCLES ring_clk edges sample them low.
  localparam int RELEASE_SKEW = 100;

  // Both windows open this many cycles after their own reset pin rises. The ring node's output registers
  // are reset three ring_clk edges after the pin falls, so they must be known as soon as it rises. The top's
  // output registers are reset five clk edges after rst_n falls, but wr_last has no reset and takes the
  // slices' reset value through the write-stream stages, which it holds from the second cycle on.
  localparam int CORE_WAIT = 2;
  localparam int RING_WAIT = 0;

  // The core window outlasts the table sweep (256 cycles) and the response drop window (1024 cycles).
  localparam int CORE_WINDOW = 2048;
  localparam int RING_WINDOW = 256;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic [40:0] scan_in;
  logic [40:0] scan_out;
  logic desc_valid;
  logic [63:0] desc_data;
  logic desc_ready;
  logic fab_req_valid;
  logic [39:0] fab_req_addr;
  logic [7:0] fab_req_tag;
  logic fab_req_ready;
  logic fab_rsp_valid;
  logic [255:0] fab_rsp_data;
  logic [7:0] fab_rsp_tag;
  logic fab_rsp_last;
  logic fab_rsp_ready;
  logic part_valid;
  logic [255:0] part_data;
  logic part_first;
  logic part_last;
  logic part_ready;
  logic wr_valid;
  logic [255:0] wr_data;
  logic [11:0] wr_tag;
  logic wr_last;
  logic wr_ready;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic ring_out_ready;

  kvg_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .fab_req_valid(fab_req_valid),
    .fab_req_addr(fab_req_addr),
    .fab_req_tag(fab_req_tag),
    .fab_req_ready(fab_req_ready),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_data(fab_rsp_data),
    .fab_rsp_tag(fab_rsp_tag),
    .fab_rsp_last(fab_rsp_last),
    .fab_rsp_ready(fab_rsp_ready),
    .part_valid(part_valid),
    .part_data(part_data),
    .part_first(part_first),
    .part_last(part_last),
    .part_ready(part_ready),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_tag(wr_tag),
    .wr_last(wr_last),
    .wr_ready(wr_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_ready(ring_out_ready)
  );

  // Idle inputs. Payload and scan data stay unknown, since nothing may read them while their valid is low.
  initial begin
    scan_en = 1'b0;
    scan_in = 'x;
    desc_valid = 1'b0;
    desc_data = 'x;
    fab_req_ready = 1'b1;
    fab_rsp_valid = 1'b0;
    fab_rsp_data = 'x;
    fab_rsp_tag = 'x;
    fab_rsp_last = 'x;
    part_valid = 1'b0;
    part_data = 'x;
    part_first = 'x;
    part_last = 'x;
    wr_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    ring_out_ready = 1'b1;
  end

  // Clocks, asynchronous to each other
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    ring_clk = 1'b1;
    forever begin
      #(RING_HALF) ring_clk = ~ring_clk;
    end
  end

  // Resets from power-up for their minimum lengths
  initial begin
    rst_n = 1'b0;
    #(RST_CYCLES * 2 * CLK_HALF + RELEASE_SKEW);
    rst_n = 1'b1;
  end

  // The design's assertions are off until rst_n rises. From a random start, a unit's own reset flop can read
  // high before the pin's reset reaches it, and its checks would then fire on power-up state.
  initial begin
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

  initial begin
    ring_rst_n = 1'b0;
    #(RING_RST_CYCLES * 2 * RING_HALF + RELEASE_SKEW);
    ring_rst_n = 1'b1;
  end

  // Control outputs of each domain. Every valid, ready and last port is checked in every cycle, and so is
  // scan_out, which is constant in functional mode. The tags count only while their valid is high. The data
  // buses (fab_req_addr, wr_data, ring_out_data) are payload and are not checked.
  localparam int CORE_OUTPUTS = 9;
  localparam int RING_OUTPUTS = 2;

  string core_name [CORE_OUTPUTS] = '{"scan_out", "desc_ready", "fab_req_valid", "fab_rsp_ready",
                                      "part_ready", "wr_valid", "wr_last", "fab_req_tag", "wr_tag"};
  string ring_name [RING_OUTPUTS] = '{"ring_in_ready", "ring_out_valid"};

  function automatic logic [CORE_OUTPUTS-1:0] core_unknown();
    logic [CORE_OUTPUTS-1:0] unknown;
    unknown[0] = $isunknown(scan_out);
    unknown[1] = $isunknown(desc_ready);
    unknown[2] = $isunknown(fab_req_valid);
    unknown[3] = $isunknown(fab_rsp_ready);
    unknown[4] = $isunknown(part_ready);
    unknown[5] = $isunknown(wr_valid);
    unknown[6] = $isunknown(wr_last);
    unknown[7] = fab_req_valid === 1'b1 && $isunknown(fab_req_tag);
    unknown[8] = wr_valid === 1'b1 && $isunknown(wr_tag);
    return unknown;
  endfunction

  function automatic logic [RING_OUTPUTS-1:0] ring_unknown();
    logic [RING_OUTPUTS-1:0] unknown;
    unknown[0] = $isunknown(ring_in_ready);
    unknown[1] = $isunknown(ring_out_valid);
    return unknown;
  endfunction

  // Unknown samples and the first unknown cycle of each output
  int core_misses [CORE_OUTPUTS] = '{default: 0};
  int core_first [CORE_OUTPUTS] = '{default: 0};
  int ring_misses [RING_OUTPUTS] = '{default: 0};
  int ring_first [RING_OUTPUTS] = '{default: 0};

  // Last cycle after the release at which an output of the domain was unknown, window or not
  int core_last_unknown = 0;
  int ring_last_unknown = 0;

  bit core_done = 1'b0;
  bit ring_done = 1'b0;

  // Idle values: with no input valid, no output valid may rise in the window, and every ready must be high
  // at its end (after the table sweep and the drop window).
  int wrong_values = 0;

  // Bound helpers that reached their cell, counted to fail on a bind that found no target
  int wide_arrays = 0;
  int table_arrays = 0;
  int gate_cells = 0;

  // Core window, sampled mid-cycle
  initial begin
    logic [CORE_OUTPUTS-1:0] unknown;
    @(posedge rst_n);
    for (int cycle = 1; cycle <= CORE_WAIT + CORE_WINDOW; cycle++) begin
      @(negedge clk);
      unknown = core_unknown();
      if (unknown != '0) begin
        core_last_unknown = cycle;
      end
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if (cycle > CORE_WAIT && unknown[index]) begin
          if (core_misses[index] == 0) begin
            core_first[index] = cycle;
            $error("xcheck: %s unknown at clk cycle %0d after rst_n rose", core_name[index], cycle);
          end
          core_misses[index]++;
        end
      end
      if (cycle > CORE_WAIT && (fab_req_valid === 1'b1 || wr_valid === 1'b1)) begin
        if (wrong_values == 0) begin
          $error("xcheck: fab_req_valid %b wr_valid %b at clk cycle %0d with no input", fab_req_valid, wr_valid, cycle);
        end
        wrong_values++;
      end
    end
    if (desc_ready !== 1'b1 || part_ready !== 1'b1 || fab_rsp_ready !== 1'b1) begin
      wrong_values++;
      $error("xcheck: readys at the end of the window desc %b part %b fab_rsp %b, expected 1", desc_ready, part_ready,
             fab_rsp_ready);
    end
    core_done = 1'b1;
  end

  // Ring window
  initial begin
    logic [RING_OUTPUTS-1:0] unknown;
    @(posedge ring_rst_n);
    for (int cycle = 1; cycle <= RING_WAIT + RING_WINDOW; cycle++) begin
      @(negedge ring_clk);
      unknown = ring_unknown();
      if (unknown != '0) begin
        ring_last_unknown = cycle;
      end
      for (int index = 0; index < RING_OUTPUTS; index++) begin
        if (cycle > RING_WAIT && unknown[index]) begin
          if (ring_misses[index] == 0) begin
            ring_first[index] = cycle;
            $error("xcheck: %s unknown at ring_clk cycle %0d after ring_rst_n rose", ring_name[index], cycle);
          end
          ring_misses[index]++;
        end
      end
      if (cycle > RING_WAIT && ring_out_valid === 1'b1) begin
        if (wrong_values == 0) begin
          $error("xcheck: ring_out_valid high at ring_clk cycle %0d with no input", cycle);
        end
        wrong_values++;
      end
    end
    if (ring_in_ready !== 1'b1) begin
      wrong_values++;
      $error("xcheck: ring_in_ready %b at the end of the window, expected 1", ring_in_ready);
    end
    ring_done = 1'b1;
  end

  // Summary
  initial begin
    int failures;
    wait (core_done && ring_done);
    failures = 0;
    $display("xcheck: %0d 256x128 and %0d 256x32 arrays cleared to X, %0d clock gate cells", wide_arrays, table_arrays,
             gate_cells);
    if (wide_arrays == 0 || table_arrays == 0 || gate_cells == 0) begin
      $fatal(1, "xcheck: a macro or cell model was not found by its bind");
    end
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if (core_misses[index] != 0) begin
        $display("xcheck: %s unknown in %0d of %0d clk cycles, first at cycle %0d", core_name[index],
                 core_misses[index], CORE_WINDOW, core_first[index]);
        failures++;
      end
    end
    for (int index = 0; index < RING_OUTPUTS; index++) begin
      if (ring_misses[index] != 0) begin
        $display("xcheck: %s unknown in %0d of %0d ring_clk cycles, first at cycle %0d", ring_name[index],
                 ring_misses[index], RING_WINDOW, ring_first[index]);
        failures++;
      end
    end
    $display("xcheck: %0d core outputs in clk cycles %0d to %0d after rst_n rose, last unknown at cycle %0d",
             CORE_OUTPUTS, CORE_WAIT + 1, CORE_WAIT + CORE_WINDOW, core_last_unknown);
    $display("xcheck: %0d ring outputs in ring_clk cycles %0d to %0d after ring_rst_n rose, last unknown at cycle %0d",
             RING_OUTPUTS, RING_WAIT + 1, RING_WAIT + RING_WINDOW, ring_last_unknown);
    $display("xcheck: %0d of %0d outputs unknown, %0d wrong idle values, clock gates with an unknown enable %s",
             failures, CORE_OUTPUTS + RING_OUTPUTS, wrong_values,
             $test$plusargs("xcheck_gate_closed") ? "closed" : "as modelled");
    if (failures != 0 || wrong_values != 0) begin
      $fatal(1, "XCHECK FAIL");
    end
    $display("XCHECK PASS");
    $finish;
  end

  // Time-out
  initial begin
    #((CORE_WAIT + CORE_WINDOW + RST_CYCLES) * 2 * CLK_HALF + (RING_WAIT + RING_WINDOW + RING_RST_CYCLES + 2) * 2 * RING_HALF);
    $fatal(1, "xcheck: time-out before both windows closed");
  end

endmodule

// Macro arrays start unknown. The SRAM models fill them with random data at power-up, which would hide an
// unknown read, so we overwrite them before the first clock edge.
module xprop_clear_256x128;

  timeunit 1ps;
  timeprecision 1ps;

  initial begin
    #1;
    for (int row = 0; row < 256; row++) begin
      fakeram_256x128.mem[row] = 'x;
    end
    xprop_tb.wide_arrays++;
  end

endmodule

module xprop_clear_256x32;

  timeunit 1ps;
  timeprecision 1ps;

  initial begin
    #1;
    for (int row = 0; row < 256; row++) begin
      fakeram7_256x32.mem[row] = 'x;
    end
    xprop_tb.table_arrays++;
  end

endmodule

bind fakeram_256x128 xprop_clear_256x128 u_xprop_clear();
bind fakeram7_256x32 xprop_clear_256x32 u_xprop_clear();

// With +xcheck_gate_closed, a clock gate whose latch holds X keeps its output low. The cell's model lets the
// clock through as X, which the flops behind it take as an edge, so a reset that relies on an unknown enable
// would pass unseen. A closed gate is the case that the reset has to survive.
module xprop_gate_closed;

  timeunit 1ps;
  timeprecision 1ps;

  initial begin
    xprop_tb.gate_cells++;
    if ($test$plusargs("xcheck_gate_closed")) begin
      forever begin
        if ($isunknown(ICGx1_ASAP7_75t_R.enable_latched)) begin
          force ICGx1_ASAP7_75t_R.GCLK = 1'b0;
        end else begin
          release ICGx1_ASAP7_75t_R.GCLK;
        end
        @(ICGx1_ASAP7_75t_R.enable_latched);
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R xprop_gate_closed u_xprop_gate();
