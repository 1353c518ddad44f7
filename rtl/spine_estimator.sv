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

  // CLOCK GATES
  logic accumulate_clk;
  logic rotate_clk;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulating),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (rotating),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  // ACCUMULATION
  logic signed [28:0] sum_a;
  logic signed [28:0] sum_b;
  logic signed [28:0] next_a;
  logic signed [28:0] next_b;

  assign next_a = sum_a + 29'(line_a);
  assign next_b = sum_b + 29'(line_b);

  always_ff @(posedge accumulate_clk) begin
    if (first) begin
      sum_a <= 29'(line_a);
      sum_b <= 29'(line_b);
    end else begin
      sum_a <= next_a;
      sum_b <= next_b;
    end
  end

  // CORDIC START
  // The half-turn flip and the sign of the flipped y are decided here, so
  // that the first stage starts its adders at once.
  logic signed [20:0] scaled_a;
  logic signed [20:0] scaled_b;
  logic signed [20:0] start_x;
  logic signed [20:0] start_y;
  logic               flip;
  logic               flipped_y_negative;

  assign scaled_a = 21'(next_a >>> 10);
  assign scaled_b = 21'(next_b >>> 10);

  always_ff @(posedge accumulate_clk) begin
    if (done) begin
      start_x <= scaled_a;
      start_y <= scaled_b;
      flip <= scaled_a[20];
      flipped_y_negative <= scaled_a[20] ? (scaled_b[20] ^ (|scaled_b[19:0])) : scaled_b[20];  // sign of -y without the negation
      load_gain <= gain;
    end
  end

  // ESTIMATE IN FLIGHT
  logic [8:0] in_flight;                    // start, stages 0 to 7

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      rotating <= 1'b0;
    end else begin
      in_flight <= {in_flight[7:0], done};
      rotating <= done | (rotating & ~phase_load);
    end
  end

  assign phase_load = in_flight[8];

  // CORDIC ITERATION
  typedef struct packed {
    logic signed [20:0] x;
    logic signed [20:0] y;
    logic [15:0]        angle;
  } vector_t;

  // Both directions are summed and the sign of y picks one, which keeps the
  // late sign off the adder inputs.
  function automatic vector_t rotate(input vector_t value, input int i);
    logic signed [20:0] x;
    logic signed [20:0] y;
    logic signed [20:0] x_shifted;
    logic signed [20:0] y_shifted;
    logic               y_negative;
    vector_t            result;

    x = value.x;
    y = value.y;
    y_negative = y[20];
    x_shifted = x >>> i;
    y_shifted = y >>> i;
    result.x = y_negative ? x - y_shifted : x + y_shifted;
    result.y = y_negative ? y + x_shifted : y - x_shifted;
    result.angle = value.angle + (atan_step(4'(i)) ^ {16{y_negative}}) + 16'(y_negative);
    return result;
  endfunction

  // HALF-TURN FLIP AND ITERATION 0
  // The flip is folded into iteration 0, so that the stage keeps two adders.
  // With a flip, -x + (-y) needs a carry of two.
  logic               x_carry;
  logic               x_double_carry;
  logic               y_carry;
  logic               y_double_carry;
  logic signed [20:0] first_x;
  logic signed [20:0] first_y;
  logic [15:0]        first_angle;

  assign x_carry = flipped_y_negative | flip;
  assign x_double_carry = flip & ~flipped_y_negative;
  assign y_carry = ~flipped_y_negative | flip;
  assign y_double_carry = flip & flipped_y_negative;

  assign first_x = (start_x ^ {21{flip}}) + (start_y ^ {21{flip ^ flipped_y_negative}})
                   + 21'(x_carry) + 21'(x_double_carry);
  assign first_y = (start_y ^ {21{flip}}) + (start_x ^ {21{flip ^ ~flipped_y_negative}})
                   + 21'(y_carry) + 21'(y_double_carry);
  assign first_angle = (flip ? 16'd32768 : 16'd0) + (flipped_y_negative ? -atan_step(4'd0) : atan_step(4'd0));

  // STAGES 0 TO 6
  vector_t half_turn [7];                   // stage input after iteration 2k
  vector_t stage [7];

  assign half_turn[0] = {first_x, first_y, first_angle};

  for (genvar k = 0; k < 7; k++) begin : g_stage
    vector_t stage_reg;

    if (k > 0) begin : g_half
      assign half_turn[k] = rotate(stage[k-1], 2*k);
    end

    always_ff @(posedge rotate_clk) begin
      stage_reg <= rotate(half_turn[k], 2*k + 1);
    end

    assign stage[k] = stage_reg;
  end

  // STAGE 7, ANGLE ONLY
  // The angle is held after the load, so that initial_phase keeps the last
  // result while the pipeline idles.
  /* verilator lint_off UNUSEDSIGNAL */
  vector_t last_turn;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] angle;

  assign last_turn = rotate(rotate(stage[6], 14), 15);

  always_ff @(posedge rotate_clk) begin
    if (in_flight[7]) begin
      angle <= last_turn.angle;
    end
  end

  // SCALING INTO [0.5, 2.5) SAMPLES
  logic [15:0] centred;
  logic [16:0] phase_units;                 // 2^-15 sample

  assign centred = angle - CENTRE_OFFSET;
  assign phase_units = (centred < 16'd16384) ? {1'b1, centred} : {1'b0, centred};
  assign initial_phase = PHASE_BITS'({phase_units, 5'd0});

endmodule
