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
  // cycles before the read. The coefficients of output t are those active in
  // cycle t - TAP_TO_OUT, when its tap 0 word sits in the tap register. A
  // commit seen at the pins in cycle p makes the new D and taps active from
  // cycle p + COMMIT_TO_ACTIVE.
  localparam int READ_TO_OUT      = 9;
  localparam int TAP_TO_OUT       = 6;
  localparam int COMMIT_TO_ACTIVE = 2;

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
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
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
  // FIFO crossing stays fixed between resets
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(core_period * 0.3);
    forever begin
      #(core_period / 2.0);
      link_clk = ~link_clk;
    end
  end

  // Ring idle, out of reset after five cycles. Both resets start high so that
  // their first fall reaches the flops behind clock gates, which see no edge
  // before the first load.
  initial begin
    #1.0;
    ring_rst_n = 1'b0;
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

  // FIFO read register cycle minus link index, learned after every reset
  int lag = 0;

  typedef struct {
    lane_word_t result;
    bit         at_limit;
    bit         invalid_limit;
  } lane_expect_t;

  function automatic lane_expect_t expect_lane(int ch, int cycle, int lane_lag);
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
    expected.result   = fir_output(cycle_coef[ch][(cycle - TAP_TO_OUT) & (HISTORY - 1)], history);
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

  function automatic bit lanes_match(int cycle, int lane_lag);
    lane_expect_t expected [2];
    int           slot;
    slot = cycle & (HISTORY - 1);
    for (int ch = 0; ch < 2; ch++)
      expected[ch] = expect_lane(ch, cycle, lane_lag);
    if (seen_valid[slot] !== (expected[0].result.valid && expected[1].result.valid))
      return 1'b0;
    for (int ch = 0; ch < 2; ch++)
      if ($isunknown(seen_data[slot][12*ch +: 12])
          || to_signed12(seen_data[slot][12*ch +: 12]) != expected[ch].result.sample)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_cycle(int cycle);
    lane_expect_t expected [2];
    bit           flag;
    int           slot;
    slot = cycle & (HISTORY - 1);
    for (int ch = 0; ch < 2; ch++)
      expected[ch] = expect_lane(ch, cycle, lag);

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
    for (int candidate = 0; candidate <= LAG_MAX; candidate++) begin
      bit ok;
      ok = 1'b1;
      for (int c = acq_first - ACQ_LEAD; c <= cycle && ok; c++)
        ok = lanes_match(c, candidate);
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
      if (ring_rst_n && ring_out_valid !== 1'b0)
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
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog and run selection

  function automatic real watchdog_us(string name);
    case (name)
      "limits": return 40.0;
      "loads":  return 60.0;
      default:  return 5.0;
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
      "limits": test_limits();
      "loads":  test_loads();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d lane words checked: %0d flagged at a code limit, %0d flagged for clipping, %0d invalid at a limit",
             checked_words, flags_at_limit, flags_clipped, invalid_limits);
    if (flags_at_limit == 0 || invalid_limits == 0)
      fail("the stimulus reached no flagged limit or no invalid word at a limit");
    repeat (4) @(posedge core_clk);
    finish_bench();
  end

endmodule
