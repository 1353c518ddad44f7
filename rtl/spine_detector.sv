// Burst detector on the sliding preamble correlation and energy sums.
module spine_detector
  import recovery_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic signed [21:0] corr_re,   // combined C(n), valid at n+8
  input  logic signed [21:0] corr_im,
  input  logic [20:0]       energy,     // combined E(n)
  input  logic [7:0]        threshold,  // threshold copy T
  output logic              fire        // fire(n), valid at n+14
);

  // SLIDING SUMS, N+9
  logic [DETECT_WINDOW-1:0][21:0] re_history;
  logic [DETECT_WINDOW-1:0][21:0] im_history;
  logic [DETECT_WINDOW-1:0][20:0] energy_history;
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic [23:0]        sum_energy;
  logic [17:0]        previous_energy;    // SE(n-1) >> 6

  always_ff @(posedge clk) begin
    if (rst) begin
      re_history <= '0;
      im_history <= '0;
      energy_history <= '0;
      sum_re <= '0;
      sum_im <= '0;
      sum_energy <= '0;
      previous_energy <= '0;
    end else begin
      re_history <= {re_history[DETECT_WINDOW-2:0], corr_re};
      im_history <= {im_history[DETECT_WINDOW-2:0], corr_im};
      energy_history <= {energy_history[DETECT_WINDOW-2:0], energy};
      sum_re <= sum_re + 25'(corr_re) - 25'($signed(re_history[DETECT_WINDOW-1]));
      sum_im <= sum_im + 25'(corr_im) - 25'($signed(im_history[DETECT_WINDOW-1]));
      sum_energy <= sum_energy + 24'(energy) - 24'(energy_history[DETECT_WINDOW-1]);
      previous_energy <= sum_energy[23:6];
    end
  end

  // OPERAND SPLIT
  logic signed [8:0]  re_high;
  logic signed [8:0]  im_high;
  logic signed [10:0] re_low;
  logic signed [10:0] im_low;
  logic [17:0]        energy_now;
  logic [8:0]         energy_before_high;
  logic [8:0]         energy_before_low;

  assign re_high = sum_re[24:16];
  assign im_high = sum_im[24:16];
  assign re_low = {1'b0, sum_re[15:6]};
  assign im_low = {1'b0, sum_im[15:6]};
  assign energy_now = sum_energy[23:6];
  assign energy_before_high = previous_energy[17:9];
  assign energy_before_low = previous_energy[8:0];

  // PARTIAL PRODUCTS, N+10
  logic signed [17:0] re_high_square;
  logic signed [17:0] im_high_square;
  logic signed [19:0] re_cross;
  logic signed [19:0] im_cross;
  logic signed [21:0] re_low_square;
  logic signed [21:0] im_low_square;
  logic [26:0]        energy_high_product;
  logic [26:0]        energy_low_product;

  always_ff @(posedge clk) begin
    re_high_square <= re_high * re_high;
    im_high_square <= im_high * im_high;
    re_cross <= re_high * re_low;
    im_cross <= im_high * im_low;
    re_low_square <= re_low * re_low;
    im_low_square <= im_low * im_low;
    energy_high_product <= energy_now * energy_before_high;
    energy_low_product <= energy_now * energy_before_low;
  end

  // SQUARES AND ENERGY PRODUCT, N+11
  logic signed [38:0] re_square;
  logic signed [38:0] im_square;
  logic [35:0]        energy_product;

  always_ff @(posedge clk) begin
    re_square <= (39'(re_high_square) <<< 20) + (39'(re_cross) <<< 11) + 39'(re_low_square);
    im_square <= (39'(im_high_square) <<< 20) + (39'(im_cross) <<< 11) + 39'(im_low_square);
    energy_product <= (36'(energy_high_product) << 9) + 36'(energy_low_product);
  end

  // CORRELATION POWER, N+12
  logic [37:0] power;
  logic [35:0] energy_product_delayed;

  always_ff @(posedge clk) begin
    power <= 38'(re_square + im_square);
    energy_product_delayed <= energy_product;
  end

  // MULTIPLES OF Q, N+13
  logic [37:0] power_delayed;
  logic [37:0] single_product;
  logic [37:0] triple_product;

  always_ff @(posedge clk) begin
    power_delayed <= power;
    single_product <= 38'(energy_product_delayed);
    triple_product <= 38'(energy_product_delayed) + (38'(energy_product_delayed) << 1);
  end

  // THRESHOLD COMPARE, N+14
  // T * Q is taken two bits of T at a time from the precomputed Q and 3Q, and
  // the comparison is folded into the same sum so that one carry chain remains.
  logic [3:0][46:0] digit_product;
  logic [46:0]      margin;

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

  assign margin = (47'(power_delayed) << 8) - digit_product[0] - digit_product[1] - digit_product[2] - digit_product[3] - 47'd1;

  always_ff @(posedge clk) begin
    fire <= ~margin[46];
  end

endmodule
