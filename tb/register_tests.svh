// Handshake edge for a write that must land on a given clk edge. The edge is
// moved one clk later when it is not an axi_clk edge.
function automatic int axi_edge_at_or_after(int edge_number);
  return (edge_number % 2 == 1) ? edge_number : edge_number + 1;
endfunction

task automatic write_on_edge(int edge_number, logic [11:0] address, logic [31:0] data);
  wait_tick(edge_number - 20);
  axi_lock();
  wait_tick(edge_number - 3);
  if (axi_clk) fail("write_on_edge: not at an axi_clk slot");
  axi_write_raw(address, data, 4'hF, 1'b1);
  axi_unlock();
endtask

// Edge on which a queued descriptor's window copies the settings.
function automatic int open_edge_of(int window);
  return tick_of_cnt(int'(offer_data[window][23:0]) + OPEN_LAG) + 1;
endfunction

// Last planned descriptor whose start is not after the detection.
function automatic int window_of_detect(int detect);
  int window;

  window = -1;
  for (int index = 0; index < descriptor_count; index++)
    if (int'(offer_data[index][23:0]) <= detect) window = index;
  return window;
endfunction

// REGISTERS WITHOUT TRAFFIC
task automatic check_register_map();
  logic [31:0] data;
  logic [11:0] read_only [8];
  logic [11:0] unmapped [7];
  int waited;

  read_only = '{ADDR_STATUS, ADDR_CYCLE_COUNT, ADDR_BURST_COUNT, ADDR_MISS_COUNT,
                 ADDR_LAST_PHASE, ADDR_LAST_DETECT, ADDR_INFO, ADDR_DROP_COUNT};
  unmapped = '{12'h02C, 12'h030, 12'h100, 12'h7FC, 12'hFFC, 12'h009, 12'h00A};

  // reset values
  expect_register(ADDR_CTRL, 32'd0, "reset CTRL");
  expect_register(ADDR_STATUS, 32'd0, "reset STATUS");
  expect_register(ADDR_THRESHOLD, THRESHOLD_RESET, "reset THRESHOLD");
  expect_register(ADDR_LOOP_GAIN, LOOP_GAIN_RESET, "reset LOOP_GAIN");
  expect_cycle_count("reset CYCLE_COUNT");
  expect_register(ADDR_BURST_COUNT, 32'd0, "reset BURST_COUNT");
  expect_register(ADDR_MISS_COUNT, 32'd0, "reset MISS_COUNT");
  expect_register(ADDR_LAST_PHASE, 32'd0, "reset LAST_PHASE");
  expect_register(ADDR_LAST_DETECT, 32'd0, "reset LAST_DETECT");
  expect_register(ADDR_INFO, INFO_VALUE, "INFO");
  expect_register(ADDR_DROP_COUNT, 32'd0, "reset DROP_COUNT");
  foreach (unmapped[i]) expect_register(unmapped[i], 32'd0, "unmapped read");

  // arming
  axi_write(ADDR_CTRL, 32'hFFFF_FFFF);
  set_ready_rule(tick - 4, MAX_TICKS, READY_ANY);
  expect_register(ADDR_CTRL, 32'd1, "CTRL field");
  expect_register(ADDR_STATUS, 32'd1, "STATUS when armed");
  if (bw_ready !== 1'b1) fail("bw_ready low while armed with an empty queue");
  axi_write(ADDR_CTRL, 32'd0);
  set_ready_rule(tick + 4, MAX_TICKS, READY_HIGH);
  expect_register(ADDR_CTRL, 32'd0, "CTRL cleared");
  expect_register(ADDR_STATUS, 32'd0, "STATUS when disarmed");

  // descriptors offered while disarmed are dropped
  for (int index = 0; index < 6; index++)
    plan_descriptor(tick + 2, {8'(index), 16'd4, 24'(cnt_model + 40)});
  wait_tick(tick + 12);
  if (descriptor_next != 6) fail("descriptors offered while disarmed were not all taken");
  expect_register(ADDR_DROP_COUNT, 32'd6, "DROP_COUNT after six offers while disarmed");
  expect_register(ADDR_STATUS, 32'd0, "STATUS after drops");

  // field widths
  axi_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
  expect_register(ADDR_THRESHOLD, 32'h0000_00FF, "THRESHOLD field");
  axi_write(ADDR_LOOP_GAIN, 32'hFFFF_FFFF);
  expect_register(ADDR_LOOP_GAIN, 32'h0000_1F1F, "LOOP_GAIN fields");

  // byte strobes
  axi_write(ADDR_THRESHOLD, 32'h0000_005A);
  axi_write(ADDR_THRESHOLD, 32'h0000_00C3, 4'b1110);
  expect_register(ADDR_THRESHOLD, 32'h0000_005A, "THRESHOLD with byte 0 masked");
  axi_write(ADDR_THRESHOLD, 32'h0000_00C3, 4'b0001);
  expect_register(ADDR_THRESHOLD, 32'h0000_00C3, "THRESHOLD with byte 0 written");
  axi_write(ADDR_LOOP_GAIN, 32'h0000_0A05);
  axi_write(ADDR_LOOP_GAIN, 32'h0000_1F1F, 4'b0010);
  expect_register(ADDR_LOOP_GAIN, 32'h0000_1F05, "LOOP_GAIN with byte 1 written");
  axi_write(ADDR_LOOP_GAIN, 32'h0000_1F1F, 4'b0001);
  expect_register(ADDR_LOOP_GAIN, 32'h0000_1F1F, "LOOP_GAIN with byte 0 written");
  axi_write(ADDR_LOOP_GAIN, 32'h0000_0000, 4'b0000);
  expect_register(ADDR_LOOP_GAIN, 32'h0000_1F1F, "LOOP_GAIN with no strobe");
  axi_write(ADDR_CTRL, 32'h0000_0001, 4'b1110);
  expect_register(ADDR_CTRL, 32'd0, "CTRL with byte 0 masked");
  expect_register(ADDR_STATUS, 32'd0, "STATUS after a masked ENABLE");

  // read-only and unmapped writes
  foreach (read_only[i]) axi_write(read_only[i], 32'hFFFF_FFFF);
  foreach (unmapped[i]) axi_write(unmapped[i], 32'hFFFF_FFFF);
  expect_register(ADDR_CTRL, 32'd0, "CTRL after stray writes");
  expect_register(ADDR_STATUS, 32'd0, "STATUS after a write");
  expect_register(ADDR_THRESHOLD, 32'h0000_00C3, "THRESHOLD after stray writes");
  expect_register(ADDR_LOOP_GAIN, 32'h0000_1F1F, "LOOP_GAIN after stray writes");
  expect_cycle_count("CYCLE_COUNT after a write");
  expect_register(ADDR_BURST_COUNT, 32'd0, "BURST_COUNT after a write");
  expect_register(ADDR_MISS_COUNT, 32'd0, "MISS_COUNT after a write");
  expect_register(ADDR_LAST_PHASE, 32'd0, "LAST_PHASE after a write");
  expect_register(ADDR_LAST_DETECT, 32'd0, "LAST_DETECT after a write");
  expect_register(ADDR_INFO, INFO_VALUE, "INFO after a write");
  expect_register(ADDR_DROP_COUNT, 32'd6, "DROP_COUNT after a write");
  foreach (unmapped[i]) expect_register(unmapped[i], 32'd0, "unmapped read after a write");

  // write and read of one register in the same cycle
  axi_lock();
  axi_write_read_raw(ADDR_THRESHOLD, 32'h0000_0033, ADDR_THRESHOLD, data);
  if (data != 32'h0000_00C3) fail($sformatf("THRESHOLD read beside its write returned %h, expected the old value", data));
  axi_write_read_raw(ADDR_LOOP_GAIN, 32'h0000_0101, ADDR_LOOP_GAIN, data);
  if (data != 32'h0000_1F1F) fail($sformatf("LOOP_GAIN read beside its write returned %h, expected the old value", data));
  axi_unlock();
  expect_register(ADDR_THRESHOLD, 32'h0000_0033, "THRESHOLD after the joint write");
  expect_register(ADDR_LOOP_GAIN, 32'h0000_0101, "LOOP_GAIN after the joint write");

  // held responses
  axi_lock();
  s_axi_bready = 1'b0;
  axi_write_raw(ADDR_THRESHOLD, 32'h0000_0044);
  s_axi_awaddr = ADDR_LOOP_GAIN;
  s_axi_wdata = 32'h0000_0202;
  s_axi_wstrb = 4'hF;
  s_axi_awvalid = 1'b1;
  s_axi_wvalid = 1'b1;
  repeat (3) begin
    axi_slot();
    if (!s_axi_bvalid) fail("bvalid dropped while bready is low");
    if (s_axi_awready || s_axi_wready) fail("a second write was taken while a response is pending");
  end
  s_axi_bready = 1'b1;
  waited = 0;
  do begin
    axi_slot();
    waited++;
  end while (!(s_axi_awready && s_axi_wready) && waited < 3);
  if (!(s_axi_awready && s_axi_wready)) fail("the second write was not taken after the response");
  axi_slot();
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  if (!s_axi_bvalid) fail("no response for the second write");
  s_axi_rready = 1'b0;
  s_axi_araddr = ADDR_THRESHOLD;
  s_axi_arvalid = 1'b1;
  axi_slot();
  axi_slot();
  s_axi_arvalid = 1'b0;
  repeat (3) begin
    axi_slot();
    if (!s_axi_rvalid || s_axi_rdata != 32'h0000_0044) fail("rvalid or rdata changed while rready is low");
  end
  s_axi_rready = 1'b1;
  axi_slot();
  if (s_axi_rvalid) fail("rvalid stayed high after rready");
  axi_unlock();
  expect_register(ADDR_LOOP_GAIN, 32'h0000_0202, "LOOP_GAIN from the held write");

  // THRESHOLD written on the edge where a window opens
  axi_write(ADDR_THRESHOLD, 32'h0000_0075);
  arm();
  check_threshold_on_open();

  check_queue_order();
  expect_register(ADDR_DROP_COUNT, 32'd6, "DROP_COUNT while armed");
endtask

// Six descriptors 30 cycles apart over noise, with THRESHOLD still 0, so each
// window detects at its start and abandons the estimate before it. The queue
// fills at four, and the later two wrap around its entries, so LAST_DETECT
// read after each start shows the order in which they left the queue.
task automatic check_queue_order();
  int queued_before;
  int first_start;
  int start;
  logic [31:0] data;
  logic [31:0] stamp;

  queued_before = descriptor_count;
  first_start = cnt_model + 60;
  for (int t = tick + 10; t < tick_of_cnt(first_start + 6 * 30 + 20); t++) row_at_tick[t] = NOISE_ROW;
  for (int index = 0; index < 6; index++)
    plan_descriptor(tick + 2, {8'(index), 16'd4, 24'(first_start + 30 * index)});
  wait_tick(tick + 20);
  if (descriptor_next != queued_before + 4 || bw_ready !== 1'b0) fail("the queue did not stop at four descriptors");
  expect_register(ADDR_STATUS, 32'h49, "STATUS with a full queue");

  for (int index = 0; index < 6; index++) begin
    start = first_start + 30 * index;
    wait_tick(tick_of_cnt(start + DECISION_LAG) + 4);
    axi_read(ADDR_LAST_DETECT, data, stamp);
    if (data != start) fail($sformatf("queue order: window %0d detected at %0d, expected %0d", index, data, start));
  end
  wait_tick(tick_of_cnt(first_start + 5 * 30 + LOAD_LAG) + 4);
  expect_register(ADDR_MISS_COUNT, 32'd6, "queue order: abandoned estimates");
  expect_register(ADDR_BURST_COUNT, 32'd2, "queue order: the last estimate loads");
endtask

// Two windows over noise. The first opens on the edge that writes
// THRESHOLD = 0 and must keep 0x75, so it misses. The second takes 0 and
// detects on its first decision. The value 0x75 has base-4 digits 1 and 3,
// which the detector's threshold product otherwise never sees.
task automatic check_threshold_on_open();
  int first_start;
  int second_start;
  int open_edge;

  first_start = cnt_model + 60;
  if ((tick_of_cnt(first_start + OPEN_LAG) + 1) % 2 == 0) first_start++;
  second_start = first_start + 60;
  open_edge = tick_of_cnt(first_start + OPEN_LAG) + 1;
  for (int t = tick + 10; t < tick_of_cnt(second_start + 40); t++) row_at_tick[t] = NOISE_ROW;
  plan_descriptor(tick + 2, {8'hE1, 16'd20, 24'(first_start)});
  plan_descriptor(tick + 2, {8'hE2, 16'd20, 24'(second_start)});

  write_on_edge(open_edge, ADDR_THRESHOLD, 32'd0);
  wait_tick(tick_of_cnt(first_start + 20 + DECISION_LAG) + 4);
  expect_register(ADDR_MISS_COUNT, 32'd1, "window opened on the THRESHOLD write");
  expect_register(ADDR_LAST_DETECT, 32'd0, "window opened on the THRESHOLD write");
  wait_tick(tick_of_cnt(second_start + DECISION_LAG) + 4);
  expect_register(ADDR_LAST_DETECT, second_start, "window after the THRESHOLD write");
  wait_tick(tick_of_cnt(second_start + LOAD_LAG) + 4);
  expect_register(ADDR_BURST_COUNT, 32'd1, "load after the THRESHOLD write");
  expect_register(ADDR_MISS_COUNT, 32'd1, "misses after the THRESHOLD write");
endtask

// SETTINGS UNDER TRAFFIC
// LOOP_GAIN = 0 is written on the edge where one window opens. That window's
// burst must keep the old gains, and the next window's load takes 0, which
// changes the output. THRESHOLD = 0 is written on the edge where a later
// window opens. That window must keep the old threshold, and the one after it
// fires on the guard noise before the case's detection. Windows that open on
// an axi_clk edge are preferred, so that the writes meet the openings exactly.
task automatic check_settings_in_traffic();
  int gain_load;
  int gain_window;
  int threshold_load;
  int threshold_window;
  int window;
  int edge_number;
  int diverge_tick;
  int next_start;
  bit diverged;

  // fresh start on the case
  descriptor_count = 0;
  descriptor_next = 0;
  descriptor_taken = 1'b0;
  reset_both();
  configure(case_config[2], case_config[3]);
  plan_case();

  // loads whose windows serve the two writes
  gain_load = -1;
  threshold_load = -1;
  for (int load = 1; load < case_event_count - 1; load++) begin
    window = window_of_detect(event_detect(load));
    if (window < 0 || window + 1 >= descriptor_count) continue;
    if (gain_load < 0) begin
      if (open_edge_of(window) % 2 == 1 || load == case_event_count - 4) gain_load = load;
    end
    else if (threshold_load < 0 && load >= gain_load + 2) begin
      if (open_edge_of(window) % 2 == 1 || load == case_event_count - 2) threshold_load = load;
    end
  end
  if (gain_load < 0 || threshold_load < 0) begin
    fail($sformatf("settings: case %s has too few phase loads", case_name));
    return;
  end
  gain_window = window_of_detect(event_detect(gain_load));
  threshold_window = window_of_detect(event_detect(threshold_load));
  next_start = int'(offer_data[threshold_window + 1][23:0]);
  diverge_tick = tick_of_cnt(event_detect(gain_load + 1) + 9);
  for (int t = diverge_tick; t < MAX_TICKS; t++) data_rule[t] = RULE_NONE;
  exact_loads = threshold_load + 1;
  start_polling();

  // LOOP_GAIN on an open edge
  edge_number = axi_edge_at_or_after(open_edge_of(gain_window));
  $display("settings: LOOP_GAIN = 0 on edge %0d, window %0d opens on edge %0d",
           edge_number, gain_window, open_edge_of(gain_window));
  write_on_edge(edge_number, ADDR_LOOP_GAIN, 32'd0);
  if (accept_tick[gain_window] > open_edge_of(gain_window) - 3)
    fail($sformatf("settings: descriptor %0d was taken too late to know its open cycle", gain_window));

  // THRESHOLD on an open edge
  edge_number = axi_edge_at_or_after(open_edge_of(threshold_window));
  $display("settings: THRESHOLD = 0 on edge %0d, window %0d opens on edge %0d",
           edge_number, threshold_window, open_edge_of(threshold_window));
  write_on_edge(edge_number, ADDR_THRESHOLD, 32'd0);
  if (accept_tick[threshold_window] > open_edge_of(threshold_window) - 3)
    fail($sformatf("settings: descriptor %0d was taken too late to know its open cycle", threshold_window));

  // end of traffic
  wait_tick(row_tick0 + case_rows + IDLE_TAIL);
  stop_polling();
  if (loads_checked < threshold_load + 2) begin
    fail($sformatf("settings: only %0d phase loads", loads_checked));
  end
  else if (load_detect[threshold_load + 1] < next_start ||
           load_detect[threshold_load + 1] >= event_detect(threshold_load + 1)) begin
    fail($sformatf("settings: the window after the THRESHOLD write detected at %0d, expected %0d..%0d",
                   load_detect[threshold_load + 1], next_start, event_detect(threshold_load + 1) - 1));
  end
  else begin
    $display("settings: the window after the THRESHOLD write (start %0d) detected at %0d instead of %0d",
             next_start, load_detect[threshold_load + 1], event_detect(threshold_load + 1));
  end

  // the load after the gain write must change the output
  diverged = 1'b0;
  for (int t = diverge_tick; t < diverge_tick + 400 && t < row_tick0 + case_rows; t++)
    if (sent_valid[t] && seen_data[t + LATENCY] !== case_expect[row_at_tick[t]]) diverged = 1'b1;
  if (!diverged) fail("settings: the output did not change after the load that took LOOP_GAIN = 0");
  $display("settings: %0d output words compared", compared_words);
endtask

task automatic run_registers();
  load_case(case_name);
  reset_both();
  check_register_map();
  check_settings_in_traffic();
endtask
