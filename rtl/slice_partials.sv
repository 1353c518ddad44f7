// Acquisition partials over the partition's own samples.
module slice_partials
  import recovery_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   acquire,     // ctrl_acquire pin register
  input  logic [63:0]            in_word,     // n+1
  input  logic [15:0]            live_west,   // n+3
  output logic [2*CORR_BITS-1:0] sums_corr,   // n+5
  output logic [ENERGY_BITS-1:0] sums_energy, // n+5
  output logic [2*LINE_BITS-1:0] sums_line    // n+5
);

  // Products of {Q, I} samples
  function automatic logic signed [16:0] conj_real(input logic [15:0] a, input logic [15:0] b);
    logic signed [7:0] a_i;
    logic signed [7:0] a_q;
    logic signed [7:0] b_i;
    logic signed [7:0] b_q;
    a_i = a[7:0];
    a_q = a[15:8];
    b_i = b[7:0];
    b_q = b[15:8];
    return 17'(a_i) * 17'(b_i) + 17'(a_q) * 17'(b_q);
  endfunction

  function automatic logic signed [16:0] conj_imaginary(input logic [15:0] a, input logic [15:0] b);
    logic signed [7:0] a_i;
    logic signed [7:0] a_q;
    logic signed [7:0] b_i;
    logic signed [7:0] b_q;
    a_i = a[7:0];
    a_q = a[15:8];
    b_i = b[7:0];
    b_q = b[15:8];
    return 17'(a_i) * 17'(b_q) - 17'(a_q) * 17'(b_i);
  endfunction

  function automatic logic [15:0] magnitude_squared(input logic [15:0] a);
    logic signed [7:0] a_i;
    logic signed [7:0] a_q;
    a_i = a[7:0];
    a_q = a[15:8];
    return 16'(17'(a_i) * 17'(a_i) + 17'(a_q) * 17'(a_q));
  endfunction

  // WORD PIPELINE

  logic [63:0] a1;  // n+2
  logic [63:0] a2;  // n+3
  logic [63:0] a3;  // n+4

  always_ff @(posedge clk) begin
    a1 <= in_word;
    a2 <= a1;
    a3 <= a2;
  end

  // CLOCK GATE

  logic acquire_clk;

  clock_gate u_acquire_gate (
    .clk         (clk),
    .enable      (acquire),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (acquire_clk)
  );

  // P1 PRODUCTS

  logic signed [16:0] corr_real [4];       // n+4
  logic signed [16:0] corr_imaginary [4];  // n+4
  logic [15:0]        power [4];           // n+4
  logic signed [16:0] pair [4];            // n+4, r(k)
  logic [15:0]        neighbour [4];       // x(k-1)

  always_comb begin
    neighbour[0] = live_west;
    for (int k = 1; k < 4; k++) begin
      neighbour[k] = a2[16*(k-1) +: 16];
    end
  end

  always_ff @(posedge acquire_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset) begin
        corr_real[k] <= '0;
        corr_imaginary[k] <= '0;
        power[k] <= '0;
        pair[k] <= '0;
      end else begin
        corr_real[k] <= conj_real(a3[16*k +: 16], a2[16*k +: 16]);
        corr_imaginary[k] <= conj_imaginary(a3[16*k +: 16], a2[16*k +: 16]);
        power[k] <= magnitude_squared(a2[16*k +: 16]);
        pair[k] <= conj_real(neighbour[k], a2[16*k +: 16]);
      end
    end
  end

  // FOUR-TERM SUMS

  logic signed [CORR_BITS-1:0] corr_real_sum;
  logic signed [CORR_BITS-1:0] corr_imaginary_sum;
  logic [ENERGY_BITS-1:0]      energy_sum;
  logic signed [LINE_BITS-1:0] line_a;
  logic signed [LINE_BITS-1:0] line_b;

  // Sample 4g is even, so the line terms alternate +, -, +, - across k.
  always_comb begin
    corr_real_sum = '0;
    corr_imaginary_sum = '0;
    energy_sum = '0;
    line_a = '0;
    line_b = '0;
    for (int k = 0; k < 4; k++) begin
      corr_real_sum = corr_real_sum + CORR_BITS'(corr_real[k]);
      corr_imaginary_sum = corr_imaginary_sum + CORR_BITS'(corr_imaginary[k]);
      energy_sum = energy_sum + ENERGY_BITS'(power[k]);
      if (k % 2 == 0) begin
        line_a = line_a + LINE_BITS'(power[k]);
        line_b = line_b + LINE_BITS'(pair[k]);
      end else begin
        line_a = line_a - LINE_BITS'(power[k]);
        line_b = line_b - LINE_BITS'(pair[k]);
      end
    end
  end

  always_ff @(posedge acquire_clk) begin
    if (reset) begin
      sums_corr <= '0;
      sums_energy <= '0;
      sums_line <= '0;
    end else begin
      sums_corr <= {corr_imaginary_sum, corr_real_sum};
      sums_energy <= energy_sum;
      sums_line <= {line_b, line_a};
    end
  end

endmodule
