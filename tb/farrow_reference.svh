typedef struct packed {
  logic [1:0]                 offset;
  logic [TAPS-1:0][COEF_BITS-1:0] weight;
} coef_set_t;

function automatic int clip(int value, int low, int high);
  if (value < low) return low;
  if (value > high) return high;
  return value;
endfunction

// COEFFICIENT GENERATOR
function automatic coef_set_t coefficient_set(logic [PHASE_BITS-1:0] phase);
  coef_set_t set;
  int mu;
  int horner;

  mu = int'(phase[PHASE_FRACTION-1 -: MU_BITS]);
  set.offset = phase[PHASE_BITS-1:PHASE_FRACTION];
  for (int j = 0; j < TAPS; j++) begin
    horner = farrow_const(TAPS, j, TAPS - 1);
    for (int d = TAPS - 2; d >= 0; d--)
      horner = ((horner * mu) >>> 8) + farrow_const(TAPS, j, d);
    set.weight[j] = COEF_BITS'(clip((horner + 8) >>> 4, -512, 511));
  end
  return set;
endfunction

// INPUT STREAM
// Sample index counts 16 per tick within one polarization. Invalid words are
// zero, as the partition's input register clears them.
function automatic logic [15:0] stream_sample(int polarization, int index);
  int source_tick;
  int position;

  source_tick = (index >= 0) ? index / 16 : -((15 - index) / 16);
  position = index - 16 * source_tick;
  if (source_tick < 0 || source_tick >= MAX_TICKS) return 16'd0;
  if (!sent_valid[source_tick]) return 16'd0;
  return sent_data[source_tick][256 * polarization + 16 * position +: 16];
endfunction

// INTERPOLATOR
function automatic logic [511:0] interpolate_word(int source_tick, coef_set_t set);
  logic [511:0] word;
  logic [15:0] sample;
  int weight;
  int sum_i;
  int sum_q;

  for (int polarization = 0; polarization < 2; polarization++) begin
    for (int k = 0; k < 16; k++) begin
      sum_i = 0;
      sum_q = 0;
      for (int j = 0; j < TAPS; j++) begin
        sample = stream_sample(polarization, 16 * source_tick + k - int'(set.offset) - j);
        weight = $signed(set.weight[j]);
        sum_i += weight * int'($signed(sample[7:0]));
        sum_q += weight * int'($signed(sample[15:8]));
      end
      word[256 * polarization + 16 * k +: 8] = 8'(clip((sum_i + 128) >>> 8, -128, 127));
      word[256 * polarization + 16 * k + 8 +: 8] = 8'(clip((sum_q + 128) >>> 8, -128, 127));
    end
  end
  return word;
endfunction

function automatic bit output_matches(int source_tick, coef_set_t set);
  return seen_data[source_tick + LATENCY] === interpolate_word(source_tick, set);
endfunction

// GARDNER ERROR
// Combined timing error of one tick, from the observed output words of that
// tick and the one before.
function automatic int observed_sample(int polarization, int source_tick, int index, bit quadrature);
  logic [511:0] word;

  if (index < 0) begin
    word = seen_data[source_tick - 1 + LATENCY];
    index += 16;
  end
  else begin
    word = seen_data[source_tick + LATENCY];
  end
  return int'($signed(word[256 * polarization + 16 * index + 8 * quadrature +: 8]));
endfunction

function automatic longint gardner_error(int source_tick);
  longint total;
  int y_i [5];
  int y_q [5];

  total = 0;
  for (int polarization = 0; polarization < 2; polarization++) begin
    for (int group = 0; group < 4; group++) begin
      for (int offset = 0; offset < 5; offset++) begin
        y_i[offset] = observed_sample(polarization, source_tick, 4 * group + offset - 2, 1'b0);
        y_q[offset] = observed_sample(polarization, source_tick, 4 * group + offset - 2, 1'b1);
      end
      total += y_i[1] * (y_i[2] - y_i[0]) + y_q[1] * (y_q[2] - y_q[0]);
      total += y_i[3] * (y_i[4] - y_i[2]) + y_q[3] * (y_q[4] - y_q[2]);
    end
  end
  return total;
endfunction
