// Design constants shared by the partition and the top.
package recovery_pkg;

  // SIZING
  localparam int TAPS = 4;
  localparam int HALO2_SAMPLES = (TAPS > 3) ? TAPS - 3 : 1;
  localparam int COEF_BITS = 10;
  localparam int COEF_WIDTH = COEF_BITS * TAPS;

  // PIPELINE
  localparam int DETECT_WINDOW = 8;
  localparam int ESTIMATE_CYCLES = 128;
  localparam int ASSUMED_LAG = 8;

  // A burst's set reaches the partitions TAPS + 19 cycles after the last
  // estimator sample, which is 6 + ESTIMATE_CYCLES after detection, and must
  // apply from ASSUMED_LAG cycles before detection. Five of the cycles between
  // input and interpolator are registers, the rest is the replay delay.
  localparam int DELAY_CYCLES = 6 + ESTIMATE_CYCLES + TAPS + 19 + ASSUMED_LAG - 5;
  localparam int LATENCY = DELAY_CYCLES + 9;

  // PARTIAL SUM WIDTHS
  localparam int CORR_BITS = 19;
  localparam int ENERGY_BITS = 18;
  localparam int LINE_BITS = 19;
  localparam int TED_BITS = 18;

  // PHASE FORMAT
  localparam int PHASE_BITS = 22;
  localparam int PHASE_FRACTION = 20;
  localparam int MU_BITS = 8;
  localparam int HORNER_BITS = 16;

  // Lagrange weight polynomials in mu, scaled by 4096 (Q4.12). The values are
  // printed by farrow_table() in the reference model; edit them there first.
  function automatic int farrow_const(input int taps, input int tap, input int power);
    case (taps)
      3: begin
        if (tap == 0) begin
          if (power == 0) return 1536;
          if (power == 1) return -4096;
          if (power == 2) return 2048;
        end
        if (tap == 1) begin
          if (power == 0) return 3072;
          if (power == 1) return 4096;
          if (power == 2) return -4096;
        end
        if (tap == 2) begin
          if (power == 0) return -512;
          if (power == 1) return 0;
          if (power == 2) return 2048;
        end
      end
      4: begin
        if (tap == 0) begin
          if (power == 0) return 0;
          if (power == 1) return -1365;
          if (power == 2) return 2048;
          if (power == 3) return -683;
        end
        if (tap == 1) begin
          if (power == 0) return 4096;
          if (power == 1) return -2048;
          if (power == 2) return -4096;
          if (power == 3) return 2048;
        end
        if (tap == 2) begin
          if (power == 0) return 0;
          if (power == 1) return 4096;
          if (power == 2) return 2048;
          if (power == 3) return -2048;
        end
        if (tap == 3) begin
          if (power == 0) return 0;
          if (power == 1) return -683;
          if (power == 2) return 0;
          if (power == 3) return 683;
        end
      end
      5: begin
        if (tap == 0) begin
          if (power == 0) return -160;
          if (power == 1) return 171;
          if (power == 2) return 597;
          if (power == 3) return -683;
          if (power == 4) return 171;
        end
        if (tap == 1) begin
          if (power == 0) return 1920;
          if (power == 1) return -4608;
          if (power == 2) return 683;
          if (power == 3) return 2048;
          if (power == 4) return -683;
        end
        if (tap == 2) begin
          if (power == 0) return 2880;
          if (power == 1) return 4608;
          if (power == 2) return -3584;
          if (power == 3) return -2048;
          if (power == 4) return 1024;
        end
        if (tap == 3) begin
          if (power == 0) return -640;
          if (power == 1) return -171;
          if (power == 2) return 2731;
          if (power == 3) return 683;
          if (power == 4) return -683;
        end
        if (tap == 4) begin
          if (power == 0) return 96;
          if (power == 1) return 0;
          if (power == 2) return -427;
          if (power == 3) return 0;
          if (power == 4) return 171;
        end
      end
      6: begin
        if (tap == 0) begin
          if (power == 0) return 0;
          if (power == 1) return 205;
          if (power == 2) return -171;
          if (power == 3) return -171;
          if (power == 4) return 171;
          if (power == 5) return -34;
        end
        if (tap == 1) begin
          if (power == 0) return 0;
          if (power == 1) return -2048;
          if (power == 2) return 2731;
          if (power == 3) return -171;
          if (power == 4) return -683;
          if (power == 5) return 171;
        end
        if (tap == 2) begin
          if (power == 0) return 4096;
          if (power == 1) return -1365;
          if (power == 2) return -5120;
          if (power == 3) return 1707;
          if (power == 4) return 1024;
          if (power == 5) return -341;
        end
        if (tap == 3) begin
          if (power == 0) return 0;
          if (power == 1) return 4096;
          if (power == 2) return 2731;
          if (power == 3) return -2389;
          if (power == 4) return -683;
          if (power == 5) return 341;
        end
        if (tap == 4) begin
          if (power == 0) return 0;
          if (power == 1) return -1024;
          if (power == 2) return -171;
          if (power == 3) return 1195;
          if (power == 4) return 171;
          if (power == 5) return -171;
        end
        if (tap == 5) begin
          if (power == 0) return 0;
          if (power == 1) return 137;
          if (power == 2) return 0;
          if (power == 3) return -171;
          if (power == 4) return 0;
          if (power == 5) return 34;
        end
      end
      default: return 0;
    endcase
    return 0;
  endfunction

endpackage
