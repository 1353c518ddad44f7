// TRIAL STAGES
localparam int STAGE_WRITE_RESPONSE = 0;  // bvalid high, bready low
localparam int STAGE_READ_RESPONSE = 1;   // rvalid high, rready low
localparam int STAGE_WRITE_READY = 2;     // request seen at the last edge, ready high
localparam int STAGE_READ_READY = 3;
localparam int STAGE_WRITE_WAITING = 4;   // request raised after the last edge, ready due at the next
localparam int STAGE_READ_WAITING = 5;
localparam int STAGE_BOTH_RESPONSES = 6;  // bvalid and rvalid high, bready and rready low
localparam int STAGE_WRITE_RESPONSE_DUE = 7;  // bvalid high, bready high
localparam int STAGE_READ_RESPONSE_DUE = 8;
localparam int STAGES = 9;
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
    STAGE_READ_WAITING: return "read request before its ready";
    STAGE_BOTH_RESPONSES: return "write and read responses held";
    STAGE_WRITE_RESPONSE_DUE: return "write response with bready high";
    default: return "read response with rready high";
  endcase
endfunction

function automatic bit write_stage(int stage);
  return stage == STAGE_WRITE_RESPONSE || stage == STAGE_WRITE_READY || stage == STAGE_WRITE_WAITING ||
         stage == STAGE_WRITE_RESPONSE_DUE;
endfunction

// A request can only wait unseen for its ready when it is raised in the first
// clk period, so those stages have their fall in the second only.
function automatic bit stage_fits(int stage, int fall_period);
  return fall_period == 2 || (stage != STAGE_WRITE_WAITING && stage != STAGE_READ_WAITING);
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
    STAGE_READ_WAITING: planned = !s_axi_arready && !s_axi_rvalid;
    STAGE_BOTH_RESPONSES: planned = s_axi_bvalid && s_axi_rvalid && !s_axi_bready && !s_axi_rready;
    STAGE_WRITE_RESPONSE_DUE: planned = s_axi_bvalid && s_axi_bready;
    default: planned = s_axi_rvalid && s_axi_rready;
  endcase
  if (!planned) fail($sformatf("axi reset handshake: the bus was not in the planned state before the fall (%s)", trial_name));
endfunction

// REQUEST AT THE RELEASE
// Checks made at a slot name the edge ahead, which samples the values seen.
function automatic void expect_held_low(logic value, string name, string state);
  if (value !== 1'b0)
    fail($sformatf("axi reset handshake: %s is %b at edge %0d after the fall, %s (%s)",
                   name, value, edges_since_fall + 1, state, trial_name));
endfunction

function automatic void expect_high(logic value, string name, string state);
  if (value !== 1'b1)
    fail($sformatf("axi reset handshake: %s is %b at edge %0d after the fall, %s (%s)",
                   name, value, edges_since_fall + 1, state, trial_name));
endfunction

// The request is raised at the negedge after the first rising edge with
// axi_rst_n high, the earliest a master may raise it. It must wait unseen
// while the register file is in reset and be taken at the register file's
// first edge out of reset. The bench mirror shows that edge as axi_sync_out
// high at the slot ahead of it.
task automatic transfer_at_release(input bit write, input logic [11:0] address, input logic [31:0] value,
                                   output logic [31:0] data);
  string kind;
  string state;
  int waited;

  kind = "read";
  if (write) kind = "write";
  if (axi_clk) axi_slot();
  @(negedge clk);
  if (write) present_write(address, value);
  else present_read(address);

  // waiting through the register file reset
  state = {kind, " raised at the release, register file in reset"};
  do begin
    axi_slot();
    if (write) begin
      expect_held_low(s_axi_awready, "s_axi_awready", state);
      expect_held_low(s_axi_wready, "s_axi_wready", state);
    end
    else begin
      expect_held_low(s_axi_arready, "s_axi_arready", state);
    end
  end while (!axi_sync_out);

  // taken at the first edge out of reset
  // A late ready is reported and then waited for, so that the bus stays in step.
  axi_slot();
  state = {kind, " raised at the release, one edge after the register file left reset"};
  if (write) begin
    expect_high(s_axi_awready, "s_axi_awready", state);
    expect_high(s_axi_wready, "s_axi_wready", state);
  end
  else begin
    expect_high(s_axi_arready, "s_axi_arready", state);
  end
  waited = 0;
  while (!(write ? s_axi_awready && s_axi_wready : s_axi_arready) && waited < 16) begin
    axi_slot();
    waited++;
  end
  if (waited == 16) fail($sformatf("axi reset handshake: request at the release timed out (%s)", trial_name));

  // response
  axi_slot();
  drop_requests();
  data = s_axi_rdata;
  state = {"in the cycle after the handshake of the ", kind, " raised at the release"};
  if (write) expect_high(s_axi_bvalid, "s_axi_bvalid", state);
  else expect_high(s_axi_rvalid, "s_axi_rvalid", state);
endtask

// ONE TRIAL
// The bus must be held by the caller, and the task starts and ends at an
// axi_clk slot with the master idle.
task automatic axi_reset_trial(int stage, int fall_period, int release_period, int length,
                               bit request_at_release, bit with_core, logic [31:0] value);
  logic [31:0] data;
  logic [31:0] stamp;
  string edges;
  string options;
  int fall_tick;
  int release_tick;

  edges = (length == 1) ? "edge" : "edges";
  options = "";
  if (request_at_release) options = {options, ", request at the first edge after the release"};
  if (with_core) options = {options, ", rst_n low as well"};
  trial_name = $sformatf("%s, fall in clk period %0d, reset across %0d %s, release in clk period %0d%s",
                         stage_name(stage), fall_period, length, edges, release_period, options);

  // a setting away from its reset value
  axi_write_raw(ADDR_LOOP_GAIN, 32'h0000_0A05);

  // handshake state at E0, the last edge before the fall
  axi_slot();
  case (stage)
    STAGE_WRITE_RESPONSE, STAGE_READ_RESPONSE, STAGE_BOTH_RESPONSES,
    STAGE_WRITE_RESPONSE_DUE, STAGE_READ_RESPONSE_DUE: begin
      if (stage == STAGE_WRITE_RESPONSE || stage == STAGE_BOTH_RESPONSES) s_axi_bready = 1'b0;
      if (stage == STAGE_READ_RESPONSE || stage == STAGE_BOTH_RESPONSES) s_axi_rready = 1'b0;
      if (stage != STAGE_READ_RESPONSE && stage != STAGE_READ_RESPONSE_DUE)
        present_write(ADDR_THRESHOLD, 32'h0000_0011);
      if (stage != STAGE_WRITE_RESPONSE && stage != STAGE_WRITE_RESPONSE_DUE)
        present_read(ADDR_INFO);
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
  fall_tick = tick;
  release_tick = fall_tick + 2 * length + release_period - fall_period;
  axi_rst_n = 1'b0;
  if (with_core) begin
    rst_n = 1'b0;
    set_ready_rule(fall_tick, fall_tick + 3, READY_ANY);
    set_ready_rule(fall_tick + 4, release_tick + 1, READY_LOW);
    set_ready_rule(release_tick + 2, release_tick + 3, READY_ANY);
  end
  drop_requests();
  edges_since_fall = 0;
  edges_since_release = 0;
  reset_at_last_edge = 1'b0;
  handshake_watch = 1'b1;
  while (tick < release_tick) @(negedge clk);
  axi_rst_n = 1'b1;
  if (with_core) rst_n = 1'b1;
  s_axi_bready = 1'b1;
  s_axi_rready = 1'b1;
  if (release_period == 1 && !axi_clk) fail("axi reset handshake: the release is not in the first clk period");
  if (release_period == 2 && axi_clk) fail("axi reset handshake: the release is not in the second clk period");

  // The mirror of the synchronizer still reads high from before the fall
  // after a short reset, so it must be seen low before it is waited for.
  if (!request_at_release) begin
    while (axi_sync_out) axi_slot();
    while (!axi_sync_out) axi_slot();
  end

  // first transfers after the release
  // A write stage is followed by a read first, and the reverse, so that a
  // stale response of the stage's kind is watched for longer.
  if (write_stage(stage)) begin
    if (request_at_release) transfer_at_release(1'b0, ADDR_LOOP_GAIN, '0, data);
    else axi_read_raw(ADDR_LOOP_GAIN, data, stamp, 1'b1);
    if (data !== LOOP_GAIN_RESET)
      fail($sformatf("axi reset handshake: LOOP_GAIN reads %h after the release (%s)", data, trial_name));
    axi_write_raw(ADDR_THRESHOLD, value);
  end
  else begin
    if (request_at_release) transfer_at_release(1'b1, ADDR_THRESHOLD, value, data);
    else axi_write_raw(ADDR_THRESHOLD, value, 4'hF, 1'b1);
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
// have completed.
task automatic run_axi_reset_handshake();
  int trials;
  int first_tick;
  int index;
  int core_stage [8];

  reset_both();
  axi_lock();
  fork
    watch_handshakes();
  join_none

  first_tick = tick;
  trials = 0;

  // fall and release in one clk phase
  for (int length = 1; length <= LONGEST_RESET; length++) begin
    for (int stage = 0; stage <= STAGE_READ_WAITING; stage++) begin
      for (int fall_period = 1; fall_period <= 2; fall_period++) begin
        if (!stage_fits(stage, fall_period)) continue;
        axi_reset_trial(stage, fall_period, fall_period, length, 1'b0, 1'b0, 32'(8'h20 + trials));
        trials++;
      end
    end
  end

  // both responses held, and responses due with ready high
  for (int length = 1; length <= 3; length++) begin
    for (int stage = STAGE_BOTH_RESPONSES; stage < STAGES; stage++) begin
      for (int fall_period = 1; fall_period <= 2; fall_period++) begin
        axi_reset_trial(stage, fall_period, fall_period, length, 1'b0, 1'b0, 32'(8'h20 + trials));
        trials++;
      end
    end
  end

  // release in the other clk phase
  for (int length = 1; length <= 3; length++) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int fall_period = 1; fall_period <= 2; fall_period++) begin
        if (!stage_fits(stage, fall_period)) continue;
        axi_reset_trial(stage, fall_period, 3 - fall_period, length, 1'b0, 1'b0, 32'(8'h20 + trials));
        trials++;
      end
    end
  end

  // request at the first edge after the release
  // The release alternates between the fall's clk phase and the other one.
  for (int length = 1; length <= 3; length++) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int fall_period = 1; fall_period <= 2; fall_period++) begin
        if (!stage_fits(stage, fall_period)) continue;
        axi_reset_trial(stage, fall_period, ((stage + length) % 2 == 0) ? fall_period : 3 - fall_period,
                        length, 1'b1, 1'b0, 32'(8'h20 + trials));
        trials++;
      end
    end
  end

  // rst_n low together with axi_rst_n
  // Waiting stages sit at the indices with the fall in the second clk period.
  core_stage = '{STAGE_WRITE_RESPONSE, STAGE_BOTH_RESPONSES, STAGE_WRITE_RESPONSE_DUE, STAGE_READ_WAITING,
                 STAGE_READ_RESPONSE_DUE, STAGE_READ_READY, STAGE_WRITE_WAITING, STAGE_WRITE_READY};
  for (int length = 2; length <= 3; length++) begin
    for (int fall_period = 1; fall_period <= 2; fall_period++) begin
      for (int release_period = 1; release_period <= 2; release_period++) begin
        index = 4 * (length - 2) + 2 * (fall_period - 1) + release_period - 1;
        for (int at_release = 0; at_release <= 1; at_release++) begin
          axi_reset_trial(core_stage[index], fall_period, release_period, length, 1'(at_release), 1'b1,
                          32'(8'h20 + trials));
          trials++;
        end
      end
    end
  end

  axi_unlock();
  $display("axi reset handshake: %0d resets, %0d axi_clk edges checked in %0d cycles",
           trials, watched_edges, tick - first_tick);
endtask
