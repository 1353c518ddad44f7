// BUS OWNERSHIP
// Tickets are served in order. The poller takes a new ticket in the same time
// step in which it releases the bus, and a plain flag would starve the others.
int ticket_next = 0;
int ticket_served = 0;
bit axi_busy = 1'b0;

task automatic axi_lock();
  int ticket;

  ticket = ticket_next;
  ticket_next++;
  while (ticket != ticket_served) @(negedge clk);
  axi_busy = 1'b1;
endtask

function automatic void axi_unlock();
  axi_busy = 1'b0;
  ticket_served++;
endfunction

// The negedge of clk that precedes a rising edge of axi_clk. Inputs driven
// here are sampled at that edge, and registered outputs seen here are the
// values that edge samples.
task automatic axi_slot();
  do @(negedge clk); while (axi_clk);
endtask

function automatic void axi_idle();
  s_axi_awaddr = '0;
  s_axi_awvalid = 1'b0;
  s_axi_wdata = '0;
  s_axi_wstrb = '0;
  s_axi_wvalid = 1'b0;
  s_axi_araddr = '0;
  s_axi_arvalid = 1'b0;
  s_axi_bready = 1'b1;
  s_axi_rready = 1'b1;
endfunction

// SINGLE TRANSFERS
// The slave must raise its ready exactly one axi_clk cycle after it sees the
// request, and its response in the cycle after the handshake. A late ready is
// reported and then waited for, so that the bus stays in step.
task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data,
                            output logic [31:0] stamp, input bit present_now = 1'b0);
  int waited;

  if (!present_now) axi_slot();
  s_axi_araddr = address;
  s_axi_arvalid = 1'b1;

  axi_slot();
  waited = 0;
  if (!s_axi_arready) fail($sformatf("read 0x%03h: no arready in the cycle after arvalid", address));
  while (!s_axi_arready && waited < 16) begin
    axi_slot();
    waited++;
  end
  stamp = cnt_model;

  axi_slot();
  s_axi_arvalid = 1'b0;
  s_axi_araddr = '0;
  data = s_axi_rdata;
  if (waited == 16) fail($sformatf("read 0x%03h: timed out", address));
  else if (!s_axi_rvalid) fail($sformatf("read 0x%03h: no rvalid in the cycle after the handshake", address));
  else if (s_axi_rresp != 2'b00) fail($sformatf("read 0x%03h: rresp %0d", address, s_axi_rresp));
endtask

task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe = 4'hF, input bit present_now = 1'b0);
  int waited;

  if (!present_now) axi_slot();
  s_axi_awaddr = address;
  s_axi_awvalid = 1'b1;
  s_axi_wdata = data;
  s_axi_wstrb = strobe;
  s_axi_wvalid = 1'b1;

  axi_slot();
  waited = 0;
  if (!(s_axi_awready && s_axi_wready))
    fail($sformatf("write 0x%03h: no awready and wready in the cycle after the request", address));
  while (!(s_axi_awready && s_axi_wready) && waited < 16) begin
    axi_slot();
    waited++;
  end

  axi_slot();
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  s_axi_awaddr = '0;
  s_axi_wdata = '0;
  s_axi_wstrb = '0;
  if (waited == 16) fail($sformatf("write 0x%03h: timed out", address));
  else if (!s_axi_bvalid) fail($sformatf("write 0x%03h: no bvalid in the cycle after the handshake", address));
  else if (s_axi_bresp != 2'b00) fail($sformatf("write 0x%03h: bresp %0d", address, s_axi_bresp));
endtask

// Write and read presented in the same axi_clk cycle.
task automatic axi_write_read_raw(input logic [11:0] write_address, input logic [31:0] data,
                                  input logic [11:0] read_address, output logic [31:0] read_data);
  axi_slot();
  s_axi_awaddr = write_address;
  s_axi_awvalid = 1'b1;
  s_axi_wdata = data;
  s_axi_wstrb = 4'hF;
  s_axi_wvalid = 1'b1;
  s_axi_araddr = read_address;
  s_axi_arvalid = 1'b1;

  axi_slot();
  if (!(s_axi_awready && s_axi_wready && s_axi_arready))
    fail("write and read together: the ready signals did not rise together");

  axi_slot();
  axi_idle();
  read_data = s_axi_rdata;
  if (!(s_axi_bvalid && s_axi_rvalid)) fail("write and read together: missing bvalid or rvalid");
endtask

// LOCKED TRANSFERS
task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [31:0] stamp);
  axi_lock();
  axi_read_raw(address, data, stamp);
  axi_unlock();
endtask

task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
  axi_lock();
  axi_write_raw(address, data, strobe);
  axi_unlock();
endtask

task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
  logic [31:0] data;
  logic [31:0] stamp;

  axi_read(address, data, stamp);
  if (data !== expected)
    fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
endtask

task automatic expect_cycle_count(input string what);
  logic [31:0] data;
  logic [31:0] stamp;

  axi_read(ADDR_CYCLE_COUNT, data, stamp);
  if (data !== stamp)
    fail($sformatf("%s: CYCLE_COUNT reads %0d, expected %0d at the read's handshake", what, data, stamp));
endtask
