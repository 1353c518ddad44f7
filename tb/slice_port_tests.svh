// PARTITION AT ITS OWN PORTS
// A spare partition beside the top, driven and read at its pins. The spine
// zeroes every held partial, so the top's ports never show the partials that
// a partition holds just after its reset, while the partition's own sums_*
// pins do.
logic [63:0]              port_samples = '0;
logic                     port_valid = 1'b0;
logic                     port_acquire = 1'b0;
logic                     port_rst = 1'b1;
logic [15:0]              port_live_west = '0;
logic [2*CORR_BITS-1:0]   port_sums_corr;
logic [ENERGY_BITS-1:0]   port_sums_energy;
logic [2*LINE_BITS-1:0]   port_sums_line;
logic [TED_BITS-1:0]      port_sums_ted;
logic [63:0]              port_samples_out;
logic [63:0]              port_halo_east;
logic [15:0]              port_live_east;
logic [31:0]              port_interp_east;
logic [3:0]               port_scan_out;

recovery_slice port_slice (
  .clk              (clk),
  .rst              (port_rst),
  .scan_en          (1'b0),
  .test_mode        (1'b0),
  .scan_in          (4'd0),
  .scan_out         (port_scan_out),
  .samples_in       (port_samples),
  .samples_in_valid (port_valid),
  .samples_out      (port_samples_out),
  .ctrl_coef        ('0),
  .ctrl_offset      (2'd0),
  .ctrl_acquire     (port_acquire),
  .sums_corr        (port_sums_corr),
  .sums_energy      (port_sums_energy),
  .sums_line        (port_sums_line),
  .sums_ted         (port_sums_ted),
  .halo_west_in     (64'd0),
  .halo_west2_in    ('0),
  .live_west_in     (port_live_west),
  .interp_west_in   (32'd0),
  .halo_east_out    (port_halo_east),
  .live_east_out    (port_live_east),
  .interp_east_out  (port_interp_east)
);

// REFERENCE PARTIALS
// The stimulus holds ctrl_acquire low around every reset, so the reference
// leaves the reset of its pin register out.
function automatic int part_i(logic [15:0] sample);
  return int'($signed(sample[7:0]));
endfunction

function automatic int part_q(logic [15:0] sample);
  return int'($signed(sample[15:8]));
endfunction

// Re{conj(a) b}, Im{conj(a) b} and |b|^2
function automatic int conj_real(logic [15:0] a, logic [15:0] b);
  return part_i(a) * part_i(b) + part_q(a) * part_q(b);
endfunction

function automatic int conj_imaginary(logic [15:0] a, logic [15:0] b);
  return part_i(a) * part_q(b) - part_q(a) * part_i(b);
endfunction

function automatic int power_of(logic [15:0] b);
  return conj_real(b, b);
endfunction

logic        ref_reset = 1'b1;
logic        ref_acquire = 1'b0;
logic [63:0] ref_in = '0;
logic [63:0] ref_a1 = '0;
logic [63:0] ref_a2 = '0;
logic [63:0] ref_a3 = '0;
logic [15:0] ref_live = '0;
logic [15:0] ref_live_east = '0;
int          ref_corr_real [4] = '{default: 0};
int          ref_corr_imaginary [4] = '{default: 0};
int          ref_power [4] = '{default: 0};
int          ref_pair [4] = '{default: 0};
logic [2*CORR_BITS-1:0] ref_corr = '0;
logic [ENERGY_BITS-1:0] ref_energy = '0;
logic [2*LINE_BITS-1:0] ref_line = '0;

always @(posedge clk) begin : partial_reference
  logic [15:0] current;
  logic [15:0] previous;
  logic [15:0] neighbour;
  int corr_real_sum;
  int corr_imaginary_sum;
  int energy_sum;
  int line_a;
  int line_b;

  // four-term sums of the p1 values before this edge
  corr_real_sum = 0;
  corr_imaginary_sum = 0;
  energy_sum = 0;
  line_a = 0;
  line_b = 0;
  for (int k = 0; k < 4; k++) begin
    corr_real_sum += ref_corr_real[k];
    corr_imaginary_sum += ref_corr_imaginary[k];
    energy_sum += ref_power[k];
    line_a += (k % 2 == 0) ? ref_power[k] : -ref_power[k];
    line_b += (k % 2 == 0) ? ref_pair[k] : -ref_pair[k];
  end

  // gated registers
  if (ref_reset || ref_acquire) begin
    for (int k = 0; k < 4; k++) begin
      current = ref_a2[16 * k +: 16];
      previous = ref_a3[16 * k +: 16];
      neighbour = (k == 0) ? ref_live : ref_a2[16 * (k - 1) +: 16];
      ref_corr_real[k] <= ref_reset ? 0 : conj_real(previous, current);
      ref_corr_imaginary[k] <= ref_reset ? 0 : conj_imaginary(previous, current);
      ref_power[k] <= ref_reset ? 0 : power_of(current);
      ref_pair[k] <= ref_reset ? 0 : conj_real(neighbour, current);
    end
    ref_corr <= ref_reset ? '0 : {CORR_BITS'(corr_imaginary_sum), CORR_BITS'(corr_real_sum)};
    ref_energy <= ref_reset ? '0 : ENERGY_BITS'(energy_sum);
    ref_line <= ref_reset ? '0 : {LINE_BITS'(line_b), LINE_BITS'(line_a)};
  end

  // pin registers and the word pipeline
  ref_reset <= port_rst;
  ref_acquire <= port_acquire;
  ref_in <= (port_valid && !ref_reset) ? port_samples : '0;
  ref_a1 <= ref_in;
  ref_a2 <= ref_a1;
  ref_a3 <= ref_a2;
  ref_live <= port_live_west;
  ref_live_east <= ref_in[63:48];
end

// PORT CHECK
bit port_checking = 1'b0;
int port_compared = 0;

always @(negedge clk) begin : port_checker
  if (port_checking) begin
    port_compared++;
    if (port_sums_corr !== ref_corr)
      fail($sformatf("partition ports: sums_corr %h, expected %h", port_sums_corr, ref_corr));
    if (port_sums_energy !== ref_energy)
      fail($sformatf("partition ports: sums_energy %h, expected %h", port_sums_energy, ref_energy));
    if (port_sums_line !== ref_line)
      fail($sformatf("partition ports: sums_line %h, expected %h", port_sums_line, ref_line));
    if (port_live_east !== ref_live_east)
      fail($sformatf("partition ports: live_east_out %h, expected %h", port_live_east, ref_live_east));
  end
end

// STIMULUS
function automatic logic [63:0] random_word();
  return {$urandom(), $urandom()};
endfunction

task automatic port_cycles(int count, bit valid, bit acquire);
  repeat (count) begin
    port_samples = random_word();
    port_valid = valid;
    port_acquire = acquire;
    port_live_west = 16'($urandom());
    @(negedge clk);
  end
endtask

// A one-cycle reset in a stream of valid words, with the gate shut from two
// cycles before it to three after it, so that the first edge that the gate
// passes again shows the p1 values the reset left.
task automatic port_reset_pulse();
  port_cycles(2, 1'b1, 1'b0);
  port_rst = 1'b1;
  port_cycles(1, 1'b1, 1'b0);
  port_rst = 1'b0;
  port_cycles(3, 1'b1, 1'b0);
  port_cycles(6, 1'b1, 1'b1);
endtask

localparam int PORT_PULSES = 4;

task automatic run_slice_ports();
  // long reset with the gate shut
  port_rst = 1'b1;
  port_cycles(8, 1'b0, 1'b0);
  port_checking = 1'b1;
  port_rst = 1'b0;

  // valid words with the gate shut, then open
  port_cycles(6, 1'b1, 1'b0);
  port_cycles(8, 1'b1, 1'b1);

  // random valid and gate
  for (int run = 0; run < 24; run++) port_cycles(1 + $urandom_range(5), $urandom_range(7) != 0, $urandom_range(2) != 0);

  // one-cycle resets after busy stretches
  for (int pulse = 0; pulse < PORT_PULSES; pulse++) begin
    port_cycles(4, 1'b1, 1'b1);
    port_reset_pulse();
  end

  port_cycles(8, 1'b0, 1'b0);
  port_checking = 1'b0;
  $display("partition ports: %0d cycles compared, %0d one-cycle resets", port_compared, PORT_PULSES);
endtask
