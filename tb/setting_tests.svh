  // ---------------------------------------------------------------------------
  // TAP resets after memory BIST runs, and settings written while a
  // calibration runs

  // East port against the model while the lanes are off, so that a disturbed
  // stretch fails once instead of in every cycle
  bit east_quiet_on    = 1'b0;
  int east_quiet_count = 0;
  int east_quiet_bad   = 0;
  int east_quiet_first = 0;

  always @(negedge core_clk) begin
    if (east_quiet_on && core_rst_n)
      east_quiet_check(core_count);
  end

  task automatic east_quiet_check(int cycle);
    bit valid;
    bit good;
    int sample0;
    int sample1;
    good = (out_valid === 1'b1);
    for (int adc = 0; adc < ADCS; adc++)
      if (!lane_expect(adc, cycle, lane_offset[adc], lane_coef[adc], lane_first[adc], valid, sample0, sample1)
          || !valid || sample0 != east_sample(out_data, 2*adc) || sample1 != east_sample(out_data, 2*adc+1))
        good = 1'b0;
    if (!good && east_quiet_bad == 0)
      east_quiet_first = cycle;
    if (!good)
      east_quiet_bad++;
    east_quiet_count++;
  endtask

  task automatic east_quiet_begin();
    east_quiet_count = 0;
    east_quiet_bad   = 0;
    east_quiet_on    = 1'b1;
    for (int adc = 0; adc < ADCS; adc++)
      lane_state[adc] = LANE_OFF;
  endtask

  // The lanes go back to tracking only if every word matched
  task automatic east_quiet_end(string what);
    east_quiet_on = 1'b0;
    if (east_quiet_bad != 0) begin
      fail($sformatf("%s: the east port left the model in %0d of %0d cycles, first in cycle %0d",
                     what, east_quiet_bad, east_quiet_count, east_quiet_first));
      return;
    end
    for (int adc = 0; adc < ADCS; adc++)
      lane_state[adc] = LANE_TRACK;
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST and TAP resets

  function automatic logic [15:0] bist_result(int fault);
    logic [11:0] fails;
    fails = '0;
    if (fault >= 0)
      fails[fault] = 1'b1;
    return {fails, 1'b0, fails == '0, 2'b10};
  endfunction

  task automatic bist_run(int fault, string what);
    logic [31:0] captured;
    logic [15:0] status;
    int          polls;
    int          started_before;
    int          started_after;
    for (int adc = 0; adc < ADCS; adc++)
      lane_state[adc] = LANE_OFF;
    tap_instruction(IR_MBIST_CTRL);
    started_before = core_count;
    tap_dr(8, (fault < 0) ? 32'h01 : (32'h03 | (fault << 4)), captured);
    started_after = core_count;
    tap_instruction(IR_MBIST_STATUS);
    mbist_poll(started_before, started_after, what, status, polls);
    $display("%s: MBIST_STATUS 0x%04h after %0d polls", what, status, polls);
    if (status !== bist_result(fault))
      fail($sformatf("%s: MBIST_STATUS 0x%04h, expected 0x%04h", what, status, bist_result(fault)));
    lanes_restart(1'b0);
    wait_lanes(600, what);
  endtask

  // trst_n low for low_ns, five tck with tms high, and MBIST_STATUS read
  // settle core cycles later. Nothing may start, so the status keeps the
  // last result.
  task automatic bist_tap_reset(real low_ns, int settle, logic [15:0] last, string what);
    logic [15:0] status;
    @(negedge tck);
    trst_n = 1'b0;
    #(low_ns);
    trst_n = 1'b1;
    tap_reset();
    repeat (settle) @(posedge core_clk);
    tap_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    if (status !== last)
      fail($sformatf("%s: MBIST_STATUS 0x%04h, expected 0x%04h as before the reset", what, status, last));
  endtask

  // After rounds 1 and 2 of the mbist run. Round 0 leaves the start toggle
  // at its reset level (two starts, then a TAP reset), so the reset after
  // round 1 follows one start and the reset after round 2 two, and round 2
  // is a start after a TAP reset.
  task automatic bist_round_tap_reset(int round, logic [15:0] last);
    if (round == 1)
      bist_tap_reset(1000.0, 20, last, "TAP reset after one BIST start");
    else if (round == 2)
      bist_tap_reset(3000.0, 200, last, "TAP reset after two BIST starts");
  endtask

  // In test mode, one BIST start at D 0, where the east port does not read
  // the macros. A core reset brings every D to 0, and the coefficient table
  // is written again after the run.
  task automatic bist_start_east();
    core_reset(4);
    wait_lanes(300, "core reset before the BIST start");
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    tap_reset();
    bist_run(-1, "BIST in test mode");
    for (int phase = 0; phase < PHASES; phase++)
      table_known[phase] = 1'b0;
  endtask

  // After a calibration to D 40, which reads the delay lines from their
  // macros, so that a BIST run started by the TAP reset shows at the east
  // port
  task automatic bist_tap_reset_east();
    string what;
    what = "TAP reset after one BIST start, east port";
    program_thresholds(100, 20);
    @(negedge core_clk);
    launch(even_plan(), "calibration before the TAP reset");
    wait_fired(INJECTIONS);
    finish_full("calibration before the TAP reset");
    for (int adc = 0; adc < ADCS; adc++)
      if (lane_delay[adc] == 0)
        fail($sformatf("bench: %s, ADC %0d at D 0", what, adc));
    east_quiet_begin();
    bist_tap_reset(1000.0, 20, bist_result(-1), what);
    repeat (200) @(posedge core_clk);
    east_quiet_end(what);
  endtask

  // ---------------------------------------------------------------------------
  // REF_ADC and BASE_DELAY written during a calibration, in test mode. The
  // write latency and r are known here, so each write acts in a chosen
  // cycle relative to the solver's computes. The result must come from the
  // settings at the start.

  typedef struct {
    int address;
    int value;
    int offset;
  } setting_point_t;

  function automatic string setting_name(int address);
    return (address == REG_REF_ADC) ? "REF_ADC" : "BASE_DELAY";
  endfunction

  // Each ADC's delay is named by the settings it came from. The lanes are
  // off over the commit, and the east port must then carry the D and taps
  // of the delays loaded at the FIFO crossing it had before.
  task automatic setting_write(cal_plan_t p, setting_point_t point);
    cal_plan_t      written;
    solver_result_t start_result;
    solver_result_t written_result;
    int             report;
    int             status;
    int             data;
    int             delays [ADCS];
    bit             matched;
    string          what;
    string          from;

    written = p;
    if (point.address == REG_REF_ADC)
      written.ref_adc = point.value;
    else
      written.base_delay = point.value;
    write_needed_rows(written);

    launch(p, "setting write");
    wait_fired(INJECTIONS);
    report = last_report();
    what = $sformatf("%s %0d written in r %s %0d (%s)", setting_name(point.address), point.value,
                     point.offset < 0 ? "-" : "+", point.offset < 0 ? -point.offset : point.offset,
                     solver_state(report, report + point.offset));
    for (int adc = 0; adc < ADCS; adc++) begin
      commit_pending[adc] = 1'b0;
      lane_state[adc]     = LANE_OFF;
    end
    write_at(report + point.offset - write_latency, point.address, point.value, what);
    if (point.address == REG_REF_ADC)
      reg_ref = point.value;
    else
      reg_base = point.value;

    wait_cycle(commit_cycle(report) + 4);
    host_read(TOP_HOP, REG_STATUS, what, status);
    start_result   = cal_expected;
    written_result = solve_delays(cal_sum, cal_found, written.ref_adc, written.base_delay, active_delay);
    matched        = 1'b1;
    from           = "";
    for (int adc = 0; adc < ADCS; adc++) begin
      host_read(TOP_HOP, REG_DELAY0 + adc, what, delays[adc]);
      if (delays[adc] == start_result.delay[adc]) begin
        from = {from, " start"};
      end else if (delays[adc] == written_result.delay[adc]) begin
        from = {from, " written"};
        matched = 1'b0;
      end else begin
        from = {from, " neither"};
        matched = 1'b0;
      end
    end
    if (!matched || (status & STATUS_CAL) != ('h0002 | (int'(start_result.clamped) << 8)))
      fail($sformatf("%s: STATUS 0x%04h, DELAY0..3 %0d %0d %0d %0d from the settings:%s; those at the start give %0d %0d %0d %0d, those written %0d %0d %0d %0d",
                     what, status, delays[0], delays[1], delays[2], delays[3], from,
                     start_result.delay[0], start_result.delay[1], start_result.delay[2], start_result.delay[3],
                     written_result.delay[0], written_result.delay[1], written_result.delay[2],
                     written_result.delay[3]));
    else
      $display("%s: DELAY0..3 %0d %0d %0d %0d, from the settings at the start", what, delays[0], delays[1],
               delays[2], delays[3]);
    check_first_fire(what);

    // The east port follows the delays loaded
    for (int adc = 0; adc < ADCS; adc++) begin
      host_expect(adc + 1, PART_DELAY, 'hFFFF, (delays[adc] >> 6) * 257, $sformatf("%s: partition DELAY", what));
      active_delay[adc] = delays[adc];
      lane_delay[adc]   = delays[adc] >> 6;
      lane_offset[adc]  = fifo_offset[adc] + lane_delay[adc];
      lane_coef[adc]    = active_row(coef_row_lookup(table_taps, delays[adc]));
      lane_first[adc]   = -NEVER;
    end
    cal_active  = 1'b0;
    start_frame = NEVER;
    east_quiet_begin();
    repeat (300) @(posedge core_clk);
    east_quiet_end(what);
  endtask

  // ADC 1 is the reference. ADCs 0, 2 and 3 lag it by 378, 146 and 154
  // sixty-fourths, so every ADC's delay changes with either setting.
  task automatic solver_setting_writes();
    cal_plan_t      p;
    setting_point_t points [$];
    int             gaps [5];
    watch_on = 1'b1;
    program_thresholds(100, 20);
    set_steps(FIRE_WIDTH, WINDOW, INTERVAL);
    p = late_plan(1, 63, 378, 0, 146, 154);

    // Before the last report, between two computes, and after the last
    gaps = '{-40, 14, 36, 58, 80};
    foreach (gaps[i])
      points.push_back('{REG_BASE_DELAY, 76, gaps[i]});
    for (int i = 1; i < 4; i++)
      points.push_back('{REG_REF_ADC, 3, gaps[i]});
    foreach (points[i])
      setting_write(p, points[i]);
  endtask

  // ---------------------------------------------------------------------------
  // STEP_WIDTH and STEP_WINDOW written during a firing, in test mode. A
  // firing keeps the width and window it started with, and its interval
  // counts from its own window, so the bench takes each setting from the
  // cycle that the write acts in and check_fire holds every pulse and
  // interval to the settings of its rise. The writes act far from any rise,
  // because the cycle in which a step register takes a write is known only
  // to be near that of CAL_CTRL.

  localparam int STEP_WIDE     = 8;
  localparam int STEP_NARROW   = 3;
  localparam int STEP_OPEN     = 90;
  localparam int STEP_SHUT     = 30;
  localparam int STEP_CUT      = 50;
  localparam int STEP_LATE     = 55;
  localparam int NARROW_FIRING = 3;
  localparam int SHUT_FIRING   = 9;

  // A write of a step register that acts in cycle target
  task automatic step_write_at(int target, int address, int value, string what);
    int status;
    int echo;
    frame_at(target - write_latency, what);
    host_begin(1'b0, 1'b1, TOP_HOP, address, value);
    wait_cycle(target);
    if (address == REG_STEP_WIDTH)
      reg_width = value;
    else
      reg_window = value;
    host_end(status, echo);
    if (status != RING_DONE)
      fail($sformatf("%s: answered with status %0d", what, status));
  endtask

  // Skews set from the model so that every ADC gets D 40, each with its own
  // phase row
  function automatic cal_plan_t even_plan();
    cal_plan_t      p;
    solver_result_t preview;
    int             phases [ADCS];
    p            = default_plan();
    p.ref_adc    = 2;
    p.base_delay = 40;
    p.offset     = '{0, 9};
    phases       = '{17, 45, 0, 30};
    preview      = preview_calibration(p);
    for (int adc = 0; adc < ADCS; adc++)
      if (adc != p.ref_adc)
        p.skew[adc] = preview.delay[adc] - (64 * p.base_delay + phases[adc]);
    return p;
  endfunction

  // STEP_INTERVAL 0, so every interval is the firing's window plus 16.
  // STEP_WIDTH falls from 8 to 3 in the fifth cycle of a pulse, and
  // STEP_WINDOW from 90 to 30 in the 50th cycle of a window whose crossings
  // sit 55 samples late, past the cut, so that a window cut short loses them.
  // A new window below 34 has its gap over at the cut, which makes the next
  // firing due at once on a sequencer that reads the window live. BASE_DELAY
  // 44 moves every delay away from those of the calibration before.
  task automatic step_setting_writes();
    cal_plan_t p;
    string     what;
    what = "STEP_WIDTH and STEP_WINDOW written during a firing";
    set_steps(STEP_WIDE, STEP_OPEN, 0);
    @(negedge core_clk);
    p                   = even_plan();
    p.base_delay        = 44;
    p.shifted_injection = SHUT_FIRING;
    p.shift             = STEP_LATE;
    launch(p, what);

    wait_fired(NARROW_FIRING);
    step_write_at(fire_rise_at + firing_interval(0, STEP_OPEN) + 4, REG_STEP_WIDTH, STEP_NARROW,
                  $sformatf("%s: STEP_WIDTH %0d", what, STEP_NARROW));
    wait_fired(SHUT_FIRING + 1);
    step_write_at(fire_rise_at + STEP_CUT, REG_STEP_WINDOW, STEP_SHUT, $sformatf("%s: STEP_WINDOW %0d", what, STEP_SHUT));
    wait_fired(INJECTIONS);
    finish_full(what);
    set_steps(FIRE_WIDTH, WINDOW, INTERVAL);
  endtask

  // ---------------------------------------------------------------------------
  // Each continuation runs in a process of its own, as those of the abort

  int setting_run      = 0;
  bit setting_run_over = 1'b0;

  initial begin
    wait (setting_run == 1);
    solver_setting_writes();
    bist_start_east();
    bist_tap_reset_east();
    step_setting_writes();
    setting_run_over = 1'b1;
  end

  task automatic start_setting_run(int number);
    setting_run = number;
    wait (setting_run_over);
  endtask
