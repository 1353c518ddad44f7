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
  logic [1:0]         partition_reset;      // the partitions leave reset two cycles later

  always_ff @(posedge clk) begin
    partition_reset <= {partition_reset[0], rst};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stages <= '0;
    end else begin
      stages <= {stages[LATENCY-2:0], valid_in & ~(|partition_reset)};
    end
  end

  assign valid_out = stages[LATENCY-1];

endmodule
