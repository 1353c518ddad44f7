// Word-valid shift register that spans the whole pipeline latency.
module spine_valid_delay
  import recovery_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic valid_in,
  output logic valid_out
);

  logic [LATENCY-1:0] stages;

  always_ff @(posedge clk) begin
    if (rst) begin
      stages <= '0;
    end else begin
      stages <= {stages[LATENCY-2:0], valid_in};
    end
  end

  assign valid_out = stages[LATENCY-1];

endmodule
