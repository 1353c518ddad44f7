// Gardner timing error over the partition's interpolated samples.
module slice_gardner
  import recovery_pkg::*;
(
  input  logic                clk,
  input  logic [47:0]         samples,      // y(0) .. y(2), n+168
  input  logic [31:0]         interp_west,  // {y(-1), y(-2)}, n+170
  output logic [TED_BITS-1:0] ted           // sums_ted, n+172
);

  // One component of Re{conj(middle) (late - early)}
  function automatic logic signed [16:0] midpoint_product(
    input logic signed [7:0] middle,
    input logic signed [7:0] late,
    input logic signed [7:0] early
  );
    logic signed [8:0] difference;
    difference = 9'(late) - 9'(early);
    return 17'(middle) * 17'(difference);
  endfunction

  // OWN SAMPLE PIPELINE

  logic [47:0] y1;  // n+169
  logic [47:0] y2;  // n+170

  always_ff @(posedge clk) begin
    y1 <= samples;
    y2 <= y1;
  end

  // MIDPOINT PRODUCTS

  logic signed [16:0] g1 [4];  // n+171, I and Q at y(-1), then at y(1)

  always_ff @(posedge clk) begin
    g1[0] <= midpoint_product(interp_west[23:16], y2[7:0], interp_west[7:0]);
    g1[1] <= midpoint_product(interp_west[31:24], y2[15:8], interp_west[15:8]);
    g1[2] <= midpoint_product(y2[23:16], y2[39:32], y2[7:0]);
    g1[3] <= midpoint_product(y2[31:24], y2[47:40], y2[15:8]);
  end

  // SUM

  always_ff @(posedge clk) begin
    ted <= TED_BITS'(g1[0]) + TED_BITS'(g1[1]) + TED_BITS'(g1[2]) + TED_BITS'(g1[3]);
  end

endmodule
