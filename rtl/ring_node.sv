// Ring node: forwards ring flits and turns a request addressed to it into its response in place
//
// A request with hop count 0 is ours. It waits at the head of the skid buffer while it crosses to the core
// by a four-phase handshake: address, write flag and data are loaded with the request and held while it is
// high, and the core holds its answer while ack is high. With no ack after 256 ring cycles we answer with
// the error bit and drop the request. A new request starts only once ack has been seen low, so a late ack
// is never taken for the next access. While the core's down flag is seen high, a local request is answered
// with the error bit at once, and a wait for ack ends with it. Every other flit passes with its hop count
// lowered by one (requests) or unchanged (responses).
module ring_node (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic scan_en,
  input logic ring_in_valid,
  input logic [63:0] ring_in_data,
  output logic ring_in_ready,
  output logic ring_out_valid,
  output logic [63:0] ring_out_data,
  input logic ring_out_ready,
  output logic core_req,
  output logic [11:0] core_addr,
  output logic core_write,
  output logic [31:0] core_wdata,
  input logic core_ack,
  input logic [31:0] core_rdata,
  input logic core_error,
  input logic core_down,
  output logic down_echo
);

  import kvg_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ANSWER
  } state_t;

  logic sync_rst_n;
  logic rst_n;
  logic ack_seen;
  logic head_valid;
  logic [63:0] head;
  logic head_pop;
  logic [1:0] op;
  logic [5:0] node;
  logic is_request;
  logic is_local;
  logic load;
  logic [63:0] forward;
  logic [63:0] answer;
  state_t state;
  logic [7:0] wait_cycles;
  logic [31:0] answer_data;
  logic answer_error;
  logic down_seen;
  logic start;
  logic refuse;
  logic wait_done;
  logic answer_load;
  logic output_clk;
  logic held_clk;
  logic answer_clk;

  // Ring reset synchronizer
  kvg_sync u_reset_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(sync_rst_n)
  );

  always_ff @(posedge ring_clk) begin
    rst_n <= sync_rst_n;
  end

  // Pin register and skid buffer
  input_skid #(
    .WIDTH(64)
  ) u_skid (
    .clk(ring_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hold(1'b0),
    .stop(1'b0),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .in_ready(ring_in_ready),
    .out_valid(head_valid),
    .out_data(head),
    .out_pop(head_pop),
    .occupied(),
    .taken(),
    .taken_data()
  );

  // Decode [63:62] op, [61:56] node, [55:44] address, [43] error, [31:0] data
  assign op = head[63:62];
  assign node = head[61:56];
  assign is_request = (op == RING_READ) || (op == RING_WRITE);
  assign is_local = is_request && (node == 6'd0);

  assign forward = is_request ? {op, node - 6'd1, head[55:0]} : head;
  assign answer = {op | 2'b10, node, head[55:44], answer_error, head[42:32], (op == RING_WRITE) ? head[31:0] : answer_data};

  // Output register; ring_out_ready goes straight into its load enable.
  assign load = !ring_out_valid || ring_out_ready;
  assign head_pop = load && head_valid && (!is_local || (state == ANSWER));

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else if (load) begin
      ring_out_valid <= head_pop;
    end
  end

  kvg_clock_gate u_output_gate (
    .clk(ring_clk),
    .enable(head_pop || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    ring_out_data <= is_local ? answer : forward;
  end

  // Ack synchronizer
  kvg_sync u_ack_sync (
    .clk(ring_clk),
    .d(core_ack),
    .q(ack_seen)
  );

  // Core down flag and its echo
  // The echo leaves one ring cycle after down_seen, so that a request raised at the edge where down_seen
  // rises reaches the core while its flag is still up and is refused there.
  kvg_sync u_down_sync (
    .clk(ring_clk),
    .d(core_down),
    .q(down_seen)
  );

  always_ff @(posedge ring_clk) begin
    down_echo <= down_seen;
  end

  // Handshake to the core
  // An ack seen in the same cycle as the down flag wins, since the core's answer is held without reset.
  assign start = (state == IDLE) && head_valid && is_local && !ack_seen && !down_seen;
  assign refuse = (state == IDLE) && head_valid && is_local && down_seen;
  assign wait_done = ack_seen || down_seen || (wait_cycles == 8'd255);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_req <= 1'b0;
      wait_cycles <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
            core_req <= 1'b1;
            wait_cycles <= 8'd0;
          end else if (refuse) begin
            state <= ANSWER;
          end
        end
        WAIT: begin
          if (wait_done) begin
            state <= ANSWER;
            core_req <= 1'b0;
          end
          wait_cycles <= wait_cycles + 8'd1;
        end
        default: begin
          if (head_pop) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held access toward the core
  kvg_clock_gate u_held_gate (
    .clk(ring_clk),
    .enable(start || !rst_n),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    core_addr <= head[55:44];
    core_write <= op == RING_WRITE;
    core_wdata <= head[31:0];
  end

  // Answer, taken from the core's held registers once ack is seen
  assign answer_load = ((state == WAIT) && wait_done) || refuse;

  kvg_clock_gate u_answer_gate (
    .clk(ring_clk),
    .enable(answer_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data <= (state == WAIT) && ack_seen ? core_rdata : 32'h0;
    answer_error <= (state == WAIT) && ack_seen ? core_error : 1'b1;
  end

endmodule
