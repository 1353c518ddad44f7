// Handshake edge for a write that must land on a given clk edge. The edge is
// moved one clk later when it is not an axi_clk edge.
function automatic int axi_edge_at_or_after(int edge_number);
  return (edge_number % 2 == 1) ? edge_number : edge_number + 1;
endfunction

task automatic write_on_edge(int edge_number, logic [11:0] address, logic [31:0] data);
  axi_lock();
  wait_tick(edge_number - 3);
  if (axi_clk) fail("write_on_edge: not at an axi_clk slot");
  axi_write_raw(address, data, 4'hF, 1'b1);
  axi_unlock();
endtask

// REGISTERS WITHOUT TRAFFIC
task automatic check_register_map();
  logic [31:0] data;
  logic [31:0] stamp;
  logic [11:0] read_only [7];
  logic [11:0] unmapped [7];

  read_only = '{ADDR_STATUS, ADDR_CYCLE_COUNT, ADDR_BURST_COUNT, ADDR_MISS_COUNT,
                 ADDR_LAST_PHASE, ADDR_LAST_DETECT, ADDR_INFO};
  unmapped = '{12'h028, 12'h02C, 12'h100, 12'h7FC, 12'hFFC, 12'h009, 12'h00A};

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
  foreach (unmapped[i]) expect_register(unmapped[i], 32'd0, "unmapped read");

  // read-write fields
  bw_ready_allowed = 1'b1;
  axi_write(ADDR_CTRL, 32'hFFFF_FFFF);
  expect_register(ADDR_CTRL, 32'd1, "CTRL field");
  expect_register(ADDR_STATUS, 32'd1, "STATUS when armed");
  if (bw_ready !== 1'b1) fail("bw_ready low while armed with an empty queue");
  axi_write(ADDR_CTRL, 32'd0);
  expect_register(ADDR_CTRL, 32'd0, "CTRL cleared");
  expect_register(ADDR_STATUS, 32'd0, "STATUS when disarmed");
  bw_ready_allowed = 1'b0;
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
  axi_slot();
  axi_slot();
  if (!(s_axi_awready && s_axi_wready)) axi_slot();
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
  axi_slot();
  if (s_axi_rvalid) fail("rvalid stayed high after rready");
  axi_unlock();
  expect_register(ADDR_LOOP_GAIN, 32'h0000_0202, "LOOP_GAIN from the held write");

  // full queue
  arm();
  for (int index = 0; index < 5; index++)
    plan_descriptor(tick + 2, {8'(index), 16'd4, 24'(cnt_model + 4_000_000)});
  wait_tick(tick + 20);
  if (descriptor_next != 4 || bw_ready !== 1'b0) fail("the queue did not stop at four descriptors");
  expect_register(ADDR_STATUS, 32'h41, "STATUS with a full queue");
endtask

// SETTINGS UNDER TRAFFIC
// LOOP_GAIN is written on the edge of one phase load, which must keep the old
// gains, and the next load takes the new ones. THRESHOLD = 255 is written on
// the edge where a window opens, which must keep the old threshold, and every
// later window then misses.
task automatic check_settings_in_traffic();
  int gain_load;
  int threshold_load;
  int window;
  int open_edge;
  int edge_number;
  int diverge_tick;
  int misses_at_change;
  int later_windows;
  int last_end;
  int final_tick;
  bit diverged;
  logic [31:0] data;
  logic [31:0] stamp;

  gain_load = 1;
  threshold_load = 3;
  if (case_event_count <= threshold_load) begin
    fail($sformatf("settings: case %s needs at least %0d phase loads", case_name, threshold_load + 1));
    return;
  end

  // fresh start on the case
  descriptor_count = 0;
  descriptor_next = 0;
  reset_both();
  configure(case_config[2], case_config[3]);
  plan_case();
  diverge_tick = tick_of_cnt(event_detect(gain_load + 1) + 9);
  for (int t = diverge_tick; t < MAX_TICKS; t++) data_rule[t] = RULE_NONE;

  // window holding the detection of threshold_load
  window = -1;
  for (int index = 0; index < descriptor_count; index++)
    if (int'(offer_data[index][23:0]) <= event_detect(threshold_load)) window = index;
  if (window < 0) begin
    fail("settings: no window holds the chosen detection");
    return;
  end
  open_edge = tick_of_cnt(int'(offer_data[window][23:0]) + 14) + 1;
  later_windows = descriptor_count - 1 - window;
  final_tick = row_tick0 + case_rows + IDLE_TAIL;
  last_end = 0;
  for (int index = window + 1; index < descriptor_count; index++) begin
    if (tick_of_cnt(int'(offer_data[index][23:0])) < offer_tick[index]) last_end = offer_tick[index] + 20;
    else last_end = tick_of_cnt(int'(offer_data[index][23:0]));
    last_end += ((offer_data[index][39:24] == 0) ? 1 : int'(offer_data[index][39:24])) + 14;
  end
  if (last_end > final_tick - 10) fail("settings: a later window ends after the run");
  start_polling();

  // LOOP_GAIN on the load edge
  edge_number = axi_edge_at_or_after(tick_of_cnt(event_detect(gain_load) + 152));
  $display("settings: LOOP_GAIN = 0 on edge %0d, phase load %0d at tick %0d", edge_number, gain_load + 1,
           tick_of_cnt(event_detect(gain_load) + 152));
  write_on_edge(edge_number, ADDR_LOOP_GAIN, 32'd0);

  // THRESHOLD on the window open edge
  edge_number = axi_edge_at_or_after(open_edge);
  wait_tick(edge_number - 10);
  if (accept_tick[window] > open_edge - 3)
    fail($sformatf("settings: descriptor %0d was taken too late to know its open cycle", window));
  $display("settings: THRESHOLD = 255 on edge %0d, window %0d opens on edge %0d", edge_number, window, open_edge);
  write_on_edge(edge_number, ADDR_THRESHOLD, 32'd255);
  wait_tick(edge_number + 30);
  axi_read(ADDR_MISS_COUNT, data, stamp);
  misses_at_change = data;

  // end of traffic
  wait_tick(final_tick);
  stop_polling();
  if (loads_checked != threshold_load + 1)
    fail($sformatf("settings: %0d phase loads, expected %0d", loads_checked, threshold_load + 1));
  expect_register(ADDR_BURST_COUNT, threshold_load + 1, "settings: final BURST_COUNT");
  expect_register(ADDR_MISS_COUNT, misses_at_change + later_windows, "settings: final MISS_COUNT");
  expect_register(ADDR_LAST_DETECT, event_detect(threshold_load), "settings: final LAST_DETECT");
  expect_register(ADDR_LAST_PHASE, event_phase(threshold_load), "settings: final LAST_PHASE");

  // the load after the gain write must change the output
  diverged = 1'b0;
  for (int t = diverge_tick; t < diverge_tick + 400 && t < row_tick0 + case_rows; t++)
    if (sent_valid[t] && seen_data[t + LATENCY] !== case_expect[row_at_tick[t]]) diverged = 1'b1;
  if (!diverged) fail("settings: the output did not change after the load that took LOOP_GAIN = 0");
  $display("settings: %0d output words compared, %0d later windows missed", compared_words, later_windows);
endtask

task automatic run_registers();
  load_case(case_name);
  reset_both();
  check_register_map();
  check_settings_in_traffic();
endtask
