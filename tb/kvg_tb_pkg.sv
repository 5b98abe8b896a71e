// Reference arithmetic and encodings for the engine testbench
package kvg_tb_pkg;

  // Loops carry a pragma that keeps the simulator from unrolling them, because unrolled they made the
  // generated C++ take minutes to compile.

  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_NEG_INF = 32'hFF80_0000;
  localparam logic [31:0] FP_QNAN = 32'h7FC0_0000;
  localparam logic [63:0] LOG2E = 64'd1549082005;
  localparam int PART_SLOTS = 512;

  // Register offsets and reset values
  localparam logic [11:0] REG_RST = 12'h000;
  localparam logic [11:0] REG_ID = 12'h004;
  localparam logic [11:0] REG_HEAD_GROUP = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_PAGES = 12'h014;
  localparam logic [11:0] REG_FLUSHES = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4B56_4704;
  localparam logic [31:0] HEAD_GROUP_RESET = 32'h00FA_C688;
  localparam logic [31:0] RST_KEY = 32'h0000_000A;

  // Descriptor operations
  localparam logic [3:0] OP_PAGE = 4'd1;
  localparam logic [3:0] OP_TABLE = 4'd2;
  localparam logic [3:0] OP_FLUSH = 4'd3;
  localparam logic [3:0] OP_CLEAR = 4'd4;

  // Ring operations
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ_RSP = 2'd2;
  localparam logic [1:0] RING_WRITE_RSP = 2'd3;

  function automatic logic [63:0] desc_word(input logic [3:0] op, input logic [2:0] group,
                                            input logic [2:0] slice, input logic [7:0] index,
                                            input logic [31:0] payload);
    /* verilator no_inline_task */
    return {op, group, 6'd0, slice, index, 8'd0, payload};
  endfunction

  function automatic logic [63:0] ring_flit(input logic [1:0] op, input logic [5:0] node,
                                            input logic [11:0] address, input logic [31:0] data);
    /* verilator no_inline_task */
    return {op, node, address, 1'b0, 11'd0, data};
  endfunction

  // Block-table entry fields
  function automatic logic [31:0] table_entry(input logic valid, input logic [1:0] die,
                                             input logic [3:0] tile, input logic [20:0] ppage);
    /* verilator no_inline_task */
    return {valid, 4'd0, die, tile, ppage};
  endfunction

  function automatic logic [39:0] page_address(input logic [31:0] entry, input logic [3:0] request);
    /* verilator no_inline_task */
    return {entry[26:25], entry[24:21], entry[20:0], request, 9'd0};
  endfunction

  // Fabric beat data, a function of the request address, beat and word
  function automatic logic [31:0] xorshift32(input logic [31:0] value);
    /* verilator no_inline_task */
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [255:0] beat_data(input logic [39:0] address, input logic [3:0] beat);
    /* verilator no_inline_task */
    logic [255:0] data;
    logic [31:0] base;
    logic [31:0] value;
    base = xorshift32({1'b0, address[39:9]} ^ 32'h6A09_E667);
    /*verilator unroll_disable*/ for (int word = 0; word < 8; word++) begin
      value = base ^ (32'({beat, 3'(word)}) * 32'h9E37_79B1);
      data[32*word +: 32] = xorshift32(value);
    end
    return data;
  endfunction

  // FP32 with round to nearest even and flush to zero
  function automatic logic fp_is_nan(input logic [31:0] x);
    /* verilator no_inline_task */
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic logic [31:0] fp_pack(input logic sign, input int exponent, input logic [23:0] significand);
    /* verilator no_inline_task */
    if (exponent <= 0)
      return {sign, 31'd0};
    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};
    return {sign, exponent[7:0], significand[22:0]};
  endfunction

  function automatic logic [31:0] fp_mul(input logic [31:0] x, input logic [31:0] y);
    /* verilator no_inline_task */
    logic sign;
    logic [47:0] product;
    logic [24:0] rounded;
    logic guard;
    logic sticky;
    int exponent;

    sign = x[31] ^ y[31];
    if (fp_is_nan(x) || fp_is_nan(y))
      return FP_QNAN;
    if (x[30:23] == 8'hFF || y[30:23] == 8'hFF) begin
      if (x[30:23] == 0 || y[30:23] == 0)
        return FP_QNAN;
      return {sign, 8'hFF, 23'd0};
    end
    if (x[30:23] == 0 || y[30:23] == 0)
      return {sign, 31'd0};

    product = {1'b1, x[22:0]} * {1'b1, y[22:0]};
    exponent = int'(x[30:23]) + int'(y[30:23]) - 127;
    if (product[47]) begin
      exponent = exponent + 1;
      rounded = {1'b0, product[47:24]};
      guard = product[23];
      sticky = |product[22:0];
    end else begin
      rounded = {1'b0, product[46:23]};
      guard = product[22];
      sticky = |product[21:0];
    end
    if (guard && (sticky || rounded[0]))
      rounded = rounded + 1;
    if (rounded[24]) begin
      rounded = rounded >> 1;
      exponent = exponent + 1;
    end
    return fp_pack(sign, exponent, rounded[23:0]);
  endfunction

  function automatic logic [31:0] fp_add(input logic [31:0] x, input logic [31:0] y);
    /* verilator no_inline_task */
    logic [31:0] major;
    logic [31:0] minor;
    logic [63:0] major_sig;
    logic [63:0] minor_sig;
    logic [63:0] sum;
    logic [24:0] rounded;
    logic guard;
    logic sticky;
    int shift;
    int exponent;

    if (fp_is_nan(x) || fp_is_nan(y))
      return FP_QNAN;
    if (x[30:23] == 8'hFF && y[30:23] == 8'hFF)
      return (x[31] == y[31]) ? x : FP_QNAN;
    if (x[30:23] == 8'hFF)
      return x;
    if (y[30:23] == 8'hFF)
      return y;
    if (x[30:23] == 0 && y[30:23] == 0)
      return {x[31] & y[31], 31'd0};
    if (x[30:23] == 0)
      return y;
    if (y[30:23] == 0)
      return x;

    // Larger magnitude first
    if (x[30:0] >= y[30:0]) begin
      major = x;
      minor = y;
    end else begin
      major = y;
      minor = x;
    end

    major_sig = {9'd0, 1'b1, major[22:0], 31'd0};
    minor_sig = {9'd0, 1'b1, minor[22:0], 31'd0};
    shift = int'(major[30:23]) - int'(minor[30:23]);
    if (shift > 56) begin
      minor_sig = 64'd1;
    end else if (shift > 0) begin
      sticky = (minor_sig & ((64'd1 << shift) - 1)) != 0;
      minor_sig = (minor_sig >> shift) | {63'd0, sticky};
    end

    if (major[31] == minor[31])
      sum = major_sig + minor_sig;
    else
      sum = major_sig - minor_sig;
    if (sum == 0)
      return 32'd0;

    // Leading one to bit 54
    exponent = int'(major[30:23]);
    if (sum[55]) begin
      sum = (sum >> 1) | {63'd0, sum[0]};
      exponent = exponent + 1;
    end
    while (!sum[54]) begin
      sum = sum << 1;
      exponent = exponent - 1;
    end

    rounded = {1'b0, sum[54:31]};
    guard = sum[30];
    sticky = |sum[29:0];
    if (guard && (sticky || rounded[0]))
      rounded = rounded + 1;
    if (rounded[24]) begin
      rounded = rounded >> 1;
      exponent = exponent + 1;
    end
    return fp_pack(major[31], exponent, rounded[23:0]);
  endfunction

  function automatic logic [31:0] fp_neg(input logic [31:0] x);
    /* verilator no_inline_task */
    return {~x[31], x[30:0]};
  endfunction

  // Ordered compare with zeros and subnormals taken as zero
  function automatic logic [32:0] fp_key(input logic [31:0] x);
    /* verilator no_inline_task */
    if (x[30:23] == 0)
      return 33'h1_0000_0000;
    if (x[31])
      return {1'b0, ~x};
    return {1'b1, x};
  endfunction

  function automatic logic fp_ge(input logic [31:0] x, input logic [31:0] y);
    /* verilator no_inline_task */
    return fp_key(x) >= fp_key(y);
  endfunction

  // Table entry T_k[j] = round(2^(j / 2^(6(k+1))) * 2^30). Double precision leaves an error near 2^-22 before
  // the rounding, far inside the margin, and the exp vectors check every digit position.
  function automatic logic [63:0] exp_table(input int k, input int j);
    /* verilator no_inline_task */
    real value;
    value = $pow(2.0, real'(j) / $pow(2.0, 6.0 * (k + 1))) * 1073741824.0;
    return 64'($floor(value + 0.5));
  endfunction

  function automatic logic [31:0] fp_exp(input logic [31:0] x);
    /* verilator no_inline_task */
    logic [63:0] fixed;
    logic [63:0] scaled;
    logic [63:0] power;
    logic [23:0] fraction;
    logic [22:0] mantissa;
    logic [6:0] low;
    int exponent;
    int whole;

    if (x[30:23] == 0)
      return FP_ONE;
    if (x[30:23] >= 134)
      return 32'd0;

    exponent = int'(x[30:23]);
    fixed = {40'd0, 1'b1, x[22:0]};
    if (exponent >= 126)
      fixed = fixed << (exponent - 126);
    else
      fixed = fixed >> (126 - exponent);

    scaled = (fixed * LOG2E) >> 30;
    whole = int'(scaled >> 24);
    if (scaled[23:0] == 0) begin
      whole = -whole;
      fraction = 24'd0;
    end else begin
      whole = -whole - 1;
      fraction = 24'(25'h100_0000 - {1'b0, scaled[23:0]});
    end

    power = exp_table(0, int'(fraction[23:18]));
    power = (power * exp_table(1, int'(fraction[17:12])) + (64'd1 << 29)) >> 30;
    power = (power * exp_table(2, int'(fraction[11:6])) + (64'd1 << 29)) >> 30;
    power = (power * exp_table(3, int'(fraction[5:0])) + (64'd1 << 29)) >> 30;

    mantissa = power[29:7];
    low = power[6:0];
    if (low > 7'd64 || (low == 7'd64 && power[7])) begin
      if (mantissa == 23'h7F_FFFF) begin
        mantissa = 23'd0;
        whole = whole + 1;
      end else begin
        mantissa = mantissa + 1;
      end
    end
    if (whole + 127 <= 0)
      return 32'd0;
    return {1'b0, 8'(whole + 127), mantissa};
  endfunction

  // Reference state of the engine and the checks of its outputs
  class kvg_reference;
    int errors = 0;
    int quiet = 0;

    logic [31:0] head_group = HEAD_GROUP_RESET;
    logic [31:0] tables [8][256];
    logic [9:0] error_bits = '0;
    logic [31:0] pages = '0;
    logic [31:0] flushes = '0;

    // Fetch: pages each leader will read, in order
    logic [31:0] fetch_expect [8][$];
    int fetch_next [8];
    int fetch_half_next [8];
    int fetch_half_now [8];

    // Write-out: pages and flushes each slice will send
    logic [31:0] page_expect [8][$];
    logic [255:0] flush_expect [8][$];
    int write_kind [8];
    int write_next [8];
    logic [31:0] write_entry [8];
    logic [255:0] write_flush [8][17];

    // Merge state per slice
    bit merge_empty [8];
    logic [31:0] merge_m [8];
    logic [31:0] merge_l [8];
    logic [31:0] merge_o [8][128];
    int merge_taken [8];
    int merge_command [8][$];
    int merge_waiting [8][$];
    logic [255:0] vector_flush [8][$];

    // A sender error leaves a slice's merge results undefined until the next core reset
    bit merge_undefined [8];
    bit write_unchecked [8];

    // Partials by slot
    logic [2:0] part_slice [PART_SLOTS];
    logic [31:0] part_m [PART_SLOTS];
    logic [31:0] part_l [PART_SLOTS];
    logic [4095:0] part_o [PART_SLOTS];
    bit part_void [PART_SLOTS];
    int part_next_id = 0;

    // Counts and times for the report
    longint requests_seen = 0;
    longint beats_written = 0;
    longint pages_written = 0;
    longint flushes_written = 0;
    longint page_done_cycle [$];
    longint page_done_beats [$];
    longint page_beats = 0;
    longint flush_start_cycle [8];
    longint last_write_cycle [8];

    function new();
      /*verilator unroll_disable*/ for (int i = 0; i < PART_SLOTS; i++)
        part_void[i] = 1'b0;
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
        flush_start_cycle[s] = 0;
        last_write_cycle[s] = 0;
      end
      reset();
    endfunction

    function void fail(input string message);
      errors++;
      if (errors <= 40 && !quiet)
        $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    function logic [2:0] group_of(input int slice);
      return head_group[3*slice +: 3];
    endfunction

    function int leader_of_group(input logic [2:0] group);
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
        if (group_of(s) == group)
          return s;
      return -1;
    endfunction

    function int leader_of(input int slice);
      return leader_of_group(group_of(slice));
    endfunction

    function void merge_clear(input int slice);
      merge_empty[slice] = 1'b1;
      merge_taken[slice] = 0;
    endfunction

    // Core reset: everything but the partial slots goes back to its reset state
    function void reset();
      head_group = HEAD_GROUP_RESET;
      error_bits = '0;
      pages = '0;
      flushes = '0;
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
        /*verilator unroll_disable*/ for (int e = 0; e < 256; e++)
          tables[s][e] = '0;
        fetch_expect[s].delete();
        fetch_next[s] = 0;
        fetch_half_next[s] = 0;
        fetch_half_now[s] = 0;
        page_expect[s].delete();
        flush_expect[s].delete();
        vector_flush[s].delete();
        write_kind[s] = -1;
        write_next[s] = 0;
        merge_clear(s);
        merge_m[s] = '0;
        merge_l[s] = '0;
        merge_command[s].delete();
        merge_waiting[s].delete();
        merge_undefined[s] = 1'b0;
        write_unchecked[s] = 1'b0;
      end
    endfunction

    // Flush beats of the running state
    function void emit_flush(input int slice);
      logic [255:0] beat;
      logic [255:0] beats [17];
      logic [255:0] expected;
      /*verilator unroll_disable*/ for (int b = 0; b < 16; b++) begin
        /*verilator unroll_disable*/ for (int k = 0; k < 8; k++)
          beat[32*k +: 32] = merge_empty[slice] ? 32'd0 : merge_o[slice][8*b + k];
        beats[b] = beat;
      end
      beat = '0;
      beat[31:0] = merge_empty[slice] ? FP_NEG_INF : merge_m[slice];
      beat[63:32] = merge_empty[slice] ? 32'd0 : merge_l[slice];
      beats[16] = beat;
      /*verilator unroll_disable*/ for (int b = 0; b < 17; b++)
        flush_expect[slice].push_back(beats[b]);

      // Cross-check of the bench arithmetic against the model's vectors
      if (vector_flush[slice].size() >= 17) begin
        /*verilator unroll_disable*/ for (int b = 0; b < 17; b++) begin
          expected = vector_flush[slice].pop_front();
          if (expected != beats[b])
            fail($sformatf("bench merge of slice %0d differs from the vector file at flush beat %0d: %h against %h",
                           slice, b, beats[b], expected));
        end
      end
    endfunction

    function void merge_apply(input int slice, input int id);
      logic [31:0] mp;
      logic [31:0] lp;
      logic [31:0] maximum;
      logic [31:0] a;
      logic [31:0] b;
      mp = part_m[id];
      lp = part_l[id];
      if (mp == FP_NEG_INF)
        return;
      if (merge_empty[slice]) begin
        merge_empty[slice] = 1'b0;
        merge_m[slice] = mp;
        merge_l[slice] = lp;
        /*verilator unroll_disable*/ for (int i = 0; i < 128; i++)
          merge_o[slice][i] = part_o[id][32*i +: 32];
        return;
      end
      if (fp_ge(merge_m[slice], mp)) begin
        maximum = merge_m[slice];
        a = FP_ONE;
        b = fp_exp(fp_add(mp, fp_neg(maximum)));
      end else begin
        maximum = mp;
        a = fp_exp(fp_add(merge_m[slice], fp_neg(maximum)));
        b = FP_ONE;
      end
      merge_l[slice] = fp_add(fp_mul(a, merge_l[slice]), fp_mul(b, lp));
      /*verilator unroll_disable*/ for (int i = 0; i < 128; i++)
        merge_o[slice][i] = fp_add(fp_mul(a, merge_o[slice][i]), fp_mul(b, part_o[id][32*i +: 32]));
      merge_m[slice] = maximum;
    endfunction

    // Commands take effect in order; a FLUSH waits for its count of partials
    function void merge_progress(input int slice);
      forever begin
        if (merge_command[slice].size() != 0) begin
          if (merge_command[slice][0] < 0) begin
            void'(merge_command[slice].pop_front());
            merge_clear(slice);
            continue;
          end
          if (merge_taken[slice] >= merge_command[slice][0]) begin
            void'(merge_command[slice].pop_front());
            emit_flush(slice);
            merge_clear(slice);
            continue;
          end
        end
        if (merge_waiting[slice].size() != 0) begin
          merge_apply(slice, merge_waiting[slice].pop_front());
          merge_taken[slice]++;
          continue;
        end
        break;
      end
    endfunction

    // A partial whose last beat the engine took
    function void partial_taken(input int id);
      if (part_void[id] || merge_undefined[part_slice[id]])
        return;
      merge_waiting[part_slice[id]].push_back(id);
      merge_progress(int'(part_slice[id]));
    endfunction

    function int new_partial(input logic [255:0] beats [17]);
      int id;
      id = part_next_id;
      part_next_id = (part_next_id + 1) % PART_SLOTS;
      part_slice[id] = beats[0][66:64];
      part_m[id] = beats[0][31:0];
      part_l[id] = beats[0][63:32];
      /*verilator unroll_disable*/ for (int b = 0; b < 16; b++)
        part_o[id][256*b +: 256] = beats[b + 1];
      part_void[id] = 1'b0;
      return id;
    endfunction

    // A descriptor the engine took
    function void descriptor(input logic [63:0] word);
      logic [3:0] op;
      logic [2:0] group;
      int slice;
      logic [7:0] index;
      logic [31:0] payload;
      int leader;
      op = word[63:60];
      group = word[59:57];
      slice = int'(word[50:48]);
      index = word[47:40];
      payload = word[31:0];
      leader = leader_of_group(group);
      case (op)
        OP_PAGE: begin
          if (leader < 0) begin
            error_bits[8] = 1'b1;
          end else begin
            /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
              if (group_of(s) == group) begin
                if (tables[s][payload[7:0]][31])
                  page_expect[s].push_back(tables[s][payload[7:0]]);
                else
                  error_bits[s] = 1'b1;
              end
            end
            if (tables[leader][payload[7:0]][31])
              fetch_expect[leader].push_back(tables[leader][payload[7:0]]);
          end
        end
        OP_TABLE: begin
          if (leader < 0)
            error_bits[8] = 1'b1;
          else
            for (int s = 0; s < 8; s++)
              if (group_of(s) == group)
                tables[s][index] = payload;
        end
        OP_FLUSH: begin
          if (!merge_undefined[slice]) begin
            merge_command[slice].push_back(int'(payload[3:0]));
            merge_progress(slice);
          end
        end
        OP_CLEAR: begin
          if (!merge_undefined[slice]) begin
            merge_command[slice].push_back(-1);
            merge_progress(slice);
          end
        end
        default: error_bits[8] = 1'b1;
      endcase
    endfunction

    // Accepted HEAD_GROUP write: both groups of every moved slice are swept
    function void new_head_group(input logic [31:0] value);
      bit affected [8];
      logic [31:0] old_value;
      old_value = head_group;
      /*verilator unroll_disable*/ for (int g = 0; g < 8; g++)
        affected[g] = 1'b0;
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
        if (old_value[3*s +: 3] != value[3*s +: 3]) begin
          affected[old_value[3*s +: 3]] = 1'b1;
          affected[value[3*s +: 3]] = 1'b1;
        end
      end
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
        if (affected[old_value[3*s +: 3]] || affected[value[3*s +: 3]]) begin
          /*verilator unroll_disable*/ for (int e = 0; e < 256; e++)
            tables[s][e] = '0;
          fetch_half_next[s] = -1;
        end
      end
      head_group = {8'd0, value[23:0]};
    endfunction

    // A read request the engine sent
    function void request(input logic [39:0] address, input logic [7:0] tag);
      int leader;
      int number;
      logic [31:0] entry;
      requests_seen++;
      leader = int'(tag[7:5]);
      if (fetch_expect[leader].size() == 0) begin
        fail($sformatf("unexpected request %h with tag %h", address, tag));
        return;
      end
      entry = fetch_expect[leader][0];
      number = fetch_next[leader];
      if (tag[3:0] != 4'(number))
        fail($sformatf("slice %0d sent request %0d, expected %0d", leader, tag[3:0], number));
      if (address != page_address(entry, 4'(number)))
        fail($sformatf("slice %0d request %0d address %h, expected %h", leader, number, address,
                       page_address(entry, 4'(number))));
      if (number == 0) begin
        if (fetch_half_next[leader] >= 0 && int'(tag[4]) != fetch_half_next[leader])
          fail($sformatf("slice %0d filled half %0d, expected half %0d", leader, tag[4], fetch_half_next[leader]));
        fetch_half_now[leader] = int'(tag[4]);
      end else if (int'(tag[4]) != fetch_half_now[leader]) begin
        fail($sformatf("slice %0d changed half within a page", leader));
      end
      if (number == 15) begin
        void'(fetch_expect[leader].pop_front());
        fetch_next[leader] = 0;
        fetch_half_next[leader] = 1 - fetch_half_now[leader];
      end else begin
        fetch_next[leader] = number + 1;
      end
    endfunction

    // A write-stream beat the engine sent
    function void write(input logic [11:0] tag, input logic [255:0] data, input logic last, input longint cycle);
      int slice;
      int kind;
      int beat;
      logic [255:0] expected;
      bit expected_last;
      slice = int'(tag[11:9]);
      kind = int'(tag[8]);
      beat = int'(tag[7:0]);
      beats_written++;
      last_write_cycle[slice] = cycle;

      if (write_kind[slice] < 0) begin
        if (beat != 0) begin
          fail($sformatf("slice %0d stream starts at beat %0d (kind %0d)", slice, beat, kind));
          return;
        end
        if (kind == 0) begin
          if (page_expect[slice].size() == 0) begin
            fail($sformatf("slice %0d writes a page that was not asked for", slice));
            return;
          end
          write_entry[slice] = page_expect[slice].pop_front();
        end else if (merge_undefined[slice]) begin
          write_unchecked[slice] = 1'b1;
        end else begin
          if (flush_expect[slice].size() < 17) begin
            fail($sformatf("slice %0d writes a flush that was not asked for", slice));
            return;
          end
          /*verilator unroll_disable*/ for (int b = 0; b < 17; b++)
            write_flush[slice][b] = flush_expect[slice].pop_front();
          flush_start_cycle[slice] = cycle;
        end
        write_kind[slice] = kind;
        write_next[slice] = 0;
      end

      if (kind != write_kind[slice]) begin
        fail($sformatf("slice %0d puts kind %0d into a stream of kind %0d", slice, kind, write_kind[slice]));
        return;
      end
      if (beat != write_next[slice])
        fail($sformatf("slice %0d kind %0d beat %0d, expected beat %0d", slice, kind, beat, write_next[slice]));

      if (kind == 0) begin
        page_beats++;
        expected = beat_data(page_address(write_entry[slice], 4'(beat / 16)), 4'(beat % 16));
        expected_last = beat == 255;
      end else begin
        expected = beat < 17 ? write_flush[slice][beat] : '0;
        expected_last = beat == 16;
      end
      if (kind == 1 && write_unchecked[slice])
        expected = data;
      if (data != expected) begin
        fail($sformatf("slice %0d kind %0d beat %0d data %h, expected %h", slice, kind, beat, data, expected));
        if (kind == 0)
          explain_page(slice, beat, data);
      end
      if (last != expected_last)
        fail($sformatf("slice %0d kind %0d beat %0d wr_last %0d", slice, kind, beat, last));

      write_next[slice] = beat + 1;
      if (expected_last || last) begin
        write_kind[slice] = -1;
        write_unchecked[slice] = 1'b0;
        if (kind == 0) begin
          pages_written++;
          pages++;
          page_done_cycle.push_back(cycle);
          page_done_beats.push_back(page_beats);
        end else begin
          flushes_written++;
          flushes++;
        end
      end
    endfunction

    // Which page the data belongs to, among those the slice still has to write and its table
    function void explain_page(input int slice, input int beat, input logic [255:0] data);
      logic [39:0] address;
      /*verilator unroll_disable*/ for (int i = 0; i < page_expect[slice].size(); i++)
        if (beat_data(page_address(page_expect[slice][i], 4'(beat / 16)), 4'(beat % 16)) == data)
          $display("  the data is beat %0d of the page %0d places later in the slice's queue (entry %h)", beat,
                   i + 1, page_expect[slice][i]);
      /*verilator unroll_disable*/ for (int e = 0; e < 256; e++) begin
        /*verilator unroll_disable*/ for (int r = 0; r < 256; r++)
          if (beat_data(page_address(tables[slice][e], 4'(r / 16)), 4'(r % 16)) == data)
            $display("  the data is row %0d of table entry %0d (%h) of slice %0d", r, e, tables[slice][e], slice);
      end
    endfunction

    // Nothing left to fetch, write or merge
    function bit settled();
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
        if (fetch_expect[s].size() != 0 || page_expect[s].size() != 0 || flush_expect[s].size() != 0)
          return 1'b0;
        if (write_kind[s] >= 0 || merge_command[s].size() != 0)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit slice_settled(input int slice);
      return merge_command[slice].size() == 0 && flush_expect[slice].size() == 0 && write_kind[slice] < 0
             && page_expect[slice].size() == 0;
    endfunction

    function void show();
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++)
        if (fetch_expect[s].size() != 0 || page_expect[s].size() != 0 || flush_expect[s].size() != 0
            || merge_command[s].size() != 0 || write_kind[s] >= 0)
          $display("  slice %0d: %0d pages to fetch (next request %0d), %0d pages and %0d flush beats to write, %0d commands, %0d partials waiting, stream kind %0d at beat %0d",
                   s, fetch_expect[s].size(), fetch_next[s], page_expect[s].size(), flush_expect[s].size(),
                   merge_command[s].size(), merge_waiting[s].size(), write_kind[s], write_next[s]);
    endfunction
  endclass

endpackage
