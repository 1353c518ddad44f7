// Burst-mode timing recovery, eight partitions around the spine.
module timing_recovery
  import recovery_pkg::*;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic [511:0] cd_data,
  input  logic         cd_valid,
  output logic [511:0] eq_data,
  output logic         eq_valid,

  input  logic         bw_valid,
  input  logic [47:0]  bw_data,
  output logic         bw_ready,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [34:0]  scan_in,        // chains 32 to 34 are the top's own
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [34:0]  scan_out
);

  localparam int HALO2_WIDTH = 16 * HALO2_SAMPLES;

  // RESETS
  logic core_reset;
  logic axi_reset;
  logic axi_handshake_held;
  logic axi_handshake_hold;
  logic slice_reset_reg;
  logic slice_reset;

  reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .test_mode     (test_mode),
    .reset         (core_reset)
  );

  reset_sync u_axi_reset_sync (
    .clk           (axi_clk),
    .reset_n_async (axi_rst_n),
    .test_mode     (test_mode),
    .reset         (axi_reset)
  );

  // The AXI handshake outputs are low from the fall of axi_rst_n until the
  // register file has taken axi_reset.
  handshake_hold u_axi_handshake_hold (
    .clk           (axi_clk),
    .reset_n_async (axi_rst_n),
    .reset         (axi_reset),
    .test_mode     (test_mode),
    .held          (axi_handshake_held),
    .hold          (axi_handshake_hold)
  );

  // One register carries the core reset to the partitions. It is bypassed in
  // test mode like the synchronizers, so rst_n reaches every partition directly.
  always_ff @(posedge clk) begin
    slice_reset_reg <= core_reset;
  end

  assign slice_reset = test_mode ? core_reset : slice_reset_reg;

  // PARTITION SIGNALS
  logic [37:0]            sums_corr [8];
  logic [17:0]            sums_energy [8];
  logic [37:0]            sums_line [8];
  logic [17:0]            sums_ted [8];
  logic [63:0]            halo_east [8];
  logic [15:0]            live_east [8];
  logic [31:0]            interp_east [8];
  logic [63:0]            halo_west [8];
  logic [HALO2_WIDTH-1:0] halo_west2 [8];
  logic [15:0]            live_west [8];
  logic [31:0]            interp_west [8];
  logic [COEF_WIDTH-1:0]  broadcast_coef;
  logic [1:0]             broadcast_offset;
  logic                   acquire;

  // NEIGHBOUR LINKS
  // Links that run from a higher group to a lower one carry the previous
  // input cycle, so each passes one register here.
  for (genvar p = 0; p < 2; p++) begin : g_links
    logic [63:0] halo_wrap;
    logic [15:0] live_wrap;
    logic [31:0] interp_wrap;

    always_ff @(posedge clk) begin
      halo_wrap <= halo_east[4*p+3];
      live_wrap <= live_east[4*p+3];
      interp_wrap <= interp_east[4*p+3];
    end

    assign halo_west[4*p] = halo_wrap;
    assign live_west[4*p] = live_wrap;
    assign interp_west[4*p] = interp_wrap;

    for (genvar g = 1; g < 4; g++) begin : g_direct
      assign halo_west[4*p+g] = halo_east[4*p+g-1];
      assign live_west[4*p+g] = live_east[4*p+g-1];
      assign interp_west[4*p+g] = interp_east[4*p+g-1];
    end

    if (TAPS > 3) begin : g_halo2
      logic [HALO2_WIDTH-1:0] halo2_wrap [2];

      always_ff @(posedge clk) begin
        halo2_wrap[0] <= halo_east[4*p+2][63 -: HALO2_WIDTH];
        halo2_wrap[1] <= halo_east[4*p+3][63 -: HALO2_WIDTH];
      end

      assign halo_west2[4*p] = halo2_wrap[0];
      assign halo_west2[4*p+1] = halo2_wrap[1];
      assign halo_west2[4*p+2] = halo_east[4*p][63 -: HALO2_WIDTH];
      assign halo_west2[4*p+3] = halo_east[4*p+1][63 -: HALO2_WIDTH];
    end else begin : g_no_halo2
      for (genvar g = 0; g < 4; g++) begin : g_tie
        assign halo_west2[4*p+g] = '0;
      end
    end
  end

  // PARTITIONS
  recovery_slice u_slice_x0 (
    .clk              (clk),
    .rst              (slice_reset),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .samples_in       (cd_data[63:0]),
    .samples_in_valid (cd_valid),
    .samples_out      (eq_data[63:0]),
    .ctrl_coef        (broadcast_coef),
    .ctrl_offset      (broadcast_offset),
    .ctrl_acquire     (acquire),
    .sums_corr        (sums_corr[0]),
    .sums_energy      (sums_energy[0]),
    .sums_line        (sums_line[0]),
    .sums_ted         (sums_ted[0]),
    .halo_west_in     (halo_west[0]),
    .halo_west2_in    (halo_west2[0]),
    .live_west_in     (live_west[0]),
    .interp_west_in   (interp_west[0]),
    .halo_east_out    (halo_east[0]),
    .live_east_out    (live_east[0]),
    .interp_east_out  (interp_east[0])
  );

  recovery_slice u_slice_x1 (
    .clk              (clk),
    .rst              (slice_reset),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .samples_in       (cd_data[127:64]),
    .samples_in_valid (cd_valid),
    .samples_out      (eq_data[127:64]),
    .ctrl_coef        (broadcast_coef),
    .ctrl_offset      (broadcast_offset),
    .ctrl_acquire     (acquire),
    .sums_corr        (sums_corr[1]),
    .sums_energy      (sums_energy[1]),
    .sums_line        (sums_line[1]),
    .sums_ted         (sums_ted[1]),
    .halo_west_in     (halo_west[1]),
    .halo_west2_in    (halo_west2[1]),
    .live_west_in     (live_west[1]),
    .interp_west_in   (interp_west[1]),
    .halo_east_out    (halo_east[1]),
    .live_east_out    (live_east[1]),
    .interp_east_out  (interp_east[1])
  );

  recovery_slice u_slice_x2 (
    .clk              (clk),
    .rst              (slice_reset),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .samples_in       (cd_data[191:128]),
    .samples_in_valid (cd_valid),
    .samples_out      (eq_data[191:128]),
    .ctrl_coef        (broadcast_coef),
    .ctrl_offset      (broadcast_offset),
    .ctrl_acquire     (acquire),
    .sums_corr        (sums_corr[2]),
    .sums_energy      (sums_energy[2]),
    .sums_line        (sums_line[2]),
    .sums_ted         (sums_ted[2]),
    .halo_west_in     (halo_west[2]),
    .halo_west2_in    (halo_west2[2]),
    .live_west_in     (live_west[2]),
    .interp_west_in   (interp_west[2]),
    .halo_east_out    (halo_east[2]),
    .live_east_out    (live_east[2]),
    .interp_east_out  (interp_east[2])
  );

  recovery_slice u_slice_x3 (
    .clk              (clk),
    .rst              (slice_reset),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .samples_in       (cd_data[255:192]),
    .samples_in_valid (cd_valid),
    .samples_out      (eq_data[255:192]),
    .ctrl_coef        (broadcast_coef),
    .ctrl_offset      (broadcast_offset),
    .ctrl_acquire     (acquire),
    .sums_corr        (sums_corr[3]),
    .sums_energy      (sums_energy[3]),
    .sums_line        (sums_line[3]),
    .sums_ted         (sums_ted[3]),
    .halo_west_in     (halo_west[3]),
    .halo_west2_in    (halo_west2[3]),
    .live_west_in     (live_west[3]),
    .interp_west_in   (interp_west[3]),
    .halo_east_out    (halo_east[3]),
    .live_east_out    (live_east[3]),
    .interp_east_out  (interp_east[3])
  );

  recovery_slice u_slice_y0 (
    .clk              (clk),
    .rst              (slice_reset),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .samples_in       (cd_data[319:256]),
    .samples_in_valid (cd_valid),
    .samples_out      (eq_data[319:256]),
    .ctrl_coef        (broadcast_coef),
    .ctrl_offset      (broadcast_offset),
    .ctrl_acquire     (acquire),
    .sums_corr        (sums_corr[4]),
    .sums_energy      (sums_energy[4]),
    .sums_line        (sums_line[4]),
    .sums_ted         (sums_ted[4]),
    .halo_west_in     (halo_west[4]),
    .halo_west2_in    (halo_west2[4]),
    .live_west_in     (live_west[4]),
    .interp_west_in   (interp_west[4]),
    .halo_east_out    (halo_east[4]),
    .live_east_out    (live_east[4]),
    .interp_east_out  (interp_east[4])
  );

  recovery_slice u_slice_y1 (
    .clk              (clk),
    .rst              (slice_reset),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20]),
    .samples_in       (cd_data[383:320]),
    .samples_in_valid (cd_valid),
    .samples_out      (eq_data[383:320]),
    .ctrl_coef        (broadcast_coef),
    .ctrl_offset      (broadcast_offset),
    .ctrl_acquire     (acquire),
    .sums_corr        (sums_corr[5]),
    .sums_energy      (sums_energy[5]),
    .sums_line        (sums_line[5]),
    .sums_ted         (sums_ted[5]),
    .halo_west_in     (halo_west[5]),
    .halo_west2_in    (halo_west2[5]),
    .live_west_in     (live_west[5]),
    .interp_west_in   (interp_west[5]),
    .halo_east_out    (halo_east[5]),
    .live_east_out    (live_east[5]),
    .interp_east_out  (interp_east[5])
  );

  recovery_slice u_slice_y2 (
    .clk              (clk),
    .rst              (slice_reset),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24]),
    .samples_in       (cd_data[447:384]),
    .samples_in_valid (cd_valid),
    .samples_out      (eq_data[447:384]),
    .ctrl_coef        (broadcast_coef),
    .ctrl_offset      (broadcast_offset),
    .ctrl_acquire     (acquire),
    .sums_corr        (sums_corr[6]),
    .sums_energy      (sums_energy[6]),
    .sums_line        (sums_line[6]),
    .sums_ted         (sums_ted[6]),
    .halo_west_in     (halo_west[6]),
    .halo_west2_in    (halo_west2[6]),
    .live_west_in     (live_west[6]),
    .interp_west_in   (interp_west[6]),
    .halo_east_out    (halo_east[6]),
    .live_east_out    (live_east[6]),
    .interp_east_out  (interp_east[6])
  );

  recovery_slice u_slice_y3 (
    .clk              (clk),
    .rst              (slice_reset),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28]),
    .samples_in       (cd_data[511:448]),
    .samples_in_valid (cd_valid),
    .samples_out      (eq_data[511:448]),
    .ctrl_coef        (broadcast_coef),
    .ctrl_offset      (broadcast_offset),
    .ctrl_acquire     (acquire),
    .sums_corr        (sums_corr[7]),
    .sums_energy      (sums_energy[7]),
    .sums_line        (sums_line[7]),
    .sums_ted         (sums_ted[7]),
    .halo_west_in     (halo_west[7]),
    .halo_west2_in    (halo_west2[7]),
    .live_west_in     (live_west[7]),
    .interp_west_in   (interp_west[7]),
    .halo_east_out    (halo_east[7]),
    .live_east_out    (live_east[7]),
    .interp_east_out  (interp_east[7])
  );

  assign scan_out[34:32] = '0;

  // COMBINE TREE
  // Partials that were held by the partitions' clock gate are zeroed at the total.
  logic            partials_fresh;
  logic [8*19-1:0] corr_re_partials;
  logic [8*19-1:0] corr_im_partials;
  logic [8*18-1:0] energy_partials;
  logic [8*19-1:0] line_a_partials;
  logic [8*19-1:0] line_b_partials;
  logic [8*18-1:0] ted_partials;
  logic [21:0]     corr_re;
  logic [21:0]     corr_im;
  logic [20:0]     energy;
  logic [21:0]     line_a;
  logic [21:0]     line_b;
  logic [20:0]     timing_error;

  for (genvar k = 0; k < 8; k++) begin : g_partials
    assign corr_re_partials[19*k +: 19] = sums_corr[k][18:0];
    assign corr_im_partials[19*k +: 19] = sums_corr[k][37:19];
    assign energy_partials[18*k +: 18] = sums_energy[k];
    assign line_a_partials[19*k +: 19] = sums_line[k][18:0];
    assign line_b_partials[19*k +: 19] = sums_line[k][37:19];
    assign ted_partials[18*k +: 18] = sums_ted[k];
  end

  spine_combine #(.WIDTH(19), .SIGNED(1'b1)) u_combine_corr_re (
    .clk      (clk),
    .clear    (~partials_fresh),
    .partials (corr_re_partials),
    .total    (corr_re)
  );

  spine_combine #(.WIDTH(19), .SIGNED(1'b1)) u_combine_corr_im (
    .clk      (clk),
    .clear    (~partials_fresh),
    .partials (corr_im_partials),
    .total    (corr_im)
  );

  spine_combine #(.WIDTH(18), .SIGNED(1'b0)) u_combine_energy (
    .clk      (clk),
    .clear    (~partials_fresh),
    .partials (energy_partials),
    .total    (energy)
  );

  spine_combine #(.WIDTH(19), .SIGNED(1'b1)) u_combine_line_a (
    .clk      (clk),
    .clear    (~partials_fresh),
    .partials (line_a_partials),
    .total    (line_a)
  );

  spine_combine #(.WIDTH(19), .SIGNED(1'b1)) u_combine_line_b (
    .clk      (clk),
    .clear    (~partials_fresh),
    .partials (line_b_partials),
    .total    (line_b)
  );

  spine_combine #(.WIDTH(18), .SIGNED(1'b1)) u_combine_ted (
    .clk      (clk),
    .clear    (1'b0),
    .partials (ted_partials),
    .total    (timing_error)
  );

  // DETECTOR
  logic [7:0] threshold_copy;
  logic       fire;

  spine_detector u_detector (
    .clk       (clk),
    .rst       (core_reset),
    .corr_re   (corr_re),
    .corr_im   (corr_im),
    .energy    (energy),
    .threshold (threshold_copy),
    .fire      (fire)
  );

  // WINDOW QUEUE
  logic        enable;
  logic        arm_request;
  logic [7:0]  threshold;
  logic [9:0]  loop_gain;
  logic        accumulating;
  logic        accumulate_first;
  logic        accumulate_done;
  logic [9:0]  estimate_gain;
  logic        rotating;
  logic        detect;
  logic [1:0]  misses;
  logic        drop;
  logic        armed;
  logic        window_open;
  logic        estimating;
  logic [2:0]  queue_level;

  spine_window_queue u_window_queue (
    .clk               (clk),
    .rst               (core_reset),
    .bw_valid          (bw_valid),
    .bw_data           (bw_data),
    .bw_ready          (bw_ready),
    .enable            (enable),
    .arm_request       (arm_request),
    .threshold_setting (threshold),
    .gain_setting      (loop_gain),
    .threshold_copy    (threshold_copy),
    .fire              (fire),
    .rotating          (rotating),
    .accumulating      (accumulating),
    .accumulate_first  (accumulate_first),
    .accumulate_done   (accumulate_done),
    .estimate_gain     (estimate_gain),
    .detect            (detect),
    .misses            (misses),
    .drop              (drop),
    .acquire           (acquire),
    .partials_fresh    (partials_fresh),
    .armed             (armed),
    .window_open       (window_open),
    .estimating        (estimating),
    .queue_level       (queue_level)
  );

  // ESTIMATOR
  logic                  phase_load;
  logic [PHASE_BITS-1:0] initial_phase;
  logic [9:0]            load_gain;

  spine_estimator u_estimator (
    .clk           (clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .accumulating  (accumulating),
    .first         (accumulate_first),
    .done          (accumulate_done),
    .gain          (estimate_gain),
    .line_a        (line_a),
    .line_b        (line_b),
    .rotating      (rotating),
    .phase_load    (phase_load),
    .initial_phase (initial_phase),
    .load_gain     (load_gain)
  );

  // LOOP
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PHASE_BITS-1:0] phase;           // only b and mu leave the loop
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  tracking;

  spine_loop u_loop (
    .clk        (clk),
    .rst        (core_reset),
    .error      (timing_error),
    .load       (phase_load),
    .load_phase (initial_phase),
    .load_gain  (load_gain),
    .phase      (phase),
    .active     (tracking)
  );

  // COEFFICIENT BROADCAST
  spine_coef_gen u_coef_gen (
    .clk          (clk),
    .phase_offset (phase[PHASE_BITS-1 -: 2]),
    .phase_mu     (phase[PHASE_FRACTION-1 -: MU_BITS]),
    .coef         (broadcast_coef),
    .offset       (broadcast_offset)
  );

  // OUTPUT VALID
  spine_valid_delay u_valid_delay (
    .clk       (clk),
    .rst       (core_reset),
    .valid_in  (cd_valid),
    .valid_out (eq_valid)
  );

  // REGISTER FILE
  axi_regs u_axi_regs (
    .axi_clk            (axi_clk),
    .axi_rst            (axi_reset),
    .handshake_held     (axi_handshake_held),
    .handshake_hold     (axi_handshake_hold),
    .clk                (clk),
    .rst                (core_reset),
    .scan_en            (scan_en),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .armed              (armed),
    .window_open        (window_open),
    .estimating         (estimating),
    .tracking           (tracking),
    .queue_level        (queue_level),
    .phase_load         (phase_load),
    .initial_phase      (initial_phase),
    .misses             (misses),
    .detect             (detect),
    .drop               (drop),
    .enable             (enable),
    .arm_request        (arm_request),
    .threshold          (threshold),
    .loop_gain          (loop_gain)
  );

endmodule
