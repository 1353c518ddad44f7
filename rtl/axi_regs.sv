// AXI4-Lite register file with the core's counters and status.
module axi_regs
  import recovery_pkg::*;
(
  input  logic                  axi_clk,
  input  logic                  axi_rst,
  input  logic                  handshake_held, // handshake_hold without the pin's own part
  input  logic                  handshake_hold, // from the fall of axi_rst_n until axi_rst has been taken
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           s_axi_wdata,    // bits above the fields are not stored
  input  logic [3:0]            s_axi_wstrb,    // only bytes 0 and 1 hold fields
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [11:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  input  logic                  armed,
  input  logic                  window_open,
  input  logic                  estimating,
  input  logic                  tracking,
  input  logic [2:0]            queue_level,
  input  logic                  phase_load,
  input  logic [PHASE_BITS-1:0] initial_phase,
  input  logic [1:0]            misses,
  input  logic                  detect,
  input  logic                  drop,

  output logic                  enable,
  output logic                  arm_request,
  output logic [7:0]            threshold,
  output logic [9:0]            loop_gain       // {KI, KP}
);

  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h008;
  localparam logic [11:0] LOOP_GAIN_ADDRESS = 12'h00C;
  localparam logic [11:0] CYCLE_COUNT_ADDRESS = 12'h010;
  localparam logic [11:0] BURST_COUNT_ADDRESS = 12'h014;
  localparam logic [11:0] MISS_COUNT_ADDRESS = 12'h018;
  localparam logic [11:0] LAST_PHASE_ADDRESS = 12'h01C;
  localparam logic [11:0] LAST_DETECT_ADDRESS = 12'h020;
  localparam logic [11:0] INFO_ADDRESS = 12'h024;
  localparam logic [11:0] DROP_COUNT_ADDRESS = 12'h028;

  // WRITE CHANNEL
  // The handshake outputs are the registers held low by handshake_hold. A
  // transfer needs ready without the registered part of the hold; the pin's
  // own part comes only while the master's valids are low.
  logic write_ready;
  logic write_response;
  logic write_commit;

  assign write_commit = write_ready & ~handshake_held & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= ~write_ready & ~write_response & s_axi_awvalid & s_axi_wvalid;
      if (write_commit) begin
        write_response <= 1'b1;
      end else if (s_axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  assign s_axi_awready = write_ready & ~handshake_hold;
  assign s_axi_wready = write_ready & ~handshake_hold;
  assign s_axi_bvalid = write_response & ~handshake_hold;
  assign s_axi_bresp = 2'b00;

  // SETTINGS
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk         (axi_clk),
    .enable      (write_commit),
    .reset       (axi_rst),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  logic [4:0] proportional_shift;
  logic [4:0] integral_shift;

  always_ff @(posedge settings_clk) begin
    if (axi_rst) begin
      enable <= 1'b0;
      threshold <= 8'h80;
      proportional_shift <= 5'd3;
      integral_shift <= 5'd12;
    end else if (write_commit) begin
      if (s_axi_awaddr == CTRL_ADDRESS && s_axi_wstrb[0]) begin
        enable <= s_axi_wdata[0];
      end
      if (s_axi_awaddr == THRESHOLD_ADDRESS && s_axi_wstrb[0]) begin
        threshold <= s_axi_wdata[7:0];
      end
      if (s_axi_awaddr == LOOP_GAIN_ADDRESS && s_axi_wstrb[0]) begin
        proportional_shift <= s_axi_wdata[4:0];
      end
      if (s_axi_awaddr == LOOP_GAIN_ADDRESS && s_axi_wstrb[1]) begin
        integral_shift <= s_axi_wdata[12:8];
      end
    end
  end

  assign loop_gain = {integral_shift, proportional_shift};

  // An ENABLE write arms the core only if the handshake comes while the core
  // is out of reset. The pulse lasts two clk cycles, which arming takes as one.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      arm_request <= 1'b0;
    end else begin
      arm_request <= write_commit & (s_axi_awaddr == CTRL_ADDRESS) & s_axi_wstrb[0] & s_axi_wdata[0] & ~rst;
    end
  end

  // CORE COUNTERS
  logic [31:0]           cycle_count;
  logic [31:0]           burst_count;
  logic [31:0]           miss_count;
  logic [PHASE_BITS-1:0] last_phase;
  logic [31:0]           last_detect;
  logic [31:0]           drop_count;
  logic                  drop_taken;           // drop arrives late from the port

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
      burst_count <= '0;
      miss_count <= '0;
      last_phase <= '0;
      last_detect <= '0;
      drop_count <= '0;
      drop_taken <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      if (phase_load) begin
        burst_count <= burst_count + 32'd1;
        last_phase <= initial_phase;
      end
      miss_count <= miss_count + 32'(misses);
      if (detect) begin
        last_detect <= cycle_count - 32'd14;
      end
      drop_taken <= drop;
      if (drop_taken) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

  // READ CHANNEL
  logic        read_ready;
  logic        read_response;
  logic        read_commit;
  logic [31:0] read_value;

  assign read_commit = read_ready & ~handshake_held & s_axi_arvalid;

  always_comb begin
    case (s_axi_araddr)
      CTRL_ADDRESS: read_value = {31'd0, enable};
      STATUS_ADDRESS: read_value = {25'd0, queue_level, tracking, estimating, window_open, armed};
      THRESHOLD_ADDRESS: read_value = {24'd0, threshold};
      LOOP_GAIN_ADDRESS: read_value = {19'd0, integral_shift, 3'd0, proportional_shift};
      CYCLE_COUNT_ADDRESS: read_value = cycle_count;
      BURST_COUNT_ADDRESS: read_value = burst_count;
      MISS_COUNT_ADDRESS: read_value = miss_count;
      LAST_PHASE_ADDRESS: read_value = 32'(last_phase);
      LAST_DETECT_ADDRESS: read_value = last_detect;
      INFO_ADDRESS: read_value = {8'd0, 16'(LATENCY), 8'(TAPS)};
      DROP_COUNT_ADDRESS: read_value = drop_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      read_ready <= ~read_ready & ~read_response & s_axi_arvalid;
      if (read_commit) begin
        read_response <= 1'b1;
        s_axi_rdata <= read_value;
      end else if (s_axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  assign s_axi_arready = read_ready & ~handshake_hold;
  assign s_axi_rvalid = read_response & ~handshake_hold;
  assign s_axi_rresp = 2'b00;

endmodule
