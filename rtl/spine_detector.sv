// Burst detector on the sliding preamble correlation and energy sums.
module spine_detector
  import recovery_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic signed [21:0] corr_re,   // combined C(n), valid at n+8
  input  logic signed [21:0] corr_im,
  input  logic [20:0]       energy,     // combined E(n)
  input  logic [7:0]        threshold,  // T of decision n, valid at n+12
  output logic              fire        // fire(n), valid at n+14
);

  // SLIDING SUMS, N+9
  // The history itself is not reset. Its outgoing word is masked instead
  // until eight words have entered since the reset, which gives the same sums.
  // The energy sum starts at 63, so it always holds SE + 63 and its upper bits
  // are the rounded-up e1 without another adder.
  logic [DETECT_WINDOW-1:0][21:0] re_history;
  logic [DETECT_WINDOW-1:0][21:0] im_history;
  logic [DETECT_WINDOW-1:0][20:0] energy_history;
  logic [2:0]         history_fill;
  logic               history_full;
  logic signed [24:0] oldest_re;
  logic signed [24:0] oldest_im;
  logic [23:0]        oldest_energy;
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic [23:0]        sum_energy;           // SE(n) + 63
  logic [17:0]        energy_before;        // e2 = (SE(n-1) + 63) >> 6

  assign oldest_re = history_full ? 25'($signed(re_history[DETECT_WINDOW-1])) : '0;
  assign oldest_im = history_full ? 25'($signed(im_history[DETECT_WINDOW-1])) : '0;
  assign oldest_energy = history_full ? 24'(energy_history[DETECT_WINDOW-1]) : '0;

  always_ff @(posedge clk) begin
    re_history <= {re_history[DETECT_WINDOW-2:0], corr_re};
    im_history <= {im_history[DETECT_WINDOW-2:0], corr_im};
    energy_history <= {energy_history[DETECT_WINDOW-2:0], energy};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history_fill <= '0;
      history_full <= 1'b0;
      sum_re <= '0;
      sum_im <= '0;
      sum_energy <= 24'd63;
      energy_before <= '0;
    end else begin
      if (!history_full) begin
        history_fill <= history_fill + 3'd1;
        history_full <= history_fill == 3'(DETECT_WINDOW - 1);
      end
      sum_re <= sum_re + 25'(corr_re) - oldest_re;
      sum_im <= sum_im + 25'(corr_im) - oldest_im;
      sum_energy <= sum_energy + 24'(energy) - oldest_energy;
      energy_before <= sum_energy[23:6];
    end
  end

  // MAGNITUDES AND ENERGY PARTIAL PRODUCTS, N+10
  // Q = e1 e2 is formed from four 9 x 9 products of the halves.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] re_absolute;                 // bits 23:6 are kept
  logic [24:0] im_absolute;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] energy_now;
  logic [17:0] re_magnitude;
  logic [17:0] im_magnitude;
  logic [17:0] energy_high_high;
  logic [17:0] energy_high_low;
  logic [17:0] energy_low_high;
  logic [17:0] energy_low_low;

  assign re_absolute = sum_re[24] ? 25'(-sum_re) : 25'(sum_re);
  assign im_absolute = sum_im[24] ? 25'(-sum_im) : 25'(sum_im);
  assign energy_now = sum_energy[23:6];

  always_ff @(posedge clk) begin
    re_magnitude <= re_absolute[23:6];
    im_magnitude <= im_absolute[23:6];
    energy_high_high <= energy_now[17:9] * energy_before[17:9];
    energy_high_low <= energy_now[17:9] * energy_before[8:0];
    energy_low_high <= energy_now[8:0] * energy_before[17:9];
    energy_low_low <= energy_now[8:0] * energy_before[8:0];
  end

  // SQUARE PARTIAL PRODUCTS AND Q, N+11
  // Each magnitude is split at bit 9, so its square is H^2 2^18 + H L 2^10 + L^2.
  // The two squares use a squarer that forms every cross product once.
  function automatic logic [17:0] square(input logic [8:0] value);
    logic [17:0] total;
    logic [17:0] row;
    total = '0;
    for (int i = 0; i < 9; i++) begin
      row = '0;
      row[2*i] = value[i];
      for (int j = i + 1; j < 9; j++) begin
        row[i+j+1] = value[i] & value[j];
      end
      total = total + row;
    end
    return total;
  endfunction

  logic [17:0] re_high_square;
  logic [17:0] im_high_square;
  logic [17:0] re_cross;
  logic [17:0] im_cross;
  logic [17:0] re_low_square;
  logic [17:0] im_low_square;
  logic [35:0] energy_product;

  always_ff @(posedge clk) begin
    re_high_square <= square(re_magnitude[17:9]);
    im_high_square <= square(im_magnitude[17:9]);
    re_cross <= re_magnitude[17:9] * re_magnitude[8:0];
    im_cross <= im_magnitude[17:9] * im_magnitude[8:0];
    re_low_square <= square(re_magnitude[8:0]);
    im_low_square <= square(im_magnitude[8:0]);
    energy_product <= (36'(energy_high_high) << 18) + (36'(energy_high_low) << 9)
                    + (36'(energy_low_high) << 9) + 36'(energy_low_low);
  end

  // SQUARES AND 3Q, N+12
  logic [35:0] re_square;
  logic [35:0] im_square;
  logic [35:0] single_product;
  logic [37:0] triple_product;

  always_ff @(posedge clk) begin
    re_square <= (36'(re_high_square) << 18) + (36'(re_cross) << 10) + 36'(re_low_square);
    im_square <= (36'(im_high_square) << 18) + (36'(im_cross) << 10) + 36'(im_low_square);
    single_product <= energy_product;
    triple_product <= 38'(energy_product) + (38'(energy_product) << 1);
  end

  // P AND T TIMES Q IN CARRY-SAVE FORM, N+13
  // T is taken two bits at a time from Q, 2Q and 3Q, and two rows of full
  // adders reduce the four digit products to a sum and a carry word.
  logic [3:0][46:0] digit_product;
  logic [46:0]      first_sum;
  logic [46:0]      first_carry;
  logic [46:0]      product_sum;
  logic [46:0]      product_carry;
  logic [36:0]      power;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (threshold[2*k +: 2])
        2'd0: digit_product[k] = '0;
        2'd1: digit_product[k] = 47'(single_product) << (2*k);
        2'd2: digit_product[k] = 47'(single_product) << (2*k + 1);
        default: digit_product[k] = 47'(triple_product) << (2*k);
      endcase
    end
  end

  assign first_sum = digit_product[0] ^ digit_product[1] ^ digit_product[2];
  assign first_carry = ((digit_product[0] & digit_product[1]) | (digit_product[0] & digit_product[2])
                       | (digit_product[1] & digit_product[2])) << 1;

  always_ff @(posedge clk) begin
    power <= 37'(re_square) + 37'(im_square);
    product_sum <= first_sum ^ first_carry ^ digit_product[3];
    product_carry <= ((first_sum & first_carry) | (first_sum & digit_product[3])
                     | (first_carry & digit_product[3])) << 1;
  end

  // COMPARE, N+14
  // The words are taken modulo 2^47, where the sign of 256 P - T Q - 1 is exact.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [46:0] margin;                      // only the sign is used
  /* verilator lint_on UNUSEDSIGNAL */

  assign margin = (47'(power) << 8) - product_sum - product_carry - 47'd1;

  always_ff @(posedge clk) begin
    fire <= ~margin[46];
  end

endmodule
