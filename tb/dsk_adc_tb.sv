`timescale 1ns/1ps

// Self-checking testbench of the dsk_adc partition at its own pins; the run is chosen with +test=NAME
module dsk_adc_tb;

  import dsk_model_pkg::*;

  localparam int HISTORY   = 1024;
  localparam int ACQ_WORDS = 12;
  localparam int ACQ_LEAD  = 8;
  localparam int ACQ_LIMIT = 200;
  localparam int LAG_MAX   = 64;
  localparam int QUIET     = 40;

  // Pipeline from the partition pins, taken from the pin registers and the
  // latency table of the Angara-DSK interface. Output cycle t holds tap k of
  // the word that the delay line reads in cycle t - READ_TO_OUT - k, with the
  // D active in that cycle; that word left the FIFO read register D + 1
  // cycles before the read. A commit seen at the pins in cycle p makes the
  // new D and taps active from cycle p + COMMIT_TO_ACTIVE.
  localparam int READ_TO_OUT      = 9;
  localparam int COMMIT_TO_ACTIVE = 2;

  // The coefficients of output t are those active in cycle t - tap_lag. The
  // interface document does not say which output first uses new taps, so
  // every lag from 0 to READ_TO_OUT (new taps no later than the first word
  // read at the new D) is a candidate until an output rules it out, and the
  // one left holds for the rest of the run.
  localparam int TAP_LAG_MAX = READ_TO_OUT;

  // ---------------------------------------------------------------------------
  // Ports

  logic        link_clk   = 1'b0;
  logic [23:0] link_data  = '0;
  logic        link_valid = 1'b0;
  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b1;

  logic [23:0] out_data;
  logic        out_valid;
  logic [1:0]  out_marker;
  logic [1:0]  out_overrange;
  logic [1:0]  stamp_valid;
  logic [1:0]  stamp_found;
  logic [35:0] stamp_time;

  logic        load_valid  = 1'b0;
  logic [4:0]  load_addr   = '0;
  logic [11:0] load_data   = '0;
  logic        load_commit = 1'b0;

  logic [1:0]  mbist_fail;

  logic        ring_clk   = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [3:0]  scan_out;

  dsk_adc dut (
    .link_clk       (link_clk),
    .link_data      (link_data),
    .link_valid     (link_valid),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_marker     (out_marker),
    .out_overrange  (out_overrange),
    .stamp_valid    (stamp_valid),
    .stamp_found    (stamp_found),
    .stamp_time     (stamp_time),
    .step_arm       (1'b0),
    .load_valid     (load_valid),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_commit    (load_commit),
    .mbist_en       (1'b0),
    .mbist_port     (1'b0),
    .mbist_write    (1'b0),
    .mbist_read     (1'b0),
    .mbist_addr     (8'd0),
    .mbist_data     (2'd0),
    .mbist_compare  (1'b0),
    .mbist_expect   (1'b0),
    .mbist_clear    (1'b0),
    .mbist_fail     (mbist_fail),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Pass and fail

  int    errors = 0;
  string test_name = "limits";

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[%0t] %0d errors in test %s", $time, errors, test_name);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors >= 12)
      finish_bench();
  endtask

  // ---------------------------------------------------------------------------
  // Clocks

  real core_period = 7.52;
  real ring_period = 40.0;
  int  core_count  = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The link clock runs at the core period, 0.3 of a period behind it, so the
  // FIFO crossing stays fixed between resets. It can run at twice the core
  // rate or stop for whole core cycles, and keeps its phase through both.
  // Each edge is placed on an ideal time line, because a quarter period of
  // 6.25 ns rounds to the picosecond and would drift the phase by 2 ps for
  // every fast cycle.
  typedef enum int {LINK_RUN, LINK_FAST, LINK_STOP} link_mode_e;

  link_mode_e link_mode = LINK_RUN;

  initial begin
    link_mode_e mode;
    real        edge_time;
    void'($value$plusargs("period_ns=%f", core_period));
    edge_time = core_period * 0.3;
    #(edge_time);
    forever begin
      mode = link_mode;
      for (int quarter = 1; quarter <= 4; quarter++) begin
        edge_time += core_period / 4.0;
        #(edge_time - $realtime);
        if (mode == LINK_FAST || (mode == LINK_RUN && quarter % 2 == 0))
          link_clk = ~link_clk;
      end
    end
  end

  // Ring idle, out of reset after five cycles. Both resets start high so that
  // their first fall reaches the flops behind clock gates, which see no edge
  // before the first load.
  bit ring_idle   = 1'b1;
  bit ring_locked = 1'b0;

  // In the overflow run the ring is locked to core_clk at a whole number of
  // core cycles, so every frame reaches the core side a fixed number of
  // cycles after it starts. The ratio is the smallest even one that keeps
  // both ring_clk phases at 20 ns or longer (6 at 7.52 ns, 8 at 6.25 ns).
  int ring_ratio = 6;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    ring_locked = (test_name == "overflow");
    ring_idle   = !ring_locked;
    ring_ratio  = 2 * int'($ceil(ring_period / (2.0 * core_period) - 1.0e-6));
    #1.0;
    ring_rst_n = 1'b0;
    if (ring_locked) begin
      repeat (5) @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end else begin
      repeat (10) begin
        #(ring_period / 2.0);
        ring_clk = ~ring_clk;
      end
      ring_rst_n = 1'b1;
      forever begin
        #(ring_period / 2.0);
        ring_clk = ~ring_clk;
      end
    end
  end

  always @(posedge core_clk)
    core_count++;

  // ---------------------------------------------------------------------------
  // Link words
  //
  // Every word is kept by its link index. Before first_live after a reset the
  // link sends invalid words only, so that the model need not know which of
  // them the FIFO took.

  int link_count = 0;
  int first_live = 1 << 30;
  int gap_rate   = 5;
  bit word_valid  [HISTORY];
  int word_sample [2][HISTORY];

  function automatic int next_sample();
    case ($urandom_range(9))
      0, 1, 2: return SAMPLE_MIN;
      3, 4, 5: return SAMPLE_MAX;
      6:       return ($urandom_range(1) == 0) ? SAMPLE_MIN + 1 : SAMPLE_MAX - 1;
      default: return int'($urandom_range(4095)) - 2048;
    endcase
  endfunction

  always @(negedge link_clk) begin
    int slot;
    int samples [2];
    bit valid;
    slot  = link_count & (HISTORY - 1);
    valid = (link_count >= first_live) && ($urandom_range(gap_rate - 1) != 0);
    for (int ch = 0; ch < 2; ch++) begin
      samples[ch]           = next_sample();
      word_sample[ch][slot] = samples[ch];
    end
    word_valid[slot] = valid;
    link_data  = {to_bits12(samples[1]), to_bits12(samples[0])};
    link_valid = valid;
    link_count++;
  end

  // ---------------------------------------------------------------------------
  // Load interface and the partition's shadow and active registers

  int        shadow_delay [2];
  coef_row_t shadow_coef  [2];
  int        active_delay [2];
  coef_row_t active_coef  [2];
  int        commit_cycle = -1;
  int        commit_delay [2];
  coef_row_t commit_coef  [2];

  int        cycle_delay [2][HISTORY];
  coef_row_t cycle_coef  [2][HISTORY];

  task automatic reset_registers();
    for (int ch = 0; ch < 2; ch++) begin
      shadow_delay[ch] = 0;
      active_delay[ch] = 0;
      shadow_coef[ch]  = reset_row();
      active_coef[ch]  = reset_row();
    end
    commit_cycle = -1;
  endtask

  // One word on the load interface in the next cycle
  task automatic load_word(int addr, int data);
    @(negedge core_clk);
    load_valid = 1'b1;
    load_addr  = 5'(addr);
    load_data  = to_bits12(data);
    if (addr < 16)
      shadow_coef[addr / 8][addr % 8] = to_signed12(to_bits12(data));
    else if (addr < 18)
      shadow_delay[addr - 16] = data & 'hFF;
  endtask

  task automatic load_row(int ch, coef_row_t row);
    for (int k = 0; k < TABLE_TAPS; k++)
      load_word(8 * ch + k, row[k]);
  endtask

  // Commit in the cycle after the last load word, as the solver does
  task automatic commit();
    @(negedge core_clk);
    load_valid   = 1'b0;
    load_commit  = 1'b1;
    commit_cycle = core_count;
    commit_delay = shadow_delay;
    commit_coef  = shadow_coef;
    @(negedge core_clk);
    load_commit = 1'b0;
  endtask

  task automatic load_end();
    @(negedge core_clk);
    load_valid = 1'b0;
  endtask

  // Active registers of the current cycle, kept for the checker
  task automatic record_registers(int cycle);
    if (!core_rst_n) begin
      reset_registers();
    end else if (commit_cycle >= 0 && cycle == commit_cycle + COMMIT_TO_ACTIVE) begin
      active_delay = commit_delay;
      active_coef  = commit_coef;
    end
    for (int ch = 0; ch < 2; ch++) begin
      cycle_delay[ch][cycle & (HISTORY - 1)] = active_delay[ch];
      cycle_coef[ch][cycle & (HISTORY - 1)]  = active_row(active_coef[ch]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Lane model

  // FIFO read register cycle minus link index, learned after every reset.
  // The search starts at lag_floor, which moves when the link runs faster or
  // stops.
  int lag = 0;
  int lag_floor = 0;

  typedef struct {
    lane_word_t result;
    bit         at_limit;
    bit         invalid_limit;
  } lane_expect_t;

  bit [TAP_LAG_MAX:0] tap_lags = '1;
  int                 tap_lag  = 0;

  function automatic lane_expect_t expect_lane(int ch, int cycle, int lane_lag, int taps_lag);
    fir_history_t history;
    lane_expect_t expected;
    int           read_cycle;
    int           index;
    for (int k = 0; k < FIR_TAPS; k++) begin
      read_cycle = cycle - READ_TO_OUT - k;
      index      = read_cycle - 1 - cycle_delay[ch][read_cycle & (HISTORY - 1)] - lane_lag;
      history[k] = line_word(index >= first_live && word_valid[index & (HISTORY - 1)], 1'b0,
                             word_sample[ch][index & (HISTORY - 1)]);
    end
    expected.result   = fir_output(cycle_coef[ch][(cycle - taps_lag) & (HISTORY - 1)], history);
    expected.at_limit      = history[0].valid && history[0].overrange;
    expected.invalid_limit = !history[0].valid && history[0].overrange;
    return expected;
  endfunction

  // ---------------------------------------------------------------------------
  // Output checker, half a cycle after each edge

  typedef enum int {LANES_OFF, LANES_ACQUIRE, LANES_TRACK} lanes_state_e;

  lanes_state_e lanes_state = LANES_OFF;
  int           release_cycle;
  int           acq_first;
  int           acq_words;

  logic [23:0] seen_data      [HISTORY];
  logic        seen_valid     [HISTORY];
  logic [1:0]  seen_overrange [HISTORY];

  int checked_words  = 0;
  int flags_at_limit = 0;
  int flags_clipped  = 0;
  int invalid_limits = 0;

  function automatic bit lanes_match(int cycle, int lane_lag, int taps_lag, bit with_flags);
    lane_expect_t expected [2];
    int           slot;
    slot = cycle & (HISTORY - 1);
    for (int ch = 0; ch < 2; ch++)
      expected[ch] = expect_lane(ch, cycle, lane_lag, taps_lag);
    if (seen_valid[slot] !== (expected[0].result.valid && expected[1].result.valid))
      return 1'b0;
    for (int ch = 0; ch < 2; ch++) begin
      if ($isunknown(seen_data[slot][12*ch +: 12])
          || to_signed12(seen_data[slot][12*ch +: 12]) != expected[ch].result.sample)
        return 1'b0;
      if (with_flags
          && seen_overrange[slot][ch] !== (expected[ch].result.valid && expected[ch].result.overrange))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Tap lags that this output rules out are dropped. If it rules out all of
  // them, the set is kept and the check below reports the miss.
  task automatic narrow_tap_lags(int cycle);
    bit [TAP_LAG_MAX:0] left;
    if ($onehot(tap_lags))
      return;
    left = '0;
    for (int candidate = 0; candidate <= TAP_LAG_MAX; candidate++)
      if (tap_lags[candidate] && lanes_match(cycle, lag, candidate, 1'b1))
        left[candidate] = 1'b1;
    if (left == '0)
      return;
    tap_lags = left;
    for (int candidate = TAP_LAG_MAX; candidate >= 0; candidate--)
      if (left[candidate])
        tap_lag = candidate;
    if ($onehot(left))
      $display("[%0t] new taps act on the output %0d cycles after they become active", $time, tap_lag);
  endtask

  task automatic check_cycle(int cycle);
    lane_expect_t expected [2];
    bit           flag;
    int           slot;
    slot = cycle & (HISTORY - 1);
    narrow_tap_lags(cycle);
    for (int ch = 0; ch < 2; ch++)
      expected[ch] = expect_lane(ch, cycle, lag, tap_lag);

    if (seen_valid[slot] !== (expected[0].result.valid && expected[1].result.valid))
      fail($sformatf("cycle %0d: out_valid %b, the model gives %b", cycle, seen_valid[slot],
                     expected[0].result.valid && expected[1].result.valid));

    for (int ch = 0; ch < 2; ch++) begin
      // An invalid lane word never carries the flag, even if its sum clipped
      flag = expected[ch].result.valid && expected[ch].result.overrange;
      if ($isunknown(seen_data[slot][12*ch +: 12])
          || to_signed12(seen_data[slot][12*ch +: 12]) != expected[ch].result.sample)
        fail($sformatf("cycle %0d lane %0d: out_data %0d, the model gives %0d (valid %b)", cycle, ch,
                       to_signed12(seen_data[slot][12*ch +: 12]), expected[ch].result.sample,
                       expected[ch].result.valid));
      if (seen_overrange[slot][ch] !== flag)
        fail($sformatf("cycle %0d lane %0d: out_overrange %b, the model gives %b (sample %0d, valid %b)",
                       cycle, ch, seen_overrange[slot][ch], flag, expected[ch].result.sample,
                       expected[ch].result.valid));

      checked_words++;
      if (flag && expected[ch].at_limit)
        flags_at_limit++;
      else if (flag)
        flags_clipped++;
      if (expected[ch].invalid_limit)
        invalid_limits++;
    end
  endtask

  // The lag that explains the first valid words after a reset must be unique
  task automatic acquire(int cycle);
    int found;
    int fits;
    if (acq_words == 0 && cycle - release_cycle > ACQ_LIMIT) begin
      fail($sformatf("no valid output %0d cycles after the reset", ACQ_LIMIT));
      lanes_state = LANES_OFF;
      return;
    end
    if (seen_valid[cycle & (HISTORY - 1)] !== 1'b1)
      return;
    if (acq_words == 0)
      acq_first = cycle;
    acq_words++;
    if (acq_words < ACQ_WORDS)
      return;

    fits = 0;
    for (int candidate = lag_floor; candidate <= lag_floor + LAG_MAX; candidate++) begin
      bit ok;
      ok = 1'b1;
      for (int c = acq_first - ACQ_LEAD; c <= cycle && ok; c++)
        ok = lanes_match(c, candidate, tap_lag, 1'b0);
      if (ok) begin
        found = candidate;
        fits++;
      end
    end
    if (fits != 1) begin
      fail($sformatf("%0d link alignments explain the first %0d valid words after the reset", fits, ACQ_WORDS));
      lanes_state = LANES_OFF;
      return;
    end

    lag         = found;
    lanes_state = LANES_TRACK;
    $display("[%0t] lanes follow the link from cycle %0d, lag %0d", $time, acq_first, lag);
    for (int c = acq_first - ACQ_LEAD; c <= cycle; c++)
      check_cycle(c);
  endtask

  always @(negedge core_clk) begin
    int slot;
    slot = core_count & (HISTORY - 1);
    record_registers(core_count);
    seen_data[slot]      = out_data;
    seen_valid[slot]     = out_valid;
    seen_overrange[slot] = out_overrange;

    if (!core_rst_n) begin
      if (out_valid !== 1'b0 || out_overrange !== 2'b00 || out_marker !== 2'b00)
        fail($sformatf("during reset: out_valid %b, out_overrange %b, out_marker %b", out_valid, out_overrange,
                       out_marker));
    end else begin
      if (out_marker !== 2'b00)
        fail($sformatf("cycle %0d: out_marker %b with no search open", core_count, out_marker));
      if (stamp_valid !== 2'b00)
        fail($sformatf("cycle %0d: stamp_valid %b with no search open", core_count, stamp_valid));
      if (ring_idle && ring_rst_n && ring_out_valid !== 1'b0)
        fail($sformatf("cycle %0d: ring_out_valid %b on an idle ring", core_count, ring_out_valid));
    end

    case (lanes_state)
      LANES_ACQUIRE: acquire(core_count);
      LANES_TRACK:   check_cycle(core_count);
      default:       ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sequences

  // Core reset asserted between edges and released on an edge, as the top's
  // reset synchronizer does. The link sends invalid words until QUIET cycles
  // after the release.
  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n  = 1'b0;
    lanes_state = LANES_OFF;
    first_live  = 1 << 30;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(negedge core_clk);
    release_cycle = core_count;
    acq_words     = 0;
    lanes_state   = LANES_ACQUIRE;
    repeat (QUIET) @(negedge core_clk);
    first_live = link_count + 1;
  endtask

  task automatic run_checked(int cycles, string what);
    int start;
    start = checked_words;
    repeat (cycles) @(negedge core_clk);
    if (lanes_state != LANES_TRACK)
      fail($sformatf("%s: lanes not tracked", what));
    else if (checked_words == start)
      fail($sformatf("%s: nothing checked", what));
  endtask

  function automatic coef_row_t make_row(int tap0, int tap1, int tap2, int tap3, int tap4, int tap5,
                                         int tap6, int tap7);
    coef_row_t row;
    row = '{tap0, tap1, tap2, tap3, tap4, tap5, tap6, tap7};
    return row;
  endfunction

  task automatic taps_timed();
    if (!$onehot(tap_lags))
      fail($sformatf("no output showed when new taps act (lags %b left)", tap_lags));
  endtask

  // D = 0 and tap 0 at unity after reset, a short load, then a reset in
  // mid-stream that must bring both back
  task automatic test_limits();
    core_reset(20);
    run_checked(600, "D 0 after power-up");

    load_word(16, 3);
    load_word(17, 1);
    load_row(1, make_row(768, 0, 0, 0, 0, 0, 0, 0));
    commit();
    run_checked(200, "D 3 and 1");

    core_reset(16);
    run_checked(400, "D 0 after a core reset");
    taps_timed();
  endtask

  // D and taps through the load interface
  task automatic test_loads();
    core_reset(20);
    run_checked(200, "D 0 after reset");

    // Upper bits of a delay word are ignored
    load_word(16, 'hF01);
    load_word(17, 6);
    load_row(1, make_row(512, 512, 0, 0, 0, 0, 0, 0));
    commit();
    run_checked(300, "D 1 and 6, two-tap average");

    // Gains that clip; taps 6 and 7 and addresses 18 to 31 are ignored
    load_word(16, 45);
    load_word(17, 9);
    load_row(0, make_row(1400, 500, -300, 200, 0, -100, 2047, -2048));
    load_row(1, make_row(-1024, 0, 0, 0, 0, 0, 0, 0));
    for (int addr = 18; addr < 32; addr++)
      load_word(addr, 'h5A5 + addr);
    commit();
    run_checked(300, "D 45 and 9, clipping gains");

    // Shadow registers act only at the commit
    gap_rate = 3;
    load_word(16, 200);
    load_word(17, 255);
    load_row(0, make_row(2047, -2048, 0, 0, 0, 0, 0, 0));
    load_row(1, make_row(300, 0, 0, 0, 0, 1800, 0, 0));
    load_end();
    run_checked(150, "loaded, not committed");
    commit();
    run_checked(400, "D 200 and 255");

    // The flag follows tap 0 even where the data comes from tap 1
    gap_rate = 5;
    load_word(16, 0);
    load_word(17, 0);
    load_row(0, make_row(0, 1024, 0, 0, 0, 0, 0, 0));
    load_row(1, make_row(1024, 1024, 0, 0, 0, 0, 0, 0));
    commit();
    run_checked(200, "D 0, data through tap 1");

    if (flags_clipped == 0)
      fail("no clipped output was flagged");
    taps_timed();
  endtask

  // ---------------------------------------------------------------------------
  // FIFO error flags over the register ring

  localparam int PART_ID         = 'h00;
  localparam int PART_STATUS     = 'h01;
  localparam int PART_ID_VALUE   = 'hD5A2;
  localparam int STATUS_ERROR    = 'h0001;
  localparam int STATUS_RUNNING  = 'h0002;
  localparam int STATUS_OVERFLOW = 'h0004;
  localparam int RING_DONE       = 0;
  localparam int RING_RESET      = 2;
  localparam int RING_TIMEOUT    = 120;

  localparam int SETTLE_CYCLES  = 60;
  localparam int EVENT_CYCLES   = 16;
  localparam int RECOVER_CYCLES = 150;
  localparam int FRAME_LEAD     = 8;
  localparam int OFFSET_MAX     = 60;

  int ring_phase = 0;

  always @(posedge core_clk) begin
    if (ring_locked) begin
      ring_phase = (ring_phase + 1) % ring_ratio;
      if (ring_phase == 0 || ring_phase == ring_ratio / 2) begin
        #(core_period / 4.0);
        ring_clk = (ring_phase == 0);
      end
    end
  end

  // Ring host
  logic [7:0] answer_bytes [4];
  logic [7:0] answer_frame [4];
  int         answer_fill  = 0;
  int         answers_seen = 0;
  bit         request_open = 1'b0;
  int         frame_cycle  = 0;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      answer_fill = 0;
    end else if (!ring_idle) begin
      if (ring_out_valid === 1'b1) begin
        answer_bytes[answer_fill] = ring_out_data;
        answer_fill++;
        if (answer_fill == 4) begin
          answer_fill  = 0;
          answer_frame = answer_bytes;
          if (!request_open)
            fail($sformatf("ring answer for address 0x%02h with no request open", answer_bytes[1]));
          request_open = 1'b0;
          answers_seen++;
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is unknown");
      end else if (answer_fill != 0) begin
        fail("ring answer frame cut short");
        answer_fill = 0;
      end
    end
  end

  // One access to the partition (hop 0); the caller must be at a falling edge of ring_clk
  task automatic ring_access(bit write, int address, int data, output int status, output int read_data);
    logic [7:0] frame [4];
    int         seen;
    int         waited;
    frame[0]     = {write ? 2'd1 : 2'd2, 3'd0, 3'd0};
    frame[1]     = address[7:0];
    frame[2]     = data[15:8];
    frame[3]     = data[7:0];
    seen         = answers_seen;
    request_open = 1'b1;
    frame_cycle  = core_count;
    for (int i = 0; i < 4; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = frame[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    waited = 0;
    while (answers_seen == seen && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (answers_seen == seen) begin
      fail($sformatf("no ring answer for %s of address 0x%02h", write ? "write" : "read", address));
      request_open = 1'b0;
      status       = -1;
      read_data    = 0;
      return;
    end
    if (answer_frame[0][7:6] != 2'd3 || answer_frame[0][5:3] != 3'd0)
      fail($sformatf("ring answer header 0x%02h", answer_frame[0]));
    if (answer_frame[1] != address[7:0])
      fail($sformatf("ring answer for address 0x%02h, request was 0x%02h", answer_frame[1], address));
    status    = answer_frame[0][2:0];
    read_data = {answer_frame[2], answer_frame[3]};
  endtask

  task automatic reg_write(int address, int data);
    int status;
    int echo;
    @(negedge ring_clk);
    ring_access(1'b1, address, data, status, echo);
    if (status != RING_DONE)
      fail($sformatf("write of address 0x%02h answered with status %0d", address, status));
  endtask

  task automatic reg_read(int address, output int data);
    int status;
    @(negedge ring_clk);
    ring_access(1'b0, address, 0, status, data);
    if (status != RING_DONE)
      fail($sformatf("read of address 0x%02h answered with status %0d", address, status));
  endtask

  task automatic reg_expect(int address, int mask, int expected, string what);
    int data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: address 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h", what, address, data,
                     expected, mask));
  endtask

  function automatic fifo_flags_t status_flags(int data);
    fifo_flags_t flags;
    flags.error    = (data & STATUS_ERROR) != 0;
    flags.overflow = (data & STATUS_OVERFLOW) != 0;
    return flags;
  endfunction

  function automatic int flags_status(fifo_flags_t flags);
    return (flags.error ? STATUS_ERROR : 0) | (flags.overflow ? STATUS_OVERFLOW : 0);
  endfunction

  function automatic string flags_text(fifo_flags_t flags);
    return $sformatf("FIFO_ERROR %0d FIFO_OVERFLOW %0d", flags.error, flags.overflow);
  endfunction

  task automatic expect_flags(fifo_flags_t expected, string what);
    reg_expect(PART_STATUS, STATUS_ERROR | STATUS_OVERFLOW, flags_status(expected), what);
  endtask

  // ---------------------------------------------------------------------------
  // Link events

  // Twice the core rate (overflow) or stopped (underflow) for EVENT_CYCLES
  // core cycles, from the cycle in which core_count reaches start
  task automatic link_event(bit overflow, int start);
    if (start < core_count)
      fail($sformatf("bench: link event planned for cycle %0d in cycle %0d", start, core_count));
    wait (core_count >= start);
    link_mode = overflow ? LINK_FAST : LINK_STOP;
    repeat (EVENT_CYCLES) @(posedge core_clk);
    link_mode = LINK_RUN;
  endtask

  // An event, and the FIFO back to running
  task automatic link_error(bit overflow);
    @(posedge core_clk);
    link_event(overflow, core_count + 1);
    repeat (RECOVER_CYCLES) @(posedge core_clk);
  endtask

  // Core reset with the lanes unchecked, and the FIFO running again
  task automatic flag_reset();
    lanes_state = LANES_OFF;
    first_live  = 1 << 30;
    link_mode   = LINK_RUN;
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
  endtask

  // Lag search around the lag of a link that has run at the core rate
  // since the last event
  task automatic lanes_floor();
    lag_floor = core_count - link_count - LAG_MAX / 4;
  endtask

  // The lanes are found again after a FIFO error, once the link has sent
  // invalid words across the restart
  task automatic lanes_error(bit overflow);
    lanes_state = LANES_OFF;
    first_live  = 1 << 30;
    link_error(overflow);
    lanes_floor();
    @(negedge core_clk);
    release_cycle = core_count;
    acq_words     = 0;
    lanes_state   = LANES_ACQUIRE;
    repeat (QUIET) @(negedge core_clk);
    first_live = link_count + 1;
  endtask

  // ---------------------------------------------------------------------------
  // Trials
  //
  // A STATUS frame starts in cycle F and the link event in cycle F + offset.
  // A read returns the flags it sampled; a clearing write is followed by a
  // read once the FIFO runs again. Underflows start from the flags that an
  // overflow leaves, cleared first for a read.

  function automatic fifo_flags_t flags_of(bit error, bit overflow);
    fifo_flags_t flags;
    flags.error    = error;
    flags.overflow = overflow;
    return flags;
  endfunction

  task automatic flag_trial(bit overflow, bit clear, int offset, output fifo_flags_t prior,
                            output fifo_flags_t seen);
    int status;
    int data;
    int reference;
    flag_reset();
    prior = flags_of(1'b0, 1'b0);
    if (!overflow) begin
      link_error(1'b1);
      if (clear)
        prior = flags_of(1'b1, 1'b1);
      else
        reg_write(PART_STATUS, STATUS_ERROR);
    end

    @(negedge ring_clk);
    reference = core_count;
    fork
      begin
        repeat (FRAME_LEAD) @(negedge ring_clk);
        ring_access(clear, PART_STATUS, clear ? STATUS_ERROR : 0, status, data);
      end
      link_event(overflow, reference + ring_ratio * FRAME_LEAD + offset);
    join
    if (frame_cycle != reference + ring_ratio * FRAME_LEAD)
      fail($sformatf("bench: frame started in cycle %0d, planned for %0d", frame_cycle,
                     reference + ring_ratio * FRAME_LEAD));
    if (status != RING_DONE)
      fail($sformatf("STATUS %s at offset %0d answered with status %0d", clear ? "write" : "read", offset, status));
    if (clear) begin
      repeat (RECOVER_CYCLES) @(posedge core_clk);
      reg_read(PART_STATUS, data);
    end
    seen = status_flags(data);
  endtask

  // Flags the access meets set (read) or leaves set (clear)
  task automatic flag_probe(bit overflow, bit clear, int offset, output bit set);
    fifo_flags_t prior;
    fifo_flags_t seen;
    fifo_flags_t error_state;
    flag_trial(overflow, clear, offset, prior, seen);
    error_state = fifo_flags_next(prior, clear, !overflow, overflow);
    if (!clear) begin
      set = seen.error;
      if (seen != prior && seen != error_state)
        fail($sformatf("%s read at offset %0d: %s, expected %s or %s", overflow ? "overflow" : "underflow", offset,
                       flags_text(seen), flags_text(prior), flags_text(error_state)));
    end else begin
      set = seen.error;
      if (seen != error_state && seen != flags_of(1'b0, 1'b0))
        fail($sformatf("%s clear at offset %0d: %s, expected %s or both clear", overflow ? "overflow" : "underflow",
                       offset, flags_text(seen), flags_text(error_state)));
    end
  endtask

  // Binary search for the offset after which the probe changes; returns the
  // last offset with the value seen at the earliest offset
  task automatic flag_boundary(bit overflow, bit clear, output int boundary);
    int low;
    int high;
    int middle;
    bit low_set;
    bit high_set;
    bit middle_set;
    low  = -ring_ratio * FRAME_LEAD + 1;
    high = OFFSET_MAX;
    flag_probe(overflow, clear, low, low_set);
    flag_probe(overflow, clear, high, high_set);
    if (low_set == high_set) begin
      fail($sformatf("%s %s: the same outcome at offsets %0d and %0d", overflow ? "overflow" : "underflow",
                     clear ? "clear" : "read", low, high));
      boundary = low;
      return;
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      flag_probe(overflow, clear, middle, middle_set);
      if (middle_set == low_set)
        low = middle;
      else
        high = middle;
    end
    boundary = low;
  endtask

  // Outcome of a clear placed against the read boundary. A read at offset
  // read_last is the last to see the error, so its error registered in the
  // cycle before that read sampled. Reads and writes of STATUS take the same
  // path to the core side, so a clear at offset read_last + 1 is performed in
  // the cycle in which the error registers.
  task automatic flag_collision(bit overflow, int read_last, int offset, string what);
    fifo_flags_t prior;
    fifo_flags_t seen;
    fifo_flags_t expected;
    flag_trial(overflow, 1'b1, offset, prior, seen);
    expected = fifo_flags_after(prior, overflow, offset - (read_last + 1), 0);
    if (seen != expected)
      fail($sformatf("%s: %s after the clear, expected %s", what, flags_text(seen), flags_text(expected)));
  endtask

  // ---------------------------------------------------------------------------
  // Run

  task automatic test_overflow();
    int read_last  [2];
    int clear_last [2];
    int status;
    int data;

    // Lanes, ID and flags after reset
    core_reset(20);
    run_checked(300, "after reset");
    reg_expect(PART_ID, 'hFFFF, PART_ID_VALUE, "partition ID");
    reg_expect(PART_STATUS, 'h0007, STATUS_RUNNING, "STATUS after reset");

    // Both flags in one cycle on an overflow, FIFO_ERROR alone on an underflow
    for (int kind = 1; kind >= 0; kind--) begin
      flag_boundary(kind, 1'b0, read_last[kind]);
      flag_boundary(kind, 1'b1, clear_last[kind]);
      $display("%s: the last read to see the flags and the last clear to leave them clear start %0d and %0d cycles before the link event",
               kind ? "overflow" : "underflow", read_last[kind], clear_last[kind]);
      if (clear_last[kind] != read_last[kind])
        fail($sformatf("%s: the clear boundary (offset %0d) is not one cycle before the read boundary (offset %0d)",
                       kind ? "overflow" : "underflow", clear_last[kind] + 1, read_last[kind] + 1));
      flag_collision(kind, read_last[kind], read_last[kind] + 1,
                     $sformatf("%s in the cycle of the clear", kind ? "overflow" : "underflow"));
      flag_collision(kind, read_last[kind], read_last[kind],
                     $sformatf("%s one cycle before the clear", kind ? "overflow" : "underflow"));
      flag_collision(kind, read_last[kind], read_last[kind] + 2,
                     $sformatf("%s one cycle after the clear", kind ? "overflow" : "underflow"));
    end

    // An overflow over an earlier underflow, and writes that clear nothing
    flag_reset();
    link_error(1'b0);
    expect_flags(flags_of(1'b1, 1'b0), "underflow");
    link_error(1'b1);
    expect_flags(flags_of(1'b1, 1'b1), "overflow after an underflow");
    reg_write(PART_STATUS, STATUS_OVERFLOW);
    expect_flags(flags_of(1'b1, 1'b1), "after a write of bit 2 alone");
    reg_write(PART_STATUS, 'hFFFE);
    expect_flags(flags_of(1'b1, 1'b1), "after a write with bit 0 clear");
    reg_write(PART_STATUS, STATUS_ERROR);
    reg_expect(PART_STATUS, 'h0007, STATUS_RUNNING, "after the clear");

    // Ring reset alone in mid-traffic, with the lanes checked throughout
    lanes_floor();
    core_reset(20);
    run_checked(200, "before the overflow");
    lanes_error(1'b1);
    run_checked(300, "after the overflow");
    reg_expect(PART_STATUS, 'h0007, STATUS_ERROR | STATUS_RUNNING | STATUS_OVERFLOW, "after the overflow");
    @(negedge ring_clk);
    #(ring_ratio * core_period * 0.37);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    request_open = 1'b0;
    ring_rst_n   = 1'b1;
    ring_access(1'b0, PART_STATUS, 0, status, data);
    if (status == RING_DONE && (data & 'h0005) != 'h0005)
      fail($sformatf("first STATUS read after the ring reset reads 0x%04h", data));
    else if (status != RING_DONE && status != RING_RESET)
      fail($sformatf("first STATUS read after the ring reset answered with status %0d", status));
    reg_expect(PART_STATUS, 'h0007, STATUS_ERROR | STATUS_RUNNING | STATUS_OVERFLOW, "after the ring reset");
    run_checked(200, "after the ring reset");

    // Core reset alone in mid-traffic, a read in the first ring cycle after it
    fork
      core_reset(16);
      begin
        @(posedge core_rst_n);
        @(negedge ring_clk);
        ring_access(1'b0, PART_STATUS, 0, status, data);
        if (status == RING_DONE && (data & 'h0005) != 0)
          fail($sformatf("first STATUS read after the core reset reads 0x%04h", data));
        else if (status != RING_DONE && status != RING_RESET)
          fail($sformatf("first STATUS read after the core reset answered with status %0d", status));
      end
    join
    run_checked(300, "after the core reset");
    reg_expect(PART_STATUS, 'h0007, STATUS_RUNNING, "after the core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog and run selection

  function automatic real watchdog_us(string name);
    case (name)
      "limits":   return 40.0;
      "loads":    return 60.0;
      "overflow": return 300.0;
      default:    return 5.0;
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
      word_valid[slot] = 1'b0;
      for (int ch = 0; ch < 2; ch++) begin
        word_sample[ch][slot] = 0;
        cycle_delay[ch][slot] = 0;
        cycle_coef[ch][slot]  = reset_row();
      end
    end
    reset_registers();
    $display("test %s, core period %0.3f ns", test_name, core_period);

    case (test_name)
      "limits":   test_limits();
      "loads":    test_loads();
      "overflow": test_overflow();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d lane words checked: %0d flagged at a code limit, %0d flagged for clipping, %0d invalid at a limit",
             checked_words, flags_at_limit, flags_clipped, invalid_limits);
    if (flags_at_limit == 0 || invalid_limits == 0)
      fail("the stimulus reached no flagged limit or no invalid word at a limit");
    repeat (4) @(posedge core_clk);
    finish_bench();
  end

endmodule
