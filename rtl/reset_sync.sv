// Two-flop reset synchronizer with a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset
);

  logic meta;
  logic synced;

  // The input is asynchronous, so neither flop takes a reset of its own.
  always_ff @(posedge clk) begin
    meta <= reset_n_async;
    synced <= meta;
  end

  assign reset = test_mode ? ~reset_n_async : ~synced;

endmodule
