// Farrow tap weights from the phase accumulator, by table lookup.
module spine_coef_gen
  import recovery_pkg::*;
(
  input  logic                  clk,
  input  logic [1:0]            phase_offset,   // acc[21:20]
  input  logic [MU_BITS-1:0]    phase_mu,       // acc[19:12]
  output logic [COEF_WIDTH-1:0] coef,           // {c_(TAPS-1) .. c_0}
  output logic [1:0]            offset          // b
);

  localparam int STEPS = TAPS - 1;
  localparam int MU_VALUES = 2 ** MU_BITS;

  // Horner's rule and the 10-bit rounding for one mu
  function automatic logic [COEF_WIDTH-1:0] weights(input int mu);
    logic [COEF_WIDTH-1:0]         result;
    logic signed [HORNER_BITS-1:0] horner;
    int                            rounded;

    for (int j = 0; j < TAPS; j++) begin
      horner = HORNER_BITS'(farrow_const(TAPS, j, TAPS - 1));
      for (int d = TAPS - 2; d >= 0; d--) begin
        horner = HORNER_BITS'(((int'(horner) * mu) >>> 8) + farrow_const(TAPS, j, d));
      end

      rounded = (int'(horner) + 8) >>> 4;
      if (rounded > 511) begin
        rounded = 511;
      end else if (rounded < -512) begin
        rounded = -512;
      end
      result[COEF_BITS*j +: COEF_BITS] = COEF_BITS'(rounded);
    end
    return result;
  endfunction

  function automatic logic [MU_VALUES*COEF_WIDTH-1:0] weight_table();
    logic [MU_VALUES*COEF_WIDTH-1:0] result;

    for (int mu = 0; mu < MU_VALUES; mu++) begin
      result[COEF_WIDTH*mu +: COEF_WIDTH] = weights(mu);
    end
    return result;
  endfunction

  // The weights are looked up from a table built at elaboration, because a
  // 16 x 8 product and a sum per Horner step do not fit a cycle at SS. The
  // steps stay as plain registers, so the set leaves in the same cycle.
  localparam logic [MU_VALUES*COEF_WIDTH-1:0] WEIGHT_TABLE = weight_table();

  // LOOKUP AND STEP DELAY
  logic [STEPS-1:0][COEF_WIDTH-1:0] step_coef;
  logic [STEPS-1:0][1:0]            step_offset;

  always_ff @(posedge clk) begin
    step_coef <= {step_coef[STEPS-2:0], WEIGHT_TABLE[COEF_WIDTH*phase_mu +: COEF_WIDTH]};
    step_offset <= {step_offset[STEPS-2:0], phase_offset};
  end

  // BROADCAST
  always_ff @(posedge clk) begin
    coef <= step_coef[STEPS-1];
    offset <= step_offset[STEPS-1];
  end

endmodule
