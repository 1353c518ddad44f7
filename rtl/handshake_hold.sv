// Hold of the AXI handshake outputs through the register file's reset.
module handshake_hold (
  input  logic clk,
  input  logic reset_n_async, // the reset pin
  input  logic reset,         // synchronized reset of the domain
  input  logic test_mode,
  output logic held,          // the registered part of hold
  output logic hold
);

  logic pin_low_seen;

  // The register file takes its reset at the third rising edge after the pin
  // falls. The pin holds while it is low, this flop for the cycle after an
  // edge at which it was low, and the synchronized reset after that, so a
  // reset across a single edge is held through to the registers' own. No
  // register takes the pin's part, since AXI keeps the master's valids low
  // while it alone holds. The flop takes the inverted pin, so that synthesis
  // cannot merge it with the synchronizer's first stage.
  always_ff @(posedge clk) begin
    pin_low_seen <= ~reset_n_async;
  end

  // HOLD
  // Test mode bypasses the synchronizers, so the pin alone holds there.
  assign held = ~test_mode & (pin_low_seen | reset);
  assign hold = ~reset_n_async | held;

endmodule
