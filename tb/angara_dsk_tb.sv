`timescale 1ns/1ps

// Self-checking testbench of angara_dsk; the run is chosen with +test=NAME
module angara_dsk_tb;

  import dsk_model_pkg::*;

  // Register map
  localparam int TOP_HOP           = 0;
  localparam int REG_ID            = 'h00;
  localparam int REG_CAL_CTRL      = 'h01;
  localparam int REG_STATUS        = 'h02;
  localparam int REG_REF_ADC       = 'h03;
  localparam int REG_BASE_DELAY    = 'h04;
  localparam int REG_STEP_INTERVAL = 'h05;
  localparam int REG_STEP_WIDTH    = 'h06;
  localparam int REG_STEP_WINDOW   = 'h07;
  localparam int REG_CAP_CTRL      = 'h08;
  localparam int REG_CAP_POST      = 'h09;
  localparam int REG_CAP_ADDR      = 'h0A;
  localparam int REG_CAP_DATA      = 'h0B;
  localparam int REG_CAP_MARK      = 'h0C;
  localparam int REG_COEF_ADDR     = 'h10;
  localparam int REG_COEF_DATA     = 'h11;
  localparam int REG_DELAY0        = 'h20;
  localparam int PART_ID           = 'h00;
  localparam int PART_STATUS       = 'h01;
  localparam int PART_THRESH0      = 'h02;
  localparam int PART_DELAY        = 'h04;
  localparam int PART_OVERFLOW     = 'h0004;

  // Identity, revision 4
  localparam int TOP_ID_VALUE  = 'hD5C4;
  localparam int PART_ID_VALUE = 'hD5A2;
  localparam logic [31:0] IDCODE_VALUE = 32'h4D5C0A01;

  // Ring status codes
  localparam int RING_DONE     = 0;
  localparam int RING_BUSY     = 1;
  localparam int RING_RESET    = 2;
  localparam int RING_NO_REG   = 3;
  localparam int RING_NO_NODE  = 4;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  localparam int HISTORY      = 1024;
  localparam int NEVER        = 32'h3FFF_FFFF;
  localparam int ACQ_WORDS    = 12;
  localparam int ACQ_SPAN     = 48;
  localparam int SWITCH_WORDS = 8;
  localparam int SWITCH_LIMIT = 64;
  localparam int RING_TIMEOUT = 250;
  localparam int MACROS       = 12;

  // Calibration settings used by every run
  localparam int WINDOW       = 64;
  localparam int INTERVAL     = 96;
  localparam int FIRE_WIDTH   = 4;
  localparam int LEAD         = 12;
  localparam int QUIET_GUARD  = 40;
  // Window opening after step_fire is seen at the port, as assumed for the late crossing
  localparam int ARM_GUESS    = 2;
  localparam int LATE_MARGIN  = 2;

  // THRESH writes against a crossing, in test mode. Every crossing is placed
  // late in the window so that a write frame can start after the firing.
  localparam int THRESH_ADC      = 2;
  localparam int THRESH_SKEW     = 30 * 64;
  localparam int THRESH_LEAD_MIN = 10;
  localparam int THRESH_LEAD_MAX = 50;

  // The FIFO crossing (link pin to FIFO read register) must fall in this range
  localparam int FIFO_MIN     = 6;
  localparam int FIFO_MAX     = 13;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports

  real core_period = 7.52;
  real ring_period = 40.0;
  real tck_period  = 40.0;

  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_clk   = 1'b0;
  logic        ring_clk_pin;
  logic        ring_rst_n = 1'b1;
  logic        tck        = 1'b0;
  logic        trst_n     = 1'b1;
  logic        tms        = 1'b1;
  logic        tdi        = 1'b0;
  logic        tdo;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [17:0] scan_in    = '0;
  logic [17:0] scan_out;

  logic        link_clk   [ADCS];
  logic [23:0] link_data  [ADCS];
  logic        link_valid [ADCS];

  logic [95:0] out_data;
  logic        out_valid;
  logic        step_fire;

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  angara_dsk dut (
    .link0_clk      (link_clk[0]),
    .link0_data     (link_data[0]),
    .link0_valid    (link_valid[0]),
    .link1_clk      (link_clk[1]),
    .link1_data     (link_data[1]),
    .link1_valid    (link_valid[1]),
    .link2_clk      (link_clk[2]),
    .link2_data     (link_data[2]),
    .link2_valid    (link_valid[2]),
    .link3_clk      (link_clk[3]),
    .link3_data     (link_data[3]),
    .link3_valid    (link_valid[3]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .step_fire      (step_fire),
    .ring_clk       (ring_clk_pin),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Error reporting

  int    errors = 0;
  string test_name = "workload";

  task automatic fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors >= 12)
      finish_bench();
  endtask

  task automatic finish_bench();
    $display("test %s: %0.1f us simulated", test_name, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[%0t] %0d errors in test %s", $time, errors, test_name);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clock generators

  int  core_count = 0;
  int  reset_cycles = 0;
  bit  link_enable [ADCS];
  real link_phase  [ADCS];
  real link_speed  [ADCS];
  int  link_count  [ADCS];

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial forever begin
    #(ring_period / 2.0);
    if (!test_mode)
      ring_clk = ~ring_clk;
  end

  initial begin
    #7.0;
    forever begin
      #(tck_period / 2.0);
      if (!test_mode)
        tck = ~tck;
    end
  end

  // In test mode the design runs the ring and the TAP on core_clk, so the
  // ring host and the JTAG controller follow it
  always @(core_clk) begin
    if (test_mode) begin
      ring_clk = core_clk;
      tck      = core_clk;
    end
  end

  // The ring_clk pin is held low in test mode, as during scan shift, so the
  // ring works only if the design takes its clock from core_clk
  assign ring_clk_pin = test_mode ? 1'b0 : ring_clk;

  always @(posedge core_clk) begin
    core_count++;
    reset_cycles = core_rst_n ? 0 : reset_cycles + 1;
  end

  // Link clocks are locked to core_clk at a programmable phase, so the crossing
  // into the core is fixed for a run and the bench can predict every word.
  for (genvar adc = 0; adc < ADCS; adc++) begin : g_link
    initial begin
      link_clk[adc]   = 1'b0;
      link_data[adc]  = '0;
      link_valid[adc] = 1'b0;
      forever begin
        wait (link_enable[adc]);
        @(posedge core_clk);
        #(link_phase[adc]);
        while (link_enable[adc]) begin
          link_clk[adc] = 1'b1;
          #(core_period / (2.0 * link_speed[adc]));
          link_clk[adc] = 1'b0;
          drive_link_word(adc);
          #(core_period / (2.0 * link_speed[adc]));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Link stimulus

  int  hist_index  [ADCS][HISTORY];
  int  hist_cycle  [ADCS][HISTORY];
  bit  hist_valid  [ADCS][HISTORY];
  int  hist_sample [CHANNELS][HISTORY];

  // Planned words: a ramp or a forced invalid word at a given index
  int  plan_index  [CHANNELS][HISTORY];
  int  plan_sample [CHANNELS][HISTORY];
  int  hole_index  [ADCS][HISTORY];

  // Quiet noise stays below the threshold so that only the ramp can cross it
  int  quiet_from  [ADCS];
  int  quiet_until [ADCS];
  int  quiet_next  [ADCS];
  int  threshold   [CHANNELS];
  int  gap_rate    = 0;

  function automatic int full_scale_noise();
    return int'($urandom_range(4095)) + SAMPLE_MIN;
  endfunction

  function automatic int quiet_noise(int level);
    return int'($urandom_range(level - SAMPLE_MIN - 1)) + SAMPLE_MIN;
  endfunction

  task automatic drive_link_word(int adc);
    int  index;
    int  slot;
    bit  valid;
    bit  quiet;
    int  samples [2];
    index = link_count[adc];
    slot  = index & (HISTORY - 1);

    if (index >= quiet_until[adc] && quiet_next[adc] <= index) begin
      quiet_from[adc]  = quiet_next[adc];
      quiet_until[adc] = NEVER;
      quiet_next[adc]  = NEVER;
    end
    quiet = (index >= quiet_from[adc]) && (index < quiet_until[adc]);

    valid = 1'b1;
    if (gap_rate > 0 && $urandom_range(gap_rate - 1) == 0)
      valid = 1'b0;
    if (hole_index[adc][slot] == index)
      valid = 1'b0;

    for (int ch = 0; ch < 2; ch++) begin
      if (plan_index[2*adc+ch][slot] == index)
        samples[ch] = plan_sample[2*adc+ch][slot];
      else if (quiet)
        samples[ch] = quiet_noise(threshold[2*adc+ch]);
      else
        samples[ch] = full_scale_noise();
      hist_sample[2*adc+ch][slot] = samples[ch];
    end
    hist_index[adc][slot] = index;
    hist_cycle[adc][slot] = core_count;
    hist_valid[adc][slot] = valid;

    link_data[adc]  = {to_bits12(samples[1]), to_bits12(samples[0])};
    link_valid[adc] = valid;
    link_count[adc] = index + 1;
  endtask

  function automatic bit history_word(int adc, int ch, int index, output lane_word_t word);
    int slot;
    slot = index & (HISTORY - 1);
    word.valid     = 1'b0;
    word.marker    = 1'b0;
    word.overrange = 1'b0;
    word.sample    = 0;
    if (index < 0 || hist_index[adc][slot] != index)
      return 1'b0;
    word = line_word(hist_valid[adc][slot], 1'b0, hist_sample[2*adc+ch][slot]);
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // East-port checker
  //
  // Each ADC's lane pair is tracked with its own offset: east cycle minus the
  // link word index that leaves through tap 0. The offset is learned once after
  // every reset or link restart, then every valid word must match the model.

  typedef enum int {LANE_OFF, LANE_ACQUIRE, LANE_TRACK, LANE_SWITCH, LANE_DRAIN} lane_state_e;

  lane_state_e lane_state     [ADCS];
  int          lane_offset    [ADCS];
  int          lane_first     [ADCS];
  coef_row_t   lane_coef      [ADCS];
  int          lane_delay     [ADCS];
  int          fifo_offset    [ADCS];
  int          acq_cycle      [ADCS][ACQ_WORDS];
  int          acq_count      [ADCS];
  int          acq_floor      [ADCS];
  bit          acq_exact      [ADCS];
  int          last_index     [ADCS];
  int          acquired_first [ADCS];
  bit          commit_pending [ADCS];
  int          next_offset    [ADCS];
  int          next_delay     [ADCS];
  coef_row_t   next_coef      [ADCS];
  int          switch_start   [ADCS];
  int          switch_run     [ADCS];

  logic [95:0] east_data  [HISTORY];
  bit          monitor_on = 1'b0;
  bit          check_valid_on = 1'b1;

  // Throughput window
  bit          measure_on = 1'b0;
  int          measure_cycles = 0;
  int          measure_valid  = 0;
  int          measure_lane   [ADCS];

  function automatic int east_sample(logic [95:0] word, int channel);
    return to_signed12(word[12*channel +: 12]);
  endfunction

  // Expected lane pair of one ADC at an east cycle; returns 0 if the words are unknown
  function automatic bit lane_expect(int adc, int cycle, int offset, coef_row_t coef, int first_cycle,
                                     output bit valid, output int sample0, output int sample1);
    fir_history_t history;
    lane_word_t   word;
    lane_word_t   result;
    valid   = 1'b0;
    sample0 = 0;
    sample1 = 0;
    for (int ch = 0; ch < 2; ch++) begin
      for (int k = 0; k < FIR_TAPS; k++) begin
        if (cycle - k < first_cycle) begin
          history[k].valid     = 1'b0;
          history[k].marker    = 1'b0;
          history[k].overrange = 1'b0;
          history[k].sample    = 0;
        end else if (!history_word(adc, ch, cycle - offset - k, word)) begin
          if (k == 0 || cycle - offset - k >= 0)
            return 1'b0;
          history[k] = word;
        end else begin
          history[k] = word;
        end
      end
      result = fir_output(coef, history);
      if (ch == 0)
        sample0 = result.sample;
      else
        sample1 = result.sample;
      valid = result.valid;
    end
    return 1'b1;
  endfunction

  function automatic bit lane_matches(int adc, int cycle, int offset, coef_row_t coef, int first_cycle);
    bit valid;
    int sample0;
    int sample1;
    if (!lane_expect(adc, cycle, offset, coef, first_cycle, valid, sample0, sample1))
      return 1'b0;
    return valid
        && sample0 == east_sample(east_data[cycle & (HISTORY-1)], 2*adc)
        && sample1 == east_sample(east_data[cycle & (HISTORY-1)], 2*adc+1);
  endfunction

  task automatic acquire_word(int adc, int cycle);
    int hits;
    int found;
    bit ok;
    int low;
    acq_cycle[adc][acq_count[adc]] = cycle;
    acq_count[adc]++;
    if (acq_count[adc] < ACQ_WORDS)
      return;

    // Offsets between the smallest FIFO crossing and the largest; the link
    // counter falls behind the core counter while a link clock is stopped
    low     = core_count - link_count[adc] + lane_delay[adc] + EAST_LATENCY - 2;
    hits = 0;
    found   = 0;
    for (int offset = low; offset <= low + ACQ_SPAN; offset++) begin
      ok = 1'b1;
      for (int i = 0; i < ACQ_WORDS && ok; i++)
        ok = lane_matches(adc, acq_cycle[adc][i], offset, lane_coef[adc], acq_cycle[adc][0]);
      if (ok) begin
        hits++;
        found = offset;
      end
    end

    if (hits != 1) begin
      fail($sformatf("ADC %0d: the first %0d valid east words after restart match %0d alignments of the link stream (lost, stale or repeated samples)",
                     adc, ACQ_WORDS, hits));
      lane_state[adc] = LANE_OFF;
      return;
    end

    lane_offset[adc]    = found;
    lane_first[adc]     = acq_cycle[adc][0];
    fifo_offset[adc]    = found - lane_delay[adc];
    acquired_first[adc] = acq_cycle[adc][0] - found;
    lane_state[adc]     = LANE_TRACK;
    if (acq_exact[adc] && acquired_first[adc] != acq_floor[adc])
      fail($sformatf("ADC %0d: the east port resumed with link word %0d, the next word due was %0d",
                     adc, acquired_first[adc], acq_floor[adc]));
    else if (acquired_first[adc] < acq_floor[adc])
      fail($sformatf("ADC %0d: link word %0d, sent before the restart at word %0d, reached the east port",
                     adc, acquired_first[adc], acq_floor[adc]));
  endtask

  task automatic check_east(int cycle);
    bit          all_track;
    bit          expect_valid;
    bit          valid;
    int          sample0;
    int          sample1;
    logic [95:0] word;
    word         = east_data[cycle & (HISTORY-1)];
    all_track    = 1'b1;
    expect_valid = 1'b1;

    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail("out_valid is unknown");
      return;
    end
    if (out_valid && $isunknown(word)) begin
      fail("out_data is unknown in a valid word");
      return;
    end

    for (int adc = 0; adc < ADCS; adc++) begin
      case (lane_state[adc])
        LANE_OFF: all_track = 1'b0;

        LANE_ACQUIRE: begin
          all_track = 1'b0;
          if (out_valid)
            acquire_word(adc, cycle);
        end

        LANE_TRACK: begin
          if (!lane_expect(adc, cycle, lane_offset[adc], lane_coef[adc], lane_first[adc],
                           valid, sample0, sample1)) begin
            fail($sformatf("ADC %0d: link history lost at east cycle %0d", adc, cycle));
            lane_state[adc] = LANE_OFF;
            all_track = 1'b0;
          end else begin
            expect_valid &= valid;
            if (out_valid) begin
              if (valid && sample0 == east_sample(word, 2*adc) && sample1 == east_sample(word, 2*adc+1)) begin
                if (measure_on)
                  measure_lane[adc]++;
              end else if (commit_pending[adc]) begin
                lane_state[adc]   = LANE_SWITCH;
                switch_start[adc] = cycle;
                switch_run[adc]   = 0;
                all_track         = 1'b0;
              end else begin
                fail($sformatf("east cycle %0d lanes %0d,%0d: got %0d,%0d expected %0d,%0d%s (D %0d, offset %0d)",
                               cycle, 2*adc, 2*adc+1, east_sample(word, 2*adc), east_sample(word, 2*adc+1),
                               sample0, sample1, valid ? "" : " from an invalid word",
                               lane_delay[adc], lane_offset[adc]));
              end
            end
          end
        end

        // A stopped link: words already in flight must still come out in order
        LANE_DRAIN: begin
          all_track = 1'b0;
          if (out_valid) begin
            if (!lane_expect(adc, cycle, lane_offset[adc], lane_coef[adc], lane_first[adc],
                             valid, sample0, sample1))
              fail($sformatf("ADC %0d: valid east word at cycle %0d beyond the words sent", adc, cycle));
            else if (valid && sample0 == east_sample(word, 2*adc) && sample1 == east_sample(word, 2*adc+1))
              last_index[adc] = cycle - lane_offset[adc];
            else
              fail($sformatf("ADC %0d: east word at cycle %0d does not match while the link drains", adc, cycle));
          end
        end

        LANE_SWITCH: begin
          all_track = 1'b0;
          if (out_valid) begin
            if (lane_matches(adc, cycle, next_offset[adc], next_coef[adc], -NEVER))
              switch_run[adc]++;
            else
              switch_run[adc] = 0;
            if (measure_on)
              measure_lane[adc]++;
          end
          if (switch_run[adc] >= SWITCH_WORDS) begin
            lane_state[adc]     = LANE_TRACK;
            lane_offset[adc]    = next_offset[adc];
            lane_coef[adc]      = next_coef[adc];
            lane_delay[adc]     = next_delay[adc];
            lane_first[adc]     = -NEVER;
            commit_pending[adc] = 1'b0;
          end else if (cycle - switch_start[adc] > SWITCH_LIMIT) begin
            fail($sformatf("ADC %0d: east words left the old model at cycle %0d but never settled on D %0d",
                           adc, switch_start[adc], next_delay[adc]));
            lane_state[adc] = LANE_OFF;
          end
        end
      endcase
    end

    if (all_track && check_valid_on && out_valid !== expect_valid)
      fail($sformatf("east cycle %0d: out_valid %b, the model expects %b", cycle, out_valid, expect_valid));

    if (measure_on) begin
      measure_cycles++;
      if (out_valid)
        measure_valid++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Step injection
  //
  // On each rising step_fire the bench places a linear ramp on every channel.
  // Ramps rise 512 codes a sample, so the interpolated fraction of a crossing
  // planned at tau/64 samples is exactly tau mod 64.

  typedef struct {
    int ref_adc;
    int base_delay;
    int skew    [ADCS];
    int offset  [2];
    bit jitter;
    int missed_channel;
    int missed_injection;
    int broken_adc;
    int broken_injection;
    int late_adc;
    int shifted_injection;
    int shift;
  } cal_plan_t;

  cal_plan_t      plan;
  bit             cal_active    = 1'b0;
  int             cal_fired     = 0;
  longint         cal_sum       [ADCS];
  int             cal_found     [ADCS];
  int             active_delay  [ADCS];
  solver_result_t cal_expected;
  bit             cal_predicted = 1'b0;

  int  fire_time   = 0;
  int  fire_width  = 0;
  bit  fire_last   = 1'b0;
  int  rise_width  = 0;
  int  rise_window = 0;
  int  first_fire_crossing [CHANNELS];
  int  last_crossing       [CHANNELS];

  // Registers as the bench has written them
  int  reg_ref       = 0;
  int  reg_base      = 16;
  int  reg_interval  = 2048;
  int  reg_width     = 8;
  int  reg_window    = 1024;
  int  reg_post      = 128;

  // Coefficient table as written over the ring
  int  table_taps  [PHASES][TABLE_TAPS];
  bit  table_known [PHASES];

  // Capture expectation
  bit          capture_armed = 1'b0;
  bit          capture_marker_due = 1'b0;
  int          capture_marker_cycle = 0;
  bit          capture_snapped = 1'b0;
  logic [95:0] capture_words [CAPTURE_WORDS];

  function automatic int jitter_of(int injection, int channel);
    return plan.jitter ? ((injection * 7 + channel * 3) % 5) - 2 : 0;
  endfunction

  // Crossing time in 1/64 samples of link word indices
  function automatic int crossing_time(int adc, int ch, int injection, int fire_cycle, int link_now);
    int late_position;
    int shift;
    shift = (plan.shifted_injection == injection) ? 64 * plan.shift : 0;
    if (plan.late_adc == adc) begin
      late_position = fire_cycle + ARM_GUESS + EAST_LATENCY + WINDOW - LATE_MARGIN - fifo_offset[adc];
      return 64 * (late_position - 1) + plan.skew[adc] + plan.offset[ch] + jitter_of(injection, 2*adc+ch) + shift;
    end
    return 64 * (link_now + LEAD) + plan.skew[adc] + plan.offset[ch] + jitter_of(injection, 2*adc+ch) + shift;
  endfunction

  task automatic plan_word(int channel, int index, int sample);
    plan_index[channel][index & (HISTORY-1)]  = index;
    plan_sample[channel][index & (HISTORY-1)] = sample;
  endtask

  task automatic schedule_injection(int injection, int fire_cycle);
    int  tau;
    int  crossing;
    int  fraction;
    int  level;
    int  ramp_end;
    int  relative;
    int  samples [];
    bit  valids  [];
    int  index;
    int  stamp;
    bit  missed;
    bit  broken;
    int  link_now;

    for (int adc = 0; adc < ADCS; adc++) begin
      link_now = link_count[adc];
      ramp_end = link_now;
      broken   = (plan.broken_adc == adc) && (plan.broken_injection == injection);
      for (int ch = 0; ch < 2; ch++) begin
        tau      = crossing_time(adc, ch, injection, fire_cycle, link_now);
        crossing    = floor_div(tau, 64) + 1;
        fraction = floor_mod(tau, 64);
        level    = threshold[2*adc+ch];
        missed   = (plan.missed_channel == 2*adc+ch) && (plan.missed_injection == injection);
        if (crossing - 4 < link_now)
          fail($sformatf("bench: ramp of channel %0d planned in the past", 2*adc+ch));

        // Ramp samples crossing-4 .. crossing+2, led by one quiet sample
        samples = new[8];
        valids  = new[8];
        samples[0] = level - 1;
        valids[0]  = 1'b1;
        for (int i = 0; i < 7; i++) begin
          int value;
          value = level - 8 * fraction - 4 + 512 * (i - 3);
          if (missed)
            value = level - 1 - 64 * (6 - i);
          if (value > SAMPLE_MAX)
            value = SAMPLE_MAX;
          samples[i+1] = value;
          valids[i+1]  = !(broken && i == 3);
          plan_word(2*adc+ch, crossing - 4 + i, value);
        end
        if (broken)
          hole_index[adc][(crossing - 1) & (HISTORY-1)] = crossing - 1;
        if (crossing + 3 > ramp_end)
          ramp_end = crossing + 3;

        // Stamp relative to the firing; the common part cancels in the solver
        if (find_crossing(samples, valids, level, samples.size(), index, stamp)) begin
          relative = stamp_value(crossing + fifo_offset[adc] - fire_cycle, level,
                                 samples[index-1], samples[index]);
          cal_sum[adc]   += relative;
          cal_found[adc] += 1;
        end
        if (injection == 0)
          first_fire_crossing[2*adc+ch] = crossing;
        last_crossing[2*adc+ch] = crossing;
      end

      // Stay quiet to the ramp, or past the window when the step is to be lost
      if (plan.missed_injection == injection && plan.missed_channel / 2 == adc || broken)
        quiet_until[adc] = link_now + LEAD + WINDOW + 60;
      else
        quiet_until[adc] = ramp_end;
      quiet_next[adc] = (injection < INJECTIONS - 1)
                      ? link_now + firing_interval(reg_interval, reg_window) - QUIET_GUARD
                      : NEVER;
    end

    if (injection == INJECTIONS - 1)
      predict_calibration();
  endtask

  function automatic bit rows_equal(coef_row_t first, coef_row_t second);
    foreach (first[k])
      if (first[k] != second[k])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic predict_calibration();
    cal_expected  = solve_delays(cal_sum, cal_found, plan.ref_adc, plan.base_delay, active_delay);
    cal_predicted = 1'b1;
    if (cal_expected.failed)
      return;
    for (int adc = 0; adc < ADCS; adc++) begin
      if (!table_known[cal_expected.phase[adc]]) begin
        fail($sformatf("bench: coefficient row %0d was not written before the calibration",
                       cal_expected.phase[adc]));
        continue;
      end
      next_delay[adc]     = cal_expected.whole[adc];
      next_offset[adc]    = fifo_offset[adc] + cal_expected.whole[adc];
      next_coef[adc]      = active_row(coef_row_lookup(table_taps, cal_expected.delay[adc]));
      if (next_offset[adc] == lane_offset[adc] && rows_equal(next_coef[adc], lane_coef[adc]))
        lane_delay[adc] = next_delay[adc];
      else
        commit_pending[adc] = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sampling of the core-clock outputs, half a cycle after each edge

  always @(negedge core_clk) begin
    east_data[core_count & (HISTORY-1)] = out_data;

    if (reset_cycles >= 4) begin
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid is %b during core reset", out_valid));
      if (step_fire !== 1'b0)
        fail($sformatf("step_fire is %b during core reset", step_fire));
    end

    if (monitor_on && core_rst_n) begin
      check_east(core_count);
      check_fire(core_count);
      check_capture(core_count);
    end
  end

  task automatic check_fire(int cycle);
    if (step_fire !== 1'b0 && step_fire !== 1'b1) begin
      fail("step_fire is unknown");
      return;
    end
    if (step_fire && !fire_last) begin
      if (!cal_active || cal_fired >= INJECTIONS) begin
        fail($sformatf("step_fire rose at cycle %0d with no firing due", cycle));
      end else begin
        if (cal_fired > 0 && cycle - fire_time != firing_interval(reg_interval, rise_window))
          fail($sformatf("firings %0d cycles apart, expected %0d from STEP_INTERVAL %0d and the last window of %0d",
                         cycle - fire_time, firing_interval(reg_interval, rise_window), reg_interval, rise_window));
        fire_time = cycle;
        if (cal_fired == 0 && capture_armed) begin
          capture_marker_due   = 1'b1;
          capture_marker_cycle = -1;
        end
        schedule_injection(cal_fired, cycle);
        if (capture_marker_due && capture_marker_cycle < 0)
          capture_marker_cycle = first_fire_crossing[2*plan.ref_adc] + lane_offset[plan.ref_adc];
        cal_fired++;
      end
      fire_width  = 1;
      rise_width  = reg_width;
      rise_window = reg_window;
    end else if (step_fire) begin
      fire_width++;
    end else if (fire_last && fire_width != rise_width) begin
      fail($sformatf("step_fire high for %0d cycles, STEP_WIDTH was %0d when it rose", fire_width, rise_width));
    end
    fire_last = step_fire;
  endtask

  // Keeps the 256 east words that the capture buffer must hold after its freeze
  task automatic check_capture(int cycle);
    int last;
    if (!capture_marker_due || capture_marker_cycle < 0)
      return;
    last = capture_marker_cycle + reg_post;
    if (cycle == last + 1) begin
      for (int i = 0; i < CAPTURE_WORDS; i++)
        capture_words[i] = east_data[(last - (CAPTURE_WORDS - 1) + i) & (HISTORY-1)];
      capture_snapped    = 1'b1;
      capture_marker_due = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register ring host

  logic [7:0] answer_bytes [4];
  logic [7:0] answer_frame [4];
  int         answer_fill = 0;
  int         answers_seen = 0;
  bit         request_open = 1'b0;
  bit         ring_live = 1'b0;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      answer_fill = 0;
    end else if (ring_live) begin
      if (ring_out_valid === 1'b1) begin
        answer_bytes[answer_fill] = ring_out_data;
        answer_fill++;
        if (answer_fill == 4) begin
          answer_fill  = 0;
          answer_frame = answer_bytes;
          if (answer_bytes[0][7:6] != 2'd0) begin
            if (!request_open)
              fail($sformatf("ring answer for address 0x%02h with no request open", answer_bytes[1]));
            request_open = 1'b0;
            answers_seen++;
          end
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is unknown");
      end else if (answer_fill != 0) begin
        fail("ring answer frame cut short");
        answer_fill = 0;
      end
    end
  end

  task automatic ring_send(int kind, int hop, int address, int data);
    logic [7:0] frame [4];
    frame[0] = {kind[1:0], hop[2:0], 3'b000};
    frame[1] = address[7:0];
    frame[2] = data[15:8];
    frame[3] = data[7:0];
    request_open = 1'b1;
    for (int i = 0; i < 4; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = frame[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // One access; the caller must be at a falling edge of ring_clk
  task automatic ring_access(bit write, int hop, int address, int data, output int status,
                             output int read_data);
    int seen;
    int waited;
    seen = answers_seen;
    ring_send(write ? 1 : 2, hop, address, data);
    waited = 0;
    while (answers_seen == seen && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (answers_seen == seen) begin
      fail($sformatf("no ring answer for %s of hop %0d address 0x%02h", write ? "write" : "read", hop, address));
      request_open = 1'b0;
      status    = -1;
      read_data = 0;
      return;
    end
    if (answer_frame[0][7:6] != 2'd3)
      fail($sformatf("ring answer kind %0d", answer_frame[0][7:6]));
    if (answer_frame[1] != address[7:0])
      fail($sformatf("ring answer for address 0x%02h, request was 0x%02h", answer_frame[1], address));
    status    = answer_frame[0][2:0];
    read_data = {answer_frame[2], answer_frame[3]};
  endtask

  task automatic reg_write(int hop, int address, int data);
    int status;
    int echo;
    @(negedge ring_clk);
    ring_access(1'b1, hop, address, data, status, echo);
    if (status != RING_DONE)
      fail($sformatf("write of hop %0d address 0x%02h answered with status %0d", hop, address, status));
  endtask

  task automatic reg_read(int hop, int address, output int data);
    int status;
    @(negedge ring_clk);
    ring_access(1'b0, hop, address, 0, status, data);
    if (status != RING_DONE)
      fail($sformatf("read of hop %0d address 0x%02h answered with status %0d", hop, address, status));
  endtask

  task automatic reg_expect(int hop, int address, int mask, int expected, string what);
    int data;
    reg_read(hop, address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: hop %0d address 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                     what, hop, address, data, expected, mask));
  endtask

  task automatic access_status(bit write, int hop, int address, int data, int expected, string what);
    int status;
    int read_data;
    @(negedge ring_clk);
    ring_access(write, hop, address, data, status, read_data);
    if (status != expected)
      fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
  endtask

  task automatic write_row(int phase, coef_row_t row);
    reg_write(TOP_HOP, REG_COEF_ADDR, phase << 3);
    for (int k = 0; k < TABLE_TAPS; k++) begin
      reg_write(TOP_HOP, REG_COEF_DATA, row[k] & 'hFFF);
      table_taps[phase][k] = row[k];
    end
    table_known[phase] = 1'b1;
  endtask

  task automatic check_row(int phase);
    int data;
    reg_write(TOP_HOP, REG_COEF_ADDR, phase << 3);
    for (int k = 0; k < TABLE_TAPS; k++) begin
      reg_read(TOP_HOP, REG_COEF_DATA, data);
      if (to_signed12(data[11:0]) != table_taps[phase][k])
        fail($sformatf("coefficient row %0d tap %0d reads %0d, written %0d", phase, k,
                       to_signed12(data[11:0]), table_taps[phase][k]));
    end
  endtask

  // Test row of phase p; taps 6 and 7 are written to show that they are ignored
  function automatic coef_row_t test_row(int phase);
    coef_row_t row;
    if (phase == 0) begin
      row = reset_row();
      row[6] = 333;
      row[7] = -444;
      return row;
    end
    row[0] = 1024 - 9 * phase;
    row[1] = 8 * phase - 40;
    row[2] = -3 * phase;
    row[3] = 700 - 20 * phase;
    row[4] = (phase % 7) * 37 - 111;
    row[5] = 2047 - 61 * phase;
    row[6] = -1500 + phase;
    row[7] = 1200 - phase;
    return row;
  endfunction

  task automatic program_thresholds(int base_level, int step);
    for (int adc = 0; adc < ADCS; adc++) begin
      for (int ch = 0; ch < 2; ch++) begin
        threshold[2*adc+ch] = base_level + step * (2*adc+ch);
        reg_write(adc + 1, PART_THRESH0 + ch, threshold[2*adc+ch] & 'hFFF);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // TAP host

  function automatic real tap_period();
    return test_mode ? core_period : tck_period;
  endfunction

  // tdo is read a tenth of a period after the falling edge, where it has just
  // changed, and tms and tdi change at the same moment. No host action then
  // falls on a clock edge, which matters in test mode, where the TAP runs on
  // core_clk.
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    #(tap_period() * 0.1);
    tdo_value = tdo;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  task automatic tap_reset();
    bit unused;
    for (int i = 0; i < 5; i++)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(logic [3:0] code, output logic [3:0] captured);
    bit bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_dr(int width, logic [31:0] data_in, output logic [31:0] data_out);
    bit bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic check_idcode();
    logic [31:0] value;
    tap_dr(32, 32'h0, value);
    if (value !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads 0x%08h", value));
  endtask

  task automatic mbist_status(output logic [15:0] status);
    logic [31:0] value;
    tap_dr(16, 32'h0, value);
    status = value[15:0];
  endtask

  // Memory BIST run length. A run makes 256 words x 10 operations of March
  // C- through each of the two ports of a delay-line macro, one access a
  // cycle, so its 5,120 accesses take at least 5,120 core cycles from the
  // Update-DR that starts it, and it is done about 5,200 cycles after that
  // Update-DR. No status may therefore read done before 5,120 cycles, nor
  // busy 5,400 cycles after the start, where one poll is placed. A run that
  // leaves out part of an element, or adds one, shows here. started_before
  // and started_after are core_count just before and just after the
  // MBIST_CTRL scan; each status scan is bracketed the same way, so the
  // bounds hold whatever the TAP and synchronizer latencies.
  localparam int BIST_ACCESSES   = 5120;
  localparam int BIST_CYCLES_MAX = 5400;

  task automatic mbist_poll(int started_before, int started_after, string what,
                            output logic [15:0] status, output int polls);
    int asked;
    int answered;
    int busy_at;
    int next;
    bit late;
    late    = 1'b0;
    polls   = 0;
    busy_at = -1;
    do begin
      // Every 900 cycles, and once at the upper bound: a poll due less than
      // 300 cycles before it, which a status scan could outlast, moves there
      next = core_count + 900;
      if (core_count < started_after + BIST_CYCLES_MAX && next > started_after + BIST_CYCLES_MAX - 300)
        next = started_after + BIST_CYCLES_MAX;
      while (core_count < next)
        @(posedge core_clk);
      asked = core_count;
      mbist_status(status);
      answered = core_count;
      polls++;
      if (status[0] === 1'b1)
        busy_at = asked - started_after;
      if (status[0] === 1'b1 && !late && asked - started_after >= BIST_CYCLES_MAX) begin
        fail($sformatf("%s: MBIST_STATUS 0x%04h still busy %0d core cycles after the start, expected done by %0d",
                       what, status, asked - started_after, BIST_CYCLES_MAX));
        late = 1'b1;
      end
      if (status[1:0] === 2'b10 && answered - started_before < BIST_ACCESSES)
        fail($sformatf("%s: MBIST_STATUS 0x%04h done %0d core cycles after the start, before the %0d accesses of a run",
                       what, status, answered - started_before, BIST_ACCESSES));
    end while (status[0] === 1'b1 && polls < 40);
    $display("%s: busy %0d and not busy %0d core cycles after the start", what, busy_at, answered - started_before);
  endtask

  // ---------------------------------------------------------------------------
  // Bench state on resets

  // In test mode the link write side leaves reset with core_rst_n itself,
  // without its synchronizer, and first writes the word already held in the
  // link pin register. The first word after a reset is then not checked.
  task automatic lanes_restart(bit after_core_reset);
    for (int adc = 0; adc < ADCS; adc++) begin
      lane_state[adc]     = LANE_ACQUIRE;
      acq_count[adc]      = 0;
      acq_floor[adc]      = (after_core_reset && !test_mode) ? link_count[adc] : -NEVER;
      acq_exact[adc]      = 1'b0;
      commit_pending[adc] = 1'b0;
      if (after_core_reset) begin
        lane_delay[adc]   = 0;
        lane_coef[adc]    = reset_row();
        active_delay[adc] = 0;
      end
    end
  endtask

  task automatic forget_core_registers();
    reg_ref      = 0;
    reg_base     = 16;
    reg_interval = 2048;
    reg_width    = 8;
    reg_window   = 1024;
    reg_post     = 128;
    for (int c = 0; c < CHANNELS; c++)
      threshold[c] = 0;
    cal_active         = 1'b0;
    capture_armed      = 1'b0;
    capture_marker_due = 1'b0;
    fire_last          = 1'b0;
    for (int adc = 0; adc < ADCS; adc++) begin
      quiet_from[adc]  = NEVER;
      quiet_until[adc] = NEVER;
      quiet_next[adc]  = NEVER;
    end
  endtask

  task automatic wait_lanes(int limit, string what);
    int waited;
    bit ready;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      ready = 1'b1;
      for (int adc = 0; adc < ADCS; adc++)
        if (lane_state[adc] != LANE_TRACK || commit_pending[adc])
          ready = 1'b0;
    end while (!ready && waited < limit);
    if (!ready)
      for (int adc = 0; adc < ADCS; adc++)
        if (lane_state[adc] != LANE_TRACK || commit_pending[adc])
          fail($sformatf("%s: ADC %0d lanes not aligned after %0d cycles (state %s)", what, adc, limit,
                         lane_state[adc].name()));
  endtask

  // Asserts core_rst_n between clock edges, as a board reset would
  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    for (int adc = 0; adc < ADCS; adc++)
      lane_state[adc] = LANE_OFF;
    forget_core_registers();
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.6);
    core_rst_n = 1'b1;
    lanes_restart(1'b1);
  endtask

  // Core cycles from driving a link word to its east word, through tap 0
  function automatic int lane_latency(int adc);
    int cycle;
    int index;
    cycle = core_count - 1;
    index = cycle - lane_offset[adc];
    if (hist_index[adc][index & (HISTORY-1)] != index)
      return -1;
    return cycle - hist_cycle[adc][index & (HISTORY-1)];
  endfunction

  task automatic check_fifo_offsets(string what);
    int crossing;
    for (int adc = 0; adc < ADCS; adc++) begin
      crossing = lane_latency(adc) - lane_delay[adc] - EAST_LATENCY;
      if (crossing < FIFO_MIN || crossing > FIFO_MAX)
        fail($sformatf("%s: ADC %0d words take %0d cycles from the link pins to the FIFO read register, outside %0d..%0d",
                       what, adc, crossing, FIFO_MIN, FIFO_MAX));
    end
  endtask

  task automatic bring_up(real phase0, real phase1, real phase2, real phase3);
    link_phase[0] = phase0;
    link_phase[1] = phase1;
    link_phase[2] = phase2;
    link_phase[3] = phase3;
    forget_core_registers();
    for (int adc = 0; adc < ADCS; adc++) begin
      lane_state[adc]  = LANE_OFF;
      link_enable[adc] = 1'b1;
    end
    // Resets rise before they fall, so that two-state simulation sees the edge
    // that resets flops on stopped clock gates
    repeat (16) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    repeat (24) @(posedge core_clk);

    #(core_period * 0.4);
    ring_rst_n = 1'b1;
    trst_n     = 1'b1;
    ring_live  = 1'b1;
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    lanes_restart(1'b1);
    monitor_on = 1'b1;
    wait_lanes(200, "after reset");
    check_fifo_offsets("after reset");
  endtask

  // ---------------------------------------------------------------------------
  // Calibration

  // STEP_WINDOW of the next calibrations
  int step_window = WINDOW;

  function automatic cal_plan_t default_plan();
    cal_plan_t p;
    p.ref_adc           = 0;
    p.base_delay        = 16;
    p.skew              = '{0, 0, 0, 0};
    p.offset            = '{0, 0};
    p.jitter            = 1'b0;
    p.missed_channel    = -1;
    p.missed_injection  = -1;
    p.broken_adc        = -1;
    p.broken_injection  = -1;
    p.late_adc          = -1;
    p.shifted_injection = -1;
    p.shift             = 0;
    return p;
  endfunction

  task automatic program_steps();
    if (reg_window != step_window) begin
      reg_write(TOP_HOP, REG_STEP_WINDOW, step_window);
      reg_window = step_window;
    end
    if (reg_interval != INTERVAL) begin
      reg_write(TOP_HOP, REG_STEP_INTERVAL, INTERVAL);
      reg_interval = INTERVAL;
    end
    if (reg_width != FIRE_WIDTH) begin
      reg_write(TOP_HOP, REG_STEP_WIDTH, FIRE_WIDTH);
      reg_width = FIRE_WIDTH;
    end
  endtask

  // Same arithmetic as the injection, run ahead to find the rows to write
  function automatic solver_result_t preview_calibration(cal_plan_t p);
    longint sums  [ADCS];
    int     found [ADCS];
    int     tau;
    int     crossing;
    int     fraction;
    int     level;
    int     link_now;
    cal_plan_t saved;
    saved = plan;
    plan  = p;
    for (int adc = 0; adc < ADCS; adc++) begin
      sums[adc]  = 0;
      found[adc] = 0;
      link_now   = link_count[adc] - core_count;
      for (int injection = 0; injection < INJECTIONS; injection++) begin
        for (int ch = 0; ch < 2; ch++) begin
          if ((p.missed_channel == 2*adc+ch && p.missed_injection == injection)
              || (p.broken_adc == adc && p.broken_injection == injection))
            continue;
          tau      = crossing_time(adc, ch, injection, 0, link_now);
          crossing    = floor_div(tau, 64) + 1;
          fraction = floor_mod(tau, 64);
          level    = threshold[2*adc+ch];
          sums[adc]  += stamp_value(crossing + fifo_offset[adc], level, level - 8 * fraction - 4,
                                    level - 8 * fraction + 508);
          found[adc] += 1;
        end
      end
    end
    plan = saved;
    return solve_delays(sums, found, p.ref_adc, p.base_delay, active_delay);
  endfunction

  task automatic write_needed_rows(cal_plan_t p);
    solver_result_t preview;
    @(negedge core_clk);
    preview = preview_calibration(p);
    for (int adc = 0; adc < ADCS; adc++)
      if (!table_known[preview.phase[adc]])
        write_row(preview.phase[adc], test_row(preview.phase[adc]));
  endtask

  task automatic start_calibration(cal_plan_t p);
    program_steps();
    if (reg_ref != p.ref_adc) begin
      reg_write(TOP_HOP, REG_REF_ADC, p.ref_adc);
      reg_ref = p.ref_adc;
    end
    if (reg_base != p.base_delay) begin
      reg_write(TOP_HOP, REG_BASE_DELAY, p.base_delay);
      reg_base = p.base_delay;
    end
    write_needed_rows(p);

    plan          = p;
    cal_fired     = 0;
    cal_predicted = 1'b0;
    for (int adc = 0; adc < ADCS; adc++) begin
      cal_sum[adc]     = 0;
      cal_found[adc]   = 0;
      quiet_from[adc]  = link_count[adc];
      quiet_until[adc] = NEVER;
      quiet_next[adc]  = NEVER;
    end
    cal_active = 1'b1;
    reg_write(TOP_HOP, REG_CAL_CTRL, 1);
  endtask

  task automatic wait_calibration(int limit);
    int status;
    int polls;
    polls = 0;
    do begin
      repeat (40) @(posedge core_clk);
      reg_read(TOP_HOP, REG_STATUS, status);
      polls++;
    end while (status[0] && polls < limit);
    if (status[0])
      fail("calibration still busy");
    if (cal_fired != INJECTIONS)
      fail($sformatf("calibration ended after %0d firings", cal_fired));
  endtask

  task automatic check_calibration(string what);
    int status;
    int data;
    int clamp_bits;
    if (!cal_predicted) begin
      fail($sformatf("%s: no prediction, only %0d firings", what, cal_fired));
      return;
    end
    reg_read(TOP_HOP, REG_STATUS, status);
    if (cal_expected.failed) begin
      if (status[2] != 1'b1 || status[15:12] != cal_expected.missing)
        fail($sformatf("%s: STATUS 0x%04h, expected failed with stamps missing for ADCs %b",
                       what, status, cal_expected.missing));
    end else begin
      clamp_bits = cal_expected.clamped;
      if (status[2:0] != 3'b010 || status[11:8] != clamp_bits[3:0] || status[15:12] != 4'b0)
        fail($sformatf("%s: STATUS 0x%04h, expected done with clamp bits %b", what, status,
                       cal_expected.clamped));
    end

    for (int adc = 0; adc < ADCS; adc++) begin
      reg_read(TOP_HOP, REG_DELAY0 + adc, data);
      if (data != cal_expected.delay[adc])
        fail($sformatf("%s: DELAY%0d reads %0d (%0d + %0d/64), the model gives %0d (%0d + %0d/64)",
                       what, adc, data, data >> 6, data & 63, cal_expected.delay[adc],
                       cal_expected.whole[adc], cal_expected.phase[adc]));
      else
        $display("%s: ADC %0d delay %0d + %0d/64 samples, clamped %b", what, adc, cal_expected.whole[adc],
                 cal_expected.phase[adc], cal_expected.clamped[adc]);
      reg_expect(adc + 1, PART_DELAY, 'hFFFF, cal_expected.whole[adc] * 257, $sformatf("%s partition DELAY", what));
    end

    // A later ADC must get less delay: after loading, the crossings leave together
    if (!cal_expected.failed) begin
      for (int adc = 0; adc < ADCS; adc++) begin
        int lead;
        lead = cal_expected.mean[adc] + cal_expected.delay[adc]
             - cal_expected.mean[plan.ref_adc] - cal_expected.delay[plan.ref_adc];
        if (!cal_expected.clamped[adc] && (lead < -63 || lead > 63))
          fail($sformatf("%s: ADC %0d leaves %0d/64 samples from the reference after deskew", what, adc, lead));
      end
      for (int adc = 0; adc < ADCS; adc++)
        active_delay[adc] = cal_expected.delay[adc];
    end
    cal_active = 1'b0;
  endtask

  // The east port must follow the new delays within a few hundred cycles
  task automatic wait_commit(string what);
    wait_lanes(600, what);
    for (int adc = 0; adc < ADCS; adc++)
      if (!cal_expected.failed && lane_delay[adc] != cal_expected.whole[adc])
        fail($sformatf("%s: ADC %0d tracks D %0d, expected %0d", what, adc, lane_delay[adc], cal_expected.whole[adc]));
  endtask

  task automatic calibrate(cal_plan_t p, string what);
    start_calibration(p);
    wait_calibration(100);
    check_calibration(what);
    wait_commit(what);
  endtask

  task automatic arm_capture(int post_words);
    if (reg_post != post_words) begin
      reg_write(TOP_HOP, REG_CAP_POST, post_words);
      reg_post = post_words;
    end
    capture_snapped    = 1'b0;
    capture_marker_due = 1'b0;
    reg_write(TOP_HOP, REG_CAP_CTRL, 1);
    capture_armed = 1'b1;
  endtask

  // Frozen with the marker: the marker word and a few others must match the east port
  task automatic check_capture_content(string what);
    int data;
    int position;
    int word;
    capture_armed = 1'b0;
    if (!capture_snapped) begin
      fail($sformatf("%s: no marker word was expected at the east port", what));
      return;
    end
    reg_expect(TOP_HOP, REG_STATUS, 'h0038, 'h0010, $sformatf("%s capture frozen with marker", what));
    position = capture_marker_position(reg_post);
    reg_expect(TOP_HOP, REG_CAP_MARK, 'h00FF, position, $sformatf("%s CAP_MARK", what));

    reg_write(TOP_HOP, REG_CAP_ADDR, position << 3);
    for (int lane = 0; lane < CHANNELS; lane++) begin
      reg_read(TOP_HOP, REG_CAP_DATA, data);
      if (to_signed12(data[11:0]) != east_sample(capture_words[position], lane))
        fail($sformatf("%s: captured marker word lane %0d reads %0d, the east port gave %0d", what, lane,
                       to_signed12(data[11:0]), east_sample(capture_words[position], lane)));
    end
    reg_expect(TOP_HOP, REG_CAP_ADDR, 'h07FF, (position + 1) << 3, $sformatf("%s CAP_ADDR increment", what));

    for (int i = 0; i < 2; i++) begin
      word = (i == 0) ? 0 : CAPTURE_WORDS - 1;
      reg_write(TOP_HOP, REG_CAP_ADDR, (word << 3) | (5 - 3 * i));
      reg_read(TOP_HOP, REG_CAP_DATA, data);
      if (to_signed12(data[11:0]) != east_sample(capture_words[word], 5 - 3 * i))
        fail($sformatf("%s: captured word %0d lane %0d reads %0d, the east port gave %0d", what, word,
                       5 - 3 * i, to_signed12(data[11:0]), east_sample(capture_words[word], 5 - 3 * i)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Peak workload: full-scale noise on every channel and the capture buffer
  // writing, re-armed each time it freezes, through two calibrations. The
  // second one runs on the filter rows and delays that the first committed.
  task automatic test_workload();
    cal_plan_t plans [2];
    string     names [2];
    int        status;
    real       per_cycle;
    int        lowest;
    bring_up(1.1, 2.9, 4.7, 6.3);
    program_thresholds(900, 10);
    plans[0] = default_plan();
    plans[0].ref_adc = 1;
    plans[0].base_delay = 20;
    plans[0].skew = '{3 * 64 + 17, 0, -(2 * 64 + 45), 5 * 64 + 3};
    plans[0].offset = '{0, 9};
    plans[0].jitter = 1'b1;
    names[0] = "workload";

    // Skews moved by whole samples change the other three ADCs' delays but
    // keep every phase, so the second calibration needs no new row
    plans[1] = plans[0];
    plans[1].skew = '{17, 0, -45, 4 * 64 + 3};
    names[1] = "workload again";

    // The reference ADC always solves to phase 0. Its row must not be the
    // reset row, or its filters would stay on one tap after the commit.
    write_row(0, test_row(PHASES / 2));

    measure_on = 1'b1;
    for (int run = 0; run < 2; run++) begin
      arm_capture(255);
      start_calibration(plans[run]);
      do begin
        arm_capture(255);
        reg_read(TOP_HOP, REG_STATUS, status);
      end while (status[0]);
      if (cal_fired != INJECTIONS)
        fail($sformatf("%s calibration ended after %0d firings", names[run], cal_fired));
      check_calibration(names[run]);
      wait_commit(names[run]);
    end
    repeat (300) @(posedge core_clk);
    measure_on = 1'b0;

    per_cycle = 8.0 * measure_valid / measure_cycles;
    lowest = measure_lane[0];
    for (int adc = 1; adc < ADCS; adc++)
      if (measure_lane[adc] < lowest)
        lowest = measure_lane[adc];
    $display("workload: %0d cycles, %0d with all eight lanes valid", measure_cycles, measure_valid);
    $display("FIGURE samples_per_cycle %0.3f", per_cycle);
    $display("FIGURE partition_samples_per_cycle %0.3f", 2.0 * lowest / measure_cycles);
    if (measure_valid != measure_cycles)
      fail("the east port missed a cycle under the peak workload");
  endtask

  // A 256-cycle window with crossings on both sides of its 128th cycle, where
  // the timestamper's count carries into bit 7
  task automatic calibrate_long_window();
    cal_plan_t p;
    step_window  = 256;
    p            = default_plan();
    p.ref_adc    = 0;
    p.base_delay = 200;
    p.skew       = '{0, 140 * 64 + 11, 100 * 64 - 7, 60 * 64 + 30};
    calibrate(p, "long window");
    step_window  = WINDOW;
  endtask

  // Known skews of both signs, whole and fractional; capture with its marker;
  // the coefficient table is busy to the ring while the solver owns it
  task automatic test_skews();
    cal_plan_t p;
    int        coef_address;
    int        data;
    bring_up(0.7, 3.3, 5.0, 1.9);
    program_thresholds(0, 40);

    p = default_plan();
    p.ref_adc    = 2;
    p.base_delay = 24;
    p.skew       = '{-(4 * 64 + 21), 7 * 64 + 50, 0, -(1 * 64) + 33};
    p.offset     = '{5, -7};
    p.jitter     = 1'b1;

    arm_capture(100);
    repeat (300) @(posedge core_clk);
    start_calibration(p);

    // The solver owns the table until its last row read
    reg_read(TOP_HOP, REG_COEF_ADDR, coef_address);
    access_status(1'b1, TOP_HOP, REG_COEF_DATA, 'h5A5, RING_BUSY, "COEF_DATA write during calibration");
    access_status(1'b0, TOP_HOP, REG_COEF_DATA, 0, RING_BUSY, "COEF_DATA read during calibration");
    reg_expect(TOP_HOP, REG_COEF_ADDR, 'h01FF, coef_address, "COEF_ADDR after busy accesses");
    access_status(1'b1, TOP_HOP, REG_CAL_CTRL, 1, RING_DONE, "CAL_CTRL during calibration");

    wait_calibration(100);
    check_calibration("skews");
    wait_commit("skews");
    check_capture_content("skews");
    for (int phase = 0; phase < PHASES; phase++)
      if (table_known[phase])
        check_row(phase);

    // Invalid words count as zero in the filter history
    gap_rate = 9;
    repeat (400) @(posedge core_clk);
    gap_rate = 0;
    repeat (40) @(posedge core_clk);

    reg_expect(TOP_HOP, REG_ID, 'hFFFF, TOP_ID_VALUE, "top ID");
    for (int adc = 0; adc < ADCS; adc++)
      reg_expect(adc + 1, PART_ID, 'hFFFF, PART_ID_VALUE, "partition ID");
    access_status(1'b0, TOP_HOP, 'h3F, 0, RING_NO_REG, "unmapped top address");
    access_status(1'b0, 5, REG_ID, 0, RING_NO_NODE, "hop with no node");

    calibrate_long_window();
  endtask

  // Delay clamped at both ends; a capture that keeps no word after the marker
  task automatic test_clamp();
    cal_plan_t p;
    bring_up(2.2, 2.2, 6.0, 0.4);

    arm_capture(0);
    repeat (300) @(posedge core_clk);
    p = default_plan();
    p.ref_adc    = 3;
    p.base_delay = 0;
    p.skew       = '{2 * 64 + 5, -(3 * 64), -(2 * 64), 0};
    calibrate(p, "clamp at zero");
    if (cal_expected.clamped != 4'b0001)
      fail($sformatf("bench: low clamp plan clamps %b", cal_expected.clamped));
    check_capture_content("clamp at zero");

    p.ref_adc    = 0;
    p.base_delay = 255;
    p.skew       = '{0, -(2 * 64 + 10), 3 * 64, -(3 * 64)};
    calibrate(p, "clamp at top");
    if (cal_expected.clamped != 4'b1010)
      fail($sformatf("bench: high clamp plan clamps %b", cal_expected.clamped));
  endtask

  // Each link clock at phases across the core period, restarted under a core reset
  task automatic test_phase();
    real phases [ADCS];
    bring_up(0.0, 1.0, 2.0, 3.0);
    for (int round = 0; round < 10; round++) begin
      for (int adc = 0; adc < ADCS; adc++) begin
        if (round < 8)
          phases[adc] = core_period * ((round + 2 * adc) % 8) / 8.0 + 0.001 * adc;
        else
          phases[adc] = (round == 8) ? 0.001 * (adc + 1) : core_period - 0.001 * (adc + 1);
      end

      @(posedge core_clk);
      #(core_period * 0.3);
      core_rst_n = 1'b0;
      for (int adc = 0; adc < ADCS; adc++) begin
        lane_state[adc]  = LANE_OFF;
        link_enable[adc] = 1'b0;
      end
      forget_core_registers();
      repeat (4) @(posedge core_clk);
      for (int adc = 0; adc < ADCS; adc++) begin
        link_phase[adc]  = phases[adc];
        link_enable[adc] = 1'b1;
      end
      repeat (6) @(posedge core_clk);
      #(core_period * 0.6);
      core_rst_n = 1'b1;
      lanes_restart(1'b1);
      wait_lanes(200, $sformatf("phase round %0d", round));
      check_fifo_offsets($sformatf("phase round %0d", round));
      $display("phase round %0d: link phases %0.3f %0.3f %0.3f %0.3f ns, latency %0d %0d %0d %0d cycles", round,
               phases[0], phases[1], phases[2], phases[3],
               lane_latency(0), lane_latency(1), lane_latency(2), lane_latency(3));
      repeat (150) @(posedge core_clk);
      if (round % 3 == 2 || round == 9)
        for (int adc = 0; adc < ADCS; adc++)
          reg_expect(adc + 1, PART_STATUS, 'h0003, 'h0002, $sformatf("phase round %0d FIFO status", round));
    end
  endtask

  // FIFO_ERROR once its cause is gone: sticky in that partition only, kept
  // on a write of 0 and cleared by a write of 1. FIFO_OVERFLOW is set with
  // it by an overflow only, kept on a write of bit 2 alone, and cleared with
  // it.
  task automatic check_fifo_error(int adc, bit overflow, string what);
    for (int other = 0; other < ADCS; other++)
      if (other != adc)
        reg_expect(other + 1, PART_STATUS, 'h0003, 'h0002, $sformatf("%s: other links undisturbed", what));
    reg_expect(adc + 1, PART_STATUS, 'h0003, 'h0003, $sformatf("%s: FIFO_ERROR sticky, FIFO running", what));
    reg_expect(adc + 1, PART_STATUS, PART_OVERFLOW, overflow ? PART_OVERFLOW : 0,
               $sformatf("%s: FIFO_OVERFLOW", what));
    if (overflow)
      for (int other = 0; other < ADCS; other++)
        if (other != adc)
          reg_expect(other + 1, PART_STATUS, PART_OVERFLOW, 0, $sformatf("%s: FIFO_OVERFLOW of other links", what));
    reg_write(adc + 1, PART_STATUS, 0);
    reg_expect(adc + 1, PART_STATUS, 'h0003, 'h0003, $sformatf("%s: FIFO_ERROR kept on a write of 0", what));
    reg_write(adc + 1, PART_STATUS, PART_OVERFLOW);
    reg_expect(adc + 1, PART_STATUS, 'h0007, overflow ? 'h0007 : 'h0003,
               $sformatf("%s: both flags kept on a write of bit 2 alone", what));
    reg_write(adc + 1, PART_STATUS, 1);
    reg_expect(adc + 1, PART_STATUS, 'h0003, 'h0002, $sformatf("%s: FIFO_ERROR cleared", what));
    reg_expect(adc + 1, PART_STATUS, PART_OVERFLOW, 0, $sformatf("%s: FIFO_OVERFLOW cleared with FIFO_ERROR", what));
  endtask

  // Each link clock stops mid-traffic and comes back, then one link runs fast
  // until its FIFO overflows
  task automatic test_linkstop();
    cal_plan_t p;
    int        stop_cycle;
    int        low_seen;
    int        offset_before;
    int        order [ADCS];
    int        adc;
    bring_up(1.5, 4.4, 0.2, 6.1);
    p = default_plan();
    p.base_delay = 40;
    p.skew = '{0, 64 + 20, -30, 2 * 64};
    calibrate(p, "before link stop");

    order = '{2, 0, 3, 1};
    for (int round = 0; round < ADCS; round++) begin
      adc = order[round];
      @(posedge core_clk);
      link_enable[adc] = 1'b0;
      lane_state[adc]  = LANE_DRAIN;
      offset_before    = lane_offset[adc];
      stop_cycle       = core_count;
      low_seen         = -1;
      for (int i = 0; i < 120; i++) begin
        @(negedge core_clk);
        if (out_valid === 1'b0 && low_seen < 0)
          low_seen = core_count;
        else if (out_valid !== 1'b0 && low_seen >= 0)
          fail($sformatf("out_valid rose at cycle %0d while link %0d was stopped", core_count, adc));
      end
      if (low_seen < 0)
        fail($sformatf("out_valid stayed high with link %0d stopped", adc));
      else
        $display("link %0d stopped at cycle %0d, east invalid from cycle %0d", adc, stop_cycle, low_seen);

      reg_expect(adc + 1, PART_STATUS, 'h0003, 'h0001, "FIFO_ERROR set, FIFO stopped");
      for (int other = 0; other < ADCS; other++)
        if (other != adc)
          reg_expect(other + 1, PART_STATUS, 'h0003, 'h0002, "other links undisturbed");

      acq_count[adc]   = 0;
      acq_floor[adc]   = last_index[adc] + 1;
      acq_exact[adc]   = 1'b1;
      lane_state[adc]  = LANE_ACQUIRE;
      link_enable[adc] = 1'b1;
      wait_lanes(400 + lane_delay[adc], $sformatf("link %0d restart", adc));
      $display("link %0d restarted at word %0d, offset %0d (%0d before the stop)", adc, acquired_first[adc],
               lane_offset[adc], offset_before);
      check_fifo_error(adc, 1'b0, $sformatf("link %0d stop", adc));
      repeat (200) @(posedge core_clk);
    end

    // Link 1 at 1.5 times the core rate for 24 cycles brings 12 words more
    // than the reads, which fills the FIFO. The words already written still
    // leave in order; the words sent while the write side holds are lost.
    adc = 1;
    lane_state[adc] = LANE_DRAIN;
    stop_cycle      = core_count;
    link_speed[adc] = 1.5;
    low_seen        = -1;
    for (int i = 0; i < 200 && low_seen < 0; i++) begin
      @(negedge core_clk);
      if (i == 24)
        link_speed[adc] = 1.0;
      if (out_valid === 1'b0)
        low_seen = core_count;
    end
    link_speed[adc] = 1.0;
    if (low_seen < 0)
      fail("out_valid stayed high with link 1 overrunning its FIFO");
    else
      $display("link 1 fast from cycle %0d, east invalid from cycle %0d", stop_cycle, low_seen);
    acq_count[adc]  = 0;
    acq_floor[adc]  = last_index[adc] + 1;
    acq_exact[adc]  = 1'b0;
    lane_state[adc] = LANE_ACQUIRE;
    wait_lanes(400 + lane_delay[adc], "link 1 after overflow");
    check_fifo_offsets("link 1 after overflow");
    $display("link 1 resumed at word %0d after word %0d", acquired_first[adc], last_index[adc]);
    check_fifo_error(adc, 1'b1, "link 1 overflow");
    repeat (100) @(posedge core_clk);
  endtask

  // A step lost on one channel fails the calibration and freezes the capture
  // without a marker; a crossing late in the window is still found
  task automatic test_missed();
    cal_plan_t p;
    int        saved [ADCS];
    bring_up(3.0, 3.0, 3.0, 3.0);

    p = default_plan();
    p.ref_adc    = 0;
    p.base_delay = 255;
    calibrate(p, "large delay");

    arm_capture(60);
    reg_expect(TOP_HOP, REG_STATUS, 'h0038, 'h0008, "capture armed");
    access_status(1'b0, TOP_HOP, REG_CAP_DATA, 0, RING_BUSY, "CAP_DATA while armed");
    repeat (300) @(posedge core_clk);

    p.base_delay       = 100;
    p.skew             = '{10, -20, 64 + 7, 0};
    p.missed_channel   = 0;
    p.missed_injection = 0;
    p.broken_adc       = 2;
    p.broken_injection = 6;
    for (int adc = 0; adc < ADCS; adc++)
      saved[adc] = active_delay[adc];
    start_calibration(p);
    wait_calibration(100);
    check_calibration("lost step");
    if (cal_expected.missing != 4'b0101)
      fail($sformatf("bench: lost-step plan misses %b", cal_expected.missing));
    for (int adc = 0; adc < ADCS; adc++)
      if (active_delay[adc] != saved[adc])
        fail("bench: delays moved after a failed calibration");
    reg_expect(TOP_HOP, REG_STATUS, 'h0038, 'h0030, "capture frozen without a marker");
    capture_armed = 1'b0;

    arm_capture(40);
    repeat (300) @(posedge core_clk);
    p = default_plan();
    p.ref_adc    = 0;
    p.base_delay = 200;
    p.late_adc   = 0;
    p.skew       = '{30, 0, 0, 0};
    calibrate(p, "late crossing");
    check_capture_content("late crossing");
  endtask

  // Ring reset at each point of a write in flight, then a core reset likewise
  task automatic test_ringreset();
    int base_address;
    int status;
    int echo;
    int data;
    int landed_address;
    int old_value;
    bring_up(2.0, 5.0, 1.0, 6.5);
    base_address = (9 << 3) + 2;
    reg_write(TOP_HOP, REG_COEF_ADDR, 0);
    reg_write(TOP_HOP, REG_COEF_DATA, 'h123);
    reg_write(TOP_HOP, REG_COEF_ADDR, base_address);
    reg_write(TOP_HOP, REG_COEF_DATA, 'h111);
    reg_write(TOP_HOP, REG_COEF_DATA, 'h222);
    old_value = 'h111;

    for (int delay = 0; delay < 22; delay++) begin
      int value;
      value = 'h300 + delay;
      reg_write(TOP_HOP, REG_COEF_ADDR, base_address);
      @(negedge ring_clk);
      fork
        begin
          ring_send(1, TOP_HOP, REG_COEF_DATA, value);
        end
        begin
          repeat (delay) @(negedge ring_clk);
          #(ring_period * 0.25);
          ring_rst_n = 1'b0;
        end
      join
      repeat (2) @(negedge ring_clk);
      request_open = 1'b0;

      // First access right as the reset ends
      ring_rst_n = 1'b1;
      ring_access(1'b0, TOP_HOP, REG_COEF_ADDR, 0, status, landed_address);
      if (status != RING_DONE && status != RING_RESET)
        fail($sformatf("first access after ring reset answered with status %0d", status));
      if (status != RING_DONE)
        reg_read(TOP_HOP, REG_COEF_ADDR, landed_address);
      reg_write(TOP_HOP, REG_COEF_ADDR, base_address);
      reg_read(TOP_HOP, REG_COEF_DATA, data);
      if (landed_address[8:0] == base_address + 1) begin
        if (data[11:0] != value)
          fail($sformatf("ring reset at %0d: COEF_ADDR moved but word holds 0x%03h", delay, data[11:0]));
        old_value = value;
      end else if (landed_address[8:0] == base_address) begin
        if (data[11:0] != old_value)
          fail($sformatf("ring reset at %0d: write not done but word holds 0x%03h", delay, data[11:0]));
      end else begin
        fail($sformatf("ring reset at %0d: COEF_ADDR %0d after one write from %0d (repeated or corrupted write)",
                       delay, landed_address[8:0], base_address));
      end
      reg_expect(TOP_HOP, REG_COEF_DATA, 'h0FFF, 'h222, "next coefficient untouched");
    end

    // Core reset under a ring write: COEF_ADDR returns to 0 and the write may
    // not run again once the reset ends
    for (int delay = 2; delay < 30; delay += 3) begin
      int value;
      value = 'h700 + delay;
      reg_write(TOP_HOP, REG_COEF_ADDR, base_address);
      @(negedge ring_clk);
      fork
        begin
          ring_access(1'b1, TOP_HOP, REG_COEF_DATA, value, status, echo);
        end
        begin
          repeat (delay) @(negedge ring_clk);
          #(ring_period * 0.1);
          core_rst_n = 1'b0;
          for (int adc = 0; adc < ADCS; adc++)
            lane_state[adc] = LANE_OFF;
          forget_core_registers();
          #(core_period * 7.3);
          core_rst_n = 1'b1;
          lanes_restart(1'b1);
        end
      join
      if (status != RING_RESET && status != RING_DONE)
        fail($sformatf("core reset at %0d: write answered with status %0d", delay, status));
      reg_expect(TOP_HOP, REG_COEF_ADDR, 'h01FF, 0, $sformatf("core reset at %0d: COEF_ADDR", delay));
      reg_expect(TOP_HOP, REG_COEF_DATA, 'h0FFF, 'h123, $sformatf("core reset at %0d: word 0", delay));
      reg_write(TOP_HOP, REG_COEF_ADDR, base_address);
      reg_read(TOP_HOP, REG_COEF_DATA, data);
      if (data[11:0] == value)
        old_value = value;
      else if (data[11:0] != old_value || status == RING_DONE)
        fail($sformatf("core reset at %0d: word holds 0x%03h after status %0d", delay, data[11:0], status));
      wait_lanes(300, "after core reset");
    end
  endtask

  // Latency at D = 0, 1 and 255 in every lane, and again after core resets
  task automatic test_latency();
    cal_plan_t p;
    int        reference [ADCS];
    int        targets [3];
    bring_up(2.6, 2.6, 2.6, 2.6);
    for (int adc = 0; adc < ADCS; adc++) begin
      reference[adc] = lane_latency(adc);
      if (reference[adc] != reference[0])
        fail($sformatf("lane pair %0d leaves %0d cycles after its link word, lane pair 0 after %0d",
                       adc, reference[adc], reference[0]));
    end
    $display("latency: link word to east port %0d cycles at D 0", reference[0]);

    targets = '{1, 255, 0};
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 3; i++) begin
        p = default_plan();
        p.ref_adc    = i;
        p.base_delay = targets[i];
        calibrate(p, $sformatf("latency D %0d", targets[i]));
        for (int adc = 0; adc < ADCS; adc++)
          if (lane_latency(adc) != reference[adc] + targets[i])
            fail($sformatf("D %0d: lane pair %0d leaves after %0d cycles, expected %0d", targets[i], adc,
                           lane_latency(adc), reference[adc] + targets[i]));
        $display("latency: D %0d leaves after %0d cycles", targets[i], lane_latency(0));
        repeat (60) @(posedge core_clk);
      end
      core_reset(5 + 3 * round);
      wait_lanes(300, "latency after core reset");
      for (int adc = 0; adc < ADCS; adc++)
        if (lane_latency(adc) != reference[adc])
          fail($sformatf("after core reset %0d: lane pair %0d leaves after %0d cycles, before %0d", round, adc,
                         lane_latency(adc), reference[adc]));
    end
  endtask

  // Each reset alone in mid-traffic, and an access right as it ends
  task automatic test_resets();
    int          status;
    int          data;
    int          address;
    logic [3:0]  captured;
    logic [31:0] value;
    bit          unused;
    bring_up(0.9, 5.5, 3.7, 2.1);

    reg_write(TOP_HOP, REG_BASE_DELAY, 77);
    reg_base = 77;
    reg_write(2, PART_THRESH0, 'h155);
    tap_reset();
    tap_instruction(IR_BYPASS);

    $display("resets: core reset with ring reads in flight");
    fork
      begin
        reg_read(TOP_HOP, REG_ID, data);
        @(negedge ring_clk);
        ring_access(1'b0, TOP_HOP, REG_ID, 0, status, data);
        if (status != RING_RESET && status != RING_DONE)
          fail($sformatf("read across core reset answered with status %0d", status));
      end
      begin
        repeat (300) @(posedge core_clk);
        @(posedge ring_clk);
        core_rst_n = 1'b0;
        for (int adc = 0; adc < ADCS; adc++)
          lane_state[adc] = LANE_OFF;
        forget_core_registers();
      end
    join
    access_status(1'b0, TOP_HOP, REG_ID, 0, RING_RESET, "top read during core reset");
    access_status(1'b0, 3, PART_ID, 0, RING_RESET, "partition read during core reset");
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    lanes_restart(1'b1);
    ring_access(1'b1, TOP_HOP, REG_COEF_DATA, 'h0AB, status, data);
    if (status != RING_DONE && status != RING_RESET)
      fail($sformatf("first access after core reset answered with status %0d", status));
    reg_read(TOP_HOP, REG_COEF_ADDR, address);
    if (address[8:0] > 1 || (status == RING_DONE && address[8:0] != 1))
      fail($sformatf("COEF_ADDR %0d after one COEF_DATA write answered %0d", address[8:0], status));
    reg_expect(TOP_HOP, REG_BASE_DELAY, 'h00FF, 16, "BASE_DELAY after core reset");
    reg_expect(2, PART_THRESH0, 'h0FFF, 0, "THRESH0 after core reset");
    wait_lanes(300, "after core reset");
    tap_dr(3, 32'b101, value);
    if (value[2:0] !== 3'b010)
      fail($sformatf("BYPASS selected before the core reset shifts %b", value[2:0]));

    $display("resets: ring reset alone, east port checked throughout");
    reg_write(TOP_HOP, REG_BASE_DELAY, 91);
    reg_write(2, PART_THRESH0, 'h2AA);
    @(negedge ring_clk);
    #(ring_period * 0.37);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    request_open = 1'b0;
    ring_rst_n = 1'b1;
    ring_access(1'b0, TOP_HOP, REG_BASE_DELAY, 0, status, data);
    if (status == RING_DONE && data[7:0] != 91)
      fail($sformatf("BASE_DELAY reads %0d after ring reset", data[7:0]));
    else if (status != RING_DONE && status != RING_RESET)
      fail($sformatf("first access after ring reset answered with status %0d", status));
    reg_expect(2, PART_THRESH0, 'h0FFF, 'h2AA, "THRESH0 after ring reset");

    $display("resets: TAP reset in the middle of an IDCODE scan");
    tap_instruction(IR_IDCODE);
    fork
      begin
        tap_dr(32, 32'h0, value);
      end
      begin
        repeat (9) @(posedge tck);
        #(tck_period * 0.2);
        trst_n = 1'b0;
      end
    join
    for (int i = 0; i < 6; i++)
      tap_step(i % 2, 1'b0, unused);
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    check_idcode();
    tap_instruction(IR_BYPASS);
    reg_expect(TOP_HOP, REG_BASE_DELAY, 'h00FF, 91, "BASE_DELAY after TAP reset");
    repeat (100) @(posedge core_clk);

    resets_fifo_flags();
  endtask

  // A FIFO error on one link with the east port checked around it: the link
  // stops for 120 cycles (underflow) or runs at 1.5 times the core rate for
  // 24 cycles (overflow), and its lanes are found again after the restart
  task automatic link_fault(int adc, bit overflow, string what);
    int low_seen;
    lane_state[adc] = LANE_DRAIN;
    low_seen        = -1;
    if (overflow) begin
      link_speed[adc] = 1.5;
      for (int i = 0; i < 200 && low_seen < 0; i++) begin
        @(negedge core_clk);
        if (i == 24)
          link_speed[adc] = 1.0;
        if (out_valid === 1'b0)
          low_seen = core_count;
      end
      link_speed[adc] = 1.0;
      if (low_seen < 0)
        fail($sformatf("%s: out_valid stayed high", what));
    end else begin
      @(posedge core_clk);
      link_enable[adc] = 1'b0;
      repeat (120) @(negedge core_clk);
    end
    acq_count[adc]   = 0;
    acq_floor[adc]   = last_index[adc] + 1;
    acq_exact[adc]   = !overflow;
    lane_state[adc]  = LANE_ACQUIRE;
    link_enable[adc] = 1'b1;
    wait_lanes(400 + lane_delay[adc], what);
  endtask

  // FIFO flags across each reset alone in mid-traffic, with a STATUS read in
  // the first ring cycle after it ends: a ring reset keeps them, a core reset
  // clears them
  task automatic resets_fifo_flags();
    int status;
    int data;
    $display("resets: FIFO flags across a ring reset and a core reset");
    link_fault(2, 1'b1, "resets: link 2 overflow");
    link_fault(0, 1'b0, "resets: link 0 underflow");
    reg_expect(3, PART_STATUS, 'h0007, 'h0007, "resets: overflow in u_adc2");
    reg_expect(1, PART_STATUS, 'h0007, 'h0003, "resets: underflow in u_adc0");

    @(negedge ring_clk);
    #(ring_period * 0.37);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    request_open = 1'b0;
    ring_rst_n = 1'b1;
    ring_access(1'b0, 3, PART_STATUS, 0, status, data);
    if (status == RING_DONE && (data & 'h0005) != 'h0005)
      fail($sformatf("resets: first STATUS read of u_adc2 after the ring reset reads 0x%04h", data));
    else if (status != RING_DONE && status != RING_RESET)
      fail($sformatf("resets: first STATUS read of u_adc2 after the ring reset answered with status %0d", status));
    reg_expect(3, PART_STATUS, 'h0005, 'h0005, "resets: u_adc2 flags after the ring reset");
    reg_expect(1, PART_STATUS, 'h0005, 'h0001, "resets: u_adc0 flags after the ring reset");

    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    for (int adc = 0; adc < ADCS; adc++)
      lane_state[adc] = LANE_OFF;
    forget_core_registers();
    repeat (12) @(posedge core_clk);
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    lanes_restart(1'b1);
    ring_access(1'b0, 3, PART_STATUS, 0, status, data);
    if (status == RING_DONE && (data & 'h0005) != 0)
      fail($sformatf("resets: first STATUS read of u_adc2 after the core reset reads 0x%04h", data));
    else if (status != RING_DONE && status != RING_RESET)
      fail($sformatf("resets: first STATUS read of u_adc2 after the core reset answered with status %0d", status));
    wait_lanes(300, "resets: after the core reset");
    for (int adc = 0; adc < ADCS; adc++)
      reg_expect(adc + 1, PART_STATUS, 'h0007, 'h0002, "resets: FIFO flags after the core reset");
  endtask

  // Memory BIST of all twelve macros through the TAP, clean and with faults
  task automatic test_mbist();
    logic [15:0] status;
    logic [31:0] unused;
    logic [11:0] forced;
    int          forced_macro;
    int          polls;
    int          started_before;
    int          started_after;

    // A fault forced into the netlist from outside fails one more macro in
    // every round, named by +mbist_fault_macro
    forced = '0;
    if ($value$plusargs("mbist_fault_macro=%d", forced_macro)) begin
      if (forced_macro < 0 || forced_macro >= MACROS)
        fail($sformatf("+mbist_fault_macro=%0d names no macro", forced_macro));
      else
        forced[forced_macro] = 1'b1;
    end

    bring_up(1.0, 2.0, 3.0, 4.0);
    tap_reset();
    check_idcode();
    tap_instruction(IR_BYPASS);
    tap_dr(4, 32'b1011, unused);
    if (unused[3:1] !== 3'b011)
      fail($sformatf("BYPASS shifts %b", unused[3:0]));

    for (int round = 0; round < 3; round++) begin
      int fault;
      logic [31:0] control;
      fault = (round == 0) ? -1 : (round == 1) ? 5 : 10;
      control = (fault < 0) ? 32'h01 : (32'h03 | (fault << 4));
      for (int adc = 0; adc < ADCS; adc++)
        lane_state[adc] = LANE_OFF;

      tap_instruction(IR_MBIST_CTRL);
      started_before = core_count;
      tap_dr(8, control, unused);
      started_after = core_count;
      if (unused[7:0] !== 8'h00)
        fail($sformatf("MBIST_CTRL captured 0x%02h", unused[7:0]));
      tap_instruction(IR_MBIST_STATUS);
      mbist_status(status);
      if (status[1:0] !== 2'b01)
        fail($sformatf("MBIST_STATUS 0x%04h right after the start, expected busy", status));

      // A second start while busy is ignored
      if (round == 0) begin
        tap_instruction(IR_MBIST_CTRL);
        tap_dr(8, 32'h03 | (3 << 4), unused);
        trst_n = 1'b0;
        repeat (3) @(posedge tck);
        trst_n = 1'b1;
        tap_reset();
        tap_instruction(IR_MBIST_STATUS);
      end

      mbist_poll(started_before, started_after, $sformatf("BIST round %0d", round), status, polls);
      $display("mbist round %0d: status 0x%04h after %0d polls", round, status, polls);
      if (status[1:0] !== 2'b10)
        fail($sformatf("BIST round %0d did not finish: 0x%04h", round, status));
      else if (fault < 0 && (status[2] !== (forced == '0) || status[15:4] !== forced))
        fail($sformatf("clean BIST reports 0x%04h", status));
      else if (fault >= 0 && (status[2] !== 1'b0 || status[15:4] !== (12'(1 << fault) | forced)))
        fail($sformatf("BIST with a fault in macro %0d reports 0x%04h", fault, status));

      // The delay lines were overwritten, so the lanes are found again
      lanes_restart(1'b0);
      wait_lanes(600, $sformatf("after BIST round %0d", round));
      bist_round_tap_reset(round, status);
    end
  endtask

  // Threshold writes against a crossing, in test mode

  function automatic cal_plan_t thresh_plan();
    cal_plan_t p;
    p = default_plan();
    p.skew   = '{THRESH_SKEW, THRESH_SKEW, THRESH_SKEW, THRESH_SKEW};
    p.offset = '{21, 40};
    return p;
  endfunction

  // A calibration whose last firing carries a write of -2048 to THRESH0 + ch
  // of ADC THRESH_ADC. The frame starts lead cycles before the cycle in which
  // that channel compares its crossing pair. No sample is below -2048, so the
  // crossing is found only if the write lands after the compare.
  task automatic calibrate_thresh_write(int ch, int lead, string what, output bit found);
    int channel;
    int compare;
    int start;
    int status;
    int echo;
    channel = 2 * THRESH_ADC + ch;
    start_calibration(thresh_plan());
    wait (cal_fired == INJECTIONS);

    compare = last_crossing[channel] + fifo_offset[THRESH_ADC] - EAST_LATENCY;
    start   = compare - lead;
    if (start <= core_count)
      fail($sformatf("bench: %s starts at cycle %0d, the firing was seen at %0d", what, start, core_count));
    do
      @(negedge ring_clk);
    while (core_count < start);
    ring_access(1'b1, THRESH_ADC + 1, PART_THRESH0 + ch, 'h800, status, echo);
    if (status != RING_DONE)
      fail($sformatf("%s: answered with status %0d", what, status));
    reg_write(THRESH_ADC + 1, PART_THRESH0 + ch, threshold[channel] & 'hFFF);

    // Either outcome is checked in full: all stamps, or one missing in this ADC
    wait_calibration(100);
    reg_read(TOP_HOP, REG_STATUS, status);
    found = !status[2];
    if (!found) begin
      cal_found[THRESH_ADC]--;
      cal_expected = solve_delays(cal_sum, cal_found, plan.ref_adc, plan.base_delay, active_delay);
    end
    check_calibration(what);
    wait_commit(what);
  endtask

  // The ring latency to a partition register is not specified, so it is
  // measured on THRESH1 and then held against THRESH0 of the same partition
  task automatic test_thresh_write();
    int low;
    int high;
    int lead;
    bit found;
    program_thresholds(100, 20);
    calibrate(thresh_plan(), "test mode calibration");

    low  = THRESH_LEAD_MIN - 1;
    high = THRESH_LEAD_MAX + 1;
    while (high - low > 1) begin
      lead = (low + high) / 2;
      calibrate_thresh_write(1, lead, $sformatf("THRESH1 write %0d cycles ahead", lead), found);
      if (found)
        low = lead;
      else
        high = lead;
    end
    if (low < THRESH_LEAD_MIN || high > THRESH_LEAD_MAX) begin
      fail($sformatf("test mode: no THRESH1 write from %0d to %0d cycles ahead of the compare lands in it",
                     THRESH_LEAD_MIN, THRESH_LEAD_MAX));
      return;
    end
    $display("test mode: a THRESH write lands in the compare cycle when its frame starts %0d cycles ahead", low);

    calibrate_thresh_write(0, low, "THRESH0 write in the compare cycle", found);
    if (!found)
      fail("test mode: THRESH0 written in the cycle of the compare already acts in that compare");
    calibrate_thresh_write(0, low + 1, "THRESH0 write one cycle ahead of the compare", found);
    if (found)
      fail("test mode: THRESH0 written in the cycle before the compare does not act in the compare");
  endtask

  // Core resets shorter than a core cycle under a read of THRESH0 in u_adc0.
  // No clock edge falls inside them, so the node's ring side never sees the
  // reset, and the answer must still be status 2 or THRESH0 as it was before
  // or after the reset. The access before each read is an ID read, whose data
  // must not come back as the answer.
  task automatic test_reset_under_read();
    int status;
    int data;
    int value;
    int outcomes [3];
    outcomes = '{0, 0, 0};
    for (int delay = 0; delay < 40; delay++) begin
      value = 'h100 + delay;
      reg_write(1, PART_THRESH0, value);
      reg_expect(1, PART_ID, 'hFFFF, PART_ID_VALUE, "test mode: partition ID before the read");
      @(negedge ring_clk);
      fork
        begin
          ring_access(1'b0, 1, PART_THRESH0, 0, status, data);
        end
        begin
          repeat (delay) @(posedge core_clk);
          #(core_period * 0.6);
          core_rst_n = 1'b0;
          for (int adc = 0; adc < ADCS; adc++)
            lane_state[adc] = LANE_OFF;
          forget_core_registers();
          #(core_period * 0.3);
          core_rst_n = 1'b1;
          lanes_restart(1'b1);
        end
      join
      if (status == RING_RESET)
        outcomes[0]++;
      else if (status == RING_DONE && data == value)
        outcomes[1]++;
      else if (status == RING_DONE && data == 0)
        outcomes[2]++;
      else
        fail($sformatf("test mode: reset %0d cycles into a THRESH0 read, answered status %0d with 0x%04h (0x%03h before the reset, 0 after)",
                       delay, status, data, value));
      wait_lanes(300, "test mode: after a reset under a read");
    end
    $display("test mode: resets under a THRESH0 read answered %0d with status 2, %0d with the old value, %0d with the reset value",
             outcomes[0], outcomes[1], outcomes[2]);
  endtask

  // Core resets shorter than a core cycle under a COEF_DATA write of the
  // top. The table keeps its words over a core reset and COEF_ADDR returns
  // to 0, so each point shows where the write went: into word 0 after the
  // reset (answered done, COEF_ADDR then 1), nowhere (status 2), or into its
  // own word before the reset. A later reset can only find the write
  // further on, so the three outcomes must come in that order over the
  // points, and a write that reaches the core before the reset must never
  // run again into word 0 after it.
  task automatic test_reset_under_write();
    typedef enum int {WRITE_AFTER, WRITE_LOST, WRITE_LANDED} write_fate_e;
    int          address;
    int          value;
    int          old_value;
    int          status;
    int          echo;
    int          next_address;
    int          word0;
    int          word;
    int          outcomes [3];
    write_fate_e fate;
    write_fate_e furthest;
    address   = (5 << 3) + 6;
    outcomes  = '{0, 0, 0};
    furthest  = WRITE_AFTER;
    reg_write(TOP_HOP, REG_COEF_ADDR, 0);
    reg_write(TOP_HOP, REG_COEF_DATA, 'h0A5);
    reg_write(TOP_HOP, REG_COEF_ADDR, address);
    reg_write(TOP_HOP, REG_COEF_DATA, 'h0C3);
    old_value = 'h0C3;
    for (int delay = 0; delay < 40; delay++) begin
      value = 'h600 + delay;
      reg_write(TOP_HOP, REG_COEF_ADDR, address);
      @(negedge ring_clk);
      fork
        begin
          ring_access(1'b1, TOP_HOP, REG_COEF_DATA, value, status, echo);
        end
        begin
          repeat (delay) @(posedge core_clk);
          #(core_period * 0.6);
          core_rst_n = 1'b0;
          for (int adc = 0; adc < ADCS; adc++)
            lane_state[adc] = LANE_OFF;
          forget_core_registers();
          #(core_period * 0.3);
          core_rst_n = 1'b1;
          lanes_restart(1'b1);
        end
      join
      reg_read(TOP_HOP, REG_COEF_ADDR, next_address);
      reg_write(TOP_HOP, REG_COEF_ADDR, 0);
      reg_read(TOP_HOP, REG_COEF_DATA, word0);
      reg_write(TOP_HOP, REG_COEF_ADDR, address);
      reg_read(TOP_HOP, REG_COEF_DATA, word);
      next_address &= 'h01FF;
      word0 &= 'hFFF;
      word  &= 'hFFF;

      if (status == RING_DONE && next_address == 1 && word0 == value && word == old_value) begin
        fate = WRITE_AFTER;
      end else if (status == RING_RESET && next_address == 0 && word0 == 'h0A5 && word == old_value) begin
        fate = WRITE_LOST;
      end else if ((status == RING_DONE || status == RING_RESET) && next_address == 0 && word0 == 'h0A5 &&
                   word == value) begin
        fate = WRITE_LANDED;
      end else begin
        fail($sformatf("test mode: reset %0d cycles into a COEF_DATA write, status %0d, COEF_ADDR %0d, word 0 0x%03h, word %0d 0x%03h (written 0x%03h, before 0x%03h)",
                       delay, status, next_address, word0, address, word, value, old_value));
        fate = furthest;
      end
      if (fate < furthest)
        fail($sformatf("test mode: reset %0d cycles into a COEF_DATA write leaves it %s, an earlier reset already %s",
                       delay, fate.name(), furthest.name()));
      else
        furthest = fate;
      outcomes[fate]++;
      if (word == value)
        old_value = value;

      if (word0 != 'h0A5) begin
        reg_write(TOP_HOP, REG_COEF_ADDR, 0);
        reg_write(TOP_HOP, REG_COEF_DATA, 'h0A5);
      end
      wait_lanes(300, "test mode: after a reset under a write");
    end
    $display("test mode: resets under a COEF_DATA write: %0d ran after the reset, %0d were lost, %0d landed before it",
             outcomes[WRITE_AFTER], outcomes[WRITE_LOST], outcomes[WRITE_LANDED]);
    if (outcomes[WRITE_AFTER] == 0 || outcomes[WRITE_LANDED] == 0)
      fail("bench: the resets under a COEF_DATA write never both preceded and followed its landing");

    // Both rows now differ from the bench's copy
    table_known[0]            = 1'b0;
    table_known[address >> 3] = 1'b0;
  endtask

  // Test mode with scan_en low: every domain on core_clk and the reset
  // synchronizers bypassed, so core_rst_n acts directly everywhere
  task automatic test_testmode();
    int          reference [ADCS];
    logic [31:0] value;
    test_mode = 1'b1;
    bring_up(0.0, 1.1, 2.2, 3.3);

    for (int adc = 0; adc < ADCS; adc++) begin
      reference[adc] = lane_latency(adc);
      if (reference[adc] != reference[0])
        fail($sformatf("test mode: lane pair %0d leaves %0d cycles after its link word, lane pair 0 after %0d",
                       adc, reference[adc], reference[0]));
      reg_expect(adc + 1, PART_STATUS, 'h0003, 'h0002, "test mode: FIFO running, no error");
      reg_expect(adc + 1, PART_ID, 'hFFFF, PART_ID_VALUE, "test mode: partition ID");
    end
    reg_expect(TOP_HOP, REG_ID, 'hFFFF, TOP_ID_VALUE, "test mode: top ID");
    $display("test mode: link word to east port %0d cycles", reference[0]);

    tap_reset();
    tap_instruction(IR_IDCODE);
    check_idcode();
    tap_instruction(IR_BYPASS);
    tap_dr(4, 32'b1011, value);
    if (value[3:1] !== 3'b011)
      fail($sformatf("test mode: BYPASS shifts %b", value[3:0]));

    // A short core reset, then a long one
    reg_write(TOP_HOP, REG_BASE_DELAY, 99);
    reg_write(3, PART_THRESH0, 'h3C3);
    for (int round = 0; round < 2; round++) begin
      core_reset(round == 0 ? 2 : 30);
      wait_lanes(300, $sformatf("test mode reset %0d", round));
      for (int adc = 0; adc < ADCS; adc++) begin
        if (lane_latency(adc) != reference[adc])
          fail($sformatf("test mode reset %0d: lane pair %0d leaves after %0d cycles, before %0d", round, adc,
                         lane_latency(adc), reference[adc]));
        reg_expect(adc + 1, PART_STATUS, 'h0003, 'h0002, $sformatf("test mode reset %0d: FIFO status", round));
      end
      reg_expect(TOP_HOP, REG_BASE_DELAY, 'h00FF, 16, "test mode: BASE_DELAY after core reset");
      reg_expect(3, PART_THRESH0, 'h0FFF, 0, "test mode: THRESH0 after core reset");
    end
    tap_instruction(IR_IDCODE);
    check_idcode();

    test_thresh_write();
    test_reset_under_read();
    test_reset_under_write();
  endtask

  // Core reset of one cycle at each core cycle of a COEF_DATA write in
  // flight, from 150 to 384 ns after its frame starts (cycles 20 to 51 at
  // 7.52 ns). The ring runs at 40 ns whatever the core period, so the span is
  // set in time. It must hold resets both before and after the write lands.
  task automatic test_shortreset();
    int base_address;
    int status;
    int echo;
    int data;
    int old_value;
    int first;
    int last;
    int landed;
    int missed;
    first  = int'($ceil(150.0 / core_period));
    last   = int'($floor(384.0 / core_period));
    landed = 0;
    missed = 0;
    bring_up(2.0, 5.0, 1.0, 6.5);
    base_address = (9 << 3) + 2;
    reg_write(TOP_HOP, REG_COEF_ADDR, 0);
    reg_write(TOP_HOP, REG_COEF_DATA, 'h123);
    reg_write(TOP_HOP, REG_COEF_ADDR, base_address);
    reg_write(TOP_HOP, REG_COEF_DATA, 'h111);
    old_value = 'h111;

    for (int delay = first; delay <= last; delay++) begin
      int value;
      value = 'h500 + delay;
      reg_write(TOP_HOP, REG_COEF_ADDR, base_address);
      @(negedge ring_clk);
      fork
        begin
          ring_access(1'b1, TOP_HOP, REG_COEF_DATA, value, status, echo);
        end
        begin
          repeat (delay) @(posedge core_clk);
          #(core_period * 0.3);
          core_rst_n = 1'b0;
          for (int adc = 0; adc < ADCS; adc++)
            lane_state[adc] = LANE_OFF;
          forget_core_registers();
          #(core_period);
          core_rst_n = 1'b1;
          lanes_restart(1'b1);
        end
      join
      if (status != RING_RESET && status != RING_DONE)
        fail($sformatf("short core reset at %0d: write answered with status %0d", delay, status));
      reg_expect(TOP_HOP, REG_COEF_ADDR, 'h01FF, 0, $sformatf("short core reset at %0d: COEF_ADDR", delay));
      reg_write(TOP_HOP, REG_COEF_ADDR, 0);
      reg_expect(TOP_HOP, REG_COEF_DATA, 'h0FFF, 'h123, $sformatf("short core reset at %0d: word 0", delay));
      reg_write(TOP_HOP, REG_COEF_ADDR, base_address);
      reg_read(TOP_HOP, REG_COEF_DATA, data);
      if (data[11:0] == value) begin
        old_value = value;
        landed++;
      end else if (data[11:0] != old_value || status == RING_DONE) begin
        fail($sformatf("short core reset at %0d: word holds 0x%03h after status %0d", delay, data[11:0], status));
      end else begin
        missed++;
      end

      // Put word 0 back for the next point
      reg_write(TOP_HOP, REG_COEF_ADDR, 0);
      reg_write(TOP_HOP, REG_COEF_DATA, 'h123);
      wait_lanes(300, "after short core reset");
    end
    $display("short core resets %0d to %0d cycles into a write: %0d landed before the reset, %0d were lost", first, last,
             landed, missed);
    if (landed == 0 || missed == 0)
      fail("bench: the short core resets did not fall both before and after the write landed");
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog and run selection

  // About twice each run's own length, so that a hung design fails quickly
  function automatic real watchdog_us(string name);
    case (name)
      "workload":   return 250.0;
      "skews":      return 650.0;
      "clamp":      return 270.0;
      "phase":      return 100.0;
      "linkstop":   return 370.0;
      "missed":     return 350.0;
      "ringreset":  return 600.0;
      "latency":    return 450.0;
      "resets":     return 1200.0;
      "mbist":      return 300.0;
      "testmode":   return 2600.0;
      "shortreset": return 1100.0;
      default:      return 10.0;
    endcase
  endfunction

  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    limit_us = watchdog_us(test_name);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    finish_bench();
  end

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    for (int slot = 0; slot < HISTORY; slot++) begin
      for (int adc = 0; adc < ADCS; adc++) begin
        hist_index[adc][slot] = -1;
        hole_index[adc][slot] = -1;
        hist_valid[adc][slot] = 1'b0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        plan_index[c][slot]  = -1;
        plan_sample[c][slot] = 0;
        hist_sample[c][slot] = 0;
      end
    end
    for (int phase = 0; phase < PHASES; phase++)
      table_known[phase] = 1'b0;
    for (int adc = 0; adc < ADCS; adc++) begin
      link_enable[adc]    = 1'b0;
      link_speed[adc]     = 1.0;
      link_count[adc]     = 0;
      lane_state[adc]     = LANE_OFF;
      lane_delay[adc]     = 0;
      lane_coef[adc]      = reset_row();
      active_delay[adc]   = 0;
      commit_pending[adc] = 1'b0;
      measure_lane[adc]   = 0;
      fifo_offset[adc]    = EAST_LATENCY;
    end
    $display("test %s, core period %0.3f ns", test_name, core_period);

    case (test_name)
      "workload":   test_workload();
      "skews":      test_skews();
      "clamp":      test_clamp();
      "phase":      test_phase();
      "linkstop":   test_linkstop();
      "missed":     test_missed();
      "ringreset":  test_ringreset();
      "latency":    test_latency();
      "resets":     begin test_resets(); start_abort_run(2); end
      "mbist":      test_mbist();
      "testmode":   begin test_testmode(); start_abort_run(1); start_setting_run(1); end
      "shortreset": test_shortreset();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge core_clk);
    finish_bench();
  end

`include "abort_tests.svh"
`include "setting_tests.svh"

endmodule
