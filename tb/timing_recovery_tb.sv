module timing_recovery_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import recovery_pkg::*;

  // LIMITS
  localparam int MAX_ROWS = 8192;
  localparam int MAX_TICKS = 16384;
  localparam int MAX_WINDOWS = 256;
  localparam int MAX_EVENTS = 256;
  localparam int WATCHDOG_TICKS = 8000;
  localparam int MAX_ERRORS = 20;
  localparam int IDLE_TAIL = LATENCY + 50;

  // DETECTION TO LOAD, IN INPUT CYCLES
  localparam int OPEN_LAG = 11;      // openings and the settings copies work on cnt - 11
  localparam int DECISION_LAG = 14;
  localparam int LAST_SAMPLE_LAG = DETECT_WINDOW - 1 + ESTIMATE_CYCLES - 1;
  localparam int LOAD_LAG = LAST_SAMPLE_LAG + 18;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_LOOP_GAIN = 12'h00C;
  localparam logic [11:0] ADDR_CYCLE_COUNT = 12'h010;
  localparam logic [11:0] ADDR_BURST_COUNT = 12'h014;
  localparam logic [11:0] ADDR_MISS_COUNT = 12'h018;
  localparam logic [11:0] ADDR_LAST_PHASE = 12'h01C;
  localparam logic [11:0] ADDR_LAST_DETECT = 12'h020;
  localparam logic [11:0] ADDR_INFO = 12'h024;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h028;

  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0080;
  localparam logic [31:0] LOOP_GAIN_RESET = 32'h0000_0C03;
  localparam logic [31:0] INFO_VALUE = {8'd0, 16'(LATENCY), 8'(TAPS)};
  localparam logic [PHASE_BITS-1:0] RESET_PHASE = (6 - TAPS) << (PHASE_FRACTION - 1);  // 2 - K samples

  // CHECK RULES
  localparam int RULE_NONE = 0;      // output data not compared
  localparam int RULE_CASE = 1;      // compared with the case's expect.hex
  localparam int RULE_RESET_SET = 2; // compared with the bench's interpolation at RESET_PHASE

  localparam int MODE_FOLLOW = 0;    // eq_valid repeats cd_valid LATENCY ticks later
  localparam int MODE_LOW = 1;       // eq_valid must be low
  localparam int MODE_FREE = 2;      // eq_valid not checked

  localparam int READY_ANY = 0;
  localparam int READY_LOW = 1;      // core in reset
  localparam int READY_HIGH = 2;     // out of reset and disarmed

  // DUT PORTS
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n;
  logic         axi_rst_n;
  logic [511:0] cd_data;
  logic         cd_valid;
  logic [511:0] eq_data;
  logic         eq_valid;
  logic         bw_valid;
  logic [47:0]  bw_data;
  logic         bw_ready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_en;
  logic         test_mode;
  logic [34:0]  scan_in;
  logic [34:0]  scan_out;

  timing_recovery dut (.*);

  // RESULT
  int error_count = 0;
  string first_error = "";
  bit finished = 1'b0;

  // $finish ends the run only after the current time step, so the verdict is
  // printed once, and an error found later in that step prints a new one.
  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (first_error == "") first_error = message;
    if (error_count <= MAX_ERRORS) $display("tick %0d: error: %s", tick, message);
    if (finished) $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    else if (error_count >= MAX_ERRORS) finish_run();
  endfunction

  // CLOCKS
  // Both clocks come from one loop so that every second clk edge is an
  // axi_clk rising edge, as the design times the crossing as synchronous.
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      fail("bad +period_ns");
      finish_run();
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // BENCH TIME AND RESET MIRRORS
  int tick = 0;                      // clk rising edges so far
  logic core_sync_first = 1'b0;
  logic core_sync_out = 1'b0;
  logic axi_sync_first = 1'b0;
  logic axi_sync_out = 1'b0;
  logic [31:0] cnt_model = '0;       // cnt as the specification defines it
  int cnt_base_tick = 0;             // tick in which cnt read 0 after the last core reset

  always @(posedge clk) begin
    tick <= tick + 1;
    cnt_model <= core_sync_out ? cnt_model + 1 : 32'd0;
    core_sync_out <= core_sync_first;
    core_sync_first <= rst_n;
    if (tick == WATCHDOG_TICKS) begin
      fail($sformatf("watchdog: the run did not finish (bus %s, poller %s)",
                     axi_busy ? "held" : "free", poller_running ? "running" : "stopped"));
      finish_run();
    end
  end

  always @(posedge axi_clk) begin
    axi_sync_out <= axi_sync_first;
    axi_sync_first <= axi_rst_n;
  end

  task automatic wait_tick(int target);
    if (tick > target) fail($sformatf("sequence late: wanted tick %0d, now %0d", target, tick));
    while (tick < target) @(negedge clk);
  endtask

  // CASE DATA
  string case_name;
  logic [31:0]  case_config [16];
  logic [515:0] case_input [MAX_ROWS];
  logic [511:0] case_expect [MAX_ROWS];
  logic [79:0]  case_windows [MAX_WINDOWS];
  logic [63:0]  case_events [MAX_EVENTS];
  int case_rows = 0;
  int case_start = 0;
  int case_window_count = 0;
  int case_event_count = 0;

  localparam logic [511:0] EXPECT_FILL = {16{32'hA5A5_5A5A}};

  task automatic require_file(string path);
    int descriptor;

    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(descriptor);
  endtask

  task automatic load_case(string name);
    string folder;

    folder = {"tests/cases/", name, "/"};
    foreach (case_config[i]) case_config[i] = '1;
    foreach (case_input[i]) case_input[i] = {4'hF, 512'd0};
    foreach (case_expect[i]) case_expect[i] = EXPECT_FILL;
    foreach (case_windows[i]) case_windows[i] = '1;
    foreach (case_events[i]) case_events[i] = '1;

    require_file({folder, "config.hex"});
    require_file({folder, "input.hex"});
    require_file({folder, "expect.hex"});
    require_file({folder, "windows.hex"});
    require_file({folder, "events.hex"});
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "input.hex"}, case_input);
    $readmemh({folder, "expect.hex"}, case_expect);
    $readmemh({folder, "windows.hex"}, case_windows);
    $readmemh({folder, "events.hex"}, case_events);

    // file shape
    case_rows = case_config[0];
    case_start = case_config[1];
    case_window_count = case_config[4];
    case_event_count = case_config[9];
    if (case_config[10] !== '1 || case_config[9] === '1)
      fail($sformatf("%s: config.hex must hold exactly 10 words", name));
    if (case_rows < 1 || case_rows >= MAX_ROWS)
      fail($sformatf("%s: %0d rows is outside 1..%0d", name, case_rows, MAX_ROWS - 1));
    if (case_window_count >= MAX_WINDOWS || case_event_count >= MAX_EVENTS)
      fail($sformatf("%s: too many descriptors or events", name));
    if (case_config[5] != case_config[9])
      fail($sformatf("%s: expected BURST_COUNT %0d but %0d events", name, case_config[5], case_config[9]));
    if (error_count != 0) finish_run();

    if (case_input[case_rows - 1][515:513] != 3'b000 || case_input[case_rows][515:513] != 3'b111)
      fail($sformatf("%s: input.hex does not hold %0d rows", name, case_rows));
    if (case_expect[case_rows - 1] === EXPECT_FILL || case_expect[case_rows] !== EXPECT_FILL)
      fail($sformatf("%s: expect.hex does not hold %0d rows", name, case_rows));
    if ((case_window_count > 0 && case_windows[case_window_count - 1] === '1) || case_windows[case_window_count] !== '1)
      fail($sformatf("%s: windows.hex does not hold %0d lines", name, case_window_count));
    if ((case_event_count > 0 && case_events[case_event_count - 1] === '1) || case_events[case_event_count] !== '1)
      fail($sformatf("%s: events.hex does not hold %0d lines", name, case_event_count));
    if (error_count != 0) finish_run();

    $display("case %s: %0d rows from cnt %0d, %0d descriptors, %0d phase loads",
             name, case_rows, case_start, case_window_count, case_event_count);
  endtask

  function automatic int event_detect(int index);
    return int'(case_events[index][63:32]);
  endfunction

  function automatic logic [31:0] event_phase(int index);
    return case_events[index][31:0];
  endfunction

  function automatic int window_row(int index);
    return int'(case_windows[index][79:48]);
  endfunction

  function automatic logic [47:0] window_descriptor(int index);
    return case_windows[index][47:0];
  endfunction

  // tick in which an input cycle of the current time base is on cd_data
  function automatic int tick_of_cnt(int cnt);
    return cnt + cnt_base_tick;
  endfunction

  // STREAM PLAN AND RECORD
  int row_at_tick [MAX_TICKS];
  int data_rule [MAX_TICKS];
  int valid_mode [MAX_TICKS];
  logic [511:0] sent_data [MAX_TICKS];
  logic sent_valid [MAX_TICKS];
  logic [511:0] seen_data [MAX_TICKS];
  logic seen_valid [MAX_TICKS];
  int check_from_tick = MAX_TICKS;
  int compared_words = 0;
  int row_tick0 = 0;

  `include "farrow_reference.svh"

  initial begin
    foreach (row_at_tick[i]) row_at_tick[i] = -1;
    foreach (data_rule[i]) data_rule[i] = RULE_NONE;
    foreach (valid_mode[i]) valid_mode[i] = MODE_FOLLOW;
  end

  function automatic void plan_rows(int first_row, int row_count, int first_tick, int rule);
    for (int offset = 0; offset < row_count; offset++) begin
      row_at_tick[first_tick + offset] = first_row + offset;
      data_rule[first_tick + offset] = rule;
    end
  endfunction

  // Uncorrelated words, so that the detector's ratio stays far below 1/2 and
  // only a zero threshold fires on them.
  localparam int NOISE_ROW = -2;

  function automatic logic [511:0] noise_word(int source_tick);
    logic [63:0] state;
    logic [511:0] word;

    state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(source_tick);
    for (int part = 0; part < 8; part++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      word[64 * part +: 64] = state;
    end
    return word;
  endfunction

  // Zero words around a short burst that turns by -j or by -1 from one word
  // to the next, so that the detector's sums are known exactly.
  localparam int PROBE_ROW = -3;
  localparam int PROBE_WORDS = 8;

  int probe_burst_tick = MAX_TICKS;
  bit probe_half_turn = 1'b0;

  function automatic logic [511:0] probe_word(int source_tick);
    logic [511:0] word;
    logic signed [7:0] in_phase;
    logic signed [7:0] quadrature;
    logic signed [7:0] turned;

    word = '0;
    if (source_tick < probe_burst_tick || source_tick >= probe_burst_tick + PROBE_WORDS) return word;
    for (int sample = 0; sample < 32; sample++) begin
      in_phase = 8'sd8;
      quadrature = (sample == 31) ? 8'sd8 : 8'sd0;
      for (int step = probe_burst_tick; step < source_tick; step++) begin
        if (probe_half_turn) begin
          in_phase = -in_phase;
          quadrature = -quadrature;
        end
        else begin
          turned = quadrature;
          quadrature = -in_phase;
          in_phase = turned;
        end
      end
      word[16 * sample +: 16] = {quadrature, in_phase};
    end
    return word;
  endfunction

  always @(negedge clk) begin : stream_driver
    int row;

    row = row_at_tick[tick];
    if (row == NOISE_ROW) begin
      cd_valid = 1'b1;
      cd_data = noise_word(tick);
    end
    else if (row == PROBE_ROW) begin
      cd_valid = 1'b1;
      cd_data = probe_word(tick);
    end
    else if (row >= 0) begin
      cd_valid = case_input[row][512];
      cd_data = case_input[row][511:0];
    end
    else begin
      cd_valid = 1'b0;
      cd_data = '0;
    end
    sent_valid[tick] = cd_valid;
    sent_data[tick] = cd_data;
  end

  function automatic string describe_mismatch(logic [511:0] got, logic [511:0] expected);
    int bit_index;
    int sample;

    bit_index = 0;
    while (bit_index < 511 && got[bit_index] === expected[bit_index]) bit_index++;
    sample = bit_index / 16;
    return $sformatf("first bit %0d (polarization %s, sample %0d, %s): got %02h, expected %02h",
                     bit_index, (sample < 16) ? "X" : "Y", sample % 16, (bit_index % 16 < 8) ? "I" : "Q",
                     got[8 * (bit_index / 8) +: 8], expected[8 * (bit_index / 8) +: 8]);
  endfunction

  always @(negedge clk) begin : output_checker
    int source;
    logic expected_valid;
    logic [511:0] expected_data;

    seen_valid[tick] = eq_valid;
    seen_data[tick] = eq_data;
    source = tick - LATENCY;

    if (tick >= check_from_tick && valid_mode[tick] != MODE_FREE) begin
      expected_valid = (valid_mode[tick] == MODE_FOLLOW && source >= 0) ? sent_valid[source] : 1'b0;
      if (eq_valid !== expected_valid) begin
        fail($sformatf("eq_valid is %b, expected %b (input tick %0d, row %0d)",
                       eq_valid, expected_valid, source, (source >= 0) ? row_at_tick[source] : -1));
      end
      else if (expected_valid && data_rule[source] != RULE_NONE) begin
        if (data_rule[source] == RULE_CASE) expected_data = case_expect[row_at_tick[source]];
        else expected_data = interpolate_word(source, coefficient_set(RESET_PHASE));
        compared_words++;
        if (eq_data !== expected_data) begin
          fail($sformatf("eq_data of row %0d (input tick %0d, rule %0d): %s", row_at_tick[source], source,
                         data_rule[source], describe_mismatch(eq_data, expected_data)));
        end
      end
    end
  end

  // DESCRIPTORS
  int descriptor_count = 0;
  int descriptor_next = 0;
  int offer_tick [MAX_WINDOWS];
  logic [47:0] offer_data [MAX_WINDOWS];
  int accept_tick [MAX_WINDOWS];
  bit descriptor_taken = 1'b0;

  function automatic void plan_descriptor(int offer, logic [47:0] descriptor);
    offer_tick[descriptor_count] = offer;
    offer_data[descriptor_count] = descriptor;
    descriptor_count++;
  endfunction

  // Puts a descriptor ahead of every planned one that is not yet offered.
  function automatic void insert_descriptor(int offer, logic [47:0] descriptor);
    for (int index = descriptor_count; index > descriptor_next; index--) begin
      offer_tick[index] = offer_tick[index - 1];
      offer_data[index] = offer_data[index - 1];
    end
    offer_tick[descriptor_next] = offer;
    offer_data[descriptor_next] = descriptor;
    descriptor_count++;
  endfunction

  // A handshake seen at this negedge completes at the next rising edge, so
  // accept_tick is the tick that follows the handshake edge.
  always @(negedge clk) begin : descriptor_driver
    if (descriptor_taken) begin
      accept_tick[descriptor_next] = tick;
      descriptor_next++;
    end
    if (descriptor_next < descriptor_count && tick >= offer_tick[descriptor_next]) begin
      bw_valid = 1'b1;
      bw_data = offer_data[descriptor_next];
    end
    else begin
      bw_valid = 1'b0;
      bw_data = '0;
    end
    descriptor_taken = bw_valid && bw_ready;
  end

  // BW_READY RULES
  int ready_rule [MAX_TICKS];
  logic ready_seen [MAX_TICKS];
  int expected_drops = 0;

  initial foreach (ready_rule[i]) ready_rule[i] = READY_ANY;

  function automatic void set_ready_rule(int first_tick, int last_tick, int rule);
    for (int t = first_tick; t <= last_tick && t < MAX_TICKS; t++) ready_rule[t] = rule;
  endfunction

  always @(negedge clk) begin : ready_monitor
    ready_seen[tick] = bw_ready;
    if (ready_rule[tick] == READY_LOW && bw_ready !== 1'b0) fail("bw_ready is high while the core is in reset");
    if (ready_rule[tick] == READY_HIGH && bw_ready !== 1'b1) fail("bw_ready is low while the core is disarmed");
  end

  `include "axi_lite_master.svh"

  // PHASE LOAD POLLING
  // LAST_DETECT also takes detections whose estimate was abandoned, so the
  // value kept for a load is the last one read before BURST_COUNT moved.
  bit polling = 1'b0;
  bit poller_running = 1'b0;
  int loads_checked = 0;
  int exact_loads = MAX_EVENTS;      // later loads are recorded, not compared
  logic [31:0] load_detect [MAX_EVENTS];

  task automatic poll_loads();
    logic [31:0] detect;
    logic [31:0] detect_before_load;
    logic [31:0] count;
    logic [31:0] recount;
    logic [31:0] phase;
    logic [31:0] stamp;

    poller_running = 1'b1;
    detect_before_load = '0;
    while (polling) begin
      axi_read(ADDR_LAST_DETECT, detect, stamp);
      axi_read(ADDR_BURST_COUNT, count, stamp);
      if (count == loads_checked) begin
        detect_before_load = detect;
        continue;
      end

      axi_read(ADDR_LAST_PHASE, phase, stamp);
      axi_read(ADDR_BURST_COUNT, recount, stamp);
      if (count != loads_checked + 1 || recount != count) begin
        fail($sformatf("BURST_COUNT moved from %0d to %0d, then %0d between polls", loads_checked, count, recount));
      end
      else if (loads_checked >= exact_loads) begin
        load_detect[loads_checked] = detect_before_load;
      end
      else if (loads_checked >= case_event_count) begin
        fail($sformatf("phase load %0d is not in the case (LAST_DETECT %0d, LAST_PHASE %06h)",
                       count, detect_before_load, phase));
      end
      else begin
        if (detect_before_load != event_detect(loads_checked))
          fail($sformatf("load %0d: LAST_DETECT %0d, expected %0d", count, detect_before_load, event_detect(loads_checked)));
        if (phase != event_phase(loads_checked))
          fail($sformatf("load %0d: LAST_PHASE %06h, expected %06h", count, phase, event_phase(loads_checked)));
      end
      loads_checked = recount;
    end
    poller_running = 1'b0;
  endtask

  task automatic start_polling();
    polling = 1'b1;
    fork
      poll_loads();
    join_none
    wait (poller_running);
  endtask

  task automatic stop_polling();
    polling = 1'b0;
    wait (!poller_running);
  endtask

  // COMMON SEQUENCES
  task automatic reset_both();
    int reset_tick;

    axi_lock();
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    reset_tick = tick;
    check_from_tick = MAX_TICKS;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // words in flight are dropped by the reset
    check_from_tick = tick + 4;
    for (int t = check_from_tick; t < check_from_tick + LATENCY; t++) valid_mode[t] = MODE_LOW;
    set_ready_rule(reset_tick + 4, tick + 1, READY_LOW);
    set_ready_rule(tick + 2, tick + 3, READY_ANY);
    set_ready_rule(tick + 4, MAX_TICKS, READY_HIGH);
    while (!core_sync_out) @(negedge clk);
    cnt_base_tick = tick;
    while (!axi_sync_out) axi_slot();
    axi_unlock();
  endtask

  task automatic configure(logic [31:0] threshold, logic [31:0] gain);
    wait_tick(cnt_base_tick + 4);
    expect_register(ADDR_INFO, INFO_VALUE, "INFO");
    expect_cycle_count("after reset");
    axi_write(ADDR_THRESHOLD, threshold);
    axi_write(ADDR_LOOP_GAIN, gain);
    arm();
  endtask

  task automatic arm();
    axi_write(ADDR_CTRL, 32'd1);
    set_ready_rule(tick - 4, MAX_TICKS, READY_ANY);
  endtask

  // Plans the case's rows and descriptors on the current time base.
  task automatic plan_case(int row_count = -1, int descriptor_rows = -1);
    if (row_count < 0) row_count = case_rows;
    if (descriptor_rows < 0) descriptor_rows = row_count;
    if (cnt_model + 2 > case_start) begin
      fail($sformatf("setup ran past START_COUNT %0d", case_start));
      finish_run();
    end
    row_tick0 = tick_of_cnt(case_start);
    plan_rows(0, row_count, row_tick0, RULE_CASE);
    for (int index = 0; index < case_window_count; index++)
      if (window_row(index) < descriptor_rows) plan_descriptor(row_tick0 + window_row(index), window_descriptor(index));
  endtask

  task automatic start_case();
    load_case(case_name);
    reset_both();
    configure(case_config[2], case_config[3]);
    plan_case();
    start_polling();
  endtask

  task automatic finish_case();
    wait_tick(row_tick0 + case_rows + IDLE_TAIL);
    stop_polling();
    if (descriptor_next != descriptor_count)
      fail($sformatf("only %0d of %0d descriptors were accepted", descriptor_next, descriptor_count));
    if (loads_checked != case_event_count)
      fail($sformatf("%0d phase loads seen while polling, expected %0d", loads_checked, case_event_count));
    expect_register(ADDR_BURST_COUNT, case_config[5], "final BURST_COUNT");
    expect_register(ADDR_MISS_COUNT, case_config[6], "final MISS_COUNT");
    expect_register(ADDR_LAST_DETECT, case_config[7], "final LAST_DETECT");
    expect_register(ADDR_LAST_PHASE, case_config[8], "final LAST_PHASE");
    expect_register(ADDR_DROP_COUNT, expected_drops, "final DROP_COUNT");
    $display("case %s: %0d output words compared, %0d phase loads checked", case_name, compared_words, loads_checked);
  endtask

  // MEASUREMENTS
  task automatic measure_throughput();
    int first_tick;
    int last_tick;
    int best_first;
    int best_length;
    int first_output;
    int latency;
    int valid_outputs;

    // longest run of valid input words
    best_length = 0;
    first_tick = -1;
    for (int t = row_tick0; t <= row_tick0 + case_rows; t++) begin
      if (sent_valid[t] && first_tick < 0) first_tick = t;
      if (!sent_valid[t] && first_tick >= 0) begin
        if (t - first_tick > best_length) begin
          best_length = t - first_tick;
          best_first = first_tick;
        end
        first_tick = -1;
      end
    end
    if (best_length == 0) begin
      fail("throughput: no valid input");
      return;
    end
    last_tick = best_first + best_length - 1;

    // latency from the first valid word of the case to the first eq_valid
    first_tick = row_tick0;
    while (!sent_valid[first_tick]) first_tick++;
    first_output = check_from_tick;
    while (first_output < MAX_TICKS - 1 && !seen_valid[first_output]) first_output++;
    latency = first_output - first_tick;
    if (latency != LATENCY) fail($sformatf("measured latency %0d, expected %0d", latency, LATENCY));

    valid_outputs = 0;
    for (int t = best_first; t <= last_tick; t++)
      if (seen_valid[t + latency]) valid_outputs++;
    $display("sustained interval: %0d input cycles, %0d valid outputs, latency %0d", best_length, valid_outputs, latency);
    $display("FIGURE output_bits_per_cycle %0d", (512 * valid_outputs) / best_length);
  endtask

  // The first load of a case replaces the reset set, which the bench knows,
  // so the switch is found by matching every output word against both sets.
  task automatic measure_phase_latency();
    coef_set_t old_set;
    coef_set_t new_set;
    int detect_tick;
    int last_sample_tick;
    int first_new;
    int last_old;
    bit old_match;
    bit new_match;

    if (case_event_count == 0) begin
      fail("phase latency: the case has no phase load");
      return;
    end
    old_set = coefficient_set(RESET_PHASE);
    new_set = coefficient_set(event_phase(0)[PHASE_BITS-1:0]);
    detect_tick = tick_of_cnt(event_detect(0));
    last_sample_tick = detect_tick + LAST_SAMPLE_LAG;
    first_new = -1;
    last_old = -1;
    for (int t = detect_tick - 64; t < detect_tick + 64; t++) begin
      if (!sent_valid[t]) continue;
      old_match = output_matches(t, old_set);
      new_match = output_matches(t, new_set);
      if (first_new < 0) begin
        if (new_match && !old_match) first_new = t;
        else if (old_match && !new_match) last_old = t;
        else if (!old_match && !new_match)
          fail($sformatf("phase latency: tick %0d (row %0d) matches neither set", t, row_at_tick[t]));
      end
      else if (t < first_new + 4 && !new_match) begin
        fail($sformatf("phase latency: tick %0d (row %0d) left the new set", t, row_at_tick[t]));
      end
    end
    if (first_new < 0 || last_old < 0) begin
      fail("phase latency: no switch from the reset set to the loaded set");
      return;
    end
    if (first_new != last_old + 1) begin
      fail($sformatf("phase latency: switch lies anywhere in ticks %0d..%0d", last_old + 1, first_new));
      return;
    end
    $display("phase load: LAST_DETECT %0d, first row on the new set %0d (cnt %0d)",
             event_detect(0), row_at_tick[first_new], first_new - cnt_base_tick);
    $display("FIGURE phase_latency_cycles %0d", first_new + LATENCY - 4 - last_sample_tick);
  endtask

  // The disturbance is the first input word with a nonzero timing error after
  // a quiet stretch. Every set that reproduces the quiet stretch counts as the
  // steady one, and the first later word that none of them reproduces marks
  // the loop's answer.
  task automatic measure_loop_latency();
    int disturbance;
    int quiet;
    int changed;
    int candidate_count;
    logic [PHASE_BITS-1:0] candidates [3 * 256];
    logic [PHASE_BITS-1:0] phase;
    bit fits;

    if (case_event_count == 0) begin
      fail("loop latency: the case has no phase load");
      return;
    end

    // disturbance
    disturbance = -1;
    quiet = 0;
    for (int t = tick_of_cnt(event_detect(case_event_count - 1)); t < row_tick0 + case_rows; t++) begin
      if (!sent_valid[t] || !sent_valid[t - 1]) quiet = 0;
      else if (gardner_error(t) == 0) quiet++;
      else if (quiet >= 32) begin
        disturbance = t;
        break;
      end
      else quiet = 0;
    end
    if (disturbance < 0) begin
      fail("loop latency: no timing error after a quiet stretch of 32 words");
      return;
    end

    // steady sets
    candidate_count = 0;
    for (int offset = 0; offset < 3; offset++) begin
      for (int mu = 0; mu < 256; mu++) begin
        phase = {2'(offset), 8'(mu), 12'd0};
        fits = 1'b1;
        for (int t = disturbance - 1; t >= disturbance - 32 && fits; t--)
          fits = output_matches(t, coefficient_set(phase));
        if (fits) begin
          candidates[candidate_count] = phase;
          candidate_count++;
        end
      end
    end
    if (candidate_count == 0) begin
      fail("loop latency: no single set reproduces the quiet stretch");
      return;
    end

    // first word off the steady sets
    changed = -1;
    for (int t = disturbance + 1; t < disturbance + 64 && changed < 0; t++) begin
      fits = 1'b0;
      for (int index = 0; index < candidate_count && !fits; index++)
        fits = output_matches(t, coefficient_set(candidates[index]));
      if (!fits) changed = t;
    end
    if (changed < 0) begin
      fail("loop latency: the output kept the steady set for 64 words after the disturbance");
      return;
    end
    $display("loop step: disturbance at row %0d (error %0d), steady sets %0d (first %06h), first changed row %0d",
             row_at_tick[disturbance], gardner_error(disturbance), candidate_count, candidates[0], row_at_tick[changed]);
    $display("FIGURE loop_latency_cycles %0d", changed - disturbance);
  endtask

  task automatic run_measurements();
    string measure;

    if (!$value$plusargs("measure=%s", measure)) return;
    case (measure)
      "throughput": measure_throughput();
      "phase_latency": measure_phase_latency();
      "loop_latency": measure_loop_latency();
      default: fail($sformatf("unknown +measure=%s", measure));
    endcase
  endtask

  `include "reset_tests.svh"
  `include "axi_reset_handshake_tests.svh"
  `include "register_tests.svh"
  `include "detector_tests.svh"
`ifdef SLICE_PORTS
  `include "slice_port_tests.svh"
`endif

  // MAIN
  initial begin
    string test_name;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    cd_valid = 1'b0;
    cd_data = '0;
    bw_valid = 1'b0;
    bw_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    axi_idle();

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_run();
    end
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, case %s, clk period %0.3f ns", test_name, case_name, period_ns);

    case (test_name)
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "axi_reset_handshake": run_axi_reset_handshake();
      "registers": run_registers();
      "first_word": run_first_word();
`ifdef SLICE_PORTS
      "slice_ports": run_slice_ports();
`endif
      "workload": begin
        start_case();
        finish_case();
        check_detector_edge();
        run_measurements();
      end
      default: begin
        start_case();
        finish_case();
        run_measurements();
      end
    endcase

    $display("FIGURE cycles %0d", tick - cnt_base_tick);
    finish_run();
  end

endmodule
