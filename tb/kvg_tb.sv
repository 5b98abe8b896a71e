// Self-checking testbench of kvg_top
module kvg_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import kvg_tb_pkg::*;

  // Loops carry a pragma that keeps the simulator from unrolling them, because unrolled they made the
  // generated C++ take minutes to compile.

  // Figures stated by the design
  localparam int DESC_INGRESS_EDGES = 4;
  localparam int RST_MIN_CYCLES = 8;
  localparam int RST_MIN_RING_CYCLES = 1;
  localparam int RING_RST_MIN_CYCLES = 8;
  localparam int RING_RST_MIN_CORE_CYCLES = 64;
  localparam int FAB_QUIET = 1024;
  localparam int SWEEP_CYCLES = 256;
  localparam int WR_PLACES = 10;
  localparam int RING_TIMEOUT_CYCLES = 256;

  // A reset pin low for its minimum length holds every register of its tree in reset at its last edge,
  // so the readies behind it must be low from that edge on, and for the synchronizer's edges after it rises.
  localparam int READY_LOW_AFTER_FALL = 7;
  localparam int READY_LOW_AFTER_RISE = 2;

  // ---------------------------------------------------------------------------------------------
  // Run options

  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.25;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 3.137;
  real ring_stretch_ns = 0.0;
  int drop_percent = 0;
  bit clocks_started = 1'b0;

  // ---------------------------------------------------------------------------------------------
  // Clocks and cycle counters

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  // Either clock can be stopped low. Its edges stay on their grid, so a stop leaves the phase unchanged.
  bit clk_stopped = 1'b0;
  bit ring_clk_stopped = 1'b0;
  bit clk_phase = 1'b0;
  realtime ring_start_ns = 0.0;

  initial begin
    wait (clocks_started);
    forever begin
      #(period_ns / 2.0);
      clk_phase = ~clk_phase;
      clk = clk_phase && !clk_stopped;
    end
  end

  // The ring clock can be stretched once by ring_stretch_ns to step its phase against clk
  initial begin
    wait (clocks_started);
    #(ring_phase_ns);
    forever begin
      if (ring_clk_stopped)
        ring_start_ns = -1.0;
      else if (ring_start_ns < 0.0)
        ring_start_ns = $realtime;
      ring_clk = !ring_clk_stopped;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0 + ring_stretch_ns);
      ring_stretch_ns = 0.0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Times of the last 4096 ring edges, by edge number
  realtime ring_edge_ns [4096];

  always @(posedge ring_clk) begin
    ring_edge_ns[ring_cycle % 4096] = $realtime;
    ring_cycle <= ring_cycle + 1;
  end

  function automatic realtime ring_edge_time(input longint number);
    return ring_edge_ns[number % 4096];
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Design under test

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [40:0] scan_in = '0;
  wire [40:0] scan_out;
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  wire desc_ready;
  wire fab_req_valid;
  wire [39:0] fab_req_addr;
  wire [7:0] fab_req_tag;
  logic fab_req_ready = 1'b0;
  logic fab_rsp_valid = 1'b0;
  logic [255:0] fab_rsp_data = '0;
  logic [7:0] fab_rsp_tag = '0;
  logic fab_rsp_last = 1'b0;
  wire fab_rsp_ready;
  logic part_valid = 1'b0;
  logic [255:0] part_data = '0;
  logic part_first = 1'b0;
  logic part_last = 1'b0;
  wire part_ready;
  wire wr_valid;
  wire [255:0] wr_data;
  wire [11:0] wr_tag;
  wire wr_last;
  logic wr_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  wire ring_in_ready;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  logic ring_out_ready = 1'b0;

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

  // ---------------------------------------------------------------------------------------------
  // Reference model, errors and random numbers

  kvg_reference model = new();

  function automatic void fail(input string message);
    model.fail(message);
  endfunction

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit drop();
    return drop_percent != 0 && random_below(100) < drop_percent;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Reset bookkeeping

  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 1000;
  int ring_low_edges = 0;
  int ring_high_edges = 1000;
  longint last_reset_cycle = 0;

  // Lookups wait for a block-table sweep, so errors can come that long after a reset or a group change
  longint sweep_until = 0;

  // The last core reset as the ring node sees it: the pin's two synchronizer flops and the hard-reset
  // register, the core down flag one clk edge later, and down_seen two ring edges after the flag. Before the
  // first pin edge the power-up reset stands for it.
  realtime core_fall_ns = 0.0;
  realtime hard_on_ns = 0.0;
  realtime hard_off_ns = 0.0;
  longint down_rise_cycle = 0;

  initial forever begin
    @(negedge rst_n);
    core_fall_ns = $realtime;
    hard_on_ns = 1.0e15;
    down_rise_cycle = 64'h3FFF_FFFF_FFFF_FFFF;
    repeat (3) @(posedge clk);
    hard_on_ns = $realtime;
    @(posedge clk);
    @(posedge ring_clk);
    down_rise_cycle = ring_cycle + 1;
  end

  initial forever begin
    @(posedge rst_n);
    hard_off_ns = 1.0e15;
    repeat (3) @(posedge clk);
    hard_off_ns = $realtime;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges <= ring_low_edges + 1;
      ring_high_edges <= 0;
    end else begin
      ring_low_edges <= 0;
      ring_high_edges <= ring_high_edges + 1;
    end
  end

  // No port takes a transfer while the logic behind it is in reset
  always @(posedge clk) begin
    if (core_armed && ((!rst_n && core_low_edges >= READY_LOW_AFTER_FALL)
                       || (rst_n && core_high_edges < READY_LOW_AFTER_RISE))) begin
      if (desc_ready)
        fail("desc_ready high while the core is in reset");
      if (part_ready)
        fail("part_ready high while the core is in reset");
      if (fab_rsp_ready)
        fail("fab_rsp_ready high while the core is in reset");
      if (wr_valid)
        fail("wr_valid high while the core is in reset");
      if (fab_req_valid)
        fail("fab_req_valid high while the core is in reset");
    end
  end

  always @(posedge ring_clk) begin
    if (ring_armed && ((!ring_rst_n && ring_low_edges >= READY_LOW_AFTER_FALL)
                       || (ring_rst_n && ring_high_edges < READY_LOW_AFTER_RISE))) begin
      if (ring_in_ready)
        fail("ring_in_ready high while the ring is in reset");
      if (ring_out_valid)
        fail("ring_out_valid high while the ring is in reset");
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Descriptor link

  logic [63:0] desc_queue [$];
  longint desc_accept_cycle = -1;
  longint descriptors_sent = 0;
  bit desc_closed = 1'b0;

  always @(posedge clk) begin
    if (core_armed && desc_valid && desc_ready) begin
      if (desc_closed)
        fail($sformatf("descriptor %h taken between the answer to an RST write and the soft reset", desc_data));
      desc_accept_cycle = cycle;
      descriptors_sent++;
    end
    if (!desc_valid || desc_ready) begin
      if (desc_queue.size() != 0 && !drop()) begin
        desc_valid <= 1'b1;
        desc_data <= desc_queue.pop_front();
      end else begin
        desc_valid <= 1'b0;
      end
    end
  end

  task automatic send_desc(input logic [63:0] word);
    desc_queue.push_back(word);
  endtask

  task automatic load_entry(input int group, input int index, input logic [31:0] entry);
    send_desc(desc_word(OP_TABLE, 3'(group), 3'd0, 8'(index), entry));
  endtask

  task automatic send_page(input int group, input int index);
    send_desc(desc_word(OP_PAGE, 3'(group), 3'd0, 8'd0, 32'(index)));
  endtask

  task automatic send_flush(input int slice, input int count);
    send_desc(desc_word(OP_FLUSH, 3'd0, 3'(slice), 8'd0, 32'(count)));
  endtask

  task automatic send_clear(input int slice);
    send_desc(desc_word(OP_CLEAR, 3'd0, 3'(slice), 8'd0, 32'd0));
  endtask

  function automatic logic [31:0] random_entry();
    return table_entry(1'b1, 2'(random32()), 4'(random32()), 21'(random32()));
  endfunction

  // Entries first..first+count-1 of a group, valid and random
  task automatic load_entries(input int group, input int first, input int count);
    /*verilator unroll_disable*/ for (int e = first; e < first + count; e++)
      load_entry(group, e, random_entry());
  endtask

  // ---------------------------------------------------------------------------------------------
  // Partial link

  logic [255:0] part_queue_data [$];
  logic [1:0] part_queue_mark [$];
  int part_queue_id [$];
  int part_present_id = 0;
  longint part_beats_sent = 0;
  longint partials_sent = 0;
  longint header_accept_cycle = -1;
  longint header_last_cycle = -1;

  always @(posedge clk) begin
    if (core_armed && part_valid && part_ready) begin
      part_beats_sent++;
      if (part_first && header_accept_cycle < 0)
        header_accept_cycle = cycle;
      if (part_first)
        header_last_cycle = cycle;
    end
    if (!part_valid || part_ready) begin
      if (part_queue_data.size() != 0 && !drop()) begin
        part_valid <= 1'b1;
        part_data <= part_queue_data.pop_front();
        {part_first, part_last} <= part_queue_mark.pop_front();
        part_present_id <= part_queue_id.pop_front();
      end else begin
        part_valid <= 1'b0;
      end
    end
  end

  // Both links in the order of the pins, a header ahead of a descriptor taken at the same edge
  always @(posedge clk) begin
    if (core_armed && part_valid && part_ready && part_first)
      model.partial_header(part_present_id);
    if (core_armed && desc_valid && desc_ready)
      model.descriptor(desc_data);
  end

  // A partial of a header and data_beats data beats other than 16, which is an error of the sender
  task automatic send_malformed_partial(input int slice, input int data_beats);
    logic [255:0] beats [17];
    logic [255:0] beat;
    int id;
    beats[0] = '0;
    beats[0][31:0] = 32'h3F80_0000;
    beats[0][63:32] = 32'h4000_0000;
    beats[0][66:64] = 3'(slice);
    /*verilator unroll_disable*/ for (int b = 1; b < 17; b++)
      for (int k = 0; k < 8; k++)
        beats[b][32*k +: 32] = random_value();
    id = model.new_partial(beats);
    /*verilator unroll_disable*/ for (int b = 0; b <= data_beats; b++) begin
      // Surplus beats get fresh data. Keep the begin and end, because Verilator ran a loop with the unroll
      // pragma after a bare if on every pass.
      beat = beats[b < 17 ? b : 16];
      if (b >= 17) begin
        for (int k = 0; k < 8; k++)
          beat[32*k +: 32] = random_value();
      end
      part_queue_data.push_back(beat);
      part_queue_mark.push_back({b == 0, b == data_beats});
      part_queue_id.push_back(id);
    end
    partials_sent++;
  endtask

  task automatic send_partial_words(input logic [255:0] beats [17]);
    int id;
    id = model.new_partial(beats);
    /*verilator unroll_disable*/ for (int b = 0; b < 17; b++) begin
      part_queue_data.push_back(beats[b]);
      part_queue_mark.push_back({b == 0, b == 16});
      part_queue_id.push_back(id);
    end
    partials_sent++;
  endtask

  // Values of ordinary size, a few binades around one
  function automatic logic [31:0] random_value();
    return {random32() % 8 == 0, 8'(8'd120 + random_below(14)), 23'(random32())};
  endfunction

  // A partial with the given statistics and random data
  task automatic send_partial_stats(input int slice, input logic [31:0] m, input logic [31:0] l);
    logic [255:0] beats [17];
    beats[0] = '0;
    beats[0][31:0] = m;
    beats[0][63:32] = l;
    beats[0][66:64] = 3'(slice);
    /*verilator unroll_disable*/ for (int b = 1; b < 17; b++)
      for (int k = 0; k < 8; k++)
        beats[b][32*k +: 32] = random_value();
    send_partial_words(beats);
  endtask

  task automatic send_random_partial(input int slice, input bit may_be_empty);
    logic [255:0] beats [17];
    logic [31:0] m;
    m = {random32() % 2 == 0, 8'(8'd124 + random_below(8)), 23'(random32())};
    if (may_be_empty && random_below(6) == 0)
      m = FP_NEG_INF;
    beats[0] = '0;
    beats[0][31:0] = m;
    beats[0][63:32] = {1'b0, 8'(8'd127 + random_below(6)), 23'(random32())};
    beats[0][66:64] = 3'(slice);
    /*verilator unroll_disable*/ for (int b = 1; b < 17; b++)
      for (int k = 0; k < 8; k++)
        beats[b][32*k +: 32] = random_value();
    send_partial_words(beats);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Fabric: takes requests and returns their beats, in order within a request and interleaved across

  logic [39:0] fab_address [$];
  logic [7:0] fab_tag [$];
  int fab_beat [$];
  longint fab_ready_cycle [$];
  bit fab_old [$];
  int fab_index = -1;
  int fab_latency_min = 8;
  int fab_latency_span = 24;
  bit fab_interleave = 1'b1;
  int fab_old_pending = 0;
  longint beats_returned = 0;
  longint beats_old = 0;
  bit fab_req_stall = 1'b0;
  longint fab_last_beat_cycle = -1;

  // The last beat of request 15 of a held page waits until its mark is released. Marks 1 and 2 name the
  // table entries in fab_hold_entry.
  int fab_hold [$];
  logic [31:0] fab_hold_entry [3];
  bit fab_hold_valid [3];

  initial begin
    /*verilator unroll_disable*/ for (int m = 0; m < 3; m++) begin
      fab_hold_entry[m] = '0;
      fab_hold_valid[m] = 1'b0;
    end
  end

  function automatic int fab_hold_mark(input logic [39:0] address);
    /*verilator unroll_disable*/ for (int m = 1; m < 3; m++)
      if (fab_hold_valid[m] && address == page_address(fab_hold_entry[m], 4'd15))
        return m;
    return 0;
  endfunction

  function automatic void fab_release(input int mark);
    fab_hold_valid[mark] = 1'b0;
    /*verilator unroll_disable*/ for (int i = 0; i < fab_hold.size(); i++)
      if (fab_hold[i] == mark)
        fab_hold[i] = 0;
  endfunction

  always @(posedge clk) begin
    if (core_armed && fab_req_valid && fab_req_ready) begin
      if (fab_old_pending != 0 && rst_n)
        fail($sformatf("request %h tag %h granted while %0d requests from before the reset still return beats",
                       fab_req_addr, fab_req_tag, fab_old_pending));
      /*verilator unroll_disable*/ for (int i = 0; i < fab_tag.size(); i++)
        if (!fab_old[i] && fab_tag[i] == fab_req_tag)
          fail($sformatf("tag %h reused while still outstanding", fab_req_tag));
      model.request(fab_req_addr, fab_req_tag);
      fab_address.push_back(fab_req_addr);
      fab_tag.push_back(fab_req_tag);
      fab_beat.push_back(0);
      fab_ready_cycle.push_back(cycle + fab_latency_min + random_below(fab_latency_span + 1));
      fab_old.push_back(!rst_n);
      fab_hold.push_back(fab_hold_mark(fab_req_addr));
      if (!rst_n)
        fab_old_pending++;
    end

    if (fab_rsp_valid && fab_rsp_ready) begin
      beats_returned++;
      fab_last_beat_cycle = cycle;
      if (fab_old[fab_index])
        beats_old++;
      fab_beat[fab_index]++;
      if (fab_beat[fab_index] == 16) begin
        if (fab_old[fab_index])
          fab_old_pending--;
        fab_address.delete(fab_index);
        fab_tag.delete(fab_index);
        fab_beat.delete(fab_index);
        fab_ready_cycle.delete(fab_index);
        fab_old.delete(fab_index);
        fab_hold.delete(fab_index);
      end
      fab_index = -1;
    end

    if (fab_index < 0) begin
      int candidates [$];
      candidates.delete();
      /*verilator unroll_disable*/ for (int i = 0; i < fab_address.size(); i++)
        if (fab_ready_cycle[i] <= cycle && !(fab_hold[i] != 0 && fab_beat[i] == 15))
          candidates.push_back(i);
      if (candidates.size() != 0 && !drop()) begin
        fab_index = fab_interleave ? candidates[random_below(candidates.size())] : candidates[0];
        fab_rsp_valid <= 1'b1;
        fab_rsp_data <= beat_data(fab_address[fab_index], 4'(fab_beat[fab_index]));
        fab_rsp_tag <= fab_tag[fab_index];
        fab_rsp_last <= fab_beat[fab_index] == 15;
      end else begin
        fab_rsp_valid <= 1'b0;
        fab_rsp_data <= '0;
        fab_rsp_tag <= '0;
        fab_rsp_last <= 1'b0;
      end
    end

    fab_req_ready <= core_armed && !fab_req_stall && !drop();
  end

  // Requests open at a core reset keep returning. With spacing, the first four start that many cycles
  // apart, which keeps every gap just under the quiet time the design waits for.
  function automatic void fabric_mark_old(input int spacing);
    int spread;
    spread = 0;
    /*verilator unroll_disable*/ for (int i = 0; i < fab_address.size(); i++) begin
      if (!fab_old[i]) begin
        fab_old[i] = 1'b1;
        fab_old_pending++;
      end
      if (spacing > 0 && i != fab_index && spread < 4) begin
        spread++;
        fab_ready_cycle[i] = cycle + RST_MIN_CYCLES + longint'(spacing) * spread;
      end
    end
  endfunction

  // A soft reset shows as fab_rsp_ready falling; every request still open then must have returned
  longint rsp_ready_falls = 0;
  longint rsp_low_cycle = 0;
  logic rsp_ready_before = 1'b0;

  always @(posedge clk) begin
    if (core_armed && rst_n && rsp_ready_before && !fab_rsp_ready) begin
      rsp_ready_falls++;
      if (fab_address.size() != 0) begin
        fail($sformatf("soft reset began with %0d read requests still open", fab_address.size()));
        fabric_mark_old(0);
      end
    end
    if (rsp_low_cycle < 0 && rsp_ready_before && !fab_rsp_ready)
      rsp_low_cycle = cycle;
    rsp_ready_before = fab_rsp_ready;
  end

  // Read requests newly offered: fab_req_valid high after an edge where it was low or taken. From the answer
  // to an RST write until the soft reset has ended none may be offered, and only the request already in
  // the output register may still be taken.
  realtime offer_last_ns = -1.0;
  logic [7:0] offer_last_tag = '0;
  realtime offer_edge_ns = 0.0;
  logic offer_valid_before = 1'b0;
  logic offer_ready_before = 1'b0;
  bit offers_closed = 1'b0;
  bit offers_reset_seen = 1'b0;
  realtime offers_closed_ns = 0.0;
  longint offers_taken_closed = 0;

  always @(posedge clk) begin
    if (core_armed && rst_n && fab_req_valid && (!offer_valid_before || offer_ready_before)) begin
      offer_last_ns = offer_edge_ns;
      offer_last_tag = fab_req_tag;
      if (offers_closed && offer_edge_ns > offers_closed_ns)
        fail($sformatf("read request %h tag %h offered at %0.3f ns, after the answer to an RST write (edge A before %0.3f ns) and before the soft reset ended",
                       fab_req_addr, fab_req_tag, offer_edge_ns, offers_closed_ns));
    end
    if (offers_closed && fab_req_valid && fab_req_ready)
      offers_taken_closed++;
    if (offers_closed && !fab_rsp_ready)
      offers_reset_seen = 1'b1;
    else if (offers_closed && offers_reset_seen && fab_rsp_ready)
      offers_closed = 1'b0;
    offer_valid_before = fab_req_valid;
    offer_ready_before = fab_req_ready;
    offer_edge_ns = $realtime;
  end

  // Cycle of the edge at which fab_req_valid was first seen high after being low
  longint request_rise_cycle = -1;
  logic request_valid_before = 1'b0;

  always @(posedge clk) begin
    if (fab_req_valid && !request_valid_before)
      request_rise_cycle = cycle;
    request_valid_before = fab_req_valid;
  end

  // ---------------------------------------------------------------------------------------------
  // Write stream

  longint wr_hold_until = 0;
  bit wr_pauses = 1'b0;
  bit wr_half_rate = 1'b0;
  int wr_low_left = 0;

  // With wr_pauses, wr_ready drops for 16 to 80 cycles at random starts, which runs every write credit out
  always @(posedge clk) begin
    if (core_armed && wr_valid && wr_ready)
      model.write(wr_tag, wr_data, wr_last, cycle);
    if (wr_pauses && cycle >= wr_hold_until && random_below(24) == 0)
      wr_hold_until = cycle + 16 + random_below(65);
    wr_ready <= core_armed && cycle + 1 >= wr_hold_until && wr_low_left == 0 && !drop()
                && !(wr_half_rate && cycle % 2 == 0);
    if (wr_low_left > 0)
      wr_low_left--;
  end

  // wr_ready low for exactly cycles, from the next edge on. It is set between edges so that the count
  // cannot race the block above.
  task automatic hold_write_port(input int cycles);
    @(negedge clk);
    wr_low_left = cycles;
  endtask

  // With turn_hold set, wr_ready drops for that many cycles whenever a page beat of row 232 is taken. The
  // port's ten places then hold rows up to about 242, so the stop also holds back the reads of the last rows.
  int turn_hold = 0;

  always @(posedge clk)
    if (turn_hold != 0 && wr_valid && wr_ready && wr_tag[8] == 1'b0 && wr_tag[7:0] == 8'd232)
      wr_hold_until = cycle + turn_hold;

  // With turn_low set, wr_ready drops for that many cycles when row 248 of a page of turn_slice is taken
  int turn_low = 0;
  int turn_slice = -1;

  always @(negedge clk)
    if (turn_low != 0 && wr_valid && wr_ready && wr_tag == {3'(turn_slice), 1'b0, 8'd248})
      wr_low_left = turn_low;

  // Pages started by each slice, and that count when each of its flushes started
  int page_starts [8];
  int pages_before_flush [8];
  longint flush_starts [8];
  longint page_start_cycle [8];

  // The first beat taken after first_beat_watch is set
  bit first_beat_watch = 1'b0;
  logic [11:0] first_beat_tag = '0;

  always @(posedge clk)
    if (core_armed && first_beat_watch && wr_valid && wr_ready) begin
      first_beat_tag = wr_tag;
      first_beat_watch = 1'b0;
    end

  initial begin
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
      page_starts[s] = 0;
      pages_before_flush[s] = 0;
      flush_starts[s] = 0;
      page_start_cycle[s] = 0;
      flush_end_cycle[s] = 0;
      page_after_flush[s] = 0;
    end
  end

  // Cycles from the last beat of each slice's latest flush to beat 0 of the page after it
  longint flush_end_cycle [8];
  longint page_after_flush [8];

  always @(posedge clk)
    if (core_armed && wr_valid && wr_ready && wr_tag[8] == 1'b1 && wr_last)
      flush_end_cycle[wr_tag[11:9]] = cycle;

  always @(posedge clk) begin
    if (core_armed && wr_valid && wr_ready && wr_tag[7:0] == 8'd0) begin
      if (wr_tag[8] == 1'b0) begin
        if (flush_end_cycle[wr_tag[11:9]] > page_start_cycle[wr_tag[11:9]])
          page_after_flush[wr_tag[11:9]] = cycle - flush_end_cycle[wr_tag[11:9]];
        page_starts[wr_tag[11:9]]++;
        page_start_cycle[wr_tag[11:9]] = cycle;
      end else begin
        pages_before_flush[wr_tag[11:9]] = page_starts[wr_tag[11:9]];
        flush_starts[wr_tag[11:9]]++;
      end
    end
  end

  // A slice that writes alone gets a grant every cycle, so once beat 0 of one of its pages is taken, wr_valid
  // stays high until the last beat is taken, whatever wr_ready does. The first gap of a page is reported.
  int gapless_slice = -1;
  int gap_page = -1;

  always @(posedge clk)
    if (core_armed && rst_n && gapless_slice >= 0 && model.write_kind[gapless_slice] == 0 && !wr_valid
        && gap_page != page_starts[gapless_slice]) begin
      gap_page = page_starts[gapless_slice];
      fail($sformatf("slice %0d writing alone left a gap in its page at beat %0d", gapless_slice,
                     model.write_next[gapless_slice]));
    end

  // An output offered and not taken stays, unchanged, until it is taken
  logic wr_waiting = 1'b0;
  logic [268:0] wr_offer = '0;
  logic request_waiting = 1'b0;
  logic [47:0] request_offer = '0;

  always @(posedge clk) begin
    if (core_armed && rst_n && wr_waiting && (!wr_valid || {wr_tag, wr_last, wr_data} != wr_offer))
      fail($sformatf("write beat with tag %h changed or withdrawn before wr_ready", wr_offer[268:257]));
    if (core_armed && rst_n && request_waiting && (!fab_req_valid || {fab_req_tag, fab_req_addr} != request_offer))
      fail($sformatf("read request with tag %h changed or withdrawn before fab_req_ready", request_offer[47:40]));
    wr_waiting = core_armed && rst_n && wr_valid && !wr_ready;
    wr_offer = {wr_tag, wr_last, wr_data};
    request_waiting = core_armed && rst_n && fab_req_valid && !fab_req_ready;
    request_offer = {fab_req_tag, fab_req_addr};
  end

  // ---------------------------------------------------------------------------------------------
  // Register ring

  logic [63:0] ring_queue [$];
  int ring_queue_id [$];
  int ring_present_id = 0;
  logic [63:0] ring_sent [$];
  int ring_sent_id [$];
  int ring_next_id = 1;
  logic [31:0] ring_result_data [int];
  bit ring_result_error [int];
  bit ring_result_lost [int];
  longint ring_accept_cycle [int];
  bit ring_out_stall = 1'b0;
  longint flits_seen = 0;
  int power_up_read = 0;

  // Edge numbers of each flit: the edge that loaded it into ring_out, and its edge 1, where it reached the
  // head of the node with nothing ahead. Edge 1 is the edge after it was taken, or the edge that sent the
  // flit ahead of it, whichever is later; the edge counts hold while ring_out_ready stays high.
  longint ring_head_cycle [int];
  longint ring_load_cycle [int];
  longint out_load_cycle = -1;
  longint last_load_cycle = -1;
  bit out_free = 1'b1;

  // A flit queued behind a local access that left no earlier than the edge that took it: the node may still
  // see that access's acknowledge when it decides, so the edge counts of the table do not hold for it
  bit ring_queued [int];
  bit last_local = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_out_valid && out_free)
      out_load_cycle = ring_cycle - 1;
    out_free = !ring_out_valid || ring_out_ready;
    if (ring_armed && ring_out_valid && ring_out_ready)
      check_flit(ring_out_data);
    if (ring_armed && ring_in_valid && ring_in_ready) begin
      ring_sent.push_back(ring_in_data);
      ring_sent_id.push_back(ring_present_id);
      ring_accept_cycle[ring_present_id] = ring_cycle;
    end
    if (!ring_in_valid || (ring_armed && ring_in_ready)) begin
      if (ring_queue.size() != 0 && !drop()) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_queue.pop_front();
        ring_present_id <= ring_queue_id.pop_front();
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
    ring_out_ready <= ring_armed && !ring_out_stall && !drop();
  end

  logic ring_waiting = 1'b0;
  logic [63:0] ring_offer = '0;

  always @(posedge ring_clk) begin
    if (ring_armed && ring_rst_n && ring_waiting && (!ring_out_valid || ring_out_data != ring_offer))
      fail($sformatf("ring flit %h changed or withdrawn before ring_out_ready", ring_offer));
    ring_waiting = ring_armed && ring_rst_n && ring_out_valid && !ring_out_ready;
    ring_offer = ring_out_data;
  end

  function automatic void check_flit(input logic [63:0] flit);
    logic [63:0] sent;
    int id;
    flits_seen++;
    if (ring_sent.size() == 0) begin
      fail($sformatf("ring flit %h that was never sent", flit));
      return;
    end
    sent = ring_sent.pop_front();
    id = ring_sent_id.pop_front();
    ring_head_cycle[id] = ring_accept_cycle[id] + 1;
    if (last_load_cycle > ring_head_cycle[id])
      ring_head_cycle[id] = last_load_cycle;
    ring_load_cycle[id] = out_load_cycle;
    ring_queued[id] = last_local && last_load_cycle >= ring_accept_cycle[id];
    last_load_cycle = out_load_cycle;
    last_local = sent[63] == 1'b0 && sent[61:56] == 0;
    ring_result_data[id] = flit[31:0];
    ring_result_error[id] = flit[43];
    if (sent[63] == 1'b0 && sent[61:56] == 0) begin
      if (flit[63:62] != {1'b1, sent[62]} || flit[61:56] != 0 || flit[55:44] != sent[55:44]
          || (sent[62] && flit[31:0] != sent[31:0]))
        fail($sformatf("ring response %h to request %h", flit, sent));
    end else if (sent[63] == 1'b0) begin
      if (flit != {sent[63:62], sent[61:56] - 6'd1, sent[55:0]})
        fail($sformatf("ring request %h passed on as %h", sent, flit));
    end else if (flit != sent) begin
      fail($sformatf("ring response %h passed on as %h", sent, flit));
    end
  endfunction

  function automatic int ring_post(input logic [63:0] flit);
    int id;
    id = ring_next_id++;
    ring_queue.push_back(flit);
    ring_queue_id.push_back(id);
    return id;
  endfunction

  function automatic bit ring_answered(input int id);
    return ring_result_data.exists(id) || ring_result_lost.exists(id);
  endfunction

  task automatic ring_wait(input int id, output logic [31:0] data, output logic error, output bit lost);
    longint give_up;
    give_up = ring_cycle + 4 * RING_TIMEOUT_CYCLES;
    while (!ring_answered(id) && ring_cycle < give_up)
      @(posedge ring_clk);
    lost = ring_result_lost.exists(id);
    data = '0;
    error = 1'b1;
    if (ring_result_data.exists(id)) begin
      data = ring_result_data[id];
      error = ring_result_error[id];
      ring_result_data.delete(id);
      ring_result_error.delete(id);
    end else if (!lost) begin
      fail($sformatf("ring access %0d never answered", id));
    end
    ring_result_lost.delete(id);
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    bit lost;
    ring_wait(ring_post(ring_flit(RING_READ, 6'd0, address, 32'd0)), data, error, lost);
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    bit lost;
    ring_wait(ring_post(ring_flit(RING_WRITE, 6'd0, address, data)), unused, error, lost);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;
    ring_read(address, data, error);
    if (error)
      fail($sformatf("%s: read of %h returned the error bit", what, address));
    else if (data != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Flits lost in a ring reset
  function automatic void ring_drop_sent();
    while (ring_sent.size() != 0) begin
      void'(ring_sent.pop_front());
      ring_result_lost[ring_sent_id.pop_front()] = 1'b1;
    end
    last_load_cycle = -1;
    last_local = 1'b0;
  endfunction

  // Edges from edge 0 of a flit to the edge that loaded it into ring_out
  function automatic int ring_edges(input int id);
    if (!ring_load_cycle.exists(id))
      return -1;
    return int'(ring_load_cycle[id] - ring_head_cycle[id] + 1);
  endfunction

  // Called once the answer to an RST write has been taken. The node loads the answer into ring_out at edge
  // L, and the acknowledge has passed the node's two synchronizer flops before that, so the core raised it
  // (edge A) before ring edge L - 2. Every clk edge after that ring edge comes after edge A.
  function automatic void close_offers(input int id);
    if (!ring_load_cycle.exists(id)) begin
      fail($sformatf("RST write %0d: no ring edge recorded for its answer", id));
      return;
    end
    offers_closed_ns = ring_edge_time(ring_load_cycle[id] - 2);
    if (offer_last_ns > offers_closed_ns)
      fail($sformatf("read request tag %h offered at %0.3f ns, after the answer to an RST write (edge A before %0.3f ns)",
                     offer_last_tag, offer_last_ns, offers_closed_ns));
    offers_closed = 1'b1;
    offers_reset_seen = 1'b0;
    offers_taken_closed = 0;
  endfunction

  // Local accesses judged against a core reset, by outcome
  int judged_refused = 0;
  int judged_ended = 0;
  int judged_served = 0;
  int judged_lost = 0;
  int refused_worst = 0;
  int ended_worst = 0;
  int served_first = 1000;
  int served_worst = 0;
  int queued_count = 0;
  int queued_worst = 0;
  real down_high_latest = -1.0e9;
  real down_low_earliest = 1.0e9;

  // A local access to HEAD_GROUP, or a read of it, against the outcome table for the last core reset.
  // Edge 1 is where the node decides. down_seen is high there from down_rise_cycle until it falls,
  // two to five ring cycles after the hard reset ends, or after the ring clock restarts if it was stopped
  // through the reset. A read served before the reset returns held, one served after it reset_value.
  // Behind a local access only the refusal at edge 3 is timed, and the outcome is judged as usual.
  // Returns 1 for an access performed after the reset.
  function automatic bit judge_access(input int id, input bit write, input logic [31:0] data, input logic error,
                                      input logic [31:0] held, input logic [31:0] reset_value, input string what);
    longint head;
    int edges;
    realtime edge1;
    realtime edge2;
    realtime edge3;
    realtime down_end;
    real since;
    bit seen;
    bit queued;
    if (!ring_load_cycle.exists(id))
      return 1'b0;
    queued = ring_queued[id];
    head = ring_head_cycle[id];
    edges = ring_edges(id);
    edge1 = ring_edge_time(head);
    edge2 = ring_edge_time(head + 1);
    edge3 = ring_edge_time(head + 2);
    down_end = (ring_start_ns > hard_off_ns) ? ring_start_ns : hard_off_ns;
    since = (hard_off_ns < core_fall_ns) ? -1.0e9 : (edge1 - down_end) / ring_period_ns;
    seen = head >= down_rise_cycle;
    if (queued) begin
      queued_count++;
      if (edges > queued_worst)
        queued_worst = edges;
    end

    // Which outcomes the table allows
    if (edge3 < core_fall_ns && error && !queued)
      fail($sformatf("%s: access %0d answered with the error bit, although its acknowledge was due before rst_n fell",
                     what, id));
    if (edge2 > hard_on_ns && since < 2.0 && !error)
      fail($sformatf("%s: access %0d with edge 1 %0.2f ring cycles after the hard reset served without the error bit",
                     what, id, since));
    if (since >= 5.0 && error)
      fail($sformatf("%s: access %0d with edge 1 %0.2f ring cycles after the hard reset answered with the error bit",
                     what, id, since));

    // Error answers: refused by the node at edge 3, or a wait ended by the flag
    if (error) begin
      if (seen) begin
        judged_refused++;
        if (edges > refused_worst)
          refused_worst = edges;
        if (since > down_high_latest)
          down_high_latest = since;
        if (edges != 3)
          fail($sformatf("%s: access %0d refused at edge %0d, expected edge 3", what, id, edges));
        if (!write && data != 0)
          fail($sformatf("%s: access %0d refused with read data %h", what, id, data));
      end else begin
        judged_ended++;
        if (edges > ended_worst && !queued)
          ended_worst = edges;
        if (!queued && (edges > 8 || (edge1 > hard_on_ns && edges > 6)))
          fail($sformatf("%s: access %0d answered with the error bit at edge %0d, expected by edge %0d", what, id,
                         edges, (edge1 > hard_on_ns) ? 6 : 8));
      end
      return 1'b0;
    end

    // Served: at edge 6 or 7, before the reset or once down_seen has fallen
    judged_served++;
    if (edges < served_first && !queued)
      served_first = edges;
    if (edges > served_worst && !queued)
      served_worst = edges;
    if (!queued && (edges < 6 || edges > 7))
      fail($sformatf("%s: access %0d served at edge %0d, expected edge 6 or 7", what, id, edges));
    if (edge2 > hard_on_ns) begin
      if (since < down_low_earliest)
        down_low_earliest = since;
      if (!write && data != reset_value)
        fail($sformatf("%s: read %0d after the reset returned %h, expected %h", what, id, data, reset_value));
      return 1'b1;
    end
    if (!write && data != held)
      fail($sformatf("%s: read %0d before the reset returned %h, expected %h", what, id, data, held));
    return 1'b0;
  endfunction

  function automatic void report_judged(input string what);
    string served;
    served = (served_first > served_worst) ? "" : $sformatf(" (edges %0d to %0d with nothing ahead)", served_first,
                                                               served_worst);
    $display("%s: %0d local accesses judged against a core reset: %0d refused by the node (edge %0d at worst), %0d ended by the down flag (edge %0d at worst), %0d served%s, %0d lost in a ring reset",
             what, judged_refused + judged_ended + judged_served + judged_lost, judged_refused, refused_worst,
             judged_ended, ended_worst, judged_served, served, judged_lost);
    if (queued_count != 0)
      $display("%s: %0d of them queued behind a local access, answered at edge %0d at worst", what, queued_count,
               queued_worst);
    if (down_high_latest > -1.0e8 && down_low_earliest < 1.0e8)
      $display("%s: over all resets, edge 1 saw down_seen high up to %0.2f and low from %0.2f ring cycles after the hard reset ended",
               what, down_high_latest, down_low_earliest);
  endfunction

  // Until down_seen has surely fallen after the last core reset, five ring cycles after the hard reset ends.
  // The clk edges come first, so that the rise of rst_n has reached the bookkeeping.
  task automatic wait_down_fallen();
    repeat (4) @(posedge clk);
    while ($realtime < hard_off_ns + 6.0 * ring_period_ns)
      @(posedge ring_clk);
  endtask

  // HEAD_GROUP with every slice moved r groups up, for values distinct from the reset value
  function automatic logic [31:0] rotated_groups(input int r);
    logic [31:0] value;
    value = '0;
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      value[3*s +: 3] = 3'(s + r);
    return value;
  endfunction

  // HEAD_GROUP write; expect_accept 1 accepted, 0 refused, -1 either
  task automatic write_head_group(input logic [31:0] value, input int expect_accept);
    logic error;
    ring_write(REG_HEAD_GROUP, value, error);
    if (!error) begin
      model.new_head_group(value);
      sweep_until = cycle + SWEEP_CYCLES + 64;
    end
    else
      model.error_bits[9] = 1'b1;
    if (expect_accept == 1 && error)
      fail($sformatf("HEAD_GROUP write %h refused", value));
    if (expect_accept == 0 && !error)
      fail($sformatf("HEAD_GROUP write %h accepted although a group that changes is busy", value));
  endtask

  function automatic logic [31:0] groups_value(input int group0, input int group1, input int group2,
                                               input int group3, input int group4, input int group5,
                                               input int group6, input int group7);
    return {8'd0, 3'(group7), 3'(group6), 3'(group5), 3'(group4), 3'(group3), 3'(group2), 3'(group1),
            3'(group0)};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Sequencing tasks

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic bit engine_settled();
    if (cycle < sweep_until)
      return 1'b0;
    if (desc_queue.size() != 0 || desc_valid || part_queue_data.size() != 0 || part_valid)
      return 1'b0;
    if (fab_address.size() != 0)
      return 1'b0;
    return model.settled();
  endfunction

  task automatic wait_settled(input int limit, input string what);
    longint give_up;
    give_up = cycle + limit;
    while (!engine_settled() && cycle < give_up)
      @(posedge clk);
    if (!engine_settled()) begin
      fail($sformatf("%s: the engine did not finish within %0d cycles", what, limit));
      model.show();
      $display("  %0d descriptors and %0d partial beats queued, %0d fabric requests open",
               desc_queue.size(), part_queue_data.size(), fab_address.size());
    end
    wait_cycles(24);
  endtask

  // Every partial taken and every command and write of one slice done
  task automatic wait_slice_settled(input int slice, input int limit);
    longint give_up;
    give_up = cycle + limit;
    while (cycle < give_up && (part_queue_data.size() != 0 || part_valid || !model.slice_settled(slice)))
      @(posedge clk);
    if (!model.slice_settled(slice))
      fail($sformatf("slice %0d did not finish its merge commands within %0d cycles", slice, limit));
    wait_cycles(24);
  endtask

  // The merge vectors list events in the order they take effect in the merge unit, so a CLEAR or FLUSH(0)
  // from them goes only once the slice has merged every partial sent to it: 64 cycles a partial and two in
  // its buffer.
  task automatic wait_partials_taken(input int slice);
    wait_slice_settled(slice, 20000);
    wait_cycles(300);
  endtask

  // Every partial beat offered so far taken by the engine
  task automatic wait_link_drained(input int limit, input string what);
    longint give_up;
    give_up = cycle + limit;
    while (cycle < give_up && (part_queue_data.size() != 0 || part_valid))
      @(posedge clk);
    if (part_queue_data.size() != 0 || part_valid) begin
      fail($sformatf("%s: the partial link stalled with %0d beats left to send, the next for slice %0d", what,
                     part_queue_data.size() + int'(part_valid), model.part_slice[part_present_id]));
      part_queue_data.delete();
      part_queue_mark.delete();
      part_queue_id.delete();
    end
  endtask

  // Register state of an idle engine
  function automatic logic [11:0] checked_register(input int index);
    case (index)
      0: return REG_ID;
      1: return REG_HEAD_GROUP;
      2: return REG_ERROR;
      3: return REG_PAGES;
      4: return REG_FLUSHES;
      default: return REG_STATUS;
    endcase
  endfunction

  function automatic logic [31:0] checked_value(input int index);
    case (index)
      0: return ID_VALUE;
      1: return model.head_group;
      2: return {22'd0, model.error_bits};
      3: return model.pages;
      4: return model.flushes;
      default: return 32'h00FF_0000;
    endcase
  endfunction

  // STATUS of an idle engine: nothing busy, no drop window, every table ready
  task automatic check_registers(input string what);
    logic [31:0] data;
    logic error;
    /*verilator unroll_disable*/ for (int i = 0; i < 6; i++) begin
      ring_read(checked_register(i), data, error);
      if (error)
        fail($sformatf("%s: read of %h returned the error bit", what, checked_register(i)));
      else if (data != checked_value(i))
        fail($sformatf("%s: register %h reads %h, expected %h", what, checked_register(i), data, checked_value(i)));
    end
  endtask

  task automatic clear_errors(input logic [31:0] bits);
    logic error;
    ring_write(REG_ERROR, bits, error);
    if (error)
      fail("ERROR write-one-to-clear returned the error bit");
    model.error_bits = model.error_bits & ~bits[9:0];
  endtask

  function automatic void core_reset_done();
    model.reset();
    last_reset_cycle = cycle;
    sweep_until = cycle + SWEEP_CYCLES + 64;
  endfunction

  // The soft reset runs after the RST write is answered, once the open requests are back. It shows at the
  // pins as fab_rsp_ready low, and the reference model is reset when it rises again.
  task automatic soft_reset_done(input longint falls_before);
    longint give_up;
    give_up = cycle + 20000;
    while (rsp_ready_falls == falls_before && cycle < give_up)
      @(posedge clk);
    while (!fab_rsp_ready && cycle < give_up)
      @(posedge clk);
    if (cycle >= give_up)
      fail("soft reset: fab_rsp_ready did not fall and rise again within 20000 cycles");
    core_reset_done();
  endtask

  // Core reset asserted and released between clock edges, for the given number of clk cycles
  task automatic core_reset(input int cycles, input int spread);
    @(posedge clk);
    #(period_ns * (0.15 + 0.7 * random_below(100) / 100.0));
    rst_n = 1'b0;
    fabric_mark_old(spread);
    repeat (cycles) @(posedge clk);
    #(period_ns * (0.15 + 0.7 * random_below(100) / 100.0));
    core_reset_done();
    rst_n = 1'b1;
  endtask

  // rst_n low from now until a fraction of a period after the given number of clk edges
  task automatic core_reset_pulse(input int cycles, input real fraction);
    rst_n = 1'b0;
    fabric_mark_old(0);
    repeat (cycles) @(posedge clk);
    #(period_ns * fraction);
    core_reset_done();
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int ring_cycles);
    @(posedge ring_clk);
    #(ring_period_ns * (0.15 + 0.7 * random_below(100) / 100.0));
    ring_rst_n = 1'b0;
    repeat (ring_cycles) @(posedge ring_clk);
    #(ring_period_ns * (0.15 + 0.7 * random_below(100) / 100.0));
    ring_drop_sent();
    ring_rst_n = 1'b1;
  endtask

  // Minimum lengths in both clocks
  task automatic core_reset_minimum(input int spread);
    int cycles;
    cycles = RST_MIN_CYCLES;
    if (RST_MIN_RING_CYCLES * ring_period_ns > cycles * period_ns)
      cycles = int'(RST_MIN_RING_CYCLES * ring_period_ns / period_ns) + 1;
    core_reset(cycles, spread);
  endtask

  task automatic ring_reset_minimum();
    int cycles;
    cycles = RING_RST_MIN_CYCLES;
    if (RING_RST_MIN_CORE_CYCLES * period_ns > cycles * ring_period_ns)
      cycles = int'(RING_RST_MIN_CORE_CYCLES * period_ns / ring_period_ns) + 1;
    ring_reset(cycles);
  endtask

  // Tables swept and the response drop window over
  task automatic wait_core_ready();
    wait_cycles(FAB_QUIET + 96);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Vector files

  logic [255:0] merge_words [0:8191];
  logic [63:0] exp_words [0:2047];
  logic [159:0] lane_words [0:2047];
  logic [303:0] page_words [0:255];
  logic [63:0] desc_words [0:2047];
  logic [63:0] page_list_words [0:2047];
  logic [255:0] stream_words [0:16383];

  // The bench arithmetic and fabric data against the model's vectors
  task automatic check_bench_arithmetic();
    int count;
    int bad;
    logic [31:0] result;
    $readmemh("tests/cases/exp.hex", exp_words);
    $readmemh("tests/cases/lane.hex", lane_words);
    $readmemh("tests/cases/page_data.hex", page_words);

    count = int'(exp_words[0]);
    bad = 0;
    if (count == 0)
      fail("tests/cases/exp.hex holds no vectors");
    /*verilator unroll_disable*/ for (int i = 1; i <= count; i++) begin
      result = fp_exp(exp_words[i][63:32]);
      if (result != exp_words[i][31:0]) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("bench exp(%h) = %h, the vector says %h", exp_words[i][63:32], result, exp_words[i][31:0]));
      end
    end
    $display("bench arithmetic: %0d exp vectors, %0d differ", count, bad);

    count = int'(lane_words[0]);
    bad = 0;
    if (count == 0)
      fail("tests/cases/lane.hex holds no vectors");
    /*verilator unroll_disable*/ for (int i = 1; i <= count; i++) begin
      result = fp_add(fp_mul(lane_words[i][159:128], lane_words[i][127:96]),
                      fp_mul(lane_words[i][95:64], lane_words[i][63:32]));
      if (result != lane_words[i][31:0]) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("bench lane %h gives %h", lane_words[i], result));
      end
    end
    $display("bench arithmetic: %0d lane vectors, %0d differ", count, bad);

    count = int'(page_words[0]);
    bad = 0;
    if (count == 0)
      fail("tests/cases/page_data.hex holds no vectors");
    /*verilator unroll_disable*/ for (int i = 1; i <= count; i++)
      if (beat_data(page_words[i][303:264], page_words[i][259:256]) != page_words[i][255:0])
        bad++;
    if (bad != 0)
      fail($sformatf("bench fabric data differs from %0d of %0d page-data vectors", bad, count));
    $display("bench fabric data: %0d page-data vectors, %0d differ", count, bad);
  endtask

  // The model's merge events in file order; a flush or clear waits for its slice to settle
  task automatic run_merge_vectors();
    int count;
    int position;
    int kind;
    int slice;
    int flush_count;
    logic [255:0] beats [17];
    $readmemh("tests/cases/merge.hex", merge_words);
    count = int'(merge_words[0]);
    if (count == 0)
      fail("tests/cases/merge.hex holds no events");
    position = 1;
    while (position <= count) begin
      kind = int'(merge_words[position][3:0]);
      slice = int'(merge_words[position][10:8]);
      flush_count = int'(merge_words[position][7:4]);
      position++;
      case (kind)
        1: begin
          /*verilator unroll_disable*/ for (int b = 0; b < 17; b++)
            beats[b] = merge_words[position + b];
          position += 17;
          send_partial_words(beats);
        end
        2: begin
          /*verilator unroll_disable*/ for (int b = 0; b < 17; b++)
            model.vector_flush[slice].push_back(merge_words[position + b]);
          position += 17;
          if (flush_count == 0)
            wait_partials_taken(slice);
          send_flush(slice, flush_count);
          wait_slice_settled(slice, 20000);
        end
        3: begin
          wait_partials_taken(slice);
          send_clear(slice);
          wait_cycles(40);
        end
        default: begin
          fail($sformatf("merge.hex event kind %0d at word %0d", kind, position - 1));
          return;
        end
      endcase
    end
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      if (model.vector_flush[s].size() != 0)
        fail($sformatf("slice %0d: %0d expected flush beats from the vector file never compared", s,
                       model.vector_flush[s].size()));
  endtask

  // The model's merge stream, cases of all slices at once. Each case's FLUSH is sent ahead of its partials,
  // once the slice has at most one earlier flush outstanding, so later partials never overtake it.
  task automatic run_merge_stream();
    int count;
    int position;
    int ahead;
    int kind;
    int slice;
    int cases;
    int partials;
    bit open [8];
    logic [255:0] beats [17];
    $readmemh("tests/cases/merge_stream.hex", stream_words);
    count = int'(stream_words[0]);
    if (count == 0)
      fail("tests/cases/merge_stream.hex holds no events");
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      open[s] = 1'b0;
    cases = 0;
    partials = 0;
    position = 1;
    while (position <= count) begin
      kind = int'(stream_words[position][3:0]);
      slice = int'(stream_words[position][10:8]);
      if (kind == 1) begin
        if (!open[slice]) begin
          ahead = position + 18;
          while (ahead <= count && !(stream_words[ahead][3:0] == 4'd2 && int'(stream_words[ahead][10:8]) == slice))
            ahead += 18;
          if (ahead > count) begin
            fail($sformatf("merge_stream.hex: the case at word %0d has no FLUSH", position));
            return;
          end
          while (model.merge_command[slice].size() > 1)
            @(posedge clk);
          /*verilator unroll_disable*/ for (int b = 0; b < 17; b++)
            model.vector_flush[slice].push_back(stream_words[ahead + 1 + b]);
          send_flush(slice, int'(stream_words[ahead][7:4]));
          while (desc_queue.size() != 0 || desc_valid)
            @(posedge clk);
          wait_cycles(16);
          open[slice] = 1'b1;
          cases++;
        end
        while (part_queue_data.size() > 17 * 32)
          @(posedge clk);
        /*verilator unroll_disable*/ for (int b = 0; b < 17; b++)
          beats[b] = stream_words[position + 1 + b];
        send_partial_words(beats);
        partials++;
        position += 18;
      end else if (kind == 2) begin
        open[slice] = 1'b0;
        position += 18;
      end else begin
        fail($sformatf("merge_stream.hex event kind %0d at word %0d", kind, position));
        return;
      end
    end
    $display("merge stream: %0d cases, %0d partials", cases, partials);
  endtask

  // Descriptors of a model workload file, with its page list checked against the bench's model
  task automatic run_desc_vectors(input string file, input string page_file);
    int count;
    int pages;
    int fetched [8];
    int expected [8];
    $readmemh(file, desc_words);
    $readmemh(page_file, page_list_words);
    count = int'(desc_words[0]);
    pages = int'(page_list_words[0]);
    if (count == 0 || pages == 0)
      fail($sformatf("%s or %s holds no words", file, page_file));
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
      fetched[s] = 0;
      expected[s] = 0;
    end
    /*verilator unroll_disable*/ for (int i = 1; i <= pages; i++)
      if (page_list_words[i][63])
        expected[model.leader_of_group(page_list_words[i][59:57])]++;
    /*verilator unroll_disable*/ for (int i = 1; i <= count; i++)
      send_desc(desc_words[i]);
    $display("%s: %0d descriptors, %0d pages", file, count, pages);
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      if (expected[s] != 0)
        $display("  leader %0d fetches %0d pages", s, expected[s]);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Figures

  function automatic longint ceil_divide(input longint value, input longint divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  // Edges from the top's descriptor handshake to fab_req_valid, less the ingress latency
  task automatic measure_request_latency(input int group, input int index);
    longint sent_before;
    longint rise_before;
    longint give_up;
    longint edges;
    sent_before = descriptors_sent;
    rise_before = request_rise_cycle;
    send_page(group, index);
    give_up = cycle + 400;
    while (cycle < give_up && (descriptors_sent == sent_before || request_rise_cycle == rise_before))
      @(posedge clk);
    if (descriptors_sent == sent_before || request_rise_cycle == rise_before) begin
      fail("request latency: no request seen");
      return;
    end
    edges = request_rise_cycle - 1 - desc_accept_cycle;
    $display("FIGURE request_latency %0d", edges - DESC_INGRESS_EDGES);
    $display("request path: %0d edges from the descriptor handshake to fab_req_valid, %0d of them in the ingress",
             edges, DESC_INGRESS_EDGES);
  endtask

  // Cycles from the first header taken to the first flush beat, for count partials into one slice
  task automatic merge_timed(input int slice, input int count, output longint span);
    longint start;
    longint give_up;
    longint flushes_before;
    wait_settled(4000, "before merge timing");
    send_flush(slice, count);
    wait_cycles(40);
    flushes_before = model.flushes_written;
    header_accept_cycle = -1;
    /*verilator unroll_disable*/ for (int i = 0; i < count; i++)
      send_random_partial(slice, 1'b0);
    give_up = cycle + 1000 * count + 1000;
    while (cycle < give_up && model.flushes_written == flushes_before)
      @(posedge clk);
    start = header_accept_cycle;
    span = -1;
    if (start >= 0 && model.flushes_written != flushes_before)
      span = model.flush_start_cycle[slice] - start;
    else
      fail("merge timing: no flush seen");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test: sustained workload, every slice its own group

  task automatic test_workload();
    int pages;
    longint first;
    longint last;
    longint single;
    longint nine;
    longint beats;

    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      load_entries(s, 200, 4);
    wait_core_ready();
    wait_settled(4000, "table load");
    measure_request_latency(3, 201);
    wait_settled(4000, "latency page");

    // Phase one: the model's workload
    model.page_done_cycle.delete();
    model.page_done_beats.delete();
    run_desc_vectors("tests/cases/workload.hex", "tests/cases/workload_pages.hex");
    wait_settled(400000, "workload");
    pages = model.page_done_cycle.size();
    if (pages < 40) begin
      fail($sformatf("the workload wrote only %0d pages", pages));
    end else begin
      first = model.page_done_cycle[8];
      last = model.page_done_cycle[pages - 9];
      beats = model.page_done_beats[pages - 9] - model.page_done_beats[8];
      $display("FIGURE page_cycles %0d", ceil_divide((last - first) * 256, beats));
      $display("page rate: %0d page beats in %0d cycles, between the ends of page 9 and page %0d of %0d", beats,
               last - first, pages - 8, pages);
    end

    // Merge rate: one partial, then nine back to back
    merge_timed(1, 1, single);
    merge_timed(1, 9, nine);
    if (single > 0 && nine > 0) begin
      $display("FIGURE merge_cycles %0d", ceil_divide(nine - single, 8));
      $display("merge rate: %0d cycles from the first header to the flush for one partial, %0d for nine",
               single, nine);
    end

    // Idle window between two busy phases
    wait_settled(4000, "before the idle window");
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(2400);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    // Phase two: pages on every slice, partials into four
    model.page_done_cycle.delete();
    model.page_done_beats.delete();
    /*verilator unroll_disable*/ for (int s = 0; s < 4; s++)
      send_flush(s, 7);
    /*verilator unroll_disable*/ for (int round = 0; round < 7; round++) begin
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
        send_page(s, 200 + random_below(4));
      /*verilator unroll_disable*/ for (int s = 0; s < 4; s++)
        send_random_partial(s, 1'b0);
    end
    while (model.page_done_cycle.size() < 8 && !engine_settled())
      @(posedge clk);
    $display("FIGURE busy_start_ns %0d", longint'($realtime));
    while (model.page_done_cycle.size() < 48 && !engine_settled())
      @(posedge clk);
    $display("FIGURE busy_end_ns %0d", longint'($realtime));
    wait_settled(100000, "second busy phase");

    // Phase three: flushes against a queue of full halves
    /*verilator unroll_disable*/ for (int round = 0; round < 3; round++)
      flush_between_pages(round, 2, -1);
    check_registers("after the workload");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Lone-slice page rate: each slice writes pages back to back with wr_ready high and the fabric at its
  // shortest latency. The first pages start with both halves empty, so the rate counts from the end of
  // page LONE_SKIP. A slice in column c may take 256 + (26 + 2c) / 2 cycles a page.

  localparam int LONE_PAGES = 8;
  localparam int LONE_SKIP = 2;

  task automatic measure_lone_pages();
    int latency_min;
    int latency_span;
    int pages;
    longint rate;
    longint bound;
    longint worst;
    latency_min = fab_latency_min;
    latency_span = fab_latency_span;
    fab_latency_min = 8;
    fab_latency_span = 0;
    worst = 0;
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
      wait_settled(4000, "before the lone pages");
      model.page_done_cycle.delete();
      gapless_slice = s;
      /*verilator unroll_disable*/ for (int p = 0; p < LONE_PAGES; p++)
        send_page(s, 200 + random_below(4));
      wait_settled(20000, $sformatf("lone pages of slice %0d", s));
      gapless_slice = -1;
      pages = model.page_done_cycle.size();
      if (pages != LONE_PAGES) begin
        fail($sformatf("lone pages: slice %0d wrote %0d pages, expected %0d", s, pages, LONE_PAGES));
        continue;
      end
      rate = ceil_divide(model.page_done_cycle[pages - 1] - model.page_done_cycle[LONE_SKIP], pages - 1 - LONE_SKIP);
      bound = 256 + (26 + 2 * (s % 4)) / 2;
      if (rate > bound)
        fail($sformatf("lone pages: slice %0d takes %0d cycles a page, above its bound of %0d", s, rate, bound));
      if (rate > worst)
        worst = rate;
      $display("lone pages: slice %0d, %0d cycles a page (%0d cycles for the last %0d pages, bound %0d)", s, rate,
               model.page_done_cycle[pages - 1] - model.page_done_cycle[LONE_SKIP], pages - 1 - LONE_SKIP, bound);
    end
    $display("FIGURE lone_page_cycles %0d", worst);
    fab_latency_min = latency_min;
    fab_latency_span = latency_span;
  endtask

  // ---------------------------------------------------------------------------------------------
  // A flush that becomes ready around the read of a page's last row. With the fabric at a fixed latency, a
  // page alone and a flush alone give the times of row 255 and of flush beat 0 on the port after their
  // descriptor and partial. The partial is then sent so that the flush alone would reach the port 0 to
  // TURN_SPAN cycles after row 255, with wr_ready low 0 to 3 cycles from row 248. A flush cannot follow a page
  // on the port by fewer than about 7 cycles, so this moves the flush's first beat from ahead of the read of
  // row 255 to after it. The model checks that neither stream takes a beat of the other.

  localparam int TURN_SPAN = 12;

  task automatic turns_at_last_row(input int slice);
    int latency_min;
    int latency_span;
    longint sent;
    longint row_delay;
    longint flush_delay;
    longint gap_min;
    longint gap_max;
    string gaps;
    gaps = "";
    latency_min = fab_latency_min;
    latency_span = fab_latency_span;
    fab_latency_min = 8;
    fab_latency_span = 0;

    wait_settled(4000, "before the turns at the last row");
    sent = cycle;
    send_page(slice, 200);
    wait_settled(4000, "page alone");
    row_delay = model.page_done_cycle[model.page_done_cycle.size() - 1] - sent;
    send_flush(slice, 1);
    wait_cycles(40);
    sent = cycle;
    send_random_partial(slice, 1'b0);
    wait_settled(4000, "flush alone");
    flush_delay = model.flush_start_cycle[slice] - sent;

    gap_min = 1000;
    gap_max = -1000;
    turn_slice = slice;
    /*verilator unroll_disable*/ for (int low = 0; low < 4; low++) begin
      /*verilator unroll_disable*/ for (int offset = 0; offset <= TURN_SPAN; offset++) begin
        longint page_end;
        turn_low = low;
        send_flush(slice, 1);
        wait_cycles(40);
        sent = cycle;
        send_page(slice, 201 + (offset & 1));
        wait_cycles(int'(row_delay - flush_delay + offset));
        send_random_partial(slice, 1'b0);
        wait_settled(4000, $sformatf("flush %0d cycles from the last row, wr_ready low %0d cycles", offset, low));
        page_end = model.page_done_cycle[model.page_done_cycle.size() - 1];
        if (model.flush_start_cycle[slice] - page_end < gap_min)
          gap_min = model.flush_start_cycle[slice] - page_end;
        if (model.flush_start_cycle[slice] - page_end > gap_max)
          gap_max = model.flush_start_cycle[slice] - page_end;
        gaps = {gaps, $sformatf(" %0d", model.flush_start_cycle[slice] - page_end)};
      end
      gaps = {gaps, " /"};
    end
    turn_low = 0;
    turn_slice = -1;
    $display("turns at the last row: slice %0d, row 255 %0d cycles after its page, flush beat 0 %0d cycles after its partial, flush beat 0 %0d to %0d cycles after row 255 (by wr_ready low and offset:%s)",
             slice, row_delay, flush_delay, gap_min, gap_max, gaps);
    fab_latency_min = latency_min;
    fab_latency_span = latency_span;
  endtask

  // Row 255 and flush beat 0 granted on consecutive edges. A flush gets ready while the page runs, and from
  // the given row on the port wr_ready is high two cycles in every fourteen, so that two grants follow each
  // other and the queue holds row 255 and the flush beat when one pair is granted. Starting rows of both
  // parities put that pair on row 255 and flush beat 0 once.
  task automatic flush_behind_last_row(input int slice, input int row);
    longint give_up;
    wait_settled(4000, "before a flush behind the last row");
    send_flush(slice, 1);
    send_page(slice, 200 + row % 2);
    give_up = cycle + 4000;
    while (model.write_kind[slice] != 0 && cycle < give_up)
      @(posedge clk);
    send_random_partial(slice, 1'b0);
    while ((model.write_kind[slice] != 0 || model.write_next[slice] <= row) && cycle < give_up)
      @(posedge clk);
    /*verilator unroll_disable*/ for (int pulse = 0; pulse < 8; pulse++) begin
      hold_write_port(12);
      while (wr_low_left != 0)
        @(posedge clk);
      @(posedge clk);
    end
    wait_settled(4000, $sformatf("flush behind the last row of slice %0d", slice));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test: page and flush turns on every column of slices and in each slice writing alone. It is a run of
  // its own, so that the workload run, whose activity gives the power figures, stays a sustained workload.

  task automatic test_turns();
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      load_entries(s, 200, 4);
    wait_core_ready();
    wait_settled(4000, "table load");
    measure_lone_pages();
    turns_at_last_row(5);
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      for (int row = 239; row < 241; row++)
        flush_behind_last_row(s, row);

    // Two slices of one column a round
    /*verilator unroll_disable*/ for (int round = 0; round < 4; round++)
      flush_between_pages(round, (round == 0) ? 2 : (round == 1) ? 0 : (round == 2) ? 3 : 1, -1);

    // Each slice writing alone. The write port stops for 20 or 21 cycles near the end of every page, which
    // lets the next half fill before the page ends, and the page ends fall on either parity of the cycle count.
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/ for (int hold = 20; hold < 22; hold++) begin
        turn_hold = hold;
        flush_between_pages(0, 0, s);
      end
    end
    turn_hold = 0;
    check_registers("after the page and flush turns");
  endtask

  // A flush that becomes ready while its slice has full halves waiting must start after the page in progress,
  // or after one more page if none is in progress. With wr_ready high every other cycle and two slices
  // writing, each slice drains at a quarter of the fabric rate, so its other half is full at every page end.
  // A lone slice (lone >= 0) with wr_ready high drains as fast as the fabric fills, and its next half turns
  // full 13 + c cycles after a page ends. The stop of turn_hold cycles before the read of row 255 covers that,
  // so the next half waits full there too.
  localparam int MERGE_READY_CYCLES = 200;

  task automatic flush_between_pages(input int round, input int column, input int lone);
    int slices [2];
    int started [2];
    int flushes [2];
    int pages [2];
    int count;
    longint ready_by;
    longint give_up;
    count = (lone >= 0) ? 1 : 2;
    slices[0] = (lone >= 0) ? lone : column;
    slices[1] = slices[0] + 4;
    wait_settled(4000, "before the page and flush turns");
    wr_half_rate = lone < 0;
    /*verilator unroll_disable*/ for (int i = 0; i < count; i++) begin
      send_flush(slices[i], 1);
      pages[i] = page_starts[slices[i]] + 7;
      flushes[i] = flush_starts[slices[i]];
    end
    /*verilator unroll_disable*/ for (int p = 0; p < 7; p++)
      for (int i = 0; i < count; i++)
        send_page(slices[i], 200 + random_below(4));

    // The partial goes once the second page is out and a third is draining
    give_up = cycle + 20000;
    while (cycle < give_up && page_starts[slices[count - 1]] < pages[count - 1] - 4)
      @(posedge clk);
    wait_cycles((round % 3) * 300);
    /*verilator unroll_disable*/ for (int i = 0; i < count; i++)
      send_random_partial(slices[i], 1'b0);
    while (part_queue_data.size() != 0 || part_valid)
      @(posedge clk);
    ready_by = cycle + MERGE_READY_CYCLES;
    wait_cycles(MERGE_READY_CYCLES);
    /*verilator unroll_disable*/ for (int i = 0; i < count; i++)
      started[i] = page_starts[slices[i]];

    wait_settled(100000, "page and flush turns");
    wr_half_rate = 1'b0;
    /*verilator unroll_disable*/ for (int i = 0; i < count; i++) begin
      if (flush_starts[slices[i]] != flushes[i] + 1)
        fail($sformatf("page and flush turns: slice %0d wrote %0d flushes, expected 1", slices[i],
                       flush_starts[slices[i]] - flushes[i]));
      else if (pages_before_flush[slices[i]] - started[i] > 1)
        fail($sformatf("page and flush turns: slice %0d started %0d pages while its flush waited", slices[i],
                       pages_before_flush[slices[i]] - started[i]));
      else if (pages_before_flush[slices[i]] >= pages[i])
        fail($sformatf("page and flush turns: slice %0d had no page queued behind its flush", slices[i]));
      $display("page and flush turns, round %0d: slice %0d started %0d of 7 pages before its flush, %0d of them after it was ready, the next page %0d cycles after it",
               round, slices[i], 7 - (pages[i] - pages_before_flush[slices[i]]), pages_before_flush[slices[i]] - started[i],
               page_after_flush[slices[i]]);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test: groups of two and four slices

  task automatic test_sharing();
    logic [31:0] shared;
    wait_core_ready();

    // The model's sharing case: slices 0 and 1 in group 0, 2 to 5 in group 2
    shared = 32'h00F9_2480;
    write_head_group(shared, 1);
    run_desc_vectors("tests/cases/sharing.hex", "tests/cases/sharing_pages.hex");
    wait_settled(200000, "sharing vectors");
    if (model.error_bits[5:2] != 4'hF)
      fail($sformatf("an invalid entry in group 2 raised errors %b in slices 5..2", model.error_bits[5:2]));
    check_registers("after the sharing vectors");
    clear_errors(32'h3FF);

    // Partials into members, pages to every group, an invalid entry and a TABLE to a group
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s += 3) begin
      send_flush(s, 2);
      send_random_partial(s, 1'b1);
      send_random_partial(s, 1'b1);
    end
    load_entries(0, 10, 3);
    load_entries(2, 10, 3);
    load_entries(6, 10, 3);
    load_entries(7, 10, 3);
    /*verilator unroll_disable*/ for (int round = 0; round < 4; round++) begin
      send_page(0, 10 + random_below(3));
      send_page(2, 10 + random_below(3));
      send_page(6, 10 + random_below(3));
      send_page(7, 10 + random_below(3));
    end
    load_entry(0, 11, 32'h0);
    send_page(0, 11);
    send_page(0, 12);
    send_page(1, 10);
    wait_settled(100000, "pages to groups of two and four");
    if (model.error_bits[1:0] != 2'b11 || !model.error_bits[8])
      fail($sformatf("ERROR model %h after an invalid entry in group 0 and a page to an empty group",
                     model.error_bits));
    check_registers("after pages to shared groups");
    clear_errors(32'h3FF);

    // Two groups of four
    write_head_group(groups_value(0, 0, 0, 0, 4, 4, 4, 4), 1);
    load_entries(0, 0, 4);
    load_entries(4, 0, 4);
    /*verilator unroll_disable*/ for (int round = 0; round < 3; round++) begin
      send_page(0, random_below(4));
      send_page(4, random_below(4));
    end
    send_page(4, 9);
    wait_settled(100000, "two groups of four");
    check_registers("after two groups of four");

    write_head_group(HEAD_GROUP_RESET, 1);
    load_entries(5, 0, 2);
    send_page(5, 1);
    wait_settled(20000, "back to single groups");
    check_registers("after the sharing test");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test: every register over the ring, pass-through flits, soft reset

  task automatic test_ring();
    logic [31:0] data;
    logic error;
    logic [31:0] shared;
    int ids [$];
    int id_reads [$];
    int errors_during;
    longint falls;
    bit lost;

    wait_core_ready();
    check_registers("after reset");
    expect_read(REG_RST, 32'd0, "RST read");

    // Addresses outside the map
    /*verilator unroll_disable*/ for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h01C : (i == 1) ? 12'h002 : (i == 2) ? 12'hFFC : 12'(12'h020 + 4 * random_below(900));
      ring_read(address, data, error);
      if (!error || data != 0)
        fail($sformatf("read of unmapped %h gave %h with error %0d", address, data, error));
      ring_write(address, random32(), error);
      if (!error)
        fail($sformatf("write of unmapped %h without the error bit", address));
    end

    // Writes to read-only registers are answered with the error bit and change nothing
    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = (i == 0) ? REG_ID : (i == 1) ? REG_STATUS : (i == 2) ? REG_PAGES : REG_FLUSHES;
      ring_write(address, random32(), error);
      if (!error)
        fail($sformatf("write of read-only %h without the error bit", address));
    end
    check_registers("after writes to read-only registers");

    // HEAD_GROUP read back, then traffic for PAGES, FLUSHES and ERROR
    shared = groups_value(0, 0, 2, 3, 4, 5, 6, 6);
    write_head_group(shared, 1);
    expect_read(REG_HEAD_GROUP, shared, "HEAD_GROUP read back");
    load_entries(0, 0, 2);
    load_entries(6, 0, 2);
    send_page(0, 0);
    send_page(6, 1);
    send_page(3, 7);
    send_desc(desc_word(4'd9, 3'd0, 3'd0, 8'd0, 32'd0));
    send_flush(2, 0);
    wait_settled(20000, "ring test traffic");
    check_registers("after pages, a flush and two errors");
    clear_errors(32'h008);
    expect_read(REG_ERROR, {22'd0, model.error_bits}, "ERROR after clearing bit 3");
    clear_errors(32'h3FF);
    expect_read(REG_ERROR, 32'd0, "ERROR after clearing every bit");
    write_head_group(HEAD_GROUP_RESET, 1);

    // Pass-through and local flits back to back, with drops on both ring ports. A local read of ID must
    // come back whole however long its answer waits for ring_out_ready.
    drop_percent = 30;
    /*verilator unroll_disable*/ for (int i = 0; i < 48; i++) begin
      logic [1:0] op;
      op = 2'(random_below(4));
      case (random_below(3))
        0: begin
          ids.push_back(ring_post(ring_flit(RING_READ, 6'd0, REG_ID, 32'd0)));
          id_reads.push_back(ids[ids.size() - 1]);
        end
        1: ids.push_back(ring_post(ring_flit(op, 6'(1 + random_below(63)), 12'(random32()), random32())));
        default: ids.push_back(ring_post({op, 6'(random32()), 12'(random32()), 1'b0, 11'd0, random32()}
                                         | {2'b10, 62'd0}));
      endcase
    end
    while (ids.size() != 0) begin
      int id;
      id = ids.pop_front();
      ring_wait(id, data, error, lost);
      if (id_reads.size() != 0 && id_reads[0] == id) begin
        void'(id_reads.pop_front());
        if (lost || error || data != ID_VALUE)
          fail($sformatf("ID read %0d with drops on the ring ports answered %h, error %0d", id, data, error));
      end
    end
    drop_percent = 0;

    // Soft reset with the ring clock stepped over one core period in sixteen steps
    errors_during = 0;
    /*verilator unroll_disable*/ for (int step = 0; step < 16; step++) begin
      int first;
      int second;
      logic [31:0] second_data;
      logic second_error;
      ring_stretch_ns = period_ns / 16.0;
      write_head_group(shared, 1);
      load_entries(0, 3, 1);
      wait_settled(2000, "before soft reset");
      wait_ring_cycles(1 + random_below(3));

      falls = rsp_ready_falls;
      first = ring_post(ring_flit(RING_WRITE, 6'd0, REG_RST, RST_KEY));
      wait_ring_cycles(step % 4);
      second = ring_post(ring_flit(RING_READ, 6'd0, REG_HEAD_GROUP, 32'd0));
      ring_wait(first, data, error, lost);
      if (error)
        fail($sformatf("soft reset step %0d: the RST write returned the error bit", step));
      soft_reset_done(falls);
      ring_wait(second, second_data, second_error, lost);
      if (second_error)
        errors_during++;
      else if (second_data != HEAD_GROUP_RESET)
        fail($sformatf("soft reset step %0d: HEAD_GROUP %h read after the RST write", step, second_data));

      // Exactly one reset: a value written after it stays
      /*verilator unroll_disable*/ for (int tries = 0; tries < 20; tries++) begin
        ring_read(REG_HEAD_GROUP, data, error);
        if (!error)
          break;
      end
      if (error || data != HEAD_GROUP_RESET)
        fail($sformatf("soft reset step %0d: HEAD_GROUP %h (error %0d) after the reset", step, data, error));
      write_head_group(shared, 1);
      wait_cycles(400);
      expect_read(REG_HEAD_GROUP, shared, "HEAD_GROUP some time after the soft reset");
      expect_read(REG_PAGES, 32'd0, "PAGES after the soft reset");
    end
    $display("soft reset: %0d of 16 accesses right behind the RST write were answered with the error bit",
             errors_during);

    // A wrong key is refused and resets nothing
    /*verilator unroll_disable*/ for (int i = 0; i < 3; i++) begin
      logic [31:0] key;
      key = (i == 0) ? 32'h0000_0005 : (i == 1) ? 32'h0000_000B : 32'h0001_000A;
      ring_write(REG_RST, key, error);
      if (!error)
        fail($sformatf("RST write of %h without the error bit", key));
    end
    wait_cycles(100);
    expect_read(REG_HEAD_GROUP, shared, "HEAD_GROUP after wrong RST values");
    load_entries(0, 5, 1);
    send_page(0, 5);
    wait_settled(20000, "page after the soft resets");
    write_head_group(HEAD_GROUP_RESET, 1);
    check_registers("after the ring test");

    ring_during_core_reset();
    ring_timeout_stopped_clock();
    wait_core_ready();
    check_registers("after the core down and timeout checks");
    report_judged("ring");
  endtask

  // Core held in reset: every local access is refused at edge 3 and changes nothing, while flits for other
  // nodes pass in two edges and everything leaves in order. An RST write among them starts no soft reset.
  task automatic ring_during_core_reset();
    int ids [$];
    bit local_access [$];
    bit local_write [$];
    logic [31:0] data;
    logic error;
    bit lost;
    int edges;
    int locals;
    int passed;
    int pass_worst;
    longint falls;
    wait_settled(4000, "before the core reset under ring traffic");
    write_head_group(rotated_groups(3), 1);
    wait_ring_cycles(2);

    // rst_n low until the stream is through; down_seen is high within three ring edges
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    fabric_mark_old(0);
    wait_ring_cycles(4);

    /*verilator unroll_disable*/ for (int i = 0; i < 64; i++) begin
      logic [63:0] flit;
      case (random_below(8))
        0: flit = ring_flit(RING_READ, 6'd0, checked_register(random_below(6)), 32'd0);
        1: flit = ring_flit(RING_WRITE, 6'd0, REG_HEAD_GROUP, rotated_groups(1 + random_below(7)));
        2: flit = ring_flit(RING_WRITE, 6'd0, REG_ERROR, 32'h0000_03FF);
        3: flit = ring_flit(RING_WRITE, 6'd0, REG_RST, RST_KEY);
        4, 5: flit = ring_flit(2'(random_below(2)), 6'(1 + random_below(63)), 12'(random32()), random32());
        default: flit = ring_flit(2'(2 + random_below(2)), 6'(random32()), 12'(random32()), random32());
      endcase
      ids.push_back(ring_post(flit));
      local_access.push_back(flit[63] == 1'b0 && flit[61:56] == 6'd0);
      local_write.push_back(flit[62]);
    end
    falls = rsp_ready_falls;

    locals = 0;
    passed = 0;
    pass_worst = 0;
    while (ids.size() != 0) begin
      int id;
      bit is_local;
      bit is_write;
      id = ids.pop_front();
      is_local = local_access.pop_front();
      is_write = local_write.pop_front();
      ring_wait(id, data, error, lost);
      if (lost) begin
        fail($sformatf("ring access %0d lost during a core reset", id));
        continue;
      end
      edges = ring_edges(id);
      if (is_local) begin
        locals++;
        void'(judge_access(id, is_write, data, error, 32'd0, 32'd0, "local access while the core is in reset"));
      end else begin
        passed++;
        if (edges > pass_worst)
          pass_worst = edges;
        if (edges != 2)
          fail($sformatf("flit %0d for another node left at edge %0d while the core was in reset, expected 2", id,
                         edges));
      end
    end
    $display("ring: %0d local accesses and %0d flits for other nodes while the core was in reset, the latter at edge %0d at worst",
             locals, passed, pass_worst);

    // Released: nothing of the refused writes remains
    core_reset_done();
    rst_n = 1'b1;
    wait_down_fallen();
    expect_read(REG_HEAD_GROUP, HEAD_GROUP_RESET, "HEAD_GROUP after writes during a core reset");
    expect_read(REG_ERROR, {22'd0, model.error_bits}, "ERROR after writes during a core reset");
    wait_cycles(200);
    if (rsp_ready_falls != falls)
      fail("an RST write during a core reset started a soft reset");
  endtask

  // Core clock stopped: with no acknowledge and no down flag, the node's timeout answers a local write with
  // the error bit once it has waited 256 ring cycles, and the flits behind it wait. The core never saw the
  // request, so the write leaves no trace when clk runs again.
  task automatic ring_timeout_stopped_clock();
    int first;
    int behind [2];
    logic [31:0] data;
    logic error;
    bit lost;
    int edges;
    wait_settled(4000, "before the core clock stops");
    wait_ring_cycles(2);
    @(posedge clk);
    #(period_ns * 0.3);
    clk_stopped = 1'b1;

    first = ring_post(ring_flit(RING_WRITE, 6'd0, REG_HEAD_GROUP, rotated_groups(5)));
    behind[0] = ring_post(ring_flit(RING_READ, 6'd7, REG_ID, 32'd0));
    behind[1] = ring_post(ring_flit(RING_READ_RSP, 6'd2, REG_ID, ID_VALUE));
    ring_wait(first, data, error, lost);
    edges = ring_edges(first);
    if (lost || !error)
      fail("ring access with clk stopped answered without the error bit");
    else if (edges < RING_TIMEOUT_CYCLES + 3 || edges > RING_TIMEOUT_CYCLES + 5)
      fail($sformatf("ring access with clk stopped answered at edge %0d, expected the timeout at edge %0d to %0d",
                     edges, RING_TIMEOUT_CYCLES + 3, RING_TIMEOUT_CYCLES + 5));
    /*verilator unroll_disable*/ for (int i = 0; i < 2; i++) begin
      ring_wait(behind[i], data, error, lost);
      if (lost || ring_edges(behind[i]) != 2)
        fail($sformatf("flit %0d behind a timed-out access left at edge %0d, expected 2", behind[i],
                       ring_edges(behind[i])));
      else if (ring_load_cycle[behind[i]] <= ring_load_cycle[first])
        fail($sformatf("flit %0d left before the timed-out access ahead of it", behind[i]));
    end
    $display("ring: with clk stopped the timeout answered at edge %0d", edges);

    clk_stopped = 1'b0;
    wait_cycles(64);
    expect_read(REG_HEAD_GROUP, model.head_group, "HEAD_GROUP after a write that timed out");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test: each reset alone and together, in mid-traffic and in every cycle of a ring crossing

  // Some pages and partials that must come out right after a reset
  task automatic traffic_after_reset(input string what);
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      load_entries(s, 20, 2);
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      send_page(s, 20 + random_below(2));
    send_flush(2, 1);
    send_random_partial(2, 1'b0);
    wait_settled(200000, what);
    check_registers(what);
  endtask

  // Soft reset while descriptors keep coming and the fabric holds its responses back. The ingress closes
  // at the RST write, and what it holds then is lost with the reset. Nothing is taken from the answer to the
  // write until the reset, and the descriptors still offered are taken and done after it. The model is reset
  // when fab_rsp_ready falls, because desc_ready can rise on the edge where fab_rsp_ready rises again.
  task automatic soft_reset_with_descriptors();
    logic [31:0] unused;
    logic error;
    bit lost;
    int id;
    longint falls;
    longint sent;
    longint taken_before;
    longint flushes_before;
    longint give_up;

    /*verilator unroll_disable*/ for (int s = 0; s < 4; s++)
      load_entries(s, 30, 1);
    wait_settled(20000, "before the soft reset with descriptors offered");

    // Requests that stay open, then FLUSH(0) descriptors and pages behind them
    fab_latency_min = 300;
    /*verilator unroll_disable*/ for (int s = 0; s < 4; s++)
      send_page(s, 30);
    while (fab_address.size() < 4)
      @(posedge clk);
    sent = descriptors_sent;
    /*verilator unroll_disable*/ for (int i = 0; i < 48; i++)
      send_flush(4 + i % 4, 0);
    /*verilator unroll_disable*/ for (int s = 4; s < 8; s++) begin
      load_entry(s, 40, random_entry());
      send_page(s, 40);
    end
    while (descriptors_sent < sent + 6 + random_below(10))
      @(posedge clk);

    falls = rsp_ready_falls;
    flushes_before = model.flushes_written;
    id = ring_post(ring_flit(RING_WRITE, 6'd0, REG_RST, RST_KEY));
    ring_wait(id, unused, error, lost);
    if (error)
      fail("RST write with descriptors offered returned the error bit");
    else
      close_offers(id);
    desc_closed = 1'b1;
    taken_before = descriptors_sent - sent;

    give_up = cycle + 20000;
    while (rsp_ready_falls == falls && cycle < give_up)
      @(posedge clk);
    desc_closed = 1'b0;
    if (rsp_ready_falls == falls)
      fail("soft reset with descriptors offered: fab_rsp_ready did not fall within 20000 cycles");
    $display("resets: %0d descriptors taken before the RST write was answered, %0d flushes written before the reset, %0d descriptors left for after it",
             taken_before, model.flushes_written - flushes_before, desc_queue.size() + int'(desc_valid));
    core_reset_done();
    while (!fab_rsp_ready && cycle < give_up)
      @(posedge clk);
    fab_latency_min = 8;
    wait_settled(40000, "descriptors offered through a soft reset");
    check_registers("after descriptors offered through a soft reset");
    if (descriptors_sent - sent < 56)
      fail($sformatf("only %0d of 56 descriptors offered through a soft reset were taken", descriptors_sent - sent));
    traffic_after_reset("after a soft reset with descriptors offered");
  endtask

  // Soft reset with read requests queued behind a fabric that has stopped taking them. The fabric first
  // accepts a few requests and holds their beats back, so it is not quiet when the RST write is answered,
  // and the queues and the output register are full by then. Once the answer is in, the fabric takes
  // requests again: the one waiting in the output register may go, no other may be offered, and the
  // accepted ones still return before the reset.
  task automatic soft_reset_with_requests_queued();
    logic [31:0] unused;
    logic error;
    bit lost;
    int id;
    int open_at_answer;
    longint falls;
    longint seen_before;
    longint give_up;

    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      load_entries(s, 50, 1);
    wait_settled(20000, "before the soft reset with requests queued");

    // A few requests accepted and held open, then the request port stalled
    fab_latency_min = 400;
    seen_before = model.requests_seen;
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      send_page(s, 50);
    while (fab_address.size() < 4)
      @(posedge clk);
    fab_req_stall = 1'b1;
    wait_cycles(64);

    falls = rsp_ready_falls;
    id = ring_post(ring_flit(RING_WRITE, 6'd0, REG_RST, RST_KEY));
    ring_wait(id, unused, error, lost);
    if (error)
      fail("RST write with requests queued returned the error bit");
    else
      close_offers(id);
    open_at_answer = fab_address.size();
    if (!fab_req_valid)
      fail("soft reset with requests queued: no read request waiting when the RST write was answered");
    fab_req_stall = 1'b0;

    give_up = cycle + 20000;
    while (rsp_ready_falls == falls && cycle < give_up)
      @(posedge clk);
    if (rsp_ready_falls == falls)
      fail("soft reset with requests queued: fab_rsp_ready did not fall within 20000 cycles");
    $display("resets: %0d read requests open when the RST write was answered, %0d taken after the answer, %0d of the pages' 128 never taken",
             open_at_answer, offers_taken_closed, 128 - (model.requests_seen - seen_before));
    core_reset_done();
    while (!fab_rsp_ready && cycle < give_up)
      @(posedge clk);
    fab_latency_min = 8;
    wait_core_ready();
    traffic_after_reset("after a soft reset with requests queued");
  endtask

  // A core reset against one local access to HEAD_GROUP: rst_n falls offset_ns after the access's edge 1
  // and stays low for the given number of clk edges. HEAD_GROUP holds held when the access is taken and
  // is read back once down_seen has surely fallen, so a written value shows only if the write was performed
  // after the reset. A read queued right behind the access meets the node while it may still see the
  // access's acknowledge.
  task automatic reset_against_access(input bit write, input real offset_ns, input int cycles, input real fraction,
                                      input logic [31:0] held, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic error;
    bit lost;
    bit performed;
    int id;
    int queued_id;
    int lead;
    lead = 3 + int'($ceil(-offset_ns / ring_period_ns));
    if (lead < 5)
      lead = 5;
    write_head_group(held, 1);
    wait_ring_cycles(3);

    // The access is posted so that its edge 1 is lead edges after this one
    @(posedge ring_clk);
    fork
      begin
        #(ring_period_ns * (lead - 2.75));
        id = ring_post(ring_flit(write ? RING_WRITE : RING_READ, 6'd0, REG_HEAD_GROUP, write ? value : 32'd0));
        queued_id = ring_post(ring_flit(RING_READ, 6'd0, REG_HEAD_GROUP, 32'd0));
      end
      begin
        #(ring_period_ns * lead + offset_ns);
        core_reset_pulse(cycles, fraction);
      end
    join

    ring_wait(id, data, error, lost);
    wait_down_fallen();
    if (lost)
      return;
    if (ring_head_cycle[id] != ring_accept_cycle[id] + 1)
      fail($sformatf("%s: access %0d did not find the node empty", what, id));
    performed = judge_access(id, write, data, error, held, HEAD_GROUP_RESET, what);
    if (write && performed)
      model.new_head_group(value);
    ring_wait(queued_id, data, error, lost);
    if (!lost)
      void'(judge_access(queued_id, 1'b0, data, error, (write && !error && !performed) ? value : held,
                         model.head_group, {what, ", queued read"}));
    expect_read(REG_HEAD_GROUP, model.head_group, what);
  endtask

  // Local reads of HEAD_GROUP nine ring cycles apart, each with a request for another node and a response
  // behind it, and among them the resets of one case, each at its minimum length unless said:
  //   0  rst_n alone
  //   1  ring_rst_n alone
  //   2  both from about the same edge, so that the node leaves its reset after the flag has fallen
  //   3  rst_n falling about a ring cycle before ring_rst_n rises, so that the flag's handshake runs while
  //      the node is in its reset
  //   4  ring_rst_n falling while down_seen is high
  //   5  rst_n of 64 cycles falling about two ring cycles before ring_rst_n rises, so that the node leaves
  //      its reset while down_seen is high
  // No read is posted while ring_rst_n is low, so that two reads never queue back to back, and the next
  // read goes as soon as it rises.
  task automatic resets_under_ring_traffic(input int variant, input string what);
    int reads [$];
    int others [$];
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    bit lost;
    value = rotated_groups(1 + variant);
    write_head_group(value, 1);
    wait_ring_cycles(3);
    @(posedge ring_clk);
    fork
      begin
        /*verilator unroll_disable*/ for (int slot = 0; slot < 12; slot++) begin
          while (!ring_rst_n)
            @(posedge ring_clk);
          #(ring_period_ns / 4.0);
          reads.push_back(ring_post(ring_flit(RING_READ, 6'd0, REG_HEAD_GROUP, 32'd0)));
          others.push_back(ring_post(ring_flit(2'(random_below(2)), 6'(1 + random_below(63)), 12'(random32()),
                                               random32())));
          others.push_back(ring_post(ring_flit(2'(2 + random_below(2)), 6'(random32()), 12'(random32()), random32())));
          /*verilator unroll_disable*/ for (int wait_edges = 0; wait_edges < 9 && ring_rst_n; wait_edges++)
            @(posedge ring_clk);
        end
      end
      begin
        #(ring_period_ns * (38.0 + 0.09 * random_below(100)));
        case (variant)
          0: core_reset_pulse(RST_MIN_CYCLES, 0.5);
          1: ring_reset_minimum();
          2: fork
            core_reset_pulse(RST_MIN_CYCLES, 0.5);
            ring_reset_minimum();
          join
          3: fork
            ring_reset_minimum();
            begin
              #(ring_period_ns * 7.0);
              core_reset_pulse(RST_MIN_CYCLES, 0.5);
            end
          join
          4: fork
            core_reset_pulse(RST_MIN_CYCLES, 0.5);
            begin
              #(ring_period_ns * 2.5);
              ring_reset_minimum();
            end
          join
          default: fork
            ring_reset_minimum();
            begin
              #(ring_period_ns * 6.5);
              core_reset_pulse(64, 0.5);
            end
          join
        endcase
      end
    join
    wait_down_fallen();

    while (reads.size() != 0) begin
      int id;
      id = reads.pop_front();
      ring_wait(id, data, error, lost);
      if (lost && variant == 0)
        fail($sformatf("%s: read %0d lost without a ring reset", what, id));
      else if (lost)
        judged_lost++;
      else
        void'(judge_access(id, 1'b0, data, error, value, (variant == 1) ? value : HEAD_GROUP_RESET, what));
    end
    while (others.size() != 0) begin
      int id;
      id = others.pop_front();
      ring_wait(id, data, error, lost);
      if (!lost && ring_edges(id) != 2)
        fail($sformatf("%s: flit %0d for another node left at edge %0d, expected 2", what, id, ring_edges(id)));
    end
    expect_read(REG_HEAD_GROUP, model.head_group, what);
  endtask

  // A minimum-length core reset with ring_clk stopped throughout. A write taken just before the stop is
  // decided from the synchronizers' stale contents when the clock runs again, so it goes to a core that has
  // left its reset but whose flag is still high: it must be answered with the error bit and leave no trace.
  // The write is to HEAD_GROUP, an RST key, which must start no soft reset, or a clear of ERROR after a bad
  // descriptor has set ERROR[8] behind the reset. Two reads queued behind it meet down_seen high and then
  // fallen, and a last one is served.
  task automatic core_reset_ring_stopped(input int target, input string what);
    int ids [$];
    int served;
    logic [31:0] data;
    logic error;
    bit lost;
    bit performed;
    longint falls;
    logic [63:0] flit;
    case (target)
      0: flit = ring_flit(RING_WRITE, 6'd0, REG_HEAD_GROUP, rotated_groups(6));
      1: flit = ring_flit(RING_WRITE, 6'd0, REG_RST, RST_KEY);
      default: flit = ring_flit(RING_WRITE, 6'd0, REG_ERROR, 32'h0000_03FF);
    endcase
    write_head_group(rotated_groups(2), 1);
    wait_ring_cycles(3);
    falls = rsp_ready_falls;
    @(posedge ring_clk);
    #(ring_period_ns / 4.0);
    ids.push_back(ring_post(flit));
    wait_ring_cycles(2);
    #(ring_period_ns / 4.0);
    ring_clk_stopped = 1'b1;
    wait_cycles(12);
    #(period_ns * 0.3);
    core_reset_pulse(RST_MIN_CYCLES, 0.5);
    if (target == 2)
      send_desc(desc_word(4'd9, 3'd0, 3'd0, 8'd0, 32'd0));
    wait_cycles(40);
    ids.push_back(ring_post(ring_flit(RING_READ, 6'd0, REG_HEAD_GROUP, 32'd0)));
    ids.push_back(ring_post(ring_flit(RING_READ, 6'd0, REG_HEAD_GROUP, 32'd0)));
    ring_clk_stopped = 1'b0;

    ring_wait(ids[0], data, error, lost);
    performed = lost ? 1'b0 : judge_access(ids[0], 1'b1, data, error, 32'd0, 32'd0, what);
    if (lost)
      fail($sformatf("%s: write lost", what));
    if (performed && target == 0)
      model.new_head_group(rotated_groups(6));
    served = 0;
    /*verilator unroll_disable*/ for (int i = 1; i < 4; i++) begin
      if (i == 3)
        ids.push_back(ring_post(ring_flit(RING_READ, 6'd0, REG_HEAD_GROUP, 32'd0)));
      ring_wait(ids[i], data, error, lost);
      if (lost) begin
        fail($sformatf("%s: read lost", what));
      end else begin
        if (!error)
          served++;
        else if (served != 0)
          fail($sformatf("%s: read %0d refused after one was served", what, ids[i]));
        void'(judge_access(ids[i], 1'b0, data, error, 32'd0, model.head_group, what));
      end
    end
    if (served == 0)
      fail($sformatf("%s: the node served no read after the ring clock restarted", what));
    expect_read(REG_HEAD_GROUP, model.head_group, what);
    expect_read(REG_ERROR, {22'd0, model.error_bits}, what);
    wait_cycles(200);
    if (rsp_ready_falls != falls)
      fail($sformatf("%s: a soft reset started", what));
    if (target == 2)
      clear_errors(32'h3FF);
  endtask

  // Reads posted before both power-up resets are released, each next one once the last is answered, until
  // two are served. The node leaves its reset at about the time the flag falls, so the first may be refused
  // or served, but none is refused after one was served.
  task automatic power_up_reads();
    int id;
    int served;
    logic [31:0] data;
    logic error;
    bit lost;
    id = power_up_read;
    served = 0;
    /*verilator unroll_disable*/ for (int i = 0; i < 16 && served < 2; i++) begin
      if (i != 0)
        id = ring_post(ring_flit(RING_READ, 6'd0, REG_HEAD_GROUP, 32'd0));
      ring_wait(id, data, error, lost);
      if (lost) begin
        fail("power-up read lost");
      end else begin
        if (!error)
          served++;
        else if (served != 0)
          fail($sformatf("power-up read %0d refused after one was served", id));
        void'(judge_access(id, 1'b0, data, error, HEAD_GROUP_RESET, HEAD_GROUP_RESET, "power-up read"));
      end
    end
    if (served < 2)
      fail("no read served after the power-up resets");
  endtask

  // The core down flag against every edge of the core reset
  task automatic core_down_resets();
    // Minimum-length resets falling from seven ring cycles before edge 1 of the access to eight after it, in
    // half clk periods: writes on whole periods, reads between them
    /*verilator unroll_disable*/ for (int step = 0; step < 240; step++)
      reset_against_access(step % 2 == 0, -7.0 * ring_period_ns + step * period_ns / 2.0, RST_MIN_CYCLES,
                           0.2 + 0.3 * (step % 3), rotated_groups(1 + step % 7), rotated_groups(1 + (step + 3) % 7),
                           "minimum-length reset against an access");

    // Resets of 32 clk cycles, from falling three ring cycles after edge 1 to rising six ring cycles before
    // it, in clk periods. The core is still in reset when down_seen rises.
    /*verilator unroll_disable*/ for (int step = 0; step < 105; step++)
      reset_against_access(step % 2 == 0, 3.0 * ring_period_ns - step * period_ns, 32, 0.5,
                           rotated_groups(1 + step % 7), rotated_groups(1 + (step + 3) % 7),
                           "32-cycle reset against an access");

    /*verilator unroll_disable*/ for (int target = 0; target < 3; target++)
      core_reset_ring_stopped(target, $sformatf("core reset with ring_clk stopped, write %0d", target));
    /*verilator unroll_disable*/ for (int variant = 0; variant < 6; variant++)
      resets_under_ring_traffic(variant, $sformatf("resets under ring traffic, case %0d", variant));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic error;
    bit lost;
    int id;
    longint target;
    longint falls;

    power_up_reads();
    wait_core_ready();

    // rst_n with many requests open; the fabric keeps returning them with gaps near its limit
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      load_entries(s, 0, 4);
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      for (int p = 0; p < 3; p++)
        send_page(s, p);
    target = model.requests_seen + 24 + random_below(40);
    while (model.requests_seen < target)
      @(posedge clk);
    wait_cycles(random_below(8));
    $display("resets: rst_n with %0d requests open", fab_address.size());
    core_reset_minimum(FAB_QUIET - 128);
    load_entry(3, 7, random_entry());
    traffic_after_reset("after rst_n in mid-page");
    $display("resets: %0d old beats dropped", beats_old);

    // Soft reset with pages and a partial in flight: the RST write waits for the open requests
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      load_entries(s, 0, 2);
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      send_page(s, s % 2);
    send_flush(6, 1);
    send_random_partial(6, 1'b0);
    target = model.requests_seen + 8 + random_below(60);
    while (model.requests_seen < target)
      @(posedge clk);
    falls = rsp_ready_falls;
    id = ring_post(ring_flit(RING_WRITE, 6'd0, REG_RST, RST_KEY));
    ring_wait(id, data, error, lost);
    if (error)
      fail("RST write under traffic returned the error bit");
    else
      close_offers(id);
    soft_reset_done(falls);
    wait_core_ready();
    traffic_after_reset("after a soft reset under traffic");

    soft_reset_with_descriptors();

    // rst_n in mid-partial; the sender goes on with the beats it had left
    send_flush(5, 1);
    send_random_partial(5, 1'b0);
    target = part_beats_sent + 1 + random_below(15);
    while (part_beats_sent < target)
      @(posedge clk);
    core_reset_minimum(0);
    wait_core_ready();
    traffic_after_reset("after rst_n in mid-partial");

    // ring_rst_n in mid-access, then an access in the first ring cycle after it
    id = ring_post(ring_flit(RING_READ, 6'd0, REG_ID, 32'd0));
    while (!ring_accept_cycle.exists(id))
      @(posedge ring_clk);
    wait_ring_cycles(random_below(4));
    ring_reset_minimum();
    ring_wait(id, data, error, lost);
    expect_read(REG_ID, ID_VALUE, "first ring access after ring_rst_n");
    check_registers("after ring_rst_n in mid-access");

    // Both resets together, with an access queued for the first cycle after them
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      send_page(s, 20);
    wait_cycles(200 + random_below(200));
    id = ring_post(ring_flit(RING_READ, 6'd0, REG_ID, 32'd0));
    fork
      core_reset_minimum(0);
      ring_reset_minimum();
    join
    send_page(0, 20);
    expect_read(REG_ID, ID_VALUE, "first ring access after both resets");
    ring_wait(id, data, error, lost);
    wait_core_ready();
    traffic_after_reset("after both resets");

    // rst_n in each cycle of a ring access to a core register: the access is answered once, and a write
    // answered with the error bit never takes effect
    /*verilator unroll_disable*/ for (int offset = 0; offset < 48; offset += 2) begin
      logic [31:0] value;
      value = groups_value(0, 0, 2, 3, 4, 5, 6, 7);
      id = ring_post(ring_flit(RING_WRITE, 6'd0, REG_HEAD_GROUP, value));
      while (!ring_accept_cycle.exists(id))
        @(posedge ring_clk);
      wait_cycles(offset);
      core_reset_minimum(0);
      ring_wait(id, data, error, lost);
      wait_cycles(64);
      /*verilator unroll_disable*/ for (int tries = 0; tries < 20; tries++) begin
        ring_read(REG_HEAD_GROUP, data, error);
        if (!error)
          break;
      end
      if (error)
        fail($sformatf("reset %0d cycles into a ring access: the core never answers again", offset));
      else if (data != HEAD_GROUP_RESET)
        fail($sformatf("reset %0d cycles into a ring write: HEAD_GROUP %h afterwards", offset, data));
    end
    wait_core_ready();
    traffic_after_reset("after resets in a ring crossing");

    // ring_rst_n in each quarter of a ring access
    /*verilator unroll_disable*/ for (int offset = 0; offset < 16; offset++) begin
      id = ring_post(ring_flit(RING_READ, 6'd0, REG_ID, 32'd0));
      while (!ring_accept_cycle.exists(id))
        @(posedge ring_clk);
      wait_cycles(offset * 2);
      ring_reset_minimum();
      ring_wait(id, data, error, lost);
      expect_read(REG_ID, ID_VALUE, "ring access after ring_rst_n in a crossing");
    end
    check_registers("after ring resets in a crossing");

    resets_in_grant_loop((seed % 2 == 1) ? 3 : 4, seed % 2, 2);

    core_down_resets();
    wait_core_ready();
    traffic_after_reset("after the core down flag checks");
    soft_reset_with_requests_queued();
    report_judged("resets");
  endtask

  // ---------------------------------------------------------------------------------------------
  // A core reset and a soft reset at each offset of the grant loop. G is the edge at which the port grants
  // beat 0 of a page of the writing slice, FIRST_BEAT_EDGES before that beat is taken at wr_valid, and R is
  // the first edge at which fab_rsp_ready reads low, where the top's units enter reset. A half turns full a
  // fixed time after its last fabric beat, so a page without reset gives G from that beat. Each reset is
  // aimed at R = G + offset and tried again with the lead it showed, up to RESET_TRIES times. The page after
  // every reset is the first stream on the port and must be whole.

  localparam int FIRST_BEAT_EDGES = 9;
  localparam int RESET_TRIES = 3;

  // A page of its own to the slice, and the cycle of its last fabric beat
  task automatic page_landed(input int slice, input int index, output longint landed);
    longint returned;
    longint give_up;
    returned = beats_returned;
    send_page(slice, index);
    give_up = cycle + 4000;
    while (beats_returned - returned < 256 && cycle < give_up)
      @(posedge clk);
    if (beats_returned - returned < 256)
      fail($sformatf("reset in the grant loop: page %0d of slice %0d did not land", index, slice));
    landed = fab_last_beat_cycle;
  endtask

  task automatic resets_in_grant_loop(input int slice, input int first_offset, input int step);
    int lead [2];
    int placed;
    int id;
    bit lost;
    logic error;
    logic [31:0] unused;
    longint landed;
    longint grant;
    longint falls;
    longint returned;
    longint give_up;
    longint target;
    string placed_list [2];
    lead[0] = 4;
    lead[1] = 4;
    placed_list[0] = "";
    placed_list[1] = "";
    wait_core_ready();
    /*verilator unroll_disable*/ for (int kind = 0; kind < 2; kind++) begin
      /*verilator unroll_disable*/ for (int offset = first_offset; offset <= 12; offset += step) begin
        placed = -100;
        /*verilator unroll_disable*/ for (int attempt = 0; attempt < RESET_TRIES && placed != offset; attempt++) begin
          // The page's gap from its last fabric beat to beat 0 on the port
          load_entries(slice, 60, 3);
          wait_settled(4000, "before a reset in the grant loop");
          first_beat_watch = 1'b1;
          page_landed(slice, 60, landed);
          wait_settled(4000, "page before a reset in the grant loop");
          if (first_beat_watch || first_beat_tag != {3'(slice), 1'b0, 8'd0})
            fail($sformatf("reset in the grant loop: first beat %h after the reset, expected %h", first_beat_tag,
                           {3'(slice), 1'b0, 8'd0}));
          grant = page_start_cycle[slice] - landed - FIRST_BEAT_EDGES;

          if (kind == 0) begin
            // The pin leads the top's reset by more than the last beat leads G, so that beat is held until the
            // pin's time is known
            fab_hold_entry[1] = model.tables[slice][61];
            fab_hold_valid[1] = 1'b1;
            returned = beats_returned;
            send_page(slice, 61);
            give_up = cycle + 4000;
            while (beats_returned - returned < 255 && cycle < give_up)
              @(posedge clk);
            landed = cycle + 16;
            target = landed + grant + offset - lead[0];
            rsp_low_cycle = -1;
            fork
              begin
                while (cycle < landed - 1)
                  @(posedge clk);
                fab_release(1);
              end
              begin
                while (cycle < target)
                  @(posedge clk);
                core_reset_minimum(0);
              end
            join
            if (beats_returned - returned == 256)
              landed = fab_last_beat_cycle;
          end else begin
            // Requests held open, the RST write answered, then the last beat of each page
            fab_hold_entry[1] = model.tables[slice][61];
            fab_hold_entry[2] = model.tables[slice][62];
            fab_hold_valid[1] = 1'b1;
            fab_hold_valid[2] = 1'b1;
            returned = beats_returned;
            send_page(slice, 61);
            send_page(slice, 62);
            give_up = cycle + 4000;
            while (beats_returned - returned < 510 && cycle < give_up)
              @(posedge clk);
            falls = rsp_ready_falls;
            id = ring_post(ring_flit(RING_WRITE, 6'd0, REG_RST, RST_KEY));
            ring_wait(id, unused, error, lost);
            if (error)
              fail("RST write in the grant loop returned the error bit");
            else
              close_offers(id);
            fab_release(1);
            while (beats_returned - returned < 511 && cycle < give_up)
              @(posedge clk);
            landed = fab_last_beat_cycle;
            target = landed + grant + offset - lead[1];
            while (cycle < target)
              @(posedge clk);
            rsp_low_cycle = -1;
            fab_release(2);
            soft_reset_done(falls);
          end
          placed = int'(rsp_low_cycle - landed - grant);
          lead[kind] += placed - offset;
          wait_core_ready();
        end
        if (placed != offset)
          fail($sformatf("%s reset aimed at grant loop offset %0d fell at offset %0d", (kind == 0) ? "core" : "soft",
                         offset, placed));
        placed_list[kind] = {placed_list[kind], $sformatf(" %0d", placed)};
      end
    end

    // The first stream after the last reset
    load_entries(slice, 60, 1);
    first_beat_watch = 1'b1;
    page_landed(slice, 60, landed);
    wait_settled(4000, "page after the resets in the grant loop");
    if (first_beat_watch || first_beat_tag != {3'(slice), 1'b0, 8'd0})
      fail($sformatf("reset in the grant loop: first beat %h after the reset, expected %h", first_beat_tag,
                     {3'(slice), 1'b0, 8'd0}));
    $display("resets in the grant loop of slice %0d: core resets at offsets%s, soft resets at offsets%s, leads %0d and %0d edges",
             slice, placed_list[0], placed_list[1], lead[0], lead[1]);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test: random ready and valid drops on every port

  task automatic test_stalls();
    int ids [$];
    int id_reads [$];
    logic [31:0] data;
    logic error;
    bit lost;

    wait_core_ready();
    if (seed % 2 == 0)
      write_head_group(groups_value(0, 0, 2, 2, 2, 2, 6, 7), 1);
    drop_percent = 25;
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      load_entries(s, 0, 6);

    // One FLUSH a slice for all its partials, sent ahead of them
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      send_flush(s, 5);
    /*verilator unroll_disable*/ for (int round = 0; round < 5; round++) begin
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
        send_page(s, random_below(6));
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
        send_random_partial(s, 1'b1);
      /*verilator unroll_disable*/ for (int i = 0; i < 8; i++) begin
        if (random_below(2) == 0) begin
          ids.push_back(ring_post(ring_flit(RING_READ, 6'd0, REG_ID, 32'd0)));
          id_reads.push_back(ids[ids.size() - 1]);
        end else begin
          ids.push_back(ring_post(ring_flit(2'(random_below(4)), 6'(1 + random_below(63)), 12'(random32()),
                                            random32())));
        end
      end
    end
    wait_settled(400000, "traffic with stalls");
    while (ids.size() != 0) begin
      int id;
      id = ids.pop_front();
      ring_wait(id, data, error, lost);
      if (id_reads.size() != 0 && id_reads[0] == id) begin
        void'(id_reads.pop_front());
        if (lost || error || data != ID_VALUE)
          fail($sformatf("ID read %0d under stalls answered %h, error %0d", id, data, error));
      end
    end
    drop_percent = 0;
    check_registers("after stalls");

    // Pages and flushes with wr_ready low for tens of cycles at a time
    wr_pauses = 1'b1;
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      send_flush(s, 3);
    /*verilator unroll_disable*/ for (int round = 0; round < 3; round++) begin
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
        send_page(s, random_below(6));
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
        send_random_partial(s, 1'b0);
    end
    wait_settled(400000, "pages and flushes under long write stalls");
    wr_pauses = 1'b0;
    check_registers("after long write stalls");

    // Set write stalls with one, two and eight slices writing, and every place held by another slice
    if (seed % 2 == 0) begin
      write_head_group(HEAD_GROUP_RESET, 1);
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
        load_entries(s, 0, 6);
    end
    hold_sweep('{(seed + 2) % 8});
    hold_sweep((seed % 2 == 1) ? '{1, 5} : '{2, 7});
    hold_sweep('{0, 1, 2, 3, 4, 5, 6, 7});
    hold_with_places_taken(seed % 2 == 1 ? 2 : 6, seed % 2 == 1 ? 1 : 3);
    check_registers("after set write stalls");
  endtask

  // ---------------------------------------------------------------------------------------------
  // wr_ready low for each length of HOLD_LENGTHS, once on each cycle parity, while every given slice has a
  // stream on the port and a beat is offered. Each slice is kept two pages ahead. Up to 12 cycles the hold
  // ends before the port stops granting or just after, and 20 cycles and more fill every place.

  localparam int HOLDS = 15;
  localparam int HOLD_LENGTHS [HOLDS] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 20, 40, 300};

  task automatic hold_sweep(input int slices [$]);
    int sent [8];
    longint give_up;
    int open;
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      sent[s] = page_starts[s];
    wait_settled(4000, "before the set write stalls");
    if (slices.size() == 1)
      gapless_slice = slices[0];
    /*verilator unroll_disable*/ for (int parity = 0; parity < 2; parity++) begin
      /*verilator unroll_disable*/ for (int h = 0; h < HOLDS; h++) begin
        /*verilator unroll_disable*/ foreach (slices[i]) begin
          while (sent[slices[i]] - page_starts[slices[i]] < 2) begin
            send_page(slices[i], random_below(6));
            sent[slices[i]]++;
          end
        end
        give_up = cycle + 8000;
        do begin
          @(negedge clk);
          open = 0;
          /*verilator unroll_disable*/ foreach (slices[i])
            if (model.write_kind[slices[i]] >= 0)
              open++;
        end while (cycle < give_up && !(open == slices.size() && wr_valid && cycle % 2 == parity));
        if (cycle >= give_up) begin
          fail($sformatf("set write stalls: %0d of %0d slices writing, none held %0d cycles", open, slices.size(),
                         HOLD_LENGTHS[h]));
          break;
        end
        wr_low_left = HOLD_LENGTHS[h];
        while (wr_low_left != 0)
          @(posedge clk);
        wait_cycles(random_below(16));
      end
    end
    wait_settled(40000, $sformatf("set write stalls with %0d slices writing", slices.size()));
    gapless_slice = -1;
    $display("set write stalls: %0d holds of 1 to 300 cycles with %0d slices writing", 2 * HOLDS, slices.size());
  endtask

  // wr_ready low for 600 cycles while the writer holds every place of the port and the slice under test
  // fills both its halves: the tested slice asks for a whole half and is granted nothing until the hold ends.
  task automatic hold_with_places_taken(input int writer, input int tested);
    longint returned;
    longint full_cycle;
    longint writer_beats;
    longint give_up;
    wait_settled(4000, "before the hold with every place taken");
    returned = beats_returned;
    send_page(writer, 0);
    while (beats_returned - returned < 256)
      @(posedge clk);
    returned = beats_returned;
    send_page(tested, 1);
    send_page(tested, 2);
    while (model.write_kind[writer] != 0 || model.write_next[writer] < 8)
      @(posedge clk);
    hold_write_port(600);
    full_cycle = -1;
    while (wr_low_left != 0) begin
      @(posedge clk);
      if (full_cycle < 0 && beats_returned - returned >= 512)
        full_cycle = cycle;
    end
    if (full_cycle < 0 || cycle - full_cycle < 16)
      fail($sformatf("hold with every place taken: slice %0d had %0d of 512 beats when wr_ready rose", tested,
                     beats_returned - returned));

    // The first beats after the hold are the writer's, out of the places it held and the output register
    writer_beats = 0;
    give_up = cycle + 4000;
    while (model.write_kind[tested] < 0 && cycle < give_up) begin
      @(posedge clk);
      if (wr_valid && wr_ready && wr_tag[11:9] == 3'(writer))
        writer_beats++;
    end
    if (writer_beats < WR_PLACES + 1)
      fail($sformatf("hold with every place taken: slice %0d wrote after %0d beats of slice %0d", tested,
                     writer_beats, writer));
    $display("hold with every place taken: %0d beats of slice %0d before the first of slice %0d", writer_beats,
             writer, tested);
    wait_settled(20000, "hold with every place taken");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test: error cases

  task automatic test_errors();
    logic error;
    logic [31:0] data;
    wait_core_ready();

    // Invalid entry: error bit, nothing fetched, nothing written
    load_entries(3, 0, 2);
    load_entry(3, 2, table_entry(1'b0, 2'd1, 4'd2, 21'd3));
    send_page(3, 2);
    send_page(3, 200);
    send_page(3, 1);
    wait_settled(20000, "invalid entries");
    check_registers("after invalid entries");

    // Operations outside the table
    send_desc(desc_word(4'd0, 3'd1, 3'd1, 8'd0, 32'd0));
    send_desc(desc_word(4'd5, 3'd1, 3'd1, 8'd0, 32'd0));
    send_desc(desc_word(4'd15, 3'd1, 3'd1, 8'd0, 32'd0));
    wait_settled(2000, "bad descriptor operations");
    check_registers("after bad descriptor operations");
    clear_errors(32'h108);
    check_registers("after clearing the errors");

    // PAGE and TABLE to a group without members
    write_head_group(groups_value(0, 0, 2, 3, 4, 5, 6, 7), 1);
    send_page(1, 0);
    load_entry(1, 0, random_entry());
    wait_settled(2000, "descriptors to an empty group");
    check_registers("after descriptors to an empty group");
    clear_errors(32'h3FF);

    // HEAD_GROUP writes under traffic: refused when a changing group is busy
    load_entries(2, 0, 4);
    fab_latency_min = 300;
    /*verilator unroll_disable*/ for (int p = 0; p < 4; p++)
      send_page(2, p);
    while (model.requests_seen == 0 || fab_address.size() == 0)
      @(posedge clk);
    write_head_group(groups_value(0, 0, 3, 3, 4, 5, 6, 7), 0);
    write_head_group(groups_value(0, 0, 2, 2, 4, 5, 6, 7), 0);
    expect_read(REG_HEAD_GROUP, model.head_group, "HEAD_GROUP after refused writes");
    write_head_group(groups_value(0, 0, 2, 3, 4, 4, 6, 7), 1);
    wait_settled(40000, "pages under refused writes");
    fab_latency_min = 8;
    check_registers("after refused HEAD_GROUP writes");
    clear_errors(32'h200);

    // Wrong soft-reset key
    ring_write(REG_RST, 32'h0000_000B, error);
    if (!error)
      fail("RST write of 0xB without the error bit");
    wait_cycles(100);
    expect_read(REG_HEAD_GROUP, model.head_group, "HEAD_GROUP after a wrong RST key");

    // Still working
    write_head_group(HEAD_GROUP_RESET, 1);
    traffic_after_reset("after the error cases");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test: merge sequences

  task automatic test_merge();
    check_bench_arithmetic();
    wait_core_ready();
    run_merge_vectors();
    wait_settled(20000, "merge vectors");
    run_merge_stream();
    wait_settled(100000, "merge stream");

    // FLUSH(3) with a late partial
    send_flush(4, 3);
    wait_cycles(40);
    send_random_partial(4, 1'b0);
    send_random_partial(4, 1'b0);
    wait_cycles(600);
    if (model.flushes_written != model.flushes)
      fail("merge: flush counts disagree");
    send_random_partial(4, 1'b0);
    wait_slice_settled(4, 4000);

    // Partials past the count wait for the flush
    send_flush(5, 2);
    wait_cycles(40);
    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++)
      send_random_partial(5, 1'b0);
    send_flush(5, 2);
    wait_slice_settled(5, 8000);

    // Flush of an empty state, CLEAR, then a flush
    send_flush(6, 0);
    wait_slice_settled(6, 2000);
    send_flush(6, 1);
    wait_cycles(40);
    send_random_partial(6, 1'b0);
    wait_slice_settled(6, 4000);
    send_random_partial(6, 1'b0);
    wait_partials_taken(6);
    send_clear(6);
    wait_cycles(60);
    send_flush(6, 0);
    wait_slice_settled(6, 2000);

    // Empty partials and back-to-back partials on every slice at once
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
      send_flush(s, 8);
    end
    wait_cycles(60);
    /*verilator unroll_disable*/ for (int i = 0; i < 8; i++)
      for (int s = 0; s < 8; s++)
        send_random_partial(s, 1'b1);
    wait_settled(40000, "back-to-back partials on every slice");
    check_registers("after the merge test");

    // A running sum of -0 stays -0 whichever maximum wins, since both products of l' are then -0
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      send_flush(s, 3);
    wait_cycles(40);
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
      send_partial_stats(s, 32'h3F80_0000, 32'h8000_0000);
      send_partial_stats(s, 32'h3F00_0000, 32'h8000_0000);
      send_partial_stats(s, 32'h4000_0000, 32'h8000_0000);
    end
    wait_settled(20000, "running sums of -0");

    // The second partial's header waits in the header register behind a FLUSH(1) while the third follows
    send_flush(3, 1);
    wait_cycles(40);
    /*verilator unroll_disable*/ for (int i = 0; i < 3; i++)
      send_random_partial(3, 1'b0);
    send_flush(3, 2);
    wait_slice_settled(3, 8000);

    // A partial with a single data beat lets the next one's data complete it, so the third header reaches
    // the partial buffer while the second waits behind the FLUSH(1). Slice 2's results are undefined until
    // a core reset, but the link must go on carrying partials to the other slices. Assertions stay off
    // until the reset because the design's own check stops the run at the misplaced part_last.
    $assertoff;
    model.merge_undefined[2] = 1'b1;
    send_flush(2, 1);
    wait_cycles(40);
    send_malformed_partial(2, 1);
    send_random_partial(2, 1'b0);
    send_random_partial(2, 1'b0);
    send_flush(4, 1);
    send_random_partial(4, 1'b0);
    wait_slice_settled(4, 8000);
    core_reset_minimum(0);
    wait_cycles(16);
    $asserton;
    wait_core_ready();
    send_flush(2, 1);
    send_random_partial(2, 1'b0);
    wait_slice_settled(2, 4000);
    check_registers("after a short partial and a core reset");

    // The same in every slice at once. Each third header waits in the partial buffer and is then loaded
    // while the second partial takes its data beats, so the link carries every beat once the FLUSH(1) of
    // each slice has streamed.
    $assertoff;
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
      model.merge_undefined[s] = 1'b1;
      send_flush(s, 1);
    end
    wait_cycles(40);
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
      send_malformed_partial(s, 1);
      send_random_partial(s, 1'b0);
      send_random_partial(s, 1'b0);
    end
    wait_link_drained(20000, "short partials in every slice");
    core_reset_minimum(0);
    wait_cycles(16);
    $asserton;
    wait_core_ready();

    // Six surplus data beats behind a partial into each idle slice fill its six slots. They are dropped
    // once the partial has merged, because the slice holds no other partial, so the next partial of every
    // slice gets through.
    $assertoff;
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
      model.merge_undefined[s] = 1'b1;
      send_malformed_partial(s, 22);
    end
    wait_link_drained(4000, "partials with surplus beats");
    wait_cycles(300);
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      send_random_partial(s, 1'b0);
    wait_link_drained(4000, "partials after surplus beats");
    core_reset_minimum(0);
    wait_cycles(16);
    $asserton;
    wait_core_ready();
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
      send_flush(s, 1);
      send_random_partial(s, 1'b0);
    end
    wait_settled(8000, "partials after malformed ones and a core reset");
    check_registers("after malformed partials in every slice");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test: FLUSH and CLEAR among the partials in the order of the pins, NaN maxima, and the drop window
  // with no beat after the reset

  localparam int ORDER_HOLD = 400;

  // Flushes that must be one partial copied bit for bit, or the empty flush for slot -1, by slice. The first
  // beat that differs is reported.
  int copy_expect [8][$];
  bit copy_differs [8];

  always @(posedge clk)
    if (core_armed && wr_valid && wr_ready && wr_tag[8] == 1'b1 && copy_expect[wr_tag[11:9]].size() != 0) begin
      int slice;
      int beat;
      int id;
      logic [255:0] expected;
      slice = int'(wr_tag[11:9]);
      beat = int'(wr_tag[7:0]);
      id = copy_expect[slice][0];
      if (id < 0)
        expected = (beat < 16) ? 256'd0 : {224'd0, FP_NEG_INF};
      else
        expected = (beat < 16) ? model.part_o[id][256*beat +: 256] : {192'd0, model.part_l[id], model.part_m[id]};
      if (beat == 0)
        copy_differs[slice] = 1'b0;
      if (wr_data != expected && !copy_differs[slice]) begin
        copy_differs[slice] = 1'b1;
        fail($sformatf("slice %0d flush beat %0d is %h, but the flush must be the partial of slot %0d copied: %h",
                       slice, beat, wr_data, id, expected));
      end
      if (wr_last)
        void'(copy_expect[slice].pop_front());
    end

  // Longest run of cycles with a descriptor offered and desc_ready low
  longint desc_wait = 0;
  longint desc_wait_worst = 0;

  always @(posedge clk) begin
    if (core_armed && desc_valid && !desc_ready)
      desc_wait++;
    else
      desc_wait = 0;
    if (desc_wait > desc_wait_worst)
      desc_wait_worst = desc_wait;
  end

  // Edge after which fab_rsp_ready last rose
  longint rsp_ready_rise = -1;
  logic rsp_ready_sampled = 1'b0;

  always @(posedge clk) begin
    if (fab_rsp_ready && !rsp_ready_sampled)
      rsp_ready_rise = cycle - 1;
    rsp_ready_sampled = fab_rsp_ready;
  end

  // A partial whose header carries random bits where the pins ignore them. With copy set, the next flush of
  // its slice must be this partial copied.
  task automatic send_order_partial(input int slice, input logic [31:0] m, input logic [31:0] l, input bit copy);
    logic [255:0] beats [17];
    /*verilator unroll_disable*/ for (int k = 0; k < 8; k++)
      beats[0][32*k +: 32] = random32();
    beats[0][31:0] = m;
    beats[0][63:32] = l;
    beats[0][66:64] = 3'(slice);
    /*verilator unroll_disable*/ for (int b = 1; b < 17; b++)
      for (int k = 0; k < 8; k++)
        beats[b][32*k +: 32] = random_value();
    if (copy)
      copy_expect[slice].push_back(model.part_next_id);
    send_partial_words(beats);
  endtask

  task automatic send_copied_partial(input int slice);
    send_order_partial(slice, {random32() % 2 == 0, 8'(8'd124 + random_below(8)), 23'(random32())},
                       {1'b0, 8'(8'd127 + random_below(6)), 23'(random32())}, 1'b1);
  endtask

  // Every descriptor offered so far taken at the pins
  task automatic wait_descriptors_taken(input int limit, input string what, output bit taken);
    longint give_up;
    give_up = cycle + limit;
    while (cycle < give_up && (desc_queue.size() != 0 || desc_valid))
      @(posedge clk);
    taken = desc_queue.size() == 0 && !desc_valid;
    if (!taken)
      fail($sformatf("%s: the descriptor link stopped, %0d descriptors not taken after %0d cycles with desc_ready low for the last %0d",
                     what, desc_queue.size() + int'(desc_valid), limit, desc_wait));
  endtask

  task automatic wait_requests(input longint count, input int limit, input string what);
    longint give_up;
    give_up = cycle + limit;
    while (cycle < give_up && model.requests_seen < count)
      @(posedge clk);
    if (model.requests_seen < count)
      fail($sformatf("%s: %0d read requests of %0d seen", what, model.requests_seen, count));
  endtask

  // Each case starts from a core reset, so that a slice left waiting by one case does not hold up the next
  task automatic order_case(input string what);
    desc_queue.delete();
    part_queue_data.delete();
    part_queue_mark.delete();
    part_queue_id.delete();
    core_reset_minimum(0);
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      copy_expect[s].delete();
    fab_latency_min = 8;
    wait_core_ready();
    $display("order: %s", what);
  endtask

  // Pages, flushes and partials written by a slice since the marks
  task automatic check_written(input int slice, input longint pages_before, input longint flushes_before,
                               input int pages, input int flushes, input string what);
    if (model.pages_written - pages_before != pages)
      fail($sformatf("%s: %0d pages written, expected %0d", what, model.pages_written - pages_before, pages));
    if (model.flushes_written - flushes_before != flushes)
      fail($sformatf("%s: %0d flushes written, expected %0d", what, model.flushes_written - flushes_before, flushes));
    if (copy_expect[slice].size() != 0)
      fail($sformatf("%s: %0d copied partials of slice %0d never flushed", what, copy_expect[slice].size(), slice));
  endtask

  // FLUSH(1), FLUSH(1) and then two partials, while two pages of the slice fill their halves, a third waits
  // in the entry register and a fourth at the head of the slice's queue
  task automatic order_behind_pages(input int slice);
    longint pages_before;
    longint flushes_before;
    bit taken;
    order_case($sformatf("two FLUSH(1) behind four pages of slice %0d", slice));
    load_entries(slice, 0, 4);
    wait_settled(4000, "tables for the flushes behind pages");
    pages_before = model.pages_written;
    flushes_before = model.flushes_written;
    fab_latency_min = ORDER_HOLD;
    /*verilator unroll_disable*/ for (int p = 0; p < 4; p++)
      send_page(slice, p);
    send_flush(slice, 1);
    send_flush(slice, 1);
    wait_requests(model.requests_seen + 32, 2000, "flushes behind pages");
    wait_descriptors_taken(2000, "flushes behind pages", taken);
    send_copied_partial(slice);
    send_copied_partial(slice);
    wait_settled(20000, "flushes behind pages");
    check_written(slice, pages_before, flushes_before, 4, 2, "flushes behind pages");
  endtask

  // PAGE, FLUSH(1) and a partial twelve times, each partial once its FLUSH is taken, then four more pages.
  // The fabric holds every response for ORDER_HOLD cycles, so the pages back up into the ingress.
  task automatic order_interleaved(input int slice);
    longint pages_before;
    longint flushes_before;
    bit taken;
    int rounds;
    order_case($sformatf("PAGE, FLUSH(1) and a partial twelve times on slice %0d", slice));
    load_entries(slice, 0, 4);
    wait_settled(4000, "tables for the interleaved flushes");
    pages_before = model.pages_written;
    flushes_before = model.flushes_written;
    fab_latency_min = ORDER_HOLD;
    desc_wait_worst = 0;
    rounds = 0;
    /*verilator unroll_disable*/ for (int round = 0; round < 12; round++) begin
      send_page(slice, round % 4);
      send_flush(slice, 1);
      wait_descriptors_taken(8000, $sformatf("interleaved flushes, round %0d", round + 1), taken);
      if (!taken)
        break;
      send_copied_partial(slice);
      rounds++;
    end
    if (rounds == 12) begin
      /*verilator unroll_disable*/ for (int p = 0; p < 4; p++)
        send_page(slice, p);
      wait_descriptors_taken(8000, "interleaved flushes, last pages", taken);
    end
    wait_settled(40000, "interleaved flushes");
    check_written(slice, pages_before, flushes_before, 16, 12, "interleaved flushes");
    $display("order: interleaved flushes, %0d of 12 rounds sent, desc_ready low for at most %0d cycles with a descriptor offered",
             rounds, desc_wait_worst);
  endtask

  // Eight pages of another slice, the last waiting in the ingress for a credit, then FLUSH(1), FLUSH(1) and
  // two partials for a slice with nothing queued
  task automatic order_behind_ingress(input int slice, input int other);
    longint pages_before;
    longint flushes_before;
    bit taken;
    order_case($sformatf("two FLUSH(1) of slice %0d behind eight pages of slice %0d in the ingress", slice, other));
    load_entries(other, 0, 4);
    wait_settled(4000, "tables for the flushes behind the ingress");
    pages_before = model.pages_written;
    flushes_before = model.flushes_written;
    fab_latency_min = ORDER_HOLD;
    /*verilator unroll_disable*/ for (int p = 0; p < 8; p++)
      send_page(other, p % 4);
    wait_requests(model.requests_seen + 32, 2000, "flushes behind the ingress");
    wait_descriptors_taken(2000, "pages ahead of the flushes", taken);
    send_flush(slice, 1);
    send_flush(slice, 1);
    wait_descriptors_taken(2000, "flushes behind the ingress", taken);
    send_copied_partial(slice);
    send_copied_partial(slice);
    wait_settled(20000, "flushes behind the ingress");
    check_written(slice, pages_before, flushes_before, 8, 2, "flushes behind the ingress");
  endtask

  // A merged partial, then four pages, CLEAR and FLUSH(1), then a partial
  task automatic order_clear(input int slice);
    longint pages_before;
    longint flushes_before;
    bit taken;
    order_case($sformatf("CLEAR and FLUSH(1) behind four pages of slice %0d", slice));
    load_entries(slice, 0, 4);
    wait_settled(4000, "tables for the clear behind pages");
    send_order_partial(slice, 32'h4000_0000, 32'h3F80_0000, 1'b0);
    wait_partials_taken(slice);
    pages_before = model.pages_written;
    flushes_before = model.flushes_written;
    fab_latency_min = ORDER_HOLD;
    /*verilator unroll_disable*/ for (int p = 0; p < 4; p++)
      send_page(slice, p);
    send_clear(slice);
    send_flush(slice, 1);
    wait_requests(model.requests_seen + 32, 2000, "clear behind pages");
    wait_descriptors_taken(2000, "clear behind pages", taken);
    send_copied_partial(slice);
    wait_settled(20000, "clear behind pages");
    check_written(slice, pages_before, flushes_before, 4, 1, "clear behind pages");
  endtask

  // Twelve FLUSH(1) ahead of their partials, for each slice in turn. The slice's queue in the top holds
  // eight commands and the link stops while it holds six, so six to eight are taken before desc_ready falls.
  // Each partial goes once its FLUSH is taken.
  task automatic flushes_ahead(input int slice);
    longint pages_before;
    longint flushes_before;
    longint sent_before;
    longint give_up;
    longint held;
    string what;
    what = $sformatf("twelve FLUSH(1) of slice %0d ahead of their partials", slice);
    pages_before = model.pages_written;
    flushes_before = model.flushes_written;
    sent_before = descriptors_sent;
    /*verilator unroll_disable*/ for (int i = 0; i < 12; i++)
      send_flush(slice, 1);
    give_up = cycle + 2000;
    while (cycle < give_up && desc_wait < 64 && (desc_queue.size() != 0 || desc_valid))
      @(posedge clk);
    held = descriptors_sent - sent_before;
    if (held < 6 || held > 8)
      fail($sformatf("%s: %0d taken before the link stopped, expected 6 to 8", what, held));
    give_up = cycle + 20000;
    /*verilator unroll_disable*/ for (int i = 0; i < 12; i++) begin
      while (cycle < give_up && descriptors_sent - sent_before <= i)
        @(posedge clk);
      if (descriptors_sent - sent_before <= i) begin
        fail($sformatf("%s: FLUSH %0d never taken", what, i + 1));
        break;
      end
      send_copied_partial(slice);
    end
    wait_settled(20000, what);
    check_written(slice, pages_before, flushes_before, 0, 12, what);
    $display("order: %s, %0d taken before desc_ready fell", what, held);
  endtask

  task automatic order_many_flushes();
    order_case("twelve FLUSH(1) ahead of their partials, each slice in turn");
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      flushes_ahead(s);
  endtask

  // A FLUSH waiting in the top for its partial keeps its slice busy in STATUS, and a HEAD_GROUP write that
  // moves the slice is refused until the flush is done
  task automatic order_group_write(input int slice);
    bit taken;
    logic [31:0] moved;
    order_case($sformatf("HEAD_GROUP write while a FLUSH(1) of slice %0d waits", slice));
    moved = HEAD_GROUP_RESET;
    moved[3*slice +: 3] = 3'(slice ^ 1);
    send_flush(slice, 1);
    wait_descriptors_taken(200, "HEAD_GROUP write while a FLUSH waits", taken);
    wait_cycles(40);
    expect_read(REG_STATUS, 32'h00FF_0000 | (32'd1 << slice), "STATUS while a FLUSH waits");
    write_head_group(moved, 0);
    send_copied_partial(slice);
    wait_settled(4000, "HEAD_GROUP write while a FLUSH waits");
    check_registers("after a HEAD_GROUP write refused while a FLUSH waited");
    clear_errors(32'h200);
    write_head_group(moved, 1);
    write_head_group(HEAD_GROUP_RESET, 1);
  endtask

  // A CLEAR, 256 partials and a FLUSH(1), which flushes all of them at once, however many headers came
  // since the CLEAR was placed, and a FLUSH(1) with one partial after it
  task automatic order_long_set(input int slice);
    bit taken;
    order_case($sformatf("FLUSH(1) after a CLEAR and 256 partials of slice %0d", slice));
    send_clear(slice);
    wait_descriptors_taken(200, "FLUSH(1) after 256 partials", taken);
    /*verilator unroll_disable*/ for (int i = 0; i < 256; i++)
      send_random_partial(slice, 1'b1);
    wait_link_drained(40000, "FLUSH(1) after 256 partials");
    send_flush(slice, 1);
    wait_descriptors_taken(200, "FLUSH(1) after 256 partials", taken);
    wait_slice_settled(slice, 4000);
    send_flush(slice, 1);
    wait_descriptors_taken(200, "FLUSH(1) after 256 partials", taken);
    send_copied_partial(slice);
    wait_settled(4000, "FLUSH(1) after 256 partials");
    if (copy_expect[slice].size() != 0)
      fail("FLUSH(1) after 256 partials: the last partial was not flushed alone");
  endtask

  // An empty partial leaves a NaN maximum as it is, whether the NaN was copied or won a merge. A compare
  // with a NaN of either sign is false, so the partial wins against one on either side, and infinities of
  // equal sign tie, so the state keeps its own.
  task automatic order_nan_maximum();
    longint flushes_before;
    bit taken;
    order_case("NaN and infinite maxima");
    flushes_before = model.flushes_written;
    send_flush(4, 2);
    send_flush(7, 3);
    send_flush(5, 2);
    send_flush(6, 2);
    send_flush(3, 2);
    wait_descriptors_taken(200, "NaN maxima", taken);
    send_order_partial(4, FP_QNAN, 32'h47EE_48AC, 1'b1);
    send_order_partial(4, FP_NEG_INF, 32'h3F80_0000, 1'b0);

    // The NaN partial's maximum wins, a is exp(NaN) = +0 and b is 1, so the flush is that partial again
    send_order_partial(7, 32'h3FC0_0000, 32'h4100_0000, 1'b0);
    send_order_partial(7, FP_QNAN, 32'h47EE_48AC, 1'b1);
    send_order_partial(7, FP_NEG_INF, 32'h4000_0000, 1'b0);

    // Against a NaN state, and with a NaN of negative sign
    send_order_partial(5, FP_QNAN, 32'h47EE_48AC, 1'b0);
    send_order_partial(5, 32'h3FC0_0000, 32'h4100_0000, 1'b1);
    send_order_partial(6, 32'h3FC0_0000, 32'h4100_0000, 1'b0);
    send_order_partial(6, 32'hFFC0_0000, 32'h47EE_48AC, 1'b1);

    // +inf against +inf: a is 1 and b is exp(inf - inf) = +0
    send_order_partial(3, 32'h7F80_0000, 32'h4100_0000, 1'b1);
    send_order_partial(3, 32'h7F80_0000, 32'h47EE_48AC, 1'b0);
    wait_settled(4000, "NaN maxima");
    if (model.flushes_written - flushes_before != 5)
      fail($sformatf("NaN maxima: %0d flushes written, expected 5", model.flushes_written - flushes_before));
    /*verilator unroll_disable*/ for (int s = 3; s < 8; s++)
      if (copy_expect[s].size() != 0)
        fail($sformatf("NaN maxima: the flush of slice %0d never came", s));
  endtask

  // A FLUSH(0) or CLEAR taken one edge before a header, at the same edge or one edge after it, and then a
  // FLUSH(0) once the partial is in. A header taken at the same edge as the command comes first.
  task automatic command_at_header(input int slice, input bit clear, input int offset);
    longint give_up;
    int id;
    bit taken;
    string what;
    what = $sformatf("%s taken %0d edges after a header of slice %0d", clear ? "CLEAR" : "FLUSH(0)", offset, slice);
    give_up = cycle + 2000;
    while (cycle < give_up && (desc_queue.size() != 0 || desc_valid || part_queue_data.size() != 0 || part_valid
                               || !desc_ready || !part_ready))
      @(posedge clk);

    // Command and header a set number of edges apart
    @(negedge clk);
    if (offset < 0) begin
      if (clear)
        send_clear(slice);
      else
        send_flush(slice, 0);
      @(negedge clk);
    end
    id = model.part_next_id;
    send_order_partial(slice, {1'b0, 8'(8'd124 + random_below(8)), 23'(random32())}, 32'h3F80_0000, 1'b0);
    if (offset > 0)
      @(negedge clk);
    if (offset >= 0) begin
      if (clear)
        send_clear(slice);
      else
        send_flush(slice, 0);
    end

    // The command's own flush, then the one that follows
    if (!clear)
      copy_expect[slice].push_back((offset < 0) ? -1 : id);
    copy_expect[slice].push_back((offset < 0) ? id : -1);

    wait_link_drained(2000, what);
    if (desc_accept_cycle - header_last_cycle != offset)
      fail($sformatf("%s: the descriptor was taken %0d edges after the header", what, desc_accept_cycle - header_last_cycle));
    wait_cycles(40);
    send_flush(slice, 0);
    wait_descriptors_taken(200, what, taken);
    wait_slice_settled(slice, 4000);
    if (copy_expect[slice].size() != 0)
      fail($sformatf("%s: %0d expected flushes never came", what, copy_expect[slice].size()));
    copy_expect[slice].delete();
  endtask

  task automatic order_at_header(input int slice);
    order_case($sformatf("FLUSH(0) and CLEAR around a header of slice %0d", slice));
    /*verilator unroll_disable*/ for (int offset = -1; offset <= 1; offset++) begin
      command_at_header(slice, 1'b0, offset);
      command_at_header(slice, 1'b1, offset);
    end
  endtask

  // An old request that the fabric drops without returning its other beats
  function automatic void fabric_forget(input int index);
    if (fab_old[index])
      fab_old_pending--;
    fab_address.delete(index);
    fab_tag.delete(index);
    fab_beat.delete(index);
    fab_ready_cycle.delete(index);
    fab_old.delete(index);
    fab_hold.delete(index);
  endfunction

  // The drop window after a core reset, with 16 requests of slice 0 open and the fabric quiet from edge R,
  // where fab_rsp_ready rises. With no beat the window ends at edge R + 1025, and a request waiting for it
  // is valid after edge R + 1026. With the first beat of the old request 0 at edge R + 1024, after 1023
  // quiet cycles, that beat is dropped and the window runs another 1025 edges. The new page uses the same
  // tags and another physical page, so an old beat that lands shows in its rows.
  task automatic drop_window_quiet(input bit old_beat);
    longint give_up;
    longint ready_edge;
    longint rise_before;
    longint returned;
    longint expected;
    longint offered;
    int kept;
    string what;
    what = old_beat ? "drop window with an old beat at R + 1024" : "drop window with no old beat";
    order_case(what);
    load_entry(0, 9, random_entry());
    wait_settled(4000, what);
    fab_latency_min = 1000000;
    send_page(0, 9);
    wait_requests(model.requests_seen + 16, 2000, what);
    wait_cycles(8);
    core_reset_minimum(0);
    fab_latency_min = 8;
    load_entry(0, 9, random_entry());
    send_page(0, 9);
    rise_before = request_rise_cycle;

    // Edge R, then only the old request 0 stays open, and only with an old beat
    give_up = cycle + 100;
    while (cycle < give_up && rsp_ready_rise <= last_reset_cycle)
      @(posedge clk);
    ready_edge = rsp_ready_rise;
    @(negedge clk);
    if (fab_index >= 0 || fab_old_pending != fab_address.size())
      fail($sformatf("%s: the fabric holds %0d requests, %0d of them old, and drives index %0d", what,
                     fab_address.size(), fab_old_pending, fab_index));
    kept = -1;
    /*verilator unroll_disable*/ for (int i = fab_address.size() - 1; i >= 0; i--) begin
      if (old_beat && fab_tag[i] == 8'h00)
        kept = i;
      else
        fabric_forget(i);
    end

    expected = ready_edge + FAB_QUIET + 2;
    if (old_beat) begin
      if (kept < 0) begin
        fail($sformatf("%s: no open request with tag 00 at the reset", what));
        return;
      end
      fab_ready_cycle[0] = ready_edge + FAB_QUIET - 1;
      returned = beats_returned;
      give_up = cycle + 2 * FAB_QUIET;
      while (cycle < give_up && fab_index < 0)
        @(negedge clk);
      fab_ready_cycle[0] = cycle + 1000000;
      while (cycle < give_up && beats_returned == returned)
        @(negedge clk);
      if (fab_last_beat_cycle != ready_edge + FAB_QUIET)
        fail($sformatf("%s: the bench's beat was taken at R + %0d", what, fab_last_beat_cycle - ready_edge));
      fabric_forget(0);
      expected = fab_last_beat_cycle + FAB_QUIET + 2;
    end

    // The first new request
    give_up = cycle + 4 * FAB_QUIET;
    while (cycle < give_up && request_rise_cycle == rise_before)
      @(posedge clk);
    offered = request_rise_cycle - 1;
    if (request_rise_cycle == rise_before)
      fail($sformatf("%s: no request after the reset", what));
    else if (offered != expected)
      fail($sformatf("%s: the first request after the reset is valid after edge R + %0d, expected R + %0d", what,
                     offered - ready_edge, expected - ready_edge));
    $display("order: %s, first request valid after edge R + %0d", what, offered - ready_edge);
    wait_settled(6000, what);
  endtask

  // The merge run ends with these cases. +test=order runs them alone, and +case=NAME one of them.
  task automatic test_order();
    string only;
    only = "";
    void'($value$plusargs("case=%s", only));
    if (only == "" || only == "pages")
      order_behind_pages(1);
    if (only == "" || only == "interleaved")
      order_interleaved(2);
    if (only == "" || only == "ingress")
      order_behind_ingress(6, 5);
    if (only == "" || only == "clear")
      order_clear(3);
    if (only == "" || only == "many")
      order_many_flushes();
    if (only == "" || only == "group")
      order_group_write(6);
    if (only == "" || only == "long")
      order_long_set(3);
    if (only == "" || only == "header")
      order_at_header(0);
    if (only == "" || only == "nan")
      order_nan_maximum();
    if (only == "" || only == "quiet")
      drop_window_quiet(1'b0);
    if (only == "" || only == "beat")
      drop_window_quiet(1'b1);
    check_registers("after the order test");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test: a slice woken right after it went idle

  task automatic test_idle_wake();
    longint pages_before;
    load_entries(0, 0, 4);
    load_entries(5, 0, 4);
    wait_core_ready();
    /*verilator unroll_disable*/ for (int offset = 0; offset < 14; offset++) begin
      int slice;
      slice = (offset % 2 == 0) ? 0 : 5;
      pages_before = model.pages_written;
      send_page(slice, offset % 4);
      send_flush(slice, 1);

      // Hold the write stream near the end of the page so that the last credit comes back late
      while (model.write_kind[slice] != 0 || model.write_next[slice] < 250)
        @(posedge clk);
      wr_hold_until = cycle + (offset % 4) * 3;
      while (model.pages_written == pages_before)
        @(posedge clk);
      wait_cycles(offset);

      // Partial header, page descriptor and a write credit right after the slice went idle
      send_random_partial(slice, 1'b0);
      send_page(slice, (offset + 1) % 4);
      wr_hold_until = cycle + 2;
      wait_settled(20000, $sformatf("slice woken %0d cycles after going idle", offset));
    end
    check_registers("after the idle wake test");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test: table sweep after reset and after a group change

  task automatic test_sweep();
    // Never-written entries right after reset, while the sweep runs
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      send_page(s, random_below(256));
    wait_settled(4000, "pages of never-written entries");
    if (model.error_bits[7:0] != 8'hFF)
      fail("sweep: the model expects an error in every slice");
    wait_core_ready();
    check_registers("after pages of never-written entries");
    clear_errors(32'h3FF);

    // Groups of two: never-written entries raise the error in both members
    write_head_group(groups_value(0, 0, 2, 2, 4, 4, 6, 6), 1);
    /*verilator unroll_disable*/ for (int g = 0; g < 8; g += 2)
      send_page(g, 100 + g);
    wait_settled(4000, "never-written entries in groups of two");
    check_registers("after never-written entries in groups of two");
    clear_errors(32'h3FF);

    // Load, fetch, change the groups, fetch the old entries (swept), reload and fetch again
    /*verilator unroll_disable*/ for (int g = 0; g < 8; g += 2)
      load_entries(g, 0, 3);
    /*verilator unroll_disable*/ for (int g = 0; g < 8; g += 2)
      send_page(g, 1);
    wait_settled(20000, "pages before the group change");
    write_head_group(groups_value(0, 0, 0, 0, 4, 4, 6, 7), 1);
    send_page(0, 1);
    send_page(4, 2);
    send_page(6, 0);
    send_page(7, 0);
    wait_settled(20000, "pages after the group change");
    check_registers("after the group change");
    clear_errors(32'h3FF);
    load_entries(0, 0, 3);
    load_entries(6, 0, 3);
    load_entries(7, 0, 3);
    send_page(0, 1);
    send_page(4, 2);
    send_page(6, 0);
    send_page(7, 2);
    wait_settled(20000, "pages after the reload");
    write_head_group(HEAD_GROUP_RESET, 1);
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
      send_page(s, 0);
    wait_settled(20000, "pages after the return to single groups");
    check_registers("after the sweep test");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = random_state ^ (64'(seed) * 64'hD134_2543_DE82_EF95);
    void'(random32());
    ring_phase_ns = 0.137 + 0.613 * (seed % 16);
    $display("bench: test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns at phase %0.3f ns", test_name, seed,
             period_ns, ring_period_ns, ring_phase_ns);
    clocks_started = 1'b1;

    // The design's assertions read its state, which is random until the reset has reached every flop
    $assertoff;

    // Both resets from power-up, at their minimum lengths
    if (test_name == "resets")
      power_up_read = ring_post(ring_flit(RING_READ, 6'd0, REG_HEAD_GROUP, 32'd0));
    repeat (RST_MIN_CYCLES) @(posedge clk);
    repeat (RING_RST_MIN_CYCLES) @(posedge ring_clk);
    #(period_ns * 0.37);
    core_reset_done();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_armed = 1'b1;
    ring_armed = 1'b1;
    repeat (16) @(posedge clk);
    $asserton;

    case (test_name)
      "workload": test_workload();
      "sharing": test_sharing();
      "ring": test_ring();
      "resets": test_resets();
      "stalls": test_stalls();
      "errors": test_errors();
      "merge": begin
        test_merge();
        test_order();
      end
      "idle_wake": test_idle_wake();
      "sweep": test_sweep();
      "turns": test_turns();
      "order": test_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    $display("bench: %0d descriptors, %0d requests, %0d response beats (%0d after a reset), %0d write beats (%0d pages, %0d flushes), %0d partials, %0d ring flits",
             descriptors_sent, model.requests_seen, beats_returned, beats_old, model.beats_written,
             model.pages_written, model.flushes_written, partials_sent, flits_seen);
    $display("bench: simulated %0.1f us", $realtime / 1000.0);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (clocks_started);
    #(3000000.0);
    fail("watchdog: the run did not end within 3 ms");
    finish_run();
  end

  always @(posedge clk)
    if (model.errors > 200)
      finish_run();

endmodule
