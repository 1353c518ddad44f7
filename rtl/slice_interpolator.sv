// Interpolating filter for the partition's four output samples.
module slice_interpolator
  import recovery_pkg::*;
(
  input  logic                      clk,
  input  logic [16*(TAPS+5)-1:0]    window,   // n+165, x(-TAPS-1) .. x(3)
  input  logic [COEF_WIDTH-1:0]     coef,     // n+165
  input  logic [1:0]                offset,   // n+165
  output logic [63:0]               samples   // y, n+168
);

  localparam int PRODUCT_BITS = 18;
  localparam int SUM_BITS = 21;
  localparam int ROUND_BITS = SUM_BITS + 1;

  function automatic logic [7:0] round_saturate(input logic signed [SUM_BITS-1:0] sum);
    logic signed [ROUND_BITS-1:0] shifted;
    shifted = (ROUND_BITS'(sum) + ROUND_BITS'(128)) >>> 8;
    if (shifted > ROUND_BITS'(127)) begin
      return 8'h7f;
    end
    if (shifted < ROUND_BITS'(-128)) begin
      return 8'h80;
    end
    return shifted[7:0];
  endfunction

  // TAP SELECT

  logic signed [COEF_BITS-1:0] weight [TAPS];
  logic signed [7:0]           tap_in_phase [4][TAPS];
  logic signed [7:0]           tap_quadrature [4][TAPS];

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      weight[j] = coef[COEF_BITS*j +: COEF_BITS];
    end
  end

  // Sample x(i - b - j) sits at window position i - b - j + TAPS + 1. An offset
  // of 3 cannot occur because the phase accumulator stays below 3.0 samples,
  // and it selects like an offset of 2.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < TAPS; j++) begin
        case (offset)
          2'd0: begin
            tap_in_phase[i][j] = window[16*(i-j+TAPS+1) +: 8];
            tap_quadrature[i][j] = window[16*(i-j+TAPS+1)+8 +: 8];
          end
          2'd1: begin
            tap_in_phase[i][j] = window[16*(i-1-j+TAPS+1) +: 8];
            tap_quadrature[i][j] = window[16*(i-1-j+TAPS+1)+8 +: 8];
          end
          default: begin
            tap_in_phase[i][j] = window[16*(i-2-j+TAPS+1) +: 8];
            tap_quadrature[i][j] = window[16*(i-2-j+TAPS+1)+8 +: 8];
          end
        endcase
      end
    end
  end

  // STAGE 1 PRODUCTS

  logic signed [PRODUCT_BITS-1:0] product_in_phase [4][TAPS];    // n+166
  logic signed [PRODUCT_BITS-1:0] product_quadrature [4][TAPS];  // n+166

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < TAPS; j++) begin
        product_in_phase[i][j] <= PRODUCT_BITS'(weight[j]) * PRODUCT_BITS'(tap_in_phase[i][j]);
        product_quadrature[i][j] <= PRODUCT_BITS'(weight[j]) * PRODUCT_BITS'(tap_quadrature[i][j]);
      end
    end
  end

  // STAGE 2 SUMS

  logic signed [SUM_BITS-1:0] tap_sum_in_phase [4];
  logic signed [SUM_BITS-1:0] tap_sum_quadrature [4];
  logic signed [SUM_BITS-1:0] sum_in_phase [4];    // n+167
  logic signed [SUM_BITS-1:0] sum_quadrature [4];  // n+167

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tap_sum_in_phase[i] = '0;
      tap_sum_quadrature[i] = '0;
      for (int j = 0; j < TAPS; j++) begin
        tap_sum_in_phase[i] = tap_sum_in_phase[i] + SUM_BITS'(product_in_phase[i][j]);
        tap_sum_quadrature[i] = tap_sum_quadrature[i] + SUM_BITS'(product_quadrature[i][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      sum_in_phase[i] <= tap_sum_in_phase[i];
      sum_quadrature[i] <= tap_sum_quadrature[i];
    end
  end

  // STAGE 3 ROUNDING

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      samples[16*i +: 16] <= {round_saturate(sum_quadrature[i]), round_saturate(sum_in_phase[i])};
    end
  end

endmodule
