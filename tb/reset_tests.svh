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
// A one-cycle pulse in the middle of a CORDIC run comes first, and no phase
// load may leak out of it. The core is then armed again, and a window over
// zero words must miss. A long reset follows with AXI traffic inside it.
// A descriptor held on the port across the long reset must be taken and
// dropped in the first cycle after it, and CTRL writes with ENABLE set during
// the reset, one of them on its last edge, must not arm the core. After a
// fresh ENABLE write a second descriptor is queued, opens over zero words and
// counts one miss. The case's rows go on after each reset and are checked
// against the reset set, since no window loads a phase.
task automatic run_core_reset();
  int pulse_row;
  int pulse_tick;
  int first_resume;
  int reset_tick;
  int release_tick;
  int new_base;
  int resume_tick;
  int silent_start;
  int window_start;
  int ready_tick;
  int end_tick;
  int loads_before;
  int loads_maybe;
  logic [47:0] descriptor;
  logic [31:0] data;
  logic [31:0] stamp;

  load_case(case_name);
  reset_both();
  configure(case_config[2], case_config[3]);

  // pulse point: a CORDIC run after the first load, 40 rows clear of any offer
  pulse_row = -1;
  for (int index = 1; index < case_event_count && pulse_row < 0; index++) begin
    pulse_row = event_detect(index) + LAST_SAMPLE_LAG + 13 - case_start;
    if (pulse_row > case_rows - 450 || !case_input[pulse_row][512]) pulse_row = -1;
    for (int window = 0; window < case_window_count; window++)
      if (window_row(window) <= pulse_row && window_row(window) > pulse_row - 40) pulse_row = -1;
  end
  if (pulse_row < 0) begin
    fail("core reset: no CORDIC run to reset in");
    finish_run();
  end

  // plan on three time bases
  plan_case(pulse_row, pulse_row - 40);
  pulse_tick = row_tick0 + pulse_row;
  first_resume = pulse_tick + 3 + 8;
  plan_rows(pulse_row, 100, first_resume, RULE_RESET_SET);
  for (int t = pulse_tick; t < pulse_tick + 4; t++) valid_mode[t] = MODE_FREE;
  for (int t = pulse_tick + 4; t < first_resume + LATENCY; t++) valid_mode[t] = MODE_LOW;
  set_ready_rule(pulse_tick + 6, MAX_TICKS, READY_HIGH);

  reset_tick = first_resume + 180;
  release_tick = reset_tick + 80;
  if (release_tick % 2 == 0) release_tick++;
  new_base = release_tick + 2;
  resume_tick = new_base + 8;
  plan_rows(pulse_row + 100, 300, resume_tick, RULE_RESET_SET);
  for (int t = reset_tick; t < reset_tick + 4; t++) valid_mode[t] = MODE_FREE;
  for (int t = reset_tick + 4; t < resume_tick + LATENCY; t++) valid_mode[t] = MODE_LOW;
  set_ready_rule(reset_tick, reset_tick + 3, READY_ANY);
  set_ready_rule(reset_tick + 4, release_tick + 1, READY_LOW);
  set_ready_rule(release_tick + 2, new_base + 1, READY_ANY);
  window_start = resume_tick + 300 + 20 - new_base;
  descriptor = {8'hA5, 16'd16, 24'(window_start)};
  plan_descriptor(reset_tick + 20, descriptor);

  // polling stops 60 cycles ahead of the pulse, and a load in the last 30 of
  // them may or may not have been seen
  loads_before = 0;
  loads_maybe = 0;
  for (int index = 0; index < case_event_count; index++) begin
    if (tick_of_cnt(event_detect(index) + LOAD_LAG) < pulse_tick - 90) loads_before++;
    else if (tick_of_cnt(event_detect(index) + LOAD_LAG) < pulse_tick - 60) loads_maybe++;
  end

  start_polling();
  wait_tick(pulse_tick - 60);
  stop_polling();
  if (loads_checked < loads_before || loads_checked > loads_before + loads_maybe)
    fail($sformatf("core reset: %0d phase loads before the pulse, expected %0d", loads_checked, loads_before));

  // one-cycle pulse
  wait_tick(pulse_tick);
  if (descriptor_next != descriptor_count - 1) fail("core reset: a descriptor of the case was still waiting");
  rst_n = 1'b0;
  @(negedge clk);
  rst_n = 1'b1;
  while (!core_sync_out) @(negedge clk);
  cnt_base_tick = tick;
  wait_tick(first_resume + 20);
  expect_cycle_count("core reset: after the pulse");
  expect_register(ADDR_BURST_COUNT, 32'd0, "core reset: BURST_COUNT after the pulse");
  expect_register(ADDR_LAST_PHASE, 32'd0, "core reset: LAST_PHASE after the pulse");
  expect_register(ADDR_STATUS, 32'd0, "core reset: STATUS after the pulse");

  // window over zero words after the pulse
  // The detector's history keeps the words from before the pulse, so an offset
  // left in its sums would fire here, where P must be 0.
  axi_write(ADDR_CTRL, 32'd1);
  silent_start = first_resume + 110 - cnt_base_tick;
  insert_descriptor(tick + 1, {8'hA4, 16'd16, 24'(silent_start)});
  wait_tick(tick_of_cnt(silent_start + 16 + DECISION_LAG) + 4);
  expect_register(ADDR_LAST_DETECT, 32'd0, "core reset: window over zero words after the pulse");
  expect_register(ADDR_MISS_COUNT, 32'd1, "core reset: window over zero words after the pulse");
  expect_register(ADDR_BURST_COUNT, 32'd0, "core reset: window over zero words after the pulse");

  // long reset with AXI traffic
  axi_lock();
  wait_tick(reset_tick);
  rst_n = 1'b0;
  wait_tick(reset_tick + 4);
  axi_write_raw(ADDR_THRESHOLD, 32'h77);
  axi_read_raw(ADDR_THRESHOLD, data, stamp);
  if (data != 32'h77) fail($sformatf("core reset: THRESHOLD reads %h after a write in reset", data));
  axi_write_raw(ADDR_CTRL, 32'd1);
  axi_read_raw(ADDR_CTRL, data, stamp);
  if (data != 32'd1) fail($sformatf("core reset: CTRL reads %h", data));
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
  axi_read_raw(ADDR_DROP_COUNT, data, stamp);
  if (data != 32'd0) fail($sformatf("core reset: DROP_COUNT reads %0d in reset", data));
  axi_write_raw(ADDR_THRESHOLD, case_config[2]);
  if (tick >= release_tick - 4) fail("core reset: AXI transfers overran the reset");

  // CTRL write whose handshake meets the last edge of the reset
  fork
    begin
      wait_tick(release_tick);
      rst_n = 1'b1;
    end
  join_none
  wait_tick(release_tick - 1);
  axi_write_raw(ADDR_CTRL, 32'd1, 4'hF, 1'b1);

  // first cycle out of reset
  while (tick < new_base) axi_slot();
  axi_read_raw(ADDR_CYCLE_COUNT, data, stamp, 1'b1);
  if (data != stamp || stamp > 3)
    fail($sformatf("core reset: CYCLE_COUNT reads %0d in the first cycle after reset, expected %0d", data, stamp));
  cnt_base_tick = new_base;
  set_ready_rule(new_base + 2, MAX_TICKS, READY_HIGH);

  // the held descriptor is dropped, and the core stays disarmed
  axi_read_raw(ADDR_STATUS, data, stamp);
  if (data != 32'd0) fail($sformatf("core reset: STATUS reads %h after a CTRL write during reset", data));
  axi_read_raw(ADDR_DROP_COUNT, data, stamp);
  if (data != 32'd1) fail($sformatf("core reset: DROP_COUNT reads %0d, expected the held descriptor", data));
  ready_tick = first_ready_after(release_tick);
  if (ready_tick < 0 || descriptor_next != descriptor_count || accept_tick[descriptor_count - 1] != ready_tick + 1)
    fail("core reset: the held descriptor was not taken in the first cycle of bw_ready");

  // rearm on the new time base
  repeat (4) axi_slot();
  axi_write_raw(ADDR_CTRL, 32'd1);
  set_ready_rule(tick - 4, MAX_TICKS, READY_ANY);
  axi_unlock();
  plan_descriptor(tick + 1, descriptor);
  wait_tick(tick + 12);
  if (descriptor_next != descriptor_count) fail("core reset: the descriptor after ENABLE was not taken");
  expect_register(ADDR_STATUS, 32'h11, "core reset: STATUS with one queued descriptor");

  // the window sees no burst and counts one miss
  end_tick = tick_of_cnt(window_start + 16 + DECISION_LAG) + 20;
  if (end_tick < resume_tick + 300 + IDLE_TAIL) end_tick = resume_tick + 300 + IDLE_TAIL;
  wait_tick(end_tick);
  expect_register(ADDR_BURST_COUNT, 32'd0, "core reset: final BURST_COUNT");
  expect_register(ADDR_MISS_COUNT, 32'd1, "core reset: final MISS_COUNT");
  expect_register(ADDR_LAST_DETECT, 32'd0, "core reset: final LAST_DETECT");
  expect_register(ADDR_LAST_PHASE, 32'd0, "core reset: final LAST_PHASE");
  expect_register(ADDR_DROP_COUNT, 32'd1, "core reset: final DROP_COUNT");
  expect_register(ADDR_STATUS, 32'h01, "core reset: final STATUS");
  $display("core reset: pulse at row %0d, %0d output words compared", pulse_row, compared_words);
endtask

// AXI RESET IN MID-BURST
// Responses left waiting must clear, the settings return to their reset
// values, and the core disarms while the tracked burst keeps its output. The
// bench rewrites the settings and ENABLE before the next window, so that the
// rest of the case still matches bit for bit.
task automatic run_axi_reset();
  int chosen;
  int reset_tick;
  int release_tick;
  int open_tick;
  int limit_tick;
  int last_tick;
  bit quiet;
  logic [31:0] data;
  logic [31:0] stamp;

  start_case();

  // A tracked burst with a later window, at a point where no descriptor is
  // offered or opens for the next 110 cycles. The last burst serves if no
  // earlier one has such a point.
  chosen = -1;
  for (int index = 0; index < case_event_count && chosen < 0; index++) begin
    last_tick = (index + 1 < case_event_count) ? tick_of_cnt(event_detect(index + 1)) : row_tick0 + case_rows - 1;
    for (int t = tick_of_cnt(event_detect(index) + LOAD_LAG) + 20; t < last_tick && chosen < 0; t++) begin
      quiet = case_input[t - row_tick0][512];
      for (int window = 0; window < descriptor_count; window++) begin
        open_tick = tick_of_cnt(int'(offer_data[window][23:0]) + OPEN_LAG);
        if (offer_tick[window] > t - 20 && offer_tick[window] < t + 110) quiet = 1'b0;
        if (open_tick > t - 20 && open_tick < t + 110) quiet = 1'b0;
      end
      if (quiet) begin
        chosen = index;
        reset_tick = t;
      end
    end
  end
  if (chosen < 0) begin
    fail("axi reset: no quiet point inside a tracked burst");
    finish_run();
  end
  limit_tick = reset_tick + 100;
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

  // a descriptor offered while disarmed is dropped at once
  if (descriptor_next < descriptor_count && offer_tick[descriptor_next] <= tick)
    fail("axi reset: a descriptor of the case is waiting on the port");
  insert_descriptor(tick + 1, {8'hD0, 16'd4, 24'(cnt_model + 4_000_000)});
  repeat (2) axi_slot();
  axi_read_raw(ADDR_DROP_COUNT, data, stamp);
  if (data != 32'd1) fail($sformatf("axi reset: DROP_COUNT reads %0d after an offer while disarmed", data));
  expected_drops = 1;

  // rearm before the next window
  axi_write_raw(ADDR_THRESHOLD, case_config[2]);
  axi_write_raw(ADDR_LOOP_GAIN, case_config[3]);
  axi_write_raw(ADDR_CTRL, 32'd1);
  axi_unlock();
  if (tick > limit_tick) fail("axi reset: rearming ran into the next window");
  $display("axi reset: rearmed %0d cycles after the reset", tick - reset_tick);
  finish_case();
endtask

// FIRST WORD AFTER RESET
// Noise words are valid on cd_data from two cycles before the release on.
// The partitions drop every word up to cnt = 1, so eq_valid must stay low for
// them, and the words from cnt = 2, the first input cycle that the partitions
// write, are compared against the reset set.
localparam int FIRST_WORD_ROWS = 24;

task automatic run_first_word();
  int release_tick;
  int first_tick;

  axi_lock();
  @(negedge clk);
  rst_n = 1'b0;
  axi_rst_n = 1'b0;
  check_from_tick = MAX_TICKS;
  set_ready_rule(tick + 4, MAX_TICKS, READY_LOW);
  repeat (6) @(negedge clk);

  // words planned before the release
  release_tick = tick + 2;
  first_tick = release_tick + 4;
  for (int t = release_tick - 2; t < first_tick + FIRST_WORD_ROWS; t++) row_at_tick[t] = NOISE_ROW;
  for (int t = first_tick; t < first_tick + FIRST_WORD_ROWS; t++) data_rule[t] = RULE_RESET_SET;
  wait_tick(release_tick);
  rst_n = 1'b1;
  axi_rst_n = 1'b1;
  check_from_tick = first_tick;
  for (int t = check_from_tick; t < check_from_tick + LATENCY; t++) valid_mode[t] = MODE_LOW;
  set_ready_rule(release_tick + 2, release_tick + 3, READY_ANY);
  set_ready_rule(release_tick + 4, MAX_TICKS, READY_HIGH);
  while (!core_sync_out) @(negedge clk);
  cnt_base_tick = tick;
  if (tick_of_cnt(2) != first_tick)
    fail($sformatf("first word: cnt 2 falls in tick %0d, planned %0d", tick_of_cnt(2), first_tick));
  while (!axi_sync_out) axi_slot();
  axi_unlock();

  // The reference interpolator reads sent_valid, and the dropped words must
  // count as zero there.
  while (tick <= first_tick) @(negedge clk);
  for (int t = release_tick - 2; t < first_tick; t++) sent_valid[t] = 1'b0;

  wait_tick(first_tick + FIRST_WORD_ROWS + LATENCY + 8);
  if (compared_words != FIRST_WORD_ROWS)
    fail($sformatf("first word: %0d output words compared, expected %0d", compared_words, FIRST_WORD_ROWS));
  $display("first word: %0d words from cnt 2 compared against the reset set", compared_words);
endtask
