// TRIAL STAGES
localparam int STAGE_WRITE_RESPONSE = 0;  // bvalid high, bready low
localparam int STAGE_READ_RESPONSE = 1;   // rvalid high, rready low
localparam int STAGE_WRITE_READY = 2;     // request seen at the last edge, ready high
localparam int STAGE_READ_READY = 3;
localparam int STAGE_WRITE_WAITING = 4;   // request raised after the last edge, ready due at the next
localparam int STAGE_READ_WAITING = 5;
localparam int STAGES = 6;
localparam int LONGEST_RESET = 5;         // axi_clk edges

// EDGE MONITOR
// Edges are counted from the fall, so edge 1 is the first axi_clk rising edge
// at which axi_rst_n is low.
bit handshake_watch = 1'b0;
int edges_since_fall = 0;
int edges_since_release = 0;
int watched_edges = 0;
bit reset_at_last_edge = 1'b0;
bit write_requested = 1'b0;
bit read_requested = 1'b0;
bit write_taken = 1'b0;
bit read_taken = 1'b0;
string trial_name = "";

function automatic string stage_name(int stage);
  case (stage)
    STAGE_WRITE_RESPONSE: return "write response held";
    STAGE_READ_RESPONSE: return "read response held";
    STAGE_WRITE_READY: return "write request with ready high";
    STAGE_READ_READY: return "read request with ready high";
    STAGE_WRITE_WAITING: return "write request before its ready";
    default: return "read request before its ready";
  endcase
endfunction

function automatic bit write_stage(int stage);
  return stage == STAGE_WRITE_RESPONSE || stage == STAGE_WRITE_READY || stage == STAGE_WRITE_WAITING;
endfunction

function automatic void expect_low(logic value, string name, string state);
  if (value !== 1'b0)
    fail($sformatf("axi reset handshake: %s is %b at edge %0d after the fall, %s (%s)",
                   name, value, edges_since_fall, state, trial_name));
endfunction

function automatic void check_handshake_edge();
  string state;
  bit master_valid;

  edges_since_fall++;
  watched_edges++;
  master_valid = s_axi_awvalid || s_axi_wvalid || s_axi_arvalid;

  if (!axi_rst_n) begin
    if (master_valid) fail($sformatf("axi reset handshake: bench master drives a valid at edge %0d in reset", edges_since_fall));
    edges_since_release = 0;
    write_requested = 1'b0;
    read_requested = 1'b0;
    write_taken = 1'b0;
    read_taken = 1'b0;
    state = "axi_rst_n low";
    expect_low(s_axi_awready, "s_axi_awready", state);
    expect_low(s_axi_wready, "s_axi_wready", state);
    expect_low(s_axi_arready, "s_axi_arready", state);
    expect_low(s_axi_bvalid, "s_axi_bvalid", state);
    expect_low(s_axi_rvalid, "s_axi_rvalid", state);
  end
  else begin
    if (reset_at_last_edge && master_valid)
      fail($sformatf("axi reset handshake: bench master raised a valid before edge %0d, the first after the release", edges_since_fall));
    edges_since_release++;
    state = $sformatf("%0d after the release", edges_since_release);
    if (!write_requested) begin
      expect_low(s_axi_awready, "s_axi_awready", {state, " with no write request"});
      expect_low(s_axi_wready, "s_axi_wready", {state, " with no write request"});
    end
    if (!read_requested) expect_low(s_axi_arready, "s_axi_arready", {state, " with no read request"});
    if (!write_taken) expect_low(s_axi_bvalid, "s_axi_bvalid", {state, " with no write taken"});
    if (!read_taken) expect_low(s_axi_rvalid, "s_axi_rvalid", {state, " with no read taken"});

    // requests and handshakes that allow each output from the next edge on
    if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) write_taken = 1'b1;
    if (s_axi_arvalid && s_axi_arready) read_taken = 1'b1;
    if (s_axi_awvalid && s_axi_wvalid) write_requested = 1'b1;
    if (s_axi_arvalid) read_requested = 1'b1;
  end
  reset_at_last_edge = !axi_rst_n;
endfunction

// Samples a quarter clk period ahead of every axi_clk rising edge. The bench
// drives at negedges, and the outputs' answer to a drive at the edge's own
// negedge has settled by then.
task automatic watch_handshakes();
  forever begin
    axi_slot();
    #(period_ns / 4.0);
    if (handshake_watch) check_handshake_edge();
  end
endtask

// MASTER DRIVES
function automatic void present_write(logic [11:0] address, logic [31:0] data);
  s_axi_awaddr = address;
  s_axi_awvalid = 1'b1;
  s_axi_wdata = data;
  s_axi_wstrb = 4'hF;
  s_axi_wvalid = 1'b1;
endfunction

function automatic void present_read(logic [11:0] address);
  s_axi_araddr = address;
  s_axi_arvalid = 1'b1;
endfunction

function automatic void drop_requests();
  s_axi_awaddr = '0;
  s_axi_awvalid = 1'b0;
  s_axi_wdata = '0;
  s_axi_wstrb = '0;
  s_axi_wvalid = 1'b0;
  s_axi_araddr = '0;
  s_axi_arvalid = 1'b0;
endfunction

function automatic void check_stage(int stage);
  bit planned;

  case (stage)
    STAGE_WRITE_RESPONSE: planned = s_axi_bvalid;
    STAGE_READ_RESPONSE: planned = s_axi_rvalid;
    STAGE_WRITE_READY: planned = s_axi_awready && s_axi_wready;
    STAGE_READ_READY: planned = s_axi_arready;
    STAGE_WRITE_WAITING: planned = !s_axi_awready && !s_axi_wready && !s_axi_bvalid;
    default: planned = !s_axi_arready && !s_axi_rvalid;
  endcase
  if (!planned) fail($sformatf("axi reset handshake: the bus was not in the planned state before the fall (%s)", trial_name));
endfunction

// ONE TRIAL
// The bus must be held by the caller, and the task starts and ends at an
// axi_clk slot with the master idle.
task automatic axi_reset_trial(int stage, int fall_period, int length, logic [31:0] value);
  logic [31:0] data;
  logic [31:0] stamp;
  string edges;

  edges = (length == 1) ? "edge" : "edges";
  trial_name = $sformatf("%s, fall in clk period %0d, reset across %0d %s",
                         stage_name(stage), fall_period, length, edges);

  // a setting away from its reset value
  axi_write_raw(ADDR_LOOP_GAIN, 32'h0000_0A05);

  // handshake state at E0, the last edge before the fall
  axi_slot();
  case (stage)
    STAGE_WRITE_RESPONSE, STAGE_READ_RESPONSE: begin
      if (stage == STAGE_WRITE_RESPONSE) begin
        s_axi_bready = 1'b0;
        present_write(ADDR_THRESHOLD, 32'h0000_0011);
      end
      else begin
        s_axi_rready = 1'b0;
        present_read(ADDR_INFO);
      end
      axi_slot();
      @(negedge clk);
      drop_requests();
    end
    STAGE_WRITE_READY, STAGE_READ_READY: begin
      if (stage == STAGE_WRITE_READY) present_write(ADDR_THRESHOLD, 32'h0000_0022);
      else present_read(ADDR_INFO);
      @(negedge clk);
    end
    default: begin
      @(negedge clk);
      if (stage == STAGE_WRITE_WAITING) present_write(ADDR_THRESHOLD, 32'h0000_0033);
      else present_read(ADDR_INFO);
    end
  endcase
  if (fall_period == 2) @(negedge clk);
  if (fall_period == 1 && !axi_clk) fail("axi reset handshake: the fall is not in the first clk period");
  if (fall_period == 2 && axi_clk) fail("axi reset handshake: the fall is not in the second clk period");
  check_stage(stage);

  // reset
  axi_rst_n = 1'b0;
  drop_requests();
  edges_since_fall = 0;
  edges_since_release = 0;
  reset_at_last_edge = 1'b0;
  handshake_watch = 1'b1;
  repeat (2 * length) @(negedge clk);
  axi_rst_n = 1'b1;
  s_axi_bready = 1'b1;
  s_axi_rready = 1'b1;

  // The mirror of the synchronizer still reads high from before the fall
  // after a short reset, so it must be seen low before it is waited for.
  while (axi_sync_out) axi_slot();
  while (!axi_sync_out) axi_slot();

  // first transfers after the release
  // A write stage is followed by a read first, and the reverse, so that a
  // stale response of the stage's kind is watched for longer.
  if (write_stage(stage)) begin
    axi_read_raw(ADDR_LOOP_GAIN, data, stamp, 1'b1);
    if (data !== LOOP_GAIN_RESET)
      fail($sformatf("axi reset handshake: LOOP_GAIN reads %h after the release (%s)", data, trial_name));
    axi_write_raw(ADDR_THRESHOLD, value);
  end
  else begin
    axi_write_raw(ADDR_THRESHOLD, value, 4'hF, 1'b1);
    axi_read_raw(ADDR_LOOP_GAIN, data, stamp);
    if (data !== LOOP_GAIN_RESET)
      fail($sformatf("axi reset handshake: LOOP_GAIN reads %h after the release (%s)", data, trial_name));
  end
  axi_read_raw(ADDR_THRESHOLD, data, stamp);
  if (data !== value)
    fail($sformatf("axi reset handshake: THRESHOLD reads %h after writing %h (%s)", data, value, trial_name));
  handshake_watch = 1'b0;
endtask

// AXI RESET AROUND HANDSHAKES
// Each trial leaves one handshake in a known state, pulls axi_rst_n low at a
// chosen clk phase for a whole number of axi_clk edges, and watches the five
// handshake outputs from the fall until the first transfers after the release
// have completed. A request can only wait unseen for its ready when it is
// raised in the first clk period, so those stages have their fall in the
// second only.
task automatic run_axi_reset_handshake();
  int trials;
  int first_tick;

  reset_both();
  axi_lock();
  fork
    watch_handshakes();
  join_none

  first_tick = tick;
  trials = 0;
  for (int length = 1; length <= LONGEST_RESET; length++) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int fall_period = 1; fall_period <= 2; fall_period++) begin
        if (fall_period == 1 && (stage == STAGE_WRITE_WAITING || stage == STAGE_READ_WAITING)) continue;
        axi_reset_trial(stage, fall_period, length, 32'(8'h20 + trials));
        trials++;
      end
    end
  end
  axi_unlock();
  $display("axi reset handshake: %0d resets, %0d axi_clk edges checked in %0d cycles",
           trials, watched_edges, tick - first_tick);
endtask
