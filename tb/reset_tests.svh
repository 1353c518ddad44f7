function automatic void check_axi_quiet(string when);
  if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)
    fail($sformatf("%s: AXI outputs not low (awready %b wready %b bvalid %b arready %b rvalid %b)", when,
                   s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
endfunction

function automatic int first_ready_after(int from_tick);
  for (int t = from_tick; t <= tick; t++)
    if (ready_seen[t]) return t;
  return -1;
endfunction

// CORE RESET IN MID-TRAFFIC
task automatic run_core_reset();
  int reset_row;
  int reset_tick;
  int release_tick;
  int new_base;
  int resume_tick;
  int post_rows;
  int window_start;
  int arm_tick;
  int ready_tick;
  int end_tick;
  int loads_before;
  logic [31:0] data;
  logic [31:0] stamp;

  load_case(case_name);
  reset_both();
  configure(case_config[2], case_config[3]);

  // reset point: a valid row past the middle, 40 rows clear of any offer
  reset_row = case_rows / 2;
  for (int index = 0; index < case_window_count; index++)
    if (window_row(index) <= reset_row && window_row(index) > reset_row - 40) reset_row = window_row(index) + 40;
  while (reset_row < case_rows && !case_input[reset_row][512]) reset_row++;
  if (reset_row > case_rows - 100) begin
    fail("core reset: no valid row to reset in");
    finish_run();
  end
  post_rows = (case_rows - reset_row < 300) ? case_rows - reset_row : 300;

  // plan on both time bases
  plan_case(reset_row, reset_row - 40);
  reset_tick = row_tick0 + reset_row;
  release_tick = reset_tick + 80;
  new_base = release_tick + 2;
  resume_tick = new_base + 8;
  plan_rows(reset_row, post_rows, resume_tick, RULE_RESET_SET);
  for (int t = reset_tick; t < reset_tick + 4; t++) valid_mode[t] = MODE_FREE;
  for (int t = reset_tick + 4; t < resume_tick + LATENCY; t++) valid_mode[t] = MODE_LOW;
  window_start = resume_tick + post_rows + 20 - new_base;
  plan_descriptor(reset_tick + 20, {8'hA5, 16'd16, 24'(window_start)});

  loads_before = 0;
  for (int index = 0; index < case_event_count; index++)
    if (tick_of_cnt(event_detect(index) + 152) < reset_tick - 80) loads_before++;

  start_polling();
  wait_tick(reset_tick - 60);
  stop_polling();
  if (loads_checked != loads_before)
    fail($sformatf("core reset: %0d phase loads before the reset, expected %0d", loads_checked, loads_before));

  // reset with AXI traffic
  axi_lock();
  wait_tick(reset_tick);
  if (descriptor_next != descriptor_count - 1) fail("core reset: a descriptor of the case was still waiting");
  rst_n = 1'b0;
  wait_tick(reset_tick + 4);
  bw_ready_allowed = 1'b0;
  axi_write_raw(ADDR_THRESHOLD, 32'h77);
  axi_read_raw(ADDR_THRESHOLD, data, stamp);
  if (data != 32'h77) fail($sformatf("core reset: THRESHOLD reads %h after a write in reset", data));
  axi_read_raw(ADDR_CTRL, data, stamp);
  if (data != 32'd1) fail($sformatf("core reset: CTRL reads %h, expected it kept", data));
  axi_read_raw(ADDR_STATUS, data, stamp);
  if (data != 32'd0) fail($sformatf("core reset: STATUS reads %h in reset", data));
  axi_read_raw(ADDR_CYCLE_COUNT, data, stamp);
  if (data != 32'd0 || stamp != 32'd0) fail($sformatf("core reset: CYCLE_COUNT reads %0d in reset", data));
  axi_read_raw(ADDR_BURST_COUNT, data, stamp);
  if (data != 32'd0) fail($sformatf("core reset: BURST_COUNT reads %0d in reset", data));
  axi_read_raw(ADDR_MISS_COUNT, data, stamp);
  if (data != 32'd0) fail($sformatf("core reset: MISS_COUNT reads %0d in reset", data));
  axi_read_raw(ADDR_LAST_DETECT, data, stamp);
  if (data != 32'd0) fail($sformatf("core reset: LAST_DETECT reads %0d in reset", data));
  axi_write_raw(ADDR_THRESHOLD, case_config[2]);
  if (tick >= release_tick - 2) fail("core reset: AXI transfers overran the reset");
  wait_tick(release_tick);
  rst_n = 1'b1;

  // first cycle out of reset
  while (tick < new_base) axi_slot();
  axi_read_raw(ADDR_CYCLE_COUNT, data, stamp, 1'b1);
  if (data != stamp || stamp > 3)
    fail($sformatf("core reset: CYCLE_COUNT reads %0d in the first cycle after reset, expected %0d", data, stamp));
  cnt_base_tick = new_base;
  axi_read_raw(ADDR_THRESHOLD, data, stamp);
  if (data != case_config[2]) fail($sformatf("core reset: THRESHOLD reads %h", data));

  // bw_ready waits for a fresh ENABLE
  repeat (10) axi_slot();
  arm_tick = tick;
  axi_write_raw(ADDR_CTRL, 32'd1);
  bw_ready_allowed = 1'b1;
  axi_unlock();
  wait_tick(tick + 20);
  ready_tick = first_ready_after(arm_tick);
  if (ready_tick < 0) fail("core reset: bw_ready did not rise after ENABLE");
  else if (descriptor_next != descriptor_count || accept_tick[descriptor_count - 1] != ready_tick + 1)
    fail($sformatf("core reset: descriptor offered since tick %0d not taken in the first ready cycle %0d",
                   offer_tick[descriptor_count - 1], ready_tick));
  expect_register(ADDR_STATUS, 32'h11, "core reset: STATUS with one queued descriptor");

  // the window sees no burst and counts one miss
  end_tick = tick_of_cnt(window_start + 16 + 14) + 20;
  if (end_tick < resume_tick + post_rows + IDLE_TAIL) end_tick = resume_tick + post_rows + IDLE_TAIL;
  wait_tick(end_tick);
  expect_register(ADDR_BURST_COUNT, 32'd0, "core reset: final BURST_COUNT");
  expect_register(ADDR_MISS_COUNT, 32'd1, "core reset: final MISS_COUNT");
  expect_register(ADDR_LAST_DETECT, 32'd0, "core reset: final LAST_DETECT");
  expect_register(ADDR_LAST_PHASE, 32'd0, "core reset: final LAST_PHASE");
  expect_register(ADDR_STATUS, 32'h01, "core reset: final STATUS");
  $display("core reset: %0d output words compared", compared_words);
endtask

// AXI RESET IN MID-BURST
task automatic run_axi_reset();
  int chosen;
  int reset_tick;
  int release_tick;
  int open_tick;
  int limit_tick;
  bit quiet;
  logic [31:0] data;
  logic [31:0] stamp;

  start_case();

  // a tracked burst with no descriptor offered or opening nearby
  chosen = -1;
  for (int index = 0; index < case_event_count && chosen < 0; index++) begin
    reset_tick = tick_of_cnt(event_detect(index) + 152) + 20;
    quiet = reset_tick - row_tick0 < case_rows && case_input[reset_tick - row_tick0][512];
    for (int window = 0; window < descriptor_count; window++) begin
      open_tick = tick_of_cnt(int'(offer_data[window][23:0]) + 14);
      if (offer_tick[window] > reset_tick - 20 && offer_tick[window] < reset_tick + 160) quiet = 1'b0;
      if (open_tick > reset_tick - 20 && open_tick < reset_tick + 160) quiet = 1'b0;
    end
    if (quiet) chosen = index;
  end
  if (chosen < 0) begin
    fail("axi reset: no quiet point inside a tracked burst");
    finish_run();
  end
  reset_tick = tick_of_cnt(event_detect(chosen) + 152) + 20;
  limit_tick = reset_tick + 150;
  $display("axi reset: after phase load %0d, at row %0d", chosen + 1, reset_tick - row_tick0);

  // leave a write and a read response waiting
  wait_tick(reset_tick - 30);
  axi_lock();
  axi_slot();
  s_axi_bready = 1'b0;
  s_axi_rready = 1'b0;
  s_axi_awaddr = ADDR_THRESHOLD;
  s_axi_wdata = case_config[2];
  s_axi_wstrb = 4'hF;
  s_axi_awvalid = 1'b1;
  s_axi_wvalid = 1'b1;
  s_axi_araddr = ADDR_INFO;
  s_axi_arvalid = 1'b1;
  axi_slot();
  axi_slot();
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  s_axi_arvalid = 1'b0;
  axi_slot();
  if (!(s_axi_bvalid && s_axi_rvalid)) fail("axi reset: responses not held before the reset");

  // reset
  @(negedge clk);
  reset_tick = tick;
  axi_rst_n = 1'b0;
  release_tick = reset_tick + 16;
  while (tick < release_tick) begin
    @(negedge clk);
    if (tick == reset_tick + 12) bw_ready_allowed = 1'b0;
    if (tick >= reset_tick + 8) check_axi_quiet("during axi reset");
  end
  s_axi_bready = 1'b1;
  s_axi_rready = 1'b1;
  axi_rst_n = 1'b1;
  do begin
    axi_slot();
    check_axi_quiet("before axi reset release");
  end while (!axi_sync_out);

  // first cycle after the release
  axi_read_raw(ADDR_CTRL, data, stamp, 1'b1);
  if (data != 32'd0) fail($sformatf("axi reset: CTRL reads %h", data));
  axi_read_raw(ADDR_THRESHOLD, data, stamp);
  if (data != THRESHOLD_RESET) fail($sformatf("axi reset: THRESHOLD reads %h", data));
  axi_read_raw(ADDR_LOOP_GAIN, data, stamp);
  if (data != LOOP_GAIN_RESET) fail($sformatf("axi reset: LOOP_GAIN reads %h", data));
  axi_read_raw(ADDR_BURST_COUNT, data, stamp);
  if (data != chosen + 1) fail($sformatf("axi reset: BURST_COUNT reads %0d, expected it kept at %0d", data, chosen + 1));
  axi_read_raw(ADDR_STATUS, data, stamp);
  if (data[0] != 1'b0 || data[3] != 1'b1) fail($sformatf("axi reset: STATUS reads %h, expected disarmed and tracking", data));

  // rearm before the next window
  axi_write_raw(ADDR_THRESHOLD, case_config[2]);
  axi_write_raw(ADDR_LOOP_GAIN, case_config[3]);
  axi_write_raw(ADDR_CTRL, 32'd1);
  bw_ready_allowed = 1'b1;
  axi_unlock();
  if (tick > limit_tick) fail("axi reset: rearming ran into the next window");
  finish_case();
endtask
