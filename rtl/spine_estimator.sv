// Spectral-line accumulator and vectoring CORDIC for the initial phase.
module spine_estimator
  import recovery_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               run,            // an estimate is in progress
  input  logic               first,          // first accumulation cycle
  input  logic               last,           // last accumulation cycle
  input  logic signed [21:0] line_a,         // combined A(n), valid at n+8
  input  logic signed [21:0] line_b,         // combined B(n)
  output logic [PHASE_BITS-1:0] initial_phase
);

  localparam int STAGES = 8;
  localparam logic [15:0] ATAN [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };
  localparam logic [15:0] CENTRE_OFFSET = 16'((TAPS - 2) * 16384);

  // CLOCK GATE
  logic estimate_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (run),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  // ACCUMULATION
  // The last cycle also applies the >>> 10 and the half-turn flip of the
  // CORDIC's first step, so the sum registers hold x and y from then on.
  logic signed [28:0] sum_a;
  logic signed [28:0] sum_b;
  logic signed [28:0] next_a;
  logic signed [28:0] next_b;
  logic signed [20:0] start_x;
  logic signed [20:0] start_y;
  logic               flip;

  assign next_a = sum_a + 29'(line_a);
  assign next_b = sum_b + 29'(line_b);
  assign start_x = 21'(next_a >>> 10);
  assign start_y = 21'(next_b >>> 10);

  always_ff @(posedge estimate_clk) begin
    if (first) begin
      sum_a <= 29'(line_a);
      sum_b <= 29'(line_b);
    end else if (last) begin
      flip <= start_x[20];
      if (start_x[20]) begin
        sum_a <= 29'(-start_x);
        sum_b <= 29'(-start_y);
      end else begin
        sum_a <= 29'(start_x);
        sum_b <= 29'(start_y);
      end
    end else begin
      sum_a <= next_a;
      sum_b <= next_b;
    end
  end

  // CORDIC, TWO ITERATIONS PER STAGE
  logic signed [20:0] x [STAGES+1];
  logic signed [20:0] y [STAGES+1];
  logic        [15:0] z [STAGES+1];

  assign x[0] = sum_a[20:0];
  assign y[0] = sum_b[20:0];
  assign z[0] = {flip, 15'd0};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic signed [20:0] x_mid;
    logic signed [20:0] y_mid;
    logic        [15:0] z_mid;
    logic signed [20:0] x_out;
    logic signed [20:0] y_out;
    logic        [15:0] z_out;
    logic signed [20:0] x_reg;
    logic signed [20:0] y_reg;
    logic        [15:0] z_reg;

    always_comb begin
      if (!y[s][20]) begin
        x_mid = x[s] + (y[s] >>> (2*s));
        y_mid = y[s] - (x[s] >>> (2*s));
        z_mid = z[s] + ATAN[2*s];
      end else begin
        x_mid = x[s] - (y[s] >>> (2*s));
        y_mid = y[s] + (x[s] >>> (2*s));
        z_mid = z[s] - ATAN[2*s];
      end
      if (!y_mid[20]) begin
        x_out = x_mid + (y_mid >>> (2*s + 1));
        y_out = y_mid - (x_mid >>> (2*s + 1));
        z_out = z_mid + ATAN[2*s + 1];
      end else begin
        x_out = x_mid - (y_mid >>> (2*s + 1));
        y_out = y_mid + (x_mid >>> (2*s + 1));
        z_out = z_mid - ATAN[2*s + 1];
      end
    end

    always_ff @(posedge estimate_clk) begin
      x_reg <= x_out;
      y_reg <= y_out;
      z_reg <= z_out;
    end

    assign x[s+1] = x_reg;
    assign y[s+1] = y_reg;
    assign z[s+1] = z_reg;
  end

  // SCALING INTO [0.5, 2.5) SAMPLES
  logic [15:0] centred;
  logic [16:0] phase_units;                 // 2^-15 sample

  assign centred = z[STAGES] - CENTRE_OFFSET;
  assign phase_units = (centred < 16'd16384) ? {1'b1, centred} : {1'b0, centred};
  assign initial_phase = PHASE_BITS'({phase_units, 5'd0});

endmodule
