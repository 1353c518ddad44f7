// Proportional-integral loop filter and phase accumulator.
module spine_loop
  import recovery_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic signed [20:0]    error,          // combined timing error e
  input  logic                  load,           // take the initial phase this cycle
  input  logic [PHASE_BITS-1:0] load_phase,
  input  logic [9:0]            load_gain,      // {KI, KP} copied when the window opened
  output logic [PHASE_BITS-1:0] phase,          // acc
  output logic                  active
);

  localparam int INTEGRAL_START = TAPS + 13;
  localparam int PHASE_START = TAPS + 14;
  localparam logic [PHASE_BITS-1:0] PHASE_RESET = PHASE_BITS'(6 - TAPS) << (PHASE_FRACTION - 1);  // 2 - K samples
  localparam logic [PHASE_BITS-1:0] PHASE_MAX = PHASE_BITS'(3 * (1 << PHASE_FRACTION) - 1);

  // GAIN COPIES AND LOAD TIMING
  logic [4:0] proportional_shift;
  logic [4:0] integral_shift;
  logic [4:0] since_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      proportional_shift <= '0;
      integral_shift <= '0;
      since_load <= '0;
      active <= 1'b0;
    end else if (load) begin
      proportional_shift <= load_gain[4:0];
      integral_shift <= load_gain[9:5];
      since_load <= '0;
      active <= 1'b1;
    end else if (since_load != 5'(PHASE_START)) begin
      since_load <= since_load + 5'd1;
    end
  end

  // STAGE F1
  logic signed [23:0] proportional;
  logic signed [23:0] integral_step;

  always_ff @(posedge clk) begin
    proportional <= 24'(error) >>> proportional_shift;
    integral_step <= 24'(error) >>> integral_shift;
  end

  // STAGE F2
  logic signed [23:0] integrator;
  logic signed [23:0] correction;
  logic signed [24:0] integrator_sum;
  logic               at_end;
  logic               integrator_update;

  assign at_end = (phase == '0) | (phase == PHASE_MAX);
  assign integrator_update = active & (since_load >= 5'(INTEGRAL_START)) & ~at_end;
  assign integrator_sum = 25'(integrator) + 25'(integral_step);

  always_ff @(posedge clk) begin
    correction <= proportional + (integrator >>> 4);
  end

  always_ff @(posedge clk) begin
    if (rst || load) begin
      integrator <= '0;
    end else if (integrator_update) begin
      if (integrator_sum > 25'sd8388607) begin
        integrator <= 24'sd8388607;
      end else if (integrator_sum < -25'sd8388608) begin
        integrator <= -24'sd8388608;
      end else begin
        integrator <= integrator_sum[23:0];
      end
    end
  end

  // PHASE ACCUMULATOR
  logic               phase_update;
  logic signed [24:0] phase_sum;

  assign phase_update = active & (since_load >= 5'(PHASE_START));
  assign phase_sum = 25'($signed({1'b0, phase})) + 25'(correction);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_RESET;
    end else if (load) begin
      phase <= load_phase;
    end else if (phase_update) begin
      if (phase_sum < 25'sd0) begin
        phase <= '0;
      end else if (phase_sum > 25'($signed({1'b0, PHASE_MAX}))) begin
        phase <= PHASE_MAX;
      end else begin
        phase <= phase_sum[PHASE_BITS-1:0];
      end
    end
  end

endmodule
