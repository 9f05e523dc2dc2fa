// Bit-exact reference model of the Angara-DSK data path and calibration
package dsk_model_pkg;

  localparam int ADCS          = 4;
  localparam int CHANNELS      = 8;
  localparam int FIR_TAPS      = 6;
  localparam int TABLE_TAPS    = 8;
  localparam int PHASES        = 64;
  localparam int INJECTIONS    = 16;
  localparam int STAMPS        = 2 * INJECTIONS;
  localparam int UNITY         = 1024;
  localparam int SAMPLE_MIN    = -2048;
  localparam int SAMPLE_MAX    = 2047;
  localparam int DELAY_MAX     = 16383;
  localparam int EAST_LATENCY  = 11;
  localparam int CAPTURE_WORDS = 256;
  localparam int WINDOW_GAP    = 16;

  // Delay-line word as it enters the filter
  typedef struct {
    bit valid;
    bit marker;
    bit overrange;
    int sample;
  } lane_word_t;

  typedef int coef_row_t [TABLE_TAPS];
  typedef lane_word_t fir_history_t [FIR_TAPS];

  typedef struct {
    bit failed;
    bit [ADCS-1:0] missing;
    bit [ADCS-1:0] clamped;
    int mean  [ADCS];
    int delay [ADCS];
    int whole [ADCS];
    int phase [ADCS];
  } solver_result_t;

  function automatic int floor_div(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient = quotient - 1;
    return int'(quotient);
  endfunction

  function automatic int floor_mod(longint numerator, longint denominator);
    return int'(numerator - longint'(floor_div(numerator, denominator)) * denominator);
  endfunction

  // Twelve-bit two's complement field to integer
  function automatic int to_signed12(logic [11:0] bits);
    return bits[11] ? int'(bits) - 4096 : int'(bits);
  endfunction

  function automatic logic [11:0] to_bits12(int value);
    return value[11:0];
  endfunction

  function automatic bit at_code_limit(int sample);
    return (sample == SAMPLE_MIN) || (sample == SAMPLE_MAX);
  endfunction

  // Delay-line word of one input sample
  function automatic lane_word_t line_word(bit valid, bit marker, int sample);
    lane_word_t word;
    word.valid     = valid;
    word.marker    = marker;
    word.overrange = at_code_limit(sample);
    word.sample    = sample;
    return word;
  endfunction

  // Filter output; history[k] is d[n-k]
  function automatic lane_word_t fir_output(coef_row_t coef, fir_history_t history);
    lane_word_t result;
    longint     sum;
    longint     shifted;
    sum = 512;
    for (int k = 0; k < FIR_TAPS; k++) begin
      if (history[k].valid)
        sum += longint'(coef[k]) * longint'(history[k].sample);
    end
    shifted = sum >>> 10;
    result.valid     = history[0].valid;
    result.marker    = history[0].marker;
    result.overrange = history[0].overrange;
    if (shifted > SAMPLE_MAX) begin
      result.sample    = SAMPLE_MAX;
      result.overrange = 1'b1;
    end else if (shifted < SAMPLE_MIN) begin
      result.sample    = SAMPLE_MIN;
      result.overrange = 1'b1;
    end else begin
      result.sample = int'(shifted);
    end
    return result;
  endfunction

  // Coefficients sample_above reset: unity in tap 0
  function automatic coef_row_t reset_row();
    coef_row_t row;
    foreach (row[k]) row[k] = 0;
    row[0] = UNITY;
    return row;
  endfunction

  // Taps at or beyond FIR_TAPS are loaded but never used
  function automatic coef_row_t active_row(coef_row_t row);
    coef_row_t active;
    foreach (active[k]) active[k] = (k < FIR_TAPS) ? row[k] : 0;
    return active;
  endfunction

  // Row p of the table as the solver loads it for a delay in 1/64 samples
  function automatic coef_row_t coef_row_lookup(int table_taps [PHASES][TABLE_TAPS], int delay);
    coef_row_t row;
    int        phase;
    phase = delay & 63;
    foreach (row[k]) row[k] = table_taps[phase][k];
    return row;
  endfunction

  // Interpolated stamp of a crossing between x[n-1] = sample_below and x[n] = sample_above
  function automatic int stamp_value(int n, int threshold, int sample_below, int sample_above);
    return 64 * (n - 1) + floor_div(64 * longint'(threshold - sample_below), longint'(sample_above - sample_below));
  endfunction

  function automatic bit is_crossing(bit valid_below, int sample_below, bit valid_above, int sample_above,
                                     int threshold);
    return valid_below && valid_above && (sample_below < threshold) && (sample_above >= threshold);
  endfunction

  // First crossing in a window of samples x[0] .. x[window-1]
  function automatic bit find_crossing(int samples[], bit valids[], int threshold, int window,
                                       output int index, output int stamp);
    index = 0;
    stamp = 0;
    for (int n = 1; n < window && n < samples.size(); n++) begin
      if (is_crossing(valids[n-1], samples[n-1], valids[n], samples[n], threshold)) begin
        index = n;
        stamp = stamp_value(n, threshold, samples[n-1], samples[n]);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Delay solver over the per-ADC stamp sums and found counts
  function automatic solver_result_t solve_delays(longint sums [ADCS], int found [ADCS], int ref_adc,
                                           int base_delay, int previous_delay [ADCS]);
    solver_result_t result;
    int             raw;
    result.failed  = 1'b0;
    result.missing = '0;
    result.clamped = '0;
    for (int adc = 0; adc < ADCS; adc++) begin
      result.mean[adc] = floor_div(sums[adc], STAMPS);
      if (found[adc] < STAMPS) begin
        result.missing[adc] = 1'b1;
        result.failed       = 1'b1;
      end
    end
    for (int adc = 0; adc < ADCS; adc++) begin
      if (result.failed) begin
        result.delay[adc] = previous_delay[adc];
      end else begin
        raw = 64 * base_delay + result.mean[ref_adc] - result.mean[adc];
        if (raw < 0) begin
          result.delay[adc]   = 0;
          result.clamped[adc] = 1'b1;
        end else if (raw > DELAY_MAX) begin
          result.delay[adc]   = DELAY_MAX;
          result.clamped[adc] = 1'b1;
        end else begin
          result.delay[adc] = raw;
        end
      end
      result.whole[adc] = result.delay[adc] >> 6;
      result.phase[adc] = result.delay[adc] & 63;
    end
    return result;
  endfunction

  // FIFO_ERROR and FIFO_OVERFLOW of a partition's STATUS after a core cycle
  // in which the FIFO may register an error and a write may clear bit 0
  typedef struct packed {
    bit error;
    bit overflow;
  } fifo_flags_t;

  function automatic fifo_flags_t fifo_flags_next(fifo_flags_t flags, bit clear, bit underflow, bit overflow);
    fifo_flags_t next;
    next.error    = (flags.error && !clear) || underflow || overflow;
    next.overflow = (flags.overflow && !clear) || overflow;
    return next;
  endfunction

  // Flags after an error registered in cycle error_cycle and a clearing
  // write performed in cycle clear_cycle
  function automatic fifo_flags_t fifo_flags_after(fifo_flags_t flags, bit overflow, int error_cycle,
                                                   int clear_cycle);
    if (error_cycle < clear_cycle)
      return fifo_flags_next(fifo_flags_next(flags, 1'b0, !overflow, overflow), 1'b1, 1'b0, 1'b0);
    if (error_cycle > clear_cycle)
      return fifo_flags_next(fifo_flags_next(flags, 1'b1, 1'b0, 1'b0), 1'b0, !overflow, overflow);
    return fifo_flags_next(flags, 1'b1, !overflow, overflow);
  endfunction

  // Cycles from the FIFO read register to the east port through tap 0
  function automatic int east_latency(int whole_delay);
    return EAST_LATENCY + whole_delay;
  endfunction

  // Firing period of the step sequencer
  function automatic int firing_interval(int step_interval, int step_window);
    return (step_interval < step_window + WINDOW_GAP) ? step_window + WINDOW_GAP : step_interval;
  endfunction

  // Marker position once the buffer has wrapped and frozen
  function automatic int capture_marker_position(int post_words);
    return CAPTURE_WORDS - 1 - post_words;
  endfunction

  // Solver timing and the calibration abort, in cycles from r, the cycle in
  // which the last of the 128 reports is on the partition pins
  localparam int SOLVER_COMPUTE  = 3;
  localparam int SOLVER_ADC_SPAN = 22;
  localparam int SOLVER_LOAD     = 7;
  localparam int LOAD_WORDS      = 18;
  localparam int SOLVER_COMMIT   = 92;
  localparam int DRAIN_MIN       = 16;
  localparam int ABORT_FIRE_LAST = 1;

  // Cycle in which load_commit is high
  function automatic int commit_cycle(int last_report);
    return last_report + SOLVER_COMMIT;
  endfunction

  // An abort in the commit cycle or later is ignored
  function automatic bit abort_counts(int last_report, int abort_cycle);
    return abort_cycle < commit_cycle(last_report) - 1;
  endfunction

  // Last cycle of the drain; the pulse that rose last runs to its full width
  function automatic int drain_end(int abort_cycle, int last_rise, int width);
    int fire_low;
    fire_low = last_rise + width;
    return (fire_low > abort_cycle + DRAIN_MIN) ? fire_low : abort_cycle + DRAIN_MIN;
  endfunction

  // Solver state in a cycle, for messages
  function automatic string solver_state(int last_report, int cycle);
    int step;
    int adc;
    step = cycle - last_report;
    if (step <= 1)
      return "collect";
    if (step == 2)
      return "check";
    if (step >= SOLVER_COMMIT - 1)
      return (step == SOLVER_COMMIT - 1) ? "commit" : "after commit";
    adc  = (step - SOLVER_COMPUTE) / SOLVER_ADC_SPAN;
    step = (step - SOLVER_COMPUTE) % SOLVER_ADC_SPAN;
    if (step == 0)
      return $sformatf("compute ADC %0d", adc);
    if (step <= 3)
      return $sformatf("fetch ADC %0d cycle %0d", adc, step);
    return $sformatf("load ADC %0d cycle %0d", adc, step - 4);
  endfunction

endpackage
