// Merge unit of a slice, which folds partial results into the running output
//
// A partial's header goes to the header register on arrival when that is free
// (else through the beat buffer), and its factors (a, b) and new sum l are
// prepared while the lanes still work on the previous partial. Each data beat
// then passes word by word through the lanes (register file read, scale and
// add, write back eight cycles later), long before the next partial reads the
// same word. A FLUSH streams the output and statistics and empties the state.
// The top has placed each FLUSH and CLEAR among the partials and stamped each
// header with the commands placed before it, so a partial is taken only once
// those commands have ended, and a command ends its set once no partial stamped
// for it is left in the slice.
module merge_ctrl
  import kvg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         part_valid,
  input  logic         part_first,
  input  logic         part_last,
  input  logic [255:0] part_data,
  output logic         part_credit,
  input  logic         cmd_valid,
  input  logic         cmd_clear,
  output logic         cmd_done,
  output logic         out_valid,
  output logic [7:0]   out_beat,
  output logic         out_last,
  output logic [255:0] out_data,
  input  logic         out_ready,
  output logic         busy
);

  localparam int DEPTH = PART_CREDITS;
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int LANES = MERGE_LANES;
  localparam int LANE_BITS = 32 * LANES;
  localparam int GROUPS = 2 / LANES;
  localparam int OPS_PER_BEAT = 8 / LANES;
  localparam int OP_BITS = $clog2(OPS_PER_BEAT);
  localparam int LANE_STAGES = 7;
  localparam int SUB_CYCLES = 4;
  localparam int ADD_CYCLES = 4;

  typedef enum logic [1:0] {
    KIND_SKIP,
    KIND_COPY,
    KIND_MERGE
  } kind_t;

  typedef enum logic [2:0] {
    PREP_IDLE,
    PREP_SUB,
    PREP_EXP,
    PREP_MUL_A,
    PREP_MUL_B,
    PREP_ADD
  } prep_t;

  // Partial buffer
  logic [257:0]            buffer_entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   buffer_count;
  logic [POINTER_BITS:0]   buffer_headers;
  logic                    head_valid;
  logic                    head_first;
  logic                    head_last;
  logic [255:0]            head_data;
  logic                    push;
  logic                    pop;
  logic                    header_direct;
  logic                    header_load;

  logic [257:0]            head_entry;

  // The pointer never passes DEPTH - 1, but the guard keeps the read defined for every pointer value
  assign head_entry = (32'(read_pointer) < DEPTH) ? buffer_entry[read_pointer] : '0;
  assign head_valid = (buffer_count != '0);
  assign head_first = head_entry[257];
  assign head_last = head_entry[256];
  assign head_data = head_entry[255:0];
  assign push = part_valid && !header_direct;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_entry[write_pointer] <= {part_first, part_last, part_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      buffer_headers <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      buffer_count <= buffer_count + {POINTER_BITS'(0), push} - {POINTER_BITS'(0), pop};
      buffer_headers <= buffer_headers + {POINTER_BITS'(0), push && part_first} - {POINTER_BITS'(0), header_load};
    end
  end

  // A header that finds the header register free and no older header waiting
  // skips the buffer, so its factors start while earlier data beats still wait.
  // A pop and a skipped header in one cycle free two slots, but the port sends
  // one pulse a cycle, so the second credit is owed and sent in a later cycle.
  logic [1:0] credits_owed;
  logic [2:0] credit_events;

  assign credit_events = {2'b0, pop} + {2'b0, header_direct} + {1'b0, credits_owed};
  assign part_credit = credit_events != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 2'd0;
    end else if (credit_events != 3'd0) begin
      credits_owed <= 2'(credit_events - 3'd1);
    end
  end

  // Running state
  logic        empty;
  logic [31:0] state_m;
  logic [31:0] state_l;

  // Commands ended, modulo 16, against the header's count of commands placed before it
  logic [3:0] commands_ended;
  logic       blocked;
  logic       in_place;
  logic       set_pending;
  logic       flush_done;
  logic       clear_done;

  assign cmd_done = flush_done || clear_done;

  // Header register
  logic        header_valid;
  logic [31:0] header_m;
  logic [31:0] header_l;
  logic [3:0]  header_order;

  // A command reaches the slice at least three cycles after the last header of its set, so its set is
  // complete once no header of the set waits in the header register, the buffer or the port register.
  assign in_place = header_order == commands_ended;
  assign set_pending = header_valid ? in_place : ((buffer_headers != '0) || (part_valid && part_first));
  assign blocked = cmd_valid && !set_pending;

  assign header_load = head_valid && head_first && !header_valid;
  assign header_direct = part_valid && part_first && !header_valid && (buffer_headers == '0);

  // Preparation of the next partial's factors
  prep_t       prep_state;
  logic [2:0]  prep_timer;
  logic        prep_ge;
  logic [31:0] prep_lp;
  logic [31:0] product_hold;
  logic        prep_start;
  logic        next_valid;
  kind_t       next_kind;
  logic [31:0] next_a;
  logic [31:0] next_b;

  assign prep_start = header_valid && in_place && (prep_state == PREP_IDLE) && !next_valid;

  // FP order of state m against the header's m, subnormals taken as zero
  logic        m_nan;
  logic        mp_nan;
  logic [31:0] m_key;
  logic [31:0] mp_key;
  logic        m_ge_mp;

  assign m_nan = (state_m[30:23] == 8'hFF) && (state_m[22:0] != 23'd0);
  assign mp_nan = (header_m[30:23] == 8'hFF) && (header_m[22:0] != 23'd0);
  assign m_key = (state_m[30:23] == 8'd0) ? 32'h8000_0000 : (state_m[31] ? ~state_m : {1'b1, state_m[30:0]});
  assign mp_key = (header_m[30:23] == 8'd0) ? 32'h8000_0000 : (header_m[31] ? ~header_m : {1'b1, header_m[30:0]});
  assign m_ge_mp = !m_nan && !mp_nan && (m_key >= mp_key);

  // Shared adder, and the exp unit that also multiplies
  logic [31:0] add_x;
  logic [31:0] add_y;
  logic [31:0] add_sum;
  logic        exp_start;
  logic        multiply_start;
  logic [31:0] exp_x;
  logic [31:0] exp_y;
  logic        exp_busy;
  logic        exp_done;
  logic [31:0] exp_result;
  logic [31:0] factor_a;

  merge_fp_add u_add (
    .clk (clk),
    .x   (add_x),
    .y   (add_y),
    .sum (add_sum)
  );

  merge_exp u_exp (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_exp      (exp_start),
    .start_multiply (multiply_start),
    .x              (exp_x),
    .y              (exp_y),
    .busy           (exp_busy),
    .done           (exp_done),
    .result         (exp_result)
  );

  // exp(sub), then l' = add(mul(a, l), mul(b, lp)) with both products from the exp unit
  assign factor_a = prep_ge ? FP_ONE : exp_result;
  assign exp_start = (prep_state == PREP_SUB) && (prep_timer == 3'd0);
  assign multiply_start = exp_done && ((prep_state == PREP_EXP) || (prep_state == PREP_MUL_A));
  assign exp_x = (prep_state == PREP_SUB) ? add_sum : ((prep_state == PREP_EXP) ? factor_a : next_b);
  assign exp_y = (prep_state == PREP_EXP) ? state_l : prep_lp;

  // Current partial, work beat and issue
  logic               current_valid;
  kind_t              current_kind;
  logic [31:0]        current_a;
  logic [31:0]        current_b;
  logic [4:0]         current_loaded;
  logic               work_valid;
  logic [255:0]       work_data;
  logic [3:0]         work_beat;
  logic [OP_BITS-1:0] work_op;
  logic               work_finishing;
  logic               current_ending;
  logic               switch_partial;
  logic               work_load;
  logic               orphan_drop;
  logic               issued;
  logic               drained;

  assign work_finishing = work_valid && ((current_kind == KIND_SKIP) || (work_op == OP_BITS'(OPS_PER_BEAT - 1)));
  assign current_ending = current_valid && (current_loaded == 5'd16) && (!work_valid || work_finishing);
  assign switch_partial = next_valid && (!current_valid || current_ending);
  assign work_load = head_valid && !head_first && (!work_valid || work_finishing)
                     && ((current_valid && (current_loaded != 5'd16)) || switch_partial);
  assign orphan_drop = head_valid && !head_first && !current_valid && !next_valid && !header_valid
                       && (prep_state == PREP_IDLE);
  assign pop = header_load || work_load || orphan_drop;

  // Read stage (register file address) and lane stage (register file data)
  logic [63:0]          read_data;
  logic                 read_valid;
  kind_t                read_kind;
  logic                 read_flush;
  logic [5:0]           read_word;
  logic                 read_group;
  logic [LANE_BITS-1:0] read_y;
  logic                 read_first;
  logic                 lane_valid;
  logic                 lane_flush;
  logic [5:0]           lane_word;
  logic                 lane_group;
  logic [LANE_BITS-1:0] lane_y;
  logic [31:0]          lane_a;
  logic [31:0]          lane_b;

  // Write-back tracking, one entry per lane stage
  logic [LANE_STAGES:1] track_valid;
  logic [5:0]           track_word [LANE_STAGES:1];
  logic                 track_group [LANE_STAGES:1];

  logic [5:0] op_word;
  logic       op_group;
  logic       issue;

  assign op_word = {work_beat, 2'(work_op >> (GROUPS - 1))};
  assign op_group = (GROUPS == 2) ? work_op[0] : 1'b0;
  assign issue = work_valid && (current_kind != KIND_SKIP);

  // Flush stream
  logic       flush_active;
  logic       flush_empty;
  logic [4:0] flush_beat;
  logic [2:0] flush_issued;
  logic       flush_read;
  logic       flush_start;

  // A flush starts once the last word has issued, while the lanes still write
  // back. Words are written in issue order and read by the flush in the same
  // order and far more slowly, so each read comes after its word's write.
  // CLEAR waits for the write-backs, because a copy could follow at once.
  assign issued = (prep_state == PREP_IDLE) && !next_valid && !current_valid && !work_valid;
  assign drained = issued && !read_valid && !lane_valid && (track_valid == '0);
  assign flush_start = cmd_valid && !cmd_clear && blocked && issued && !flush_active;
  assign flush_done = out_valid && out_ready && out_last;
  assign clear_done = cmd_valid && cmd_clear && blocked && drained;
  assign flush_read = flush_active && !flush_empty && (flush_beat != 5'd16) && !out_valid
                      && (flush_issued != 3'd4);

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
      commands_ended <= 4'd0;
      header_valid <= 1'b0;
      prep_state <= PREP_IDLE;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
      work_valid <= 1'b0;
      read_valid <= 1'b0;
      read_flush <= 1'b0;
      lane_valid <= 1'b0;
      lane_flush <= 1'b0;
      track_valid <= '0;
      flush_active <= 1'b0;
      flush_beat <= 5'd0;
      out_valid <= 1'b0;
    end else begin
      // commands
      if (cmd_done) begin
        commands_ended <= commands_ended + 4'd1;
      end

      // header
      if (header_load || header_direct) begin
        header_valid <= 1'b1;
      end else if (prep_start) begin
        header_valid <= 1'b0;
      end

      // preparation sequence
      case (prep_state)
        PREP_IDLE: begin
          if (prep_start && (header_m != FP_NEG_INF) && !empty) begin
            prep_state <= PREP_SUB;
          end
        end
        PREP_SUB: begin
          if (prep_timer == 3'd0) begin
            prep_state <= PREP_EXP;
          end
        end
        PREP_EXP: begin
          if (exp_done) begin
            prep_state <= PREP_MUL_A;
          end
        end
        PREP_MUL_A: begin
          if (exp_done) begin
            prep_state <= PREP_MUL_B;
          end
        end
        PREP_MUL_B: begin
          if (exp_done) begin
            prep_state <= PREP_ADD;
          end
        end
        PREP_ADD: begin
          if (prep_timer == 3'd0) begin
            prep_state <= PREP_IDLE;
          end
        end
        default: begin
          prep_state <= PREP_IDLE;
        end
      endcase

      if (prep_start) begin
        if (header_m != FP_NEG_INF && empty) begin
          empty <= 1'b0;
        end
      end

      // factors ready for the lanes
      if (prep_start && ((header_m == FP_NEG_INF) || empty)) begin
        next_valid <= 1'b1;
      end else if ((prep_state == PREP_EXP) && exp_done) begin
        next_valid <= 1'b1;
      end else if (switch_partial) begin
        next_valid <= 1'b0;
      end

      // current partial
      if (switch_partial) begin
        current_valid <= 1'b1;
      end else if (current_ending) begin
        current_valid <= 1'b0;
      end

      // work beat
      if (work_load) begin
        work_valid <= 1'b1;
      end else if (work_finishing) begin
        work_valid <= 1'b0;
      end

      // read and lane stages
      read_valid <= issue;
      read_flush <= flush_read;
      lane_valid <= read_valid && (read_kind == KIND_MERGE);
      lane_flush <= read_flush;
      track_valid <= {track_valid[LANE_STAGES-1:1], lane_valid};

      // flush stream and state clear
      if (flush_start) begin
        flush_active <= 1'b1;
        flush_beat <= 5'd0;
      end else if (out_valid && out_ready && !out_last) begin
        flush_beat <= flush_beat + 5'd1;
      end

      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
        if (out_last) begin
          flush_active <= 1'b0;
          empty <= 1'b1;
        end
      end else if (flush_active && !out_valid) begin
        if (flush_empty || (flush_beat == 5'd16)) begin
          out_valid <= 1'b1;
        end else if (lane_flush && (lane_word[1:0] == 2'd3)) begin
          out_valid <= 1'b1;
        end
      end

      if (clear_done) begin
        empty <= 1'b1;
      end
    end
  end

  // Datapath registers
  always_ff @(posedge clk) begin
    if (header_load) begin
      header_m <= head_data[31:0];
      header_l <= head_data[63:32];
      header_order <= head_data[75:72];
    end else if (header_direct) begin
      header_m <= part_data[31:0];
      header_l <= part_data[63:32];
      header_order <= part_data[75:72];
    end

    // state m and l of a first partial, and the order of a merge
    if (prep_start) begin
      prep_lp <= header_l;
      prep_ge <= m_ge_mp;
      if (header_m != FP_NEG_INF) begin
        if (empty) begin
          state_m <= header_m;
          state_l <= header_l;
        end else if (!m_ge_mp) begin
          state_m <= header_m;
        end
      end
      if (m_ge_mp) begin
        add_x <= header_m;
        add_y <= {~state_m[31], state_m[30:0]};
      end else begin
        add_x <= state_m;
        add_y <= {~header_m[31], header_m[30:0]};
      end
      prep_timer <= 3'(SUB_CYCLES);
      next_kind <= (header_m == FP_NEG_INF) ? KIND_SKIP : (empty ? KIND_COPY : KIND_MERGE);
    end

    // subtract, exp, the two products of l', their sum
    if ((prep_state == PREP_SUB) && (prep_timer != 3'd0)) begin
      prep_timer <= prep_timer - 3'd1;
    end

    if ((prep_state == PREP_EXP) && exp_done) begin
      next_a <= factor_a;
      next_b <= prep_ge ? exp_result : FP_ONE;
    end

    if ((prep_state == PREP_MUL_A) && exp_done) begin
      product_hold <= exp_result;
    end

    if ((prep_state == PREP_MUL_B) && exp_done) begin
      add_x <= product_hold;
      add_y <= exp_result;
      prep_timer <= 3'(ADD_CYCLES);
    end

    if (prep_state == PREP_ADD) begin
      if (prep_timer != 3'd0) begin
        prep_timer <= prep_timer - 3'd1;
      end else begin
        state_l <= add_sum;
      end
    end

    // current partial
    if (switch_partial) begin
      current_kind <= next_kind;
      current_a <= next_a;
      current_b <= next_b;
    end

    if (switch_partial) begin
      current_loaded <= work_load ? 5'd1 : 5'd0;
    end else if (work_load) begin
      current_loaded <= current_loaded + 5'd1;
    end

    // work beat, which also assembles the flush beats because no partial
    // is in progress while a flush streams
    if (work_load) begin
      work_data <= head_data;
      work_beat <= switch_partial ? 4'd0 : current_loaded[3:0];
      work_op <= '0;
    end else if (issue) begin
      work_op <= work_op + 1'b1;
    end else if (lane_flush) begin
      case (lane_word[1:0])
        2'd0: work_data[63:0] <= read_data;
        2'd1: work_data[127:64] <= read_data;
        2'd2: work_data[191:128] <= read_data;
        default: work_data[255:192] <= read_data;
      endcase
    end else if (flush_active && !out_valid) begin
      if (flush_beat == 5'd16) begin
        work_data <= flush_empty ? {192'd0, 32'd0, FP_NEG_INF} : {192'd0, state_l, state_m};
      end else if (flush_empty) begin
        work_data <= 256'd0;
      end
    end

    // read stage
    if (issue) begin
      read_kind <= current_kind;
      read_word <= op_word;
      read_group <= op_group;
      read_y <= work_data[LANE_BITS * 32'(work_op) +: LANE_BITS];
      read_first <= (work_beat == 4'd0) && (work_op == '0);
    end else if (flush_read) begin
      read_word <= {flush_beat[3:0], flush_issued[1:0]};
    end

    // lane stage
    lane_word <= read_word;
    lane_group <= read_group;
    lane_y <= read_y;

    // factors change only with the first word of a partial, when the current
    // partial is already the one in the read stage
    if (read_valid && read_first) begin
      lane_a <= current_a;
      lane_b <= current_b;
    end

    // write-back tracking
    track_word[1] <= lane_word;
    track_group[1] <= lane_group;
    for (int k = 2; k <= LANE_STAGES; k++) begin
      track_word[k] <= track_word[k-1];
      track_group[k] <= track_group[k-1];
    end

    // flush stream
    if (flush_start) begin
      flush_empty <= empty;
      flush_issued <= 3'd0;
    end else begin
      if (flush_read) begin
        flush_issued <= flush_issued + 3'd1;
      end
      if (out_valid && out_ready) begin
        flush_issued <= 3'd0;
      end
    end
  end

  assign out_data = work_data;
  assign out_beat = {3'd0, flush_beat};
  assign out_last = (flush_beat == 5'd16);

  // Lanes behind their own clock gate
  logic                 lane_clk;
  logic                 lane_enable;
  logic [LANE_BITS-1:0] lane_result;

  assign lane_enable = lane_valid || (track_valid[LANE_STAGES-1:1] != '0) || !rst_n;

  kvg_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [31:0] lane_x;

    assign lane_x = (LANES == 1 && lane_group) ? read_data[63:32] : read_data[32 * i +: 32];

    merge_lane u_lane (
      .clk    (lane_clk),
      .a      (lane_a),
      .x      (lane_x),
      .b      (lane_b),
      .y      (lane_y[32 * i +: 32]),
      .result (lane_result[32 * i +: 32])
    );
  end

  // Register file ports
  logic        copy_write;
  logic        rf_write_enable;
  logic [5:0]  rf_write_address;
  logic [63:0] rf_write_data;
  logic [63:0] rf_write_mask;

  assign copy_write = read_valid && (read_kind == KIND_COPY);
  assign rf_write_enable = copy_write || track_valid[LANE_STAGES];
  assign rf_write_address = copy_write ? read_word : track_word[LANE_STAGES];

  if (LANES == 2) begin : g_write_two
    assign rf_write_data = copy_write ? read_y : lane_result;
    assign rf_write_mask = {64{1'b1}};
  end else begin : g_write_one
    logic write_group;

    assign write_group = copy_write ? read_group : track_group[LANE_STAGES];
    assign rf_write_data = copy_write ? {2{read_y}} : {2{lane_result}};
    assign rf_write_mask = write_group ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  end

  kvg_rf_64x64 u_rf (
    .clk           (clk),
    .read_enable   ((read_valid && (read_kind == KIND_MERGE)) || read_flush),
    .read_address  (read_word),
    .read_data     (read_data),
    .write_enable  (rf_write_enable),
    .write_address (rf_write_address),
    .write_data    (rf_write_data),
    .write_mask    (rf_write_mask)
  );

  assign busy = head_valid || header_valid || (prep_state != PREP_IDLE) || exp_busy || next_valid
                || current_valid || work_valid || read_valid || read_flush || lane_valid || lane_flush
                || (track_valid != '0) || flush_active || out_valid;

  // Flush read against pending write-backs
  logic flush_hazard;

  always_comb begin
    flush_hazard = read_flush && lane_valid && (lane_word == read_word);
    for (int k = 1; k <= LANE_STAGES; k++) begin
      if (read_flush && track_valid[k] && (track_word[k] == read_word)) begin
        flush_hazard = 1'b1;
      end
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(copy_write && track_valid[LANE_STAGES]))
        else $error("merge_ctrl: copy write meets a lane write");
      assert (!(work_load && (head_last != ((switch_partial ? 5'd0 : current_loaded) == 5'd15))))
        else $error("merge_ctrl: part_last not on the sixteenth data beat");
      assert (!(push && (buffer_count == (POINTER_BITS + 1)'(DEPTH)) && !pop))
        else $error("merge_ctrl: partial beat without a credit");
      assert (!flush_hazard)
        else $error("merge_ctrl: flush reads a word before its write-back");
      assert (!(part_valid && part_first && (4'(part_data[75:72] - commands_ended) > 4'd12)))
        else $error("merge_ctrl: a header arrives after the command of its set ended");
    end
  end

endmodule
