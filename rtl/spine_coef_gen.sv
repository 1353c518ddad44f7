// Farrow tap weights from the phase accumulator, by Horner's rule.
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

  // MU AND B BESIDE THE STEPS
  logic [MU_BITS-1:0] mu [STEPS];
  logic [1:0]         step_offset [STEPS+1];

  assign mu[0] = phase_mu;
  assign step_offset[0] = phase_offset;

  for (genvar s = 0; s < STEPS; s++) begin : g_delay
    logic [1:0] offset_reg;

    always_ff @(posedge clk) begin
      offset_reg <= step_offset[s];
    end

    assign step_offset[s+1] = offset_reg;

    if (s < STEPS - 1) begin : g_mu
      logic [MU_BITS-1:0] mu_reg;

      always_ff @(posedge clk) begin
        mu_reg <= mu[s];
      end

      assign mu[s+1] = mu_reg;
    end
  end

  always_ff @(posedge clk) begin
    offset <= step_offset[STEPS];
  end

  // HORNER STEPS
  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    logic signed [HORNER_BITS-1:0] horner [STEPS+1];

    assign horner[0] = HORNER_BITS'(farrow_const(TAPS, j, TAPS - 1));

    for (genvar s = 0; s < STEPS; s++) begin : g_step
      localparam logic signed [HORNER_BITS-1:0] CONSTANT = HORNER_BITS'(farrow_const(TAPS, j, TAPS - 2 - s));
      logic signed [HORNER_BITS+8:0] product;
      logic signed [HORNER_BITS-1:0] horner_reg;

      assign product = horner[s] * $signed({1'b0, mu[s]});

      always_ff @(posedge clk) begin
        horner_reg <= HORNER_BITS'(product >>> 8) + CONSTANT;
      end

      assign horner[s+1] = horner_reg;
    end

    // BROADCAST, ROUNDED TO 10 BITS
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [HORNER_BITS:0]   rounding_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [HORNER_BITS-4:0] rounded;

    assign rounding_sum = (HORNER_BITS+1)'(horner[STEPS]) + (HORNER_BITS+1)'(8);
    assign rounded = rounding_sum[HORNER_BITS:4];

    always_ff @(posedge clk) begin
      if (rounded > (HORNER_BITS-3)'(511)) begin
        coef[COEF_BITS*j +: COEF_BITS] <= COEF_BITS'(511);
      end else if (rounded < -(HORNER_BITS-3)'(512)) begin
        coef[COEF_BITS*j +: COEF_BITS] <= COEF_BITS'(-512);
      end else begin
        coef[COEF_BITS*j +: COEF_BITS] <= rounded[COEF_BITS-1:0];
      end
    end
  end

endmodule
