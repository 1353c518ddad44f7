// Holds the AXI handshake outputs low from the fall of the reset pin until the
// register file has taken its synchronous reset.
//
// The register file resets at the third rising edge of axi_clk after the pin
// falls: the synchronizer's second stage is low from the second edge, and the
// registers take that at the next. The hold covers the gap in three parts that
// overlap: the pin itself while it is low, a flop of the pin for the cycle
// after an edge at which it was low, and the synchronized reset. A reset that
// spans a single rising edge is therefore held through to the registers'
// reset, although the pin is high again before the synchronizer's output
// falls. In test mode the synchronizers are bypassed, and the pin alone holds.
//
// Only the outputs take the pin itself, so that it reaches no register but the
// flop and the synchronizer. The register file's transfers take the registered
// part: while the pin alone holds, AXI keeps the master's valids low.
//
// The flop of the pin samples an asynchronous input. While it may still be
// resolving, the pin (after its fall) or the synchronized reset (after its
// rise, for a reset that spans two edges or more) holds the outputs as well.
module handshake_hold (
  input  logic clk,
  input  logic reset_n_async, // the reset pin
  input  logic reset,         // the domain's synchronized reset, active high
  input  logic test_mode,
  output logic held,          // the registered part: the flop of the pin and the reset
  output logic hold           // held, or the pin low
);

  logic pin_seen_n;

  // The pin, as it was at the last rising edge. No reset: it samples one.
  always_ff @(posedge clk) begin
    pin_seen_n <= reset_n_async;
  end

  assign held = ~test_mode & (~pin_seen_n | reset);
  assign hold = ~reset_n_async | held;

endmodule
