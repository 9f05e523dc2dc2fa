  // ---------------------------------------------------------------------------
  // Calibration abort

  localparam int CAL_START      = 1;
  localparam int CAL_ABORT      = 2;
  localparam int STATUS_BUSY    = 'h0001;
  localparam int STATUS_ABORTED = 'h0040;
  localparam int STATUS_CAL     = 'hFF47;
  localparam int STATUS_CAPTURE = 'h0038;
  localparam int LONG_WIDTH     = 255;
  localparam int LONG_INTERVAL  = 272;
  localparam int SHORT_INTERVAL = 80;
  localparam int CLOSE_INTERVAL = 200;
  localparam int QUIET_CYCLES   = 300;
  localparam int READ_MAX       = 48;
  localparam int FREEZE_CYCLES  = 272;
  localparam int REPORT_MAX     = 8;

  // Port watch
  bit watch_on          = 1'b0;
  bit watch_fire        = 1'b0;
  bit cal_cut           = 1'b0;
  int abort_cycle       = NEVER;
  int fire_rise_at      = -NEVER;
  int fire_fall_at      = -NEVER;
  int ledger_fires      = 0;
  int ledger_first_fire = NEVER;

  // Measured in test mode: frame start to the cycle in which a CAL_CTRL write
  // acts, frame start to the cycle a top read samples, a start to its first
  // step_fire, and the crossing sample in the FIFO read register to its report
  int write_latency = -1;
  int read_latency  = -1;
  int start_latency = -1;
  int report_lag    = -1;
  int start_frame   = NEVER;
  int frame_cycle   = 0;
  int answer_cycle  = 0;

  always @(negedge core_clk) begin
    if (watch_on && monitor_on && core_rst_n)
      watch_ports(core_count);
  end

  // Once an abort has counted, the east port must stay on the committed
  // delays, so no lane may switch to the predicted ones
  task automatic watch_ports(int cycle);
    if (step_fire === 1'b1 && !watch_fire) begin
      if (cycle > abort_cycle + ABORT_FIRE_LAST)
        fail($sformatf("step_fire rose in cycle %0d, the abort acted by cycle %0d", cycle, abort_cycle));
      fire_rise_at = cycle;
      if (ledger_fires == 0)
        ledger_first_fire = cycle;
      ledger_fires++;
    end else if (step_fire !== 1'b1 && watch_fire) begin
      fire_fall_at = cycle;
    end
    watch_fire = (step_fire === 1'b1);
    if (cal_cut)
      for (int adc = 0; adc < ADCS; adc++)
        commit_pending[adc] = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Ring frames. The compiled model copies a task into every place that calls
  // it, and the ring host is large, so every frame of these runs goes through
  // one process.

  bit host_busy = 1'b0;
  bit host_send_only;
  bit host_write;
  int host_hop;
  int host_address;
  int host_data;
  int host_status;
  int host_read_data;

  always begin
    wait (host_busy);
    if (host_send_only) begin
      ring_send(host_write ? 1 : 2, host_hop, host_address, host_data);
    end else begin
      ring_access(host_write, host_hop, host_address, host_data, host_status, host_read_data);
      answer_cycle = core_count;
    end
    host_busy = 1'b0;
  end

  // Starts a frame at a falling edge of ring_clk and returns at once, so that
  // the caller can act beside it. A fork would do the same, but the compiled
  // model does not build one correctly in these runs.
  task automatic host_begin(bit send_only, bit write, int hop, int address, int data);
    host_send_only = send_only;
    host_write     = write;
    host_hop       = hop;
    host_address   = address;
    host_data      = data;
    host_busy      = 1'b1;
  endtask

  task automatic host_end(output int status, output int read_data);
    wait (!host_busy);
    status    = host_status;
    read_data = host_read_data;
  endtask

  // As ring_access, at a falling edge of ring_clk
  task automatic host_access(bit write, int hop, int address, int data, output int status, output int read_data);
    host_begin(1'b0, write, hop, address, data);
    host_end(status, read_data);
  endtask

  task automatic host_write_reg(int hop, int address, int data, string what);
    int status;
    int echo;
    @(negedge ring_clk);
    host_access(1'b1, hop, address, data, status, echo);
    if (status != RING_DONE)
      fail($sformatf("%s: write of hop %0d address 0x%02h answered with status %0d", what, hop, address, status));
  endtask

  task automatic host_read(int hop, int address, string what, output int data);
    int status;
    @(negedge ring_clk);
    host_access(1'b0, hop, address, 0, status, data);
    if (status != RING_DONE)
      fail($sformatf("%s: read of hop %0d address 0x%02h answered with status %0d", what, hop, address, status));
  endtask

  task automatic host_expect(int hop, int address, int mask, int expected, string what);
    int data;
    host_read(hop, address, what, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: hop %0d address 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                     what, hop, address, data, expected, mask));
  endtask

  // A frame that starts in the given cycle. Exact in test mode, where the
  // ring runs on core_clk.
  task automatic frame_at(int cycle, string what);
    if (core_count >= cycle)
      fail($sformatf("bench: %s due in cycle %0d, already cycle %0d", what, cycle, core_count));
    do
      @(negedge ring_clk);
    while (core_count < cycle);
    frame_cycle = core_count;
  endtask

  task automatic write_at(int cycle, int address, int data, string what);
    int status;
    int echo;
    frame_at(cycle, what);
    host_access(1'b1, TOP_HOP, address, data, status, echo);
    if (status != RING_DONE)
      fail($sformatf("%s: answered with status %0d", what, status));
  endtask

  task automatic read_at(int cycle, int address, string what, output int data);
    int status;
    frame_at(cycle, what);
    host_access(1'b0, TOP_HOP, address, 0, status, data);
    if (status != RING_DONE)
      fail($sformatf("%s: answered with status %0d", what, status));
  endtask

  // An abort that acts in cycle target and counts
  task automatic abort_at(int target, int value, string what);
    abort_cycle = target;
    cal_cut     = 1'b1;
    write_at(target - write_latency, REG_CAL_CTRL, value, what);
  endtask

  // An abort at a frame of our choosing, before the latency is known; it acts
  // by the time its answer is back
  task automatic abort_frame(int cycle, string what);
    cal_cut = 1'b1;
    write_at(cycle, REG_CAL_CTRL, CAL_ABORT, what);
    abort_cycle = answer_cycle;
  endtask

  task automatic set_steps(int width, int window, int interval);
    if (reg_width != width) begin
      host_write_reg(TOP_HOP, REG_STEP_WIDTH, width, "step settings");
      reg_width = width;
    end
    if (reg_window != window) begin
      host_write_reg(TOP_HOP, REG_STEP_WINDOW, window, "step settings");
      reg_window = window;
    end
    if (reg_interval != interval) begin
      host_write_reg(TOP_HOP, REG_STEP_INTERVAL, interval, "step settings");
      reg_interval = interval;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Calibrations started at a chosen cycle

  // The long steps run in one process too
  typedef enum int {STEP_IDLE, STEP_PREPARE, STEP_FULL, STEP_ABORTED, STEP_ARM} step_e;

  step_e     step_pending = STEP_IDLE;
  cal_plan_t step_plan;
  string     step_what;
  int        step_target;

  always begin
    wait (step_pending != STEP_IDLE);
    case (step_pending)
      STEP_PREPARE: prepare_step(step_plan);
      STEP_FULL:    full_step(step_what);
      STEP_ABORTED: aborted_step(step_what, step_target);
      default:      arm_capture(step_target);
    endcase
    step_pending = STEP_IDLE;
  end

  task automatic run_step(step_e step);
    step_pending = step;
    wait (step_pending == STEP_IDLE);
  endtask

  task automatic prepare_calibration(cal_plan_t p);
    step_plan = p;
    run_step(STEP_PREPARE);
  endtask

  // A calibration that runs to its end, checked as in every other run
  task automatic finish_full(string what);
    step_what = what;
    run_step(STEP_FULL);
  endtask

  // After an abort that acted in cycle target (NEVER when only bounded): the
  // drain, then STATUS, the delays and the east port as before the calibration
  task automatic finish_abort(string what, int target);
    step_what   = what;
    step_target = target;
    run_step(STEP_ABORTED);
  endtask

  task automatic arm_buffer(int post_words);
    step_target = post_words;
    run_step(STEP_ARM);
  endtask

  task automatic prepare_step(cal_plan_t p);
    if (reg_ref != p.ref_adc) begin
      host_write_reg(TOP_HOP, REG_REF_ADC, p.ref_adc, "REF_ADC");
      reg_ref = p.ref_adc;
    end
    if (reg_base != p.base_delay) begin
      host_write_reg(TOP_HOP, REG_BASE_DELAY, p.base_delay, "BASE_DELAY");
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
    ledger_fires      = 0;
    ledger_first_fire = NEVER;
    abort_cycle       = NEVER;
    cal_cut           = 1'b0;
    cal_active        = 1'b1;
  endtask

  task automatic start_at(int cycle, string what);
    if (cycle <= core_count)
      cycle = core_count + 1;
    write_at(cycle, REG_CAL_CTRL, CAL_START, $sformatf("%s: start", what));
    start_frame = frame_cycle;
  endtask

  task automatic launch(cal_plan_t p, string what);
    prepare_calibration(p);
    start_at(core_count + 2, what);
  endtask

  function automatic int first_fire_due();
    return start_frame + write_latency + start_latency;
  endfunction

  function automatic int firing_due(int firing);
    return first_fire_due() + firing * firing_interval(reg_interval, reg_window);
  endfunction

  // Cycle in which a channel's last crossing sample is in the FIFO read register
  function automatic int compare_cycle(int channel);
    return last_crossing[channel] + fifo_offset[channel / 2] - EAST_LATENCY;
  endfunction

  function automatic int latest_compare();
    int latest;
    latest = -NEVER;
    for (int c = 0; c < CHANNELS; c++)
      if (compare_cycle(c) > latest)
        latest = compare_cycle(c);
    return latest;
  endfunction

  // Cycle r of a calibration whose last firing has been seen
  function automatic int last_report();
    return latest_compare() + report_lag;
  endfunction

  // The watch of the same clock edge may still be pending
  task automatic wait_fired(int firings);
    wait (cal_fired >= firings);
    @(posedge core_clk);
  endtask

  task automatic wait_cycle(int cycle);
    while (core_count < cycle)
      @(posedge core_clk);
  endtask

  task automatic check_first_fire(string what);
    if (write_latency < 0 || start_latency < 0 || ledger_fires == 0 || start_frame == NEVER)
      return;
    if (ledger_first_fire != first_fire_due())
      fail($sformatf("%s: first step_fire rose in cycle %0d, the start acted in cycle %0d and fires %0d cycles later",
                     what, ledger_first_fire, start_frame + write_latency, start_latency));
  endtask

  task automatic full_step(string what);
    wait_calibration(200);
    check_calibration(what);
    host_expect(TOP_HOP, REG_STATUS, STATUS_ABORTED, 0, $sformatf("%s: aborted bit", what));
    check_first_fire(what);
    wait_commit(what);
    start_frame = NEVER;
  endtask

  task automatic aborted_step(string what, int target);
    int status;
    int polls;
    if (target != NEVER) begin
      wait_cycle(drain_end(target, fire_rise_at, reg_width) + 4);
    end else begin
      polls = 0;
      do begin
        repeat (20) @(posedge core_clk);
        host_read(TOP_HOP, REG_STATUS, $sformatf("%s: STATUS in the drain", what), status);
        polls++;
      end while ((status & STATUS_BUSY) && polls < 200);
    end
    cal_active = 1'b0;
    check_first_fire(what);

    host_expect(TOP_HOP, REG_STATUS, STATUS_CAL, STATUS_ABORTED, $sformatf("%s: STATUS after the drain", what));
    for (int adc = 0; adc < ADCS; adc++) begin
      host_expect(TOP_HOP, REG_DELAY0 + adc, 'hFFFF, active_delay[adc], $sformatf("%s: DELAY%0d", what, adc));
      if (lane_state[adc] != LANE_TRACK)
        fail($sformatf("%s: ADC %0d east lanes in state %s after the abort", what, adc, lane_state[adc].name()));
    end
    cal_cut     = 1'b0;
    abort_cycle = NEVER;
    start_frame = NEVER;
  endtask

  task automatic partition_delays(string what);
    for (int adc = 0; adc < ADCS; adc++)
      host_expect(adc + 1, PART_DELAY, 'hFFFF, (active_delay[adc] >> 6) * 257,
                  $sformatf("%s: partition %0d DELAY", what, adc));
  endtask

  // ---------------------------------------------------------------------------
  // Plans. Every crossing sits 30 samples late in its window, so that a frame
  // placed after the last firing still reaches the solver's first states.

  function automatic cal_plan_t late_plan(int ref_adc, int base_delay, int skew0, int skew1, int skew2, int skew3);
    cal_plan_t p;
    p = default_plan();
    p.ref_adc    = ref_adc;
    p.base_delay = base_delay;
    p.skew       = '{THRESH_SKEW + skew0, THRESH_SKEW + skew1, THRESH_SKEW + skew2, THRESH_SKEW + skew3};
    p.offset     = '{21, 40};
    return p;
  endfunction

  function automatic cal_plan_t plan_one();
    return late_plan(0, 16, 0, 64 + 20, -30, 2 * 64 + 5);
  endfunction

  function automatic cal_plan_t plan_two();
    return late_plan(1, 18, 45, 0, -(64 + 11), 3 * 64 + 50);
  endfunction

  // ADCs 0 to 2 lag the reference and clamp at 0
  function automatic cal_plan_t plan_clamp_low();
    return late_plan(3, 0, 70, 130, 200, 0);
  endfunction

  // ADC 3 leads the reference and clamps at 16383
  function automatic cal_plan_t plan_clamp_high();
    return late_plan(0, 255, 0, -30, 0, -100);
  endfunction

  function automatic cal_plan_t plan_by_number(int number);
    case (number)
      0:       return plan_one();
      1:       return plan_two();
      2:       return plan_clamp_low();
      default: return plan_clamp_high();
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Latencies, measured at the ports in test mode

  // Read latency from the drain end. With STEP_WIDTH 255 and an abort early
  // in the firing, the drain ends when step_fire falls, so busy clears and
  // aborted sets in the cycle after the fall. A read placed offset cycles
  // before that sees aborted exactly when it samples offset or more cycles
  // after its frame starts. Every read must show busy or aborted alone.
  task automatic drain_probe(int offset, string what, output bit ended);
    int status;
    int drain;
    launch(plan_two(), what);
    wait_fired(1);
    abort_frame(fire_rise_at + 40, what);
    drain = fire_rise_at + LONG_WIDTH;
    read_at(drain + 1 - offset, REG_STATUS, what, status);
    if ((status & STATUS_CAL) == STATUS_ABORTED)
      ended = 1'b1;
    else if ((status & STATUS_CAL) == STATUS_BUSY)
      ended = 1'b0;
    else
      fail($sformatf("%s: STATUS 0x%04h, expected busy or aborted alone", what, status));
    finish_abort(what, NEVER);
    if (ledger_fires != 1 || fire_fall_at != drain)
      fail($sformatf("%s: %0d firings, the last fell in cycle %0d, expected one falling in cycle %0d", what,
                     ledger_fires, fire_fall_at, drain));
  endtask

  task automatic measure_read_latency();
    int low;
    int high;
    int middle;
    bit ended;
    set_steps(LONG_WIDTH, WINDOW, LONG_INTERVAL);
    low  = 0;
    high = READ_MAX;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      drain_probe(middle, $sformatf("STATUS read %0d cycles before the drain end", middle), ended);
      if (ended)
        low = middle;
      else
        high = middle;
    end
    read_latency = low;
    if (low == 0 || high == READ_MAX)
      fail($sformatf("no STATUS read from 1 to %0d cycles before the drain end saw it", READ_MAX - 1));
  endtask

  // STATUS read at a frame offset from a window's close: 1 when it shows the
  // no-marker freeze, 0 while the buffer is still armed. The buffer is armed
  // once the first firing's marker has left the east port, so that the
  // second window is the first after arming. A natural window loses its
  // reference crossing and closes STEP_WINDOW cycles after step_fire rose,
  // and the abort after it stops every later window, whose marker would still
  // freeze the buffer. A cut window is closed by an abort placed right after
  // step_fire rose, long before the reference crossing, and its offset counts
  // from that abort's frame.
  task automatic freeze_probe(bit cut, int offset, output bit frozen);
    cal_plan_t p;
    int        close;
    int        status;
    string     what;
    what = $sformatf("no-marker freeze, %s window, read %0d cycles after the close", cut ? "cut" : "natural",
                     offset);
    p = plan_one();
    if (!cut) begin
      p.missed_channel   = 2 * p.ref_adc;
      p.missed_injection = 1;
    end
    launch(p, what);
    wait_fired(1);
    wait_cycle(last_crossing[2 * p.ref_adc] + lane_offset[p.ref_adc] + 2);
    arm_buffer(reg_post);
    wait_fired(2);
    if (cut) begin
      abort_frame(fire_rise_at + 2, what);
      close = frame_cycle;
      if (compare_cycle(2 * p.ref_adc) < answer_cycle + 4)
        fail($sformatf("bench: %s, reference crossing in cycle %0d, the abort answered in cycle %0d", what,
                       compare_cycle(2 * p.ref_adc), answer_cycle));
    end else begin
      close = fire_rise_at + reg_window;
      abort_frame(close + 2, what);
      if (answer_cycle >= fire_rise_at + reg_interval - 2)
        fail($sformatf("bench: %s, the abort answered in cycle %0d, the next firing is due in %0d", what,
                       answer_cycle, fire_rise_at + reg_interval));
    end
    read_at(close + offset, REG_STATUS, what, status);
    finish_abort(what, NEVER);
    if (ledger_fires != 2)
      fail($sformatf("%s: %0d firings", what, ledger_fires));
    frozen = 1'b0;
    if ((status & STATUS_CAPTURE) == 'h0030)
      frozen = 1'b1;
    else if ((status & STATUS_CAPTURE) != 'h0008)
      fail($sformatf("%s: capture STATUS 0x%04h, neither armed nor frozen without a marker", what, status));
    host_expect(TOP_HOP, REG_STATUS, STATUS_CAPTURE, 'h0030, $sformatf("%s: frozen without a marker", what));
    capture_armed      = 1'b0;
    capture_marker_due = 1'b0;
  endtask

  // Report lag from the commit. DELAY0 to DELAY3 change in the cycle that
  // load_commit is high, r + 92, so a DELAY3 read placed for lag L sees the
  // new value exactly when the real lag is L or less.
  task automatic commit_probe(int lag, int number, string what, output bit seen);
    int data;
    launch(plan_by_number(number), what);
    wait_fired(INJECTIONS);
    if (cal_expected.delay[3] == active_delay[3])
      fail($sformatf("bench: %s leaves DELAY3 at %0d", what, active_delay[3]));
    read_at(commit_cycle(latest_compare() + lag) - read_latency, REG_DELAY0 + 3, what, data);
    if (data == cal_expected.delay[3])
      seen = 1'b1;
    else if (data == active_delay[3])
      seen = 1'b0;
    else
      fail($sformatf("%s: DELAY3 reads %0d, neither the old %0d nor the new %0d", what, data, active_delay[3],
                     cal_expected.delay[3]));
    if (start_latency < 0) begin
      start_latency = ledger_first_fire - (start_frame + write_latency);
      if (start_latency < 0)
        fail($sformatf("first step_fire %0d cycles before the start acted", -start_latency));
    end
    finish_full(what);
  endtask

  task automatic measure_timing();
    int low;
    int high;
    int middle;
    int natural;
    int cut;
    int number;
    bit seen;
    bit frozen;
    measure_read_latency();

    // The no-marker freeze of a natural window, against the 272 cycles: the
    // flag may read 1 from the 272nd or the 273rd cycle after the close
    set_steps(FIRE_WIDTH, WINDOW, CLOSE_INTERVAL);
    natural = FREEZE_CYCLES + 1 - read_latency;
    for (int offset = FREEZE_CYCLES - 1; offset <= FREEZE_CYCLES + 1; offset++) begin
      freeze_probe(1'b0, offset - read_latency, frozen);
      if (frozen && offset - read_latency < natural)
        natural = offset - read_latency;
      if (frozen != (offset > FREEZE_CYCLES) && offset != FREEZE_CYCLES)
        fail($sformatf("no-marker freeze %sseen by a read that samples %0d cycles after the window closed",
                       frozen ? "" : "not ", offset));
    end

    // A cut window closes in A + 2, so the same freeze after an abort frame
    // gives the write latency
    low  = natural + 2;
    high = natural + 2 + READ_MAX;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      freeze_probe(1'b1, middle, frozen);
      if (frozen)
        high = middle;
      else
        low = middle;
    end
    cut = high;
    write_latency = cut - natural - 2;
    if (high == natural + 2 + READ_MAX)
      fail($sformatf("no-marker freeze after an abort frame not seen within %0d cycles", READ_MAX));
    set_steps(FIRE_WIDTH, WINDOW, SHORT_INTERVAL);

    low  = 0;
    high = REPORT_MAX + 1;
    number = 0;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      number = 1 - number;
      commit_probe(middle, number, $sformatf("DELAY3 read at r + 92 for a report lag of %0d", middle), seen);
      if (seen)
        high = middle;
      else
        low = middle;
    end
    report_lag = high;
    if (high > REPORT_MAX)
      fail($sformatf("no report within %0d cycles of the crossing sample", REPORT_MAX));
    $display("test mode: a CAL_CTRL write acts %0d cycles and a STATUS read samples %0d cycles after its frame starts, a start fires %0d cycles after it acts, a report comes %0d cycles after the crossing sample, the no-marker freeze shows %0d cycles after the window closed",
             write_latency, read_latency, start_latency, report_lag, natural + read_latency);
  endtask

  // ---------------------------------------------------------------------------
  // Test mode: every abort at an exact cycle

  // Firing k, j cycles after its rise; STEP_WIDTH 4 and STEP_WINDOW 64
  task automatic sequencer_aborts();
    int        points [11][2];
    int        target;
    int        firing;
    int        offset;
    bit        extra;
    string     what;
    set_steps(FIRE_WIDTH, WINDOW, INTERVAL);
    points = '{'{1, 0}, '{2, 2}, '{1, 3}, '{2, 4}, '{3, 30}, '{1, 63}, '{2, 64}, '{1, 94}, '{2, 95},
               '{15, 0}, '{15, 30}};
    foreach (points[i]) begin
      firing = points[i][0];
      offset = points[i][1];
      what = $sformatf("abort %0d cycles into firing %0d", offset, firing);
      launch((i % 2) ? plan_two() : plan_one(), what);
      target = firing_due(firing) + offset;
      extra = (target + 1 == firing_due(firing + 1));
      abort_at(target, CAL_ABORT, what);
      finish_abort(what, target);
      if (ledger_fires != firing + 1 && !(extra && ledger_fires == firing + 2))
        fail($sformatf("%s: %0d firings", what, ledger_fires));
      if (extra)
        $display("%s, one cycle before a rise: %0d firings", what, ledger_fires);
    end
  endtask

  // COEF_DATA in the first frame after the abort's answer: mode 1 reads,
  // mode 2 writes. The bench's table copy takes a written value at once.
  task automatic coef_after_abort(int mode, int address, int point, string what);
    int status;
    int data;
    int phase;
    int tap;
    int value;
    phase = address >> 3;
    tap   = address & 7;
    value = -(300 + point);
    @(negedge ring_clk);
    if (mode == 1) begin
      host_access(1'b0, TOP_HOP, REG_COEF_DATA, 0, status, data);
      if (status != RING_DONE)
        fail($sformatf("%s: first COEF_DATA read answered %0d", what, status));
      else if (to_signed12(data[11:0]) != table_taps[phase][tap])
        fail($sformatf("%s: COEF_DATA row %0d tap %0d reads %0d, written %0d", what, phase, tap,
                       to_signed12(data[11:0]), table_taps[phase][tap]));
    end else begin
      host_access(1'b1, TOP_HOP, REG_COEF_DATA, value & 'hFFF, status, data);
      if (status != RING_DONE)
        fail($sformatf("%s: first COEF_DATA write answered %0d", what, status));
      else
        table_taps[phase][tap] = value;
    end
    host_expect(TOP_HOP, REG_COEF_ADDR, 'h01FF, address + 1, $sformatf("%s: COEF_ADDR after COEF_DATA", what));
    if (mode == 2) begin
      host_write_reg(TOP_HOP, REG_COEF_ADDR, address, what);
      host_expect(TOP_HOP, REG_COEF_DATA, 'h0FFF, value & 'hFFF, $sformatf("%s: coefficient written", what));
    end
  endtask

  typedef struct {
    int offset;
    int plan;
    int coef;
    bit full_after;
  } solver_point_t;

  // Cycles counted from r. ADCs 0 to 2 are cut with settings that clamp them
  // at 0 and ADC 3 with settings that clamp it at 16383, so DELAYn and the
  // clamp bits would show the cut calibration if written early. After a cut
  // in an ADC's last load cycle a full calibration with other delays must
  // rewrite every word before its commit.
  task automatic solver_aborts();
    solver_point_t  points [$];
    solver_point_t  point;
    cal_plan_t      p;
    solver_result_t preview;
    int             report;
    int             target;
    int             coef_address;
    int             full_plan;
    int             adc_offset;
    string          what;

    points.push_back('{-20, 0, 0, 0});
    points.push_back('{1, 2, 0, 0});
    points.push_back('{2, 3, 0, 0});
    for (int adc = 0; adc < ADCS; adc++) begin
      adc_offset = SOLVER_ADC_SPAN * adc;
      points.push_back('{SOLVER_COMPUTE + adc_offset, adc < 3 ? 2 : 3, 0, 0});
      points.push_back('{SOLVER_COMPUTE + 1 + (adc % 3) + adc_offset, adc < 3 ? 2 : 3, 1 + adc % 2, 0});
      points.push_back('{SOLVER_LOAD + adc_offset, adc < 3 ? 2 : 3, 2 - adc % 2, 0});
      if (adc < 3)
        points.push_back('{SOLVER_LOAD + LOAD_WORDS - 1 + adc_offset, 2, 0, adc == 1});
    end
    points.push_back('{SOLVER_COMMIT - 2, 3, 0, 1});
    points.push_back('{SOLVER_COMMIT - 1, 3, 0, 0});

    full_plan = 0;
    foreach (points[i]) begin
      point = points[i];
      p = plan_by_number(point.plan);

      // COEF_ADDR at a tap of the row this ADC's load would read
      coef_address = 0;
      if (point.coef != 0) begin
        preview = preview_calibration(p);
        coef_address = (preview.phase[(point.offset - SOLVER_COMPUTE) / SOLVER_ADC_SPAN] << 3) + 5;
        host_write_reg(TOP_HOP, REG_COEF_ADDR, coef_address, "COEF_ADDR");
      end

      launch(p, "solver abort");
      wait_fired(INJECTIONS);
      report = last_report();
      target = report + point.offset;
      what = $sformatf("abort in %s (r %s %0d)", solver_state(report, target), point.offset < 0 ? "-" : "+",
                       point.offset < 0 ? -point.offset : point.offset);
      if (!abort_counts(report, target)) begin
        write_at(target - write_latency, REG_CAL_CTRL, CAL_ABORT, what);
        finish_full(what);
        continue;
      end
      abort_at(target, CAL_ABORT, what);
      if (point.coef != 0)
        coef_after_abort(point.coef, coef_address, i, what);
      finish_abort(what, target);
      if (point.full_after) begin
        partition_delays(what);
        full_plan = 1 - full_plan;
        launch(plan_by_number(full_plan), "calibration after an abort");
        wait_fired(INJECTIONS);
        finish_full($sformatf("calibration after the %s", what));
      end
    end
  endtask

  // Clamp bits change with DELAYn, in the cycle that load_commit is high
  task automatic clamp_at_commit();
    int data;
    int clamp_bits;
    for (int late = 0; late < 2; late++) begin
      launch(plan_clamp_high(), "clamp bits at the commit");
      wait_fired(INJECTIONS);
      read_at(commit_cycle(last_report()) - 1 + late - read_latency, REG_STATUS, "clamp bits at the commit", data);
      clamp_bits = cal_expected.clamped;
      if (late == 0 && (data & STATUS_CAL) != STATUS_BUSY)
        fail($sformatf("STATUS 0x%04h in the cycle before load_commit, expected busy and nothing else", data));
      else if (late == 1 && (data & STATUS_CAL) != ('h0002 | (clamp_bits << 8)))
        fail($sformatf("STATUS 0x%04h while load_commit is high, expected done with clamp bits %b", data,
                       cal_expected.clamped));
      finish_full("clamp bits at the commit");
    end
  endtask

  // The capture buffer armed across an abort that comes after the reference
  // crossing: frozen on its marker, as for a window that closed on its own
  task automatic capture_found();
    cal_plan_t p;
    int        target;
    string     what;
    what = "capture across an abort after the reference crossing";
    p = plan_one();
    arm_buffer(100);
    launch(p, what);
    wait_fired(1);
    target = compare_cycle(2 * p.ref_adc) + 4;
    if (target >= fire_rise_at + reg_window)
      fail($sformatf("bench: %s, reference crossing in cycle %0d, the window closes in %0d", what,
                     compare_cycle(2 * p.ref_adc), fire_rise_at + reg_window));
    abort_at(target, CAL_ABORT, what);
    finish_abort(what, target);
    wait_cycle(capture_marker_cycle + reg_post + 10);
    check_capture_content(what);
  endtask

  // STEP_WIDTH 255 and an abort in a firing's first cycle, so that the drain
  // ends in cycle E, where step_fire falls. Starts in the drain and in E are
  // ignored; one in E + 1 runs as usual.
  task automatic drain_starts();
    cal_plan_t p;
    int        target;
    int        drain;
    string     what;
    set_steps(LONG_WIDTH, WINDOW, LONG_INTERVAL);
    p = plan_two();

    what = "start in the drain and in its last cycle";
    launch(p, what);
    target = firing_due(1);
    abort_at(target, CAL_ABORT, what);
    write_at(target + 50 - write_latency, REG_CAL_CTRL, CAL_START, "start in the drain");
    write_at(target + 100 - write_latency, REG_CAL_CTRL, CAL_ABORT, "abort in the drain");
    host_expect(TOP_HOP, REG_STATUS, STATUS_CAL, STATUS_BUSY, "STATUS after a start in the drain");
    drain = drain_end(target, target, reg_width);
    write_at(drain - write_latency, REG_CAL_CTRL, CAL_START, what);
    finish_abort(what, target);
    repeat (QUIET_CYCLES) @(posedge core_clk);
    host_expect(TOP_HOP, REG_STATUS, STATUS_CAL, STATUS_ABORTED, $sformatf("%s: nothing started", what));

    what = "start in the first cycle after the drain";
    launch(p, what);
    target = firing_due(1);
    abort_at(target, CAL_ABORT, what);
    drain = drain_end(target, target, reg_width);
    wait_cycle(drain - 2 * write_latency);
    if (ledger_fires != 2 || fire_rise_at != target)
      fail($sformatf("%s: %0d firings, last in cycle %0d, abort in %0d", what, ledger_fires, fire_rise_at, target));
    cal_active = 1'b0;
    cal_cut    = 1'b0;
    prepare_calibration(plan_clamp_low());
    start_at(drain + 1 - write_latency, what);
    wait_fired(1);
    check_first_fire(what);
    if (ledger_first_fire - drain < 3)
      fail($sformatf("%s: new step_fire rose in cycle %0d, %0d cycles after the last one fell", what,
                     ledger_first_fire, ledger_first_fire - drain));
    wait_fired(INJECTIONS);
    finish_full(what);
    partition_delays(what);
    set_steps(FIRE_WIDTH, WINDOW, INTERVAL);
  endtask

  // Core reset in the drain, 8 cycles after A (inside the 16-cycle minimum)
  // and 200 cycles after it (in a firing of STEP_WIDTH 255). The reset is
  // placed from the measured write latency, so it needs no ring answer,
  // which in normal mode can take longer than the whole drain.
  task automatic drain_resets();
    int    offsets [2];
    int    target;
    int    status;
    int    echo;
    string what;
    offsets = '{8, 200};
    foreach (offsets[i]) begin
      what = $sformatf("core reset %0d cycles into the drain", offsets[i]);
      program_thresholds(100, 20);
      set_steps(LONG_WIDTH, WINDOW, LONG_INTERVAL);
      launch(plan_two(), what);
      target = firing_due(1);
      abort_cycle = target;
      cal_cut     = 1'b1;
      frame_at(target - write_latency, what);
      host_begin(1'b0, 1'b1, TOP_HOP, REG_CAL_CTRL, CAL_ABORT);
      wait_cycle(target + offsets[i]);
      if (step_fire !== 1'b1 || fire_rise_at != target)
        fail($sformatf("bench: %s, step_fire %b, the last firing rose in cycle %0d, the abort acted in %0d", what,
                       step_fire, fire_rise_at, target));
      core_reset(4);
      host_end(status, echo);
      if (status != RING_DONE && status != RING_RESET)
        fail($sformatf("%s: the aborting write answered with status %0d", what, status));
      watch_fire  = 1'b0;
      cal_cut     = 1'b0;
      abort_cycle = NEVER;
      start_frame = NEVER;
      wait_lanes(300, what);
      host_expect(TOP_HOP, REG_STATUS, STATUS_CAL, 0, $sformatf("%s: STATUS", what));
      wait_cycle(target + LONG_WIDTH + QUIET_CYCLES);
      host_expect(TOP_HOP, REG_STATUS, STATUS_CAL, 0, $sformatf("%s: STATUS after the drain would have ended", what));
      for (int adc = 0; adc < ADCS; adc++)
        host_expect(TOP_HOP, REG_DELAY0 + adc, 'hFFFF, 0, $sformatf("%s: DELAY%0d", what, adc));
      partition_delays(what);
      if (ledger_fires != 2)
        fail($sformatf("%s: %0d firings", what, ledger_fires));
      $display("%s: the reset cleared the calibration and the delays", what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Each continuation runs in a process of its own, which the run selection
  // starts. The compiled model would otherwise build it into the process that
  // holds the other runs, whose compile time grows much faster than its size.

  int abort_run      = 0;
  bit abort_run_over = 1'b0;

  initial begin
    wait (abort_run == 1);
    abort_testmode();
    abort_run_over = 1'b1;
  end

  initial begin
    wait (abort_run == 2);
    abort_normal();
    abort_run_over = 1'b1;
  end

  task automatic start_abort_run(int number);
    abort_run = number;
    wait (abort_run_over);
  endtask

  // Test mode, after the first part of the testmode run
  task automatic abort_testmode();
    watch_on = 1'b1;
    program_thresholds(100, 20);
    set_steps(FIRE_WIDTH, WINDOW, INTERVAL);
    launch(plan_one(), "first calibration");
    wait_fired(INJECTIONS);
    finish_full("first calibration");

    measure_timing();
    solver_aborts();
    sequencer_aborts();
    clamp_at_commit();
    capture_found();
    drain_starts();
    drain_resets();
  endtask

  // Normal mode, after the first part of the resets run. The ring runs on its
  // own clock, so an abort acts at some point before its answer is back.

  task automatic abort_normal();
    int    status;
    int    data;
    int    echo;
    int    answer;
    int    landed;
    int    ran;
    int    frame_cycles;
    string what;
    watch_on = 1'b1;
    reg_ref  = -1;
    reg_base = -1;
    program_thresholds(100, 20);
    set_steps(FIRE_WIDTH, WINDOW, INTERVAL);
    host_expect(TOP_HOP, REG_ID, 'hFFFF, TOP_ID_VALUE, "top ID");

    // Idle: an abort, both bits and 0 change nothing
    host_write_reg(TOP_HOP, REG_CAL_CTRL, CAL_ABORT, "abort");
    host_expect(TOP_HOP, REG_STATUS, STATUS_CAL, 0, "abort while idle");
    host_write_reg(TOP_HOP, REG_CAL_CTRL, CAL_START | CAL_ABORT, "start and abort");
    repeat (QUIET_CYCLES) @(posedge core_clk);
    host_expect(TOP_HOP, REG_STATUS, STATUS_CAL, 0, "start and abort while idle");
    host_write_reg(TOP_HOP, REG_CAL_CTRL, 0, "CAL_CTRL 0");
    host_expect(TOP_HOP, REG_STATUS, STATUS_CAL, 0, "CAL_CTRL 0");

    launch(plan_one(), "first calibration");
    wait_fired(INJECTIONS);
    finish_full("first calibration");

    // Both bits while running: aborted, nothing started after the drain
    what = "start and abort while running";
    launch(plan_two(), what);
    wait_fired(3);
    cal_cut = 1'b1;
    host_write_reg(TOP_HOP, REG_CAL_CTRL, CAL_START | CAL_ABORT, what);
    abort_cycle = answer_cycle;
    finish_abort(what, NEVER);
    repeat (QUIET_CYCLES) @(posedge core_clk);
    host_expect(TOP_HOP, REG_STATUS, STATUS_CAL, STATUS_ABORTED, $sformatf("%s: nothing started", what));

    // Idle with the aborted bit set: it keeps its value
    host_write_reg(TOP_HOP, REG_CAL_CTRL, CAL_ABORT, "abort");
    host_expect(TOP_HOP, REG_STATUS, STATUS_CAL, STATUS_ABORTED, "abort while idle after an abort");
    host_write_reg(TOP_HOP, REG_CAL_CTRL, CAL_START | CAL_ABORT, "start and abort");
    repeat (QUIET_CYCLES) @(posedge core_clk);
    host_expect(TOP_HOP, REG_STATUS, STATUS_CAL, STATUS_ABORTED, "start and abort while idle after an abort");

    // Ring cycles from the first byte of a CAL_CTRL write to its answer
    @(negedge ring_clk);
    host_begin(1'b0, 1'b1, TOP_HOP, REG_CAL_CTRL, 0);
    frame_cycles = 0;
    while (host_busy) begin
      @(negedge ring_clk);
      frame_cycles++;
    end
    host_end(status, echo);

    // Ring reset at each ring cycle of the aborting write
    landed = 0;
    ran    = 0;
    for (int delay = 0; delay < frame_cycles; delay++) begin
      what = $sformatf("ring reset %0d ring cycles into the abort", delay);
      launch((ran % 2) ? plan_one() : plan_two(), what);
      wait_fired(2);
      @(negedge ring_clk);
      host_begin(1'b1, 1'b1, TOP_HOP, REG_CAL_CTRL, CAL_ABORT);
      repeat (delay) @(negedge ring_clk);
      #(ring_period * 0.25);
      ring_rst_n = 1'b0;
      host_end(status, echo);
      repeat (2) @(negedge ring_clk);
      request_open = 1'b0;
      ring_rst_n = 1'b1;
      host_access(1'b0, TOP_HOP, REG_STATUS, 0, status, data);
      if (status != RING_DONE && status != RING_RESET)
        fail($sformatf("%s: first access after the reset answered %0d", what, status));
      answer = answer_cycle;
      do
        host_read(TOP_HOP, REG_STATUS, "STATUS", data);
      while ((data & STATUS_BUSY) && core_count < answer + 3000);
      if (data & STATUS_BUSY)
        fail($sformatf("%s: still busy", what));

      // Aborted: the east port has kept the committed delays all along
      if (data & STATUS_ABORTED) begin
        landed++;
        if (fire_rise_at > answer)
          fail($sformatf("%s: step_fire rose in cycle %0d after the aborting write ended", what, fire_rise_at));
        if ((data & STATUS_CAL) != STATUS_ABORTED)
          fail($sformatf("%s: STATUS 0x%04h after the drain, expected aborted and nothing else", what, data));
        for (int adc = 0; adc < ADCS; adc++)
          if (lane_state[adc] != LANE_TRACK)
            fail($sformatf("%s: ADC %0d east lanes in state %s", what, adc, lane_state[adc].name()));
        cal_active  = 1'b0;
        start_frame = NEVER;
      end else begin
        ran++;
        finish_full(what);
      end
    end
    $display("ring reset: %0d of %0d aborts landed, %0d calibrations ran on", landed, frame_cycles, ran);
    if (landed == 0 || ran == 0)
      fail("bench: the ring resets never both kept and lost the abort");
  endtask
