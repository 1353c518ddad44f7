// Clock gate over the kit's integrated clock-gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,       // domain reset, active high
  input  logic test_enable, // scan_en
  output logic gated_clk
);

  // Reset opens the gate, so that gated registers take their synchronous reset.
  logic open_gate;

  assign open_gate = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
