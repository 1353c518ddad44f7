// Replay delay line over two register file banks.
module slice_delay_line
  import recovery_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] write_data,  // in, n+1
  output logic [63:0] read_data    // rd, n+163
);

  localparam logic [7:0] READ_START = 8'(256 - DELAY_CYCLES);

  // POINTERS

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;  // write_pointer - DELAY_CYCLES
  logic       read_bank;     // bank read in the previous cycle
  logic       primed;        // bank output holds a slot written since reset

  // The read pointer is a counter of its own rather than a subtraction, so that
  // the macro address pins are driven straight from flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= READ_START;
      read_bank <= 1'b0;
      primed <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
      read_pointer <= read_pointer + 8'd1;
      read_bank <= read_pointer[0];
      if (write_pointer == 8'(DELAY_CYCLES)) begin
        primed <= 1'b1;
      end
    end
  end

  // BANKS

  logic [63:0] bank0_data;
  logic [63:0] bank1_data;

  delay_ram u_bank0 (
    .clk           (clk),
    .write_enable  (~write_pointer[0]),
    .write_address (write_pointer[7:1]),
    .write_data    (write_data),
    .read_enable   (~read_pointer[0]),
    .read_address  (read_pointer[7:1]),
    .read_data     (bank0_data)
  );

  delay_ram u_bank1 (
    .clk           (clk),
    .write_enable  (write_pointer[0]),
    .write_address (write_pointer[7:1]),
    .write_data    (write_data),
    .read_enable   (read_pointer[0]),
    .read_address  (read_pointer[7:1]),
    .read_data     (bank1_data)
  );

  // READ REGISTER

  // The first DELAY_CYCLES reads after reset address slots that hold stale or
  // unknown data, so they return zero until the first written slot comes back.
  always_ff @(posedge clk) begin
    if (!primed) begin
      read_data <= '0;
    end else if (read_bank) begin
      read_data <= bank1_data;
    end else begin
      read_data <= bank0_data;
    end
  end

endmodule
