// Spectral-line accumulator and vectoring CORDIC for the initial phase.
module spine_estimator
  import recovery_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  accumulating,   // an estimate sums the line partials
  input  logic                  first,          // first accumulation cycle
  input  logic                  done,           // last accumulation cycle, not abandoned
  input  logic [9:0]            gain,           // the estimate's LOOP_GAIN copy
  input  logic signed [21:0]    line_a,         // combined A(n), valid at n+8
  input  logic signed [21:0]    line_b,         // combined B(n)
  output logic                  rotating,       // CORDIC busy, load cycle included
  output logic                  phase_load,
  output logic [PHASE_BITS-1:0] initial_phase,
  output logic [9:0]            load_gain
);

  localparam logic [15:0] CENTRE_OFFSET = 16'((TAPS - 2) * 16384);

  // round(65536 * atan(2^-i) / (2 pi))
  function automatic logic [15:0] atan_step(input logic [3:0] i);
    case (i)
      4'd0: return 16'd8192;
      4'd1: return 16'd4836;
      4'd2: return 16'd2555;
      4'd3: return 16'd1297;
      4'd4: return 16'd651;
      4'd5: return 16'd326;
      4'd6: return 16'd163;
      4'd7: return 16'd81;
      4'd8: return 16'd41;
      4'd9: return 16'd20;
      4'd10: return 16'd10;
      4'd11: return 16'd5;
      4'd12: return 16'd3;
      4'd13: return 16'd1;
      4'd14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // CLOCK GATE
  logic estimate_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (accumulating | rotating),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  // ACCUMULATION
  logic signed [28:0] sum_a;
  logic signed [28:0] sum_b;
  logic signed [28:0] next_a;
  logic signed [28:0] next_b;
  logic signed [20:0] start_x;
  logic signed [20:0] start_y;

  assign next_a = sum_a + 29'(line_a);
  assign next_b = sum_b + 29'(line_b);
  assign start_x = 21'(next_a >>> 10);
  assign start_y = 21'(next_b >>> 10);

  always_ff @(posedge estimate_clk) begin
    if (first) begin
      sum_a <= 29'(line_a);
      sum_b <= 29'(line_b);
    end else begin
      sum_a <= next_a;
      sum_b <= next_b;
    end
  end

  // CORDIC, TWO ITERATIONS PER CYCLE
  // A new estimate can accumulate while the last one rotates, but only one
  // rotates at a time, so a single iterative stage stands in for the eight
  // pipeline stages and delivers z in the same cycle. The shifts are chosen
  // by a one-hot stage register, which keeps the selection to one AND-OR level.
  logic [7:0]         stage_select;         // one-hot, iterations 2s and 2s+1, zero in the load cycle
  logic signed [20:0] x;
  logic signed [20:0] y;
  logic [15:0]        angle;
  logic               y_negative;
  logic               y_positive;
  logic               y_mid_negative;
  logic               y_mid_positive;
  logic signed [20:0] x_mid;
  logic signed [20:0] y_mid;
  logic [15:0]        angle_mid;
  logic signed [20:0] x_out;
  logic signed [20:0] y_out;
  logic [15:0]        angle_out;

  function automatic logic [20:0] shifted(input logic [7:0] select, input logic signed [20:0] value,
                                          input int odd);
    logic [20:0] result;
    result = '0;
    for (int k = 0; k < 8; k++) begin
      result = result | ({21{select[k]}} & 21'(value >>> (2*k + odd)));
    end
    return result;
  endfunction

  function automatic logic [15:0] angle_step(input logic [7:0] select, input int odd);
    logic [15:0] result;
    result = '0;
    for (int k = 0; k < 8; k++) begin
      result = result | ({16{select[k]}} & atan_step(4'(2*k + odd)));
    end
    return result;
  endfunction

  // x -/+ (y >>> i) and y +/- (x >>> i) as one adder each, with the sign of y
  // as the inversion and carry-in.
  assign y_negative = y[20];
  assign y_positive = ~y[20];
  assign x_mid = x + (shifted(stage_select, y, 0) ^ {21{y_negative}}) + 21'(y_negative);
  assign y_mid = y + (shifted(stage_select, x, 0) ^ {21{y_positive}}) + 21'(y_positive);
  assign angle_mid = angle + (angle_step(stage_select, 0) ^ {16{y_negative}}) + 16'(y_negative);

  assign y_mid_negative = y_mid[20];
  assign y_mid_positive = ~y_mid[20];
  assign x_out = x_mid + (shifted(stage_select, y_mid, 1) ^ {21{y_mid_negative}}) + 21'(y_mid_negative);
  assign y_out = y_mid + (shifted(stage_select, x_mid, 1) ^ {21{y_mid_positive}}) + 21'(y_mid_positive);
  assign angle_out = angle_mid + (angle_step(stage_select, 1) ^ {16{y_mid_negative}}) + 16'(y_mid_negative);

  // The last accumulation cycle applies the >>> 10 and the half-turn flip.
  always_ff @(posedge estimate_clk) begin
    if (done) begin
      x <= (start_x < 0) ? -start_x : start_x;
      y <= (start_x < 0) ? -start_y : start_y;
      angle <= (start_x < 0) ? 16'd32768 : 16'd0;
      load_gain <= gain;
    end else if (rotating && !phase_load) begin
      x <= x_out;
      y <= y_out;
      angle <= angle_out;
    end
  end

  always_ff @(posedge estimate_clk) begin
    if (rst) begin
      rotating <= 1'b0;
      stage_select <= '0;
    end else if (done) begin
      rotating <= 1'b1;
      stage_select <= 8'd1;
    end else if (rotating) begin
      rotating <= ~phase_load;
      stage_select <= stage_select << 1;
    end
  end

  assign phase_load = rotating & (stage_select == 8'd0);

  // SCALING INTO [0.5, 2.5) SAMPLES
  logic [15:0] centred;
  logic [16:0] phase_units;                 // 2^-15 sample

  assign centred = angle - CENTRE_OFFSET;
  assign phase_units = (centred < 16'd16384) ? {1'b1, centred} : {1'b0, centred};
  assign initial_phase = PHASE_BITS'({phase_units, 5'd0});

endmodule
