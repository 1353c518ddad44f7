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
  input  logic [9:0]  gain_setting,         // LOOP_GAIN {KI, KP}
  output logic [7:0]  threshold_copy,       // T of decision n, valid in cycle n+12

  input  logic        fire,
  input  logic        rotating,             // an estimate is in the CORDIC

  output logic        accumulating,
  output logic        accumulate_first,
  output logic        accumulate_done,      // sums complete, start the CORDIC
  output logic [9:0]  estimate_gain,

  output logic        detect,
  output logic [1:0]  misses,
  output logic        drop,
  output logic        acquire,
  output logic        partials_fresh,       // input cycle cnt-7 took fresh partials

  output logic        armed,
  output logic        window_open,
  output logic        estimating,
  output logic [2:0]  queue_level
);

  localparam int OPENING_LEAD = 3;          // openings are evaluated on cnt - 11

  // ARMING
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      armed <= 1'b0;
    end else if (arm_request) begin
      armed <= 1'b1;
    end
  end

  // DESCRIPTOR PORT
  logic push;
  logic pop;

  assign bw_ready = ~rst & (~armed | ~queue_level[2]);
  assign push = bw_valid & bw_ready & armed;
  assign drop = bw_valid & bw_ready & ~armed;

  // QUEUE
  logic [3:0][23:0] queue_start;
  logic [3:0][15:0] queue_length;
  logic [1:0]       head;
  logic [1:0]       tail;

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
      if (pop) begin
        head <= head + 2'd1;
      end
      queue_level <= queue_level + {2'b00, push} - {2'b00, pop};
    end
  end

  // OPENING, THREE CYCLES AHEAD OF THE DECISION
  // The head is compared with input cycle cnt - 11, so the threshold copy is
  // ready when that cycle's compare takes T, and the window state reaches
  // the decision three stages later.
  logic [23:0] ahead_cycle;
  logic [23:0] start_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_cycle <= -24'sd11;
    end else begin
      ahead_cycle <= ahead_cycle + 24'd1;
    end
  end

  // Synthesis makes a ripple chain of a plain difference, which the pop
  // path has no room for, so it is written as a Sklansky prefix tree.
  function automatic logic [23:0] difference(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] generate_bits;
    logic [23:0] propagate_bits;
    logic [23:0] group_generate;
    logic [23:0] group_propagate;

    generate_bits = a & ~b;
    propagate_bits = a ^ ~b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    group_generate[0] = generate_bits[0] | propagate_bits[0];
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 24; i++) begin
        if (((i >> level) & 1) == 1) begin
          group_generate[i] = group_generate[i]
                              | (group_propagate[i] & group_generate[((i >> level) << level) - 1]);
          group_propagate[i] = group_propagate[i] & group_propagate[((i >> level) << level) - 1];
        end
      end
    end
    return propagate_bits ^ {group_generate[22:0], 1'b1};
  endfunction

  assign start_offset = difference(queue_start[head], ahead_cycle);
  assign pop = (queue_level != 3'd0) & (start_offset[23] | (start_offset == 24'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold_copy <= 8'h80;
    end else if (pop) begin
      threshold_copy <= threshold_setting;
    end
  end

  logic [OPENING_LEAD-1:0]        opening_valid;
  logic [OPENING_LEAD-1:0][15:0]  opening_length;
  logic [OPENING_LEAD-1:0][9:0]   opening_gain;

  always_ff @(posedge clk) begin
    if (rst) begin
      opening_valid <= '0;
    end else begin
      opening_valid <= {opening_valid[OPENING_LEAD-2:0], pop};
    end
  end

  always_ff @(posedge clk) begin
    opening_length[0] <= (queue_length[head] == 16'd0) ? 16'd1 : queue_length[head];
    opening_gain[0] <= gain_setting;
    for (int s = 1; s < OPENING_LEAD; s++) begin
      opening_length[s] <= opening_length[s-1];
      opening_gain[s] <= opening_gain[s-1];
    end
  end

  // DECISION
  logic        opening;
  logic [15:0] window_left;                 // decisions left, this one included
  logic        window_detected;
  logic [9:0]  window_gain;
  logic        covered;
  logic        detected_before;
  logic        last_decision;
  logic        close_miss;
  logic        abandon;
  logic        end_miss;

  assign opening = opening_valid[OPENING_LEAD-1];
  assign covered = opening | (window_left != 16'd0);
  assign detected_before = ~opening & window_detected;
  assign detect = covered & ~detected_before & fire;
  assign last_decision = opening ? (opening_length[OPENING_LEAD-1] == 16'd1) : (window_left == 16'd1);

  assign close_miss = opening & (window_left != 16'd0) & ~window_detected;
  assign abandon = opening & accumulating;
  assign end_miss = last_decision & ~detected_before & ~detect;
  assign misses = {1'b0, close_miss} + {1'b0, abandon} + {1'b0, end_miss};

  always_ff @(posedge clk) begin
    if (rst) begin
      window_left <= '0;
      window_detected <= 1'b0;
    end else if (opening) begin
      window_left <= opening_length[OPENING_LEAD-1] - 16'd1;
      window_detected <= detect;
    end else if (window_left != 16'd0) begin
      window_left <= window_left - 16'd1;
      window_detected <= window_detected | detect;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      window_gain <= opening_gain[OPENING_LEAD-1];
    end
  end

  // ACCUMULATION CONTROL
  logic [7:0] accumulate_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulating <= 1'b0;
      accumulate_step <= '0;
    end else if (detect) begin
      accumulating <= 1'b1;
      accumulate_step <= 8'd1;
    end else if (abandon || accumulate_done) begin
      accumulating <= 1'b0;
    end else if (accumulating) begin
      accumulate_step <= accumulate_step + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (detect) begin
      estimate_gain <= opening ? opening_gain[OPENING_LEAD-1] : window_gain;
    end
  end

  assign accumulate_first = accumulating & (accumulate_step == 8'd1);
  assign accumulate_done = accumulating & (accumulate_step == 8'(ESTIMATE_CYCLES)) & ~abandon;

  // STATUS AND ACQUIRE ENABLE
  logic [4:0] acquire_history;

  assign window_open = (window_left != 16'd0) | (opening_valid != '0);
  assign estimating = accumulating | rotating;

  always_ff @(posedge clk) begin
    if (rst) begin
      acquire <= 1'b0;
      acquire_history <= '0;
    end else begin
      acquire <= (queue_level != 3'd0) | window_open | estimating;
      acquire_history <= {acquire_history[3:0], acquire};
    end
  end

  // Input cycle n took fresh partials if ctrl_acquire was high in cycles n+2
  // and n+3. The combine total reads the flag in cycle n+7.
  assign partials_fresh = acquire_history[3] & acquire_history[4];

endmodule
