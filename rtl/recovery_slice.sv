// Timing recovery partition for four samples of one polarization.
module recovery_slice
  import recovery_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Nothing reads scan_in before scan insertion.
  input  logic [3:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                    scan_out,
  input  logic [63:0]                   samples_in,
  input  logic                          samples_in_valid,
  output logic [63:0]                   samples_out,
  input  logic [COEF_WIDTH-1:0]         ctrl_coef,
  input  logic [1:0]                    ctrl_offset,
  input  logic                          ctrl_acquire,
  output logic [2*CORR_BITS-1:0]        sums_corr,
  output logic [ENERGY_BITS-1:0]        sums_energy,
  output logic [2*LINE_BITS-1:0]        sums_line,
  output logic [TED_BITS-1:0]           sums_ted,
  input  logic [63:0]                   halo_west_in,
  /* verilator lint_off UNUSEDSIGNAL */
  // The window ends at x(-4) with three taps, and this port is then left unread.
  input  logic [16*HALO2_SAMPLES-1:0]   halo_west2_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]                   live_west_in,
  input  logic [31:0]                   interp_west_in,
  output logic [63:0]                   halo_east_out,
  output logic [15:0]                   live_east_out,
  output logic [31:0]                   interp_east_out
);

  localparam int WINDOW_SAMPLES = TAPS + 5;

  // RESET

  logic reset_pin;
  logic reset;

  always_ff @(posedge clk) begin
    reset_pin <= rst;
  end

  assign reset = test_mode ? rst : reset_pin;

  // INPUT PIN REGISTERS

  logic [63:0]           in_sample;    // n+1, before the valid mask
  logic                  in_valid;     // n+1
  logic [63:0]           in_word;      // n+1
  logic                  acquire;
  logic [COEF_WIDTH-1:0] coef;         // n+165
  logic [1:0]            offset;       // n+165
  logic [15:0]           live_west;    // n+3
  logic [63:0]           halo_west;    // n+165
  logic [31:0]           interp_west;  // n+170

  // The valid has a pin register of its own and masks the word after the
  // registers: one top input serves all eight partitions, so it arrives
  // late, and here it meets one flop rather than the 64 data registers.
  always_ff @(posedge clk) begin
    in_sample <= samples_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= samples_in_valid;
    end
  end

  assign in_word = in_valid ? in_sample : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      acquire <= 1'b0;
    end else begin
      acquire <= ctrl_acquire;
    end
  end

  always_ff @(posedge clk) begin
    coef <= ctrl_coef;
    offset <= ctrl_offset;
    live_west <= live_west_in;
    halo_west <= halo_west_in;
    interp_west <= interp_west_in;
  end

  // ACQUISITION PARTIALS

  slice_partials u_partials (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .acquire     (acquire),
    .in_word     (in_word),
    .live_west   (live_west),
    .sums_corr   (sums_corr),
    .sums_energy (sums_energy),
    .sums_line   (sums_line)
  );

  always_ff @(posedge clk) begin
    live_east_out <= in_word[63:48];
  end

  // REPLAY DELAY LINE

  logic [63:0] rd;  // n+163

  slice_delay_line u_delay_line (
    .clk        (clk),
    .reset      (reset),
    .write_data (in_word),
    .read_data  (rd)
  );

  // HALO AND WINDOW

  logic [63:0]                  o1;  // n+164
  logic [63:0]                  o2;  // n+165
  logic [16*WINDOW_SAMPLES-1:0] window;

  always_ff @(posedge clk) begin
    halo_east_out <= rd;
    o1 <= rd;
    o2 <= o1;
  end

  // The window is packed oldest first, from x(-TAPS-1) up to x(3).
  if (TAPS > 3) begin : g_west2
    logic [16*HALO2_SAMPLES-1:0] halo_west2;  // n+165

    always_ff @(posedge clk) begin
      halo_west2 <= halo_west2_in;
    end

    assign window = {o2, halo_west, halo_west2};
  end else begin : g_no_west2
    assign window = {o2, halo_west};
  end

  // INTERPOLATOR

  logic [63:0] interpolated;  // n+168

  slice_interpolator u_interpolator (
    .clk     (clk),
    .window  (window),
    .coef    (coef),
    .offset  (offset),
    .samples (interpolated)
  );

  always_ff @(posedge clk) begin
    samples_out <= interpolated;
    interp_east_out <= interpolated[63:32];
  end

  // GARDNER PARTIAL

  slice_gardner u_gardner (
    .clk         (clk),
    .samples     (interpolated[47:0]),
    .interp_west (interp_west),
    .ted         (sums_ted)
  );

  // SCAN

  assign scan_out = '0;

endmodule
