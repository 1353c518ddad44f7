// Three-stage adder tree over one partial sum of the eight partitions.
module spine_combine #(
  parameter int WIDTH = 19,
  parameter bit SIGNED = 1'b1
) (
  input  logic                 clk,
  input  logic                 clear,    // the total takes zero
  input  logic [8*WIDTH-1:0]   partials, // partition 4p+g at [WIDTH*(4p+g) +: WIDTH]
  output logic [WIDTH+2:0]     total
);

  logic [3:0][WIDTH:0]   column;
  logic [1:0][WIDTH+1:0] pair;

  function automatic logic [WIDTH:0] extend_input(input logic [WIDTH-1:0] value);
    return {SIGNED & value[WIDTH-1], value};
  endfunction

  function automatic logic [WIDTH+1:0] extend_column(input logic [WIDTH:0] value);
    return {SIGNED & value[WIDTH], value};
  endfunction

  function automatic logic [WIDTH+2:0] extend_pair(input logic [WIDTH+1:0] value);
    return {SIGNED & value[WIDTH+1], value};
  endfunction

  // COLUMNS, X PLUS Y
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      column[c] <= extend_input(partials[WIDTH*c +: WIDTH]) + extend_input(partials[WIDTH*(4+c) +: WIDTH]);
    end
  end

  // COLUMN PAIRS
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      pair[h] <= extend_column(column[2*h]) + extend_column(column[2*h+1]);
    end
  end

  // TOTAL
  always_ff @(posedge clk) begin
    if (clear) begin
      total <= '0;
    end else begin
      total <= extend_pair(pair[0]) + extend_pair(pair[1]);
    end
  end

endmodule
