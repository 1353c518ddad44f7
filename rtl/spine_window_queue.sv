// Descriptor queue, burst windows, detection and estimate control.
module spine_window_queue
  import recovery_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        bw_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] bw_data,              // the tag in [47:40] is not used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bw_ready,

  input  logic        enable,               // CTRL.ENABLE
  input  logic        arm_request,          // one axi_clk cycle after an ENABLE write
  input  logic [7:0]  threshold_setting,    // THRESHOLD
  output logic [7:0]  threshold_copy,

  input  logic        fire,

  output logic        estimate_run,
  output logic        estimate_first,
  output logic        estimate_last,
  output logic        phase_load,

  output logic        detect,
  output logic [31:0] decision_cycle,       // m = cnt - 14
  output logic        miss,
  output logic        acquire,

  output logic        armed,
  output logic        window_open,
  output logic        estimating,
  output logic [2:0]  queue_level
);

  localparam int LOAD_STEP = ESTIMATE_CYCLES + 9;

  // DECISION COUNTER
  always_ff @(posedge clk) begin
    if (rst) begin
      decision_cycle <= -32'sd14;
    end else begin
      decision_cycle <= decision_cycle + 32'd1;
    end
  end

  // ARMING
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      armed <= 1'b0;
    end else if (arm_request) begin
      armed <= 1'b1;
    end
  end

  // QUEUE
  logic [3:0][23:0] queue_start;
  logic [3:0][15:0] queue_length;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic             push;
  logic             opening;

  assign bw_ready = armed & ~queue_level[2] & ~rst;
  assign push = bw_valid & bw_ready;
  assign tail = head + queue_level[1:0];

  always_ff @(posedge clk) begin
    if (push) begin
      queue_start[tail] <= bw_data[23:0];
      queue_length[tail] <= bw_data[39:24];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      queue_level <= '0;
    end else begin
      if (opening) begin
        head <= head + 2'd1;
      end
      queue_level <= queue_level + {2'b00, push} - {2'b00, opening};
    end
  end

  // OPENING
  logic [23:0] start_offset;
  logic [15:0] opening_length;

  assign start_offset = queue_start[head] - decision_cycle[23:0];
  assign opening = (queue_level != 3'd0) & (start_offset[23] | (start_offset == 24'd0));
  assign opening_length = (queue_length[head] == 16'd0) ? 16'd1 : queue_length[head];

  // DETECTION AND MISSES
  logic [15:0] window_left;                 // decisions left, this cycle included
  logic        window_detected;
  logic        covered;
  logic        detected_before;
  logic        last_decision;
  logic        close_miss;
  logic        abandon;
  logic        end_miss;
  logic [7:0]  estimate_step;

  assign window_open = window_left != 16'd0;
  assign covered = opening | window_open;
  assign detected_before = ~opening & window_detected;
  assign detect = covered & ~detected_before & fire;
  assign last_decision = opening ? (opening_length == 16'd1) : (window_left == 16'd1);

  assign close_miss = opening & window_open & ~window_detected;
  assign abandon = opening & estimating;
  assign end_miss = last_decision & ~detected_before & ~detect;
  assign miss = close_miss | abandon | end_miss;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_left <= '0;
      window_detected <= 1'b0;
    end else if (opening) begin
      window_left <= opening_length - 16'd1;
      window_detected <= detect;
    end else if (window_open) begin
      window_left <= window_left - 16'd1;
      window_detected <= window_detected | detect;
    end
  end

  // THRESHOLD COPY
  always_ff @(posedge clk) begin
    if (rst) begin
      threshold_copy <= 8'h80;
    end else if (opening) begin
      threshold_copy <= threshold_setting;
    end
  end

  // ESTIMATE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      estimating <= 1'b0;
      estimate_step <= '0;
    end else if (detect) begin
      estimating <= 1'b1;
      estimate_step <= 8'd1;
    end else if (abandon || phase_load) begin
      estimating <= 1'b0;
      estimate_step <= '0;
    end else if (estimating) begin
      estimate_step <= estimate_step + 8'd1;
    end
  end

  assign estimate_run = estimating;
  assign estimate_first = estimating & (estimate_step == 8'd1);
  assign estimate_last = estimating & (estimate_step == 8'(ESTIMATE_CYCLES));
  assign phase_load = estimating & (estimate_step == 8'(LOAD_STEP)) & ~opening;

  // ACQUIRE ENABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      acquire <= 1'b0;
    end else begin
      acquire <= (queue_level != 3'd0) | window_open | estimating;
    end
  end

endmodule
