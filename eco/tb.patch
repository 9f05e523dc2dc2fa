diff -ruN a/tb/angara_dsk_tb.sv b/tb/angara_dsk_tb.sv
--- a/tb/angara_dsk_tb.sv
+++ b/tb/angara_dsk_tb.sv
@@ -27,11 +27,12 @@
   localparam int PART_STATUS       = 'h01;
   localparam int PART_THRESH0      = 'h02;
   localparam int PART_DELAY        = 'h04;
+  localparam int PART_OVERFLOW     = 'h0004;
 
-  // Identity, release 2.0
-  localparam int TOP_ID_VALUE  = 'hD5C2;
-  localparam int PART_ID_VALUE = 'hD5A0;
-  localparam logic [31:0] IDCODE_VALUE = 32'h2D5C0A01;
+  // Identity, release 2.1
+  localparam int TOP_ID_VALUE  = 'hD5C3;
+  localparam int PART_ID_VALUE = 'hD5A1;
+  localparam logic [31:0] IDCODE_VALUE = 32'h3D5C0A01;
 
   // Ring status codes
   localparam int RING_DONE     = 0;
@@ -1568,16 +1569,28 @@
   endtask
 
   // FIFO_ERROR once its cause is gone: sticky in that partition only, kept
-  // on a write of 0 and cleared by a write of 1
-  task automatic check_fifo_error(int adc, string what);
+  // on a write of 0 and cleared by a write of 1. FIFO_OVERFLOW is set with
+  // it by an overflow only, kept on a write of bit 2 alone, and cleared with
+  // it.
+  task automatic check_fifo_error(int adc, bit overflow, string what);
     for (int other = 0; other < ADCS; other++)
       if (other != adc)
         reg_expect(other + 1, PART_STATUS, 'h0003, 'h0002, $sformatf("%s: other links undisturbed", what));
     reg_expect(adc + 1, PART_STATUS, 'h0003, 'h0003, $sformatf("%s: FIFO_ERROR sticky, FIFO running", what));
+    reg_expect(adc + 1, PART_STATUS, PART_OVERFLOW, overflow ? PART_OVERFLOW : 0,
+               $sformatf("%s: FIFO_OVERFLOW", what));
+    if (overflow)
+      for (int other = 0; other < ADCS; other++)
+        if (other != adc)
+          reg_expect(other + 1, PART_STATUS, PART_OVERFLOW, 0, $sformatf("%s: FIFO_OVERFLOW of other links", what));
     reg_write(adc + 1, PART_STATUS, 0);
     reg_expect(adc + 1, PART_STATUS, 'h0003, 'h0003, $sformatf("%s: FIFO_ERROR kept on a write of 0", what));
+    reg_write(adc + 1, PART_STATUS, PART_OVERFLOW);
+    reg_expect(adc + 1, PART_STATUS, 'h0007, overflow ? 'h0007 : 'h0003,
+               $sformatf("%s: both flags kept on a write of bit 2 alone", what));
     reg_write(adc + 1, PART_STATUS, 1);
     reg_expect(adc + 1, PART_STATUS, 'h0003, 'h0002, $sformatf("%s: FIFO_ERROR cleared", what));
+    reg_expect(adc + 1, PART_STATUS, PART_OVERFLOW, 0, $sformatf("%s: FIFO_OVERFLOW cleared with FIFO_ERROR", what));
   endtask
 
   // Each link clock stops mid-traffic and comes back, then one link runs fast
@@ -1629,7 +1642,7 @@
       wait_lanes(400 + lane_delay[adc], $sformatf("link %0d restart", adc));
       $display("link %0d restarted at word %0d, offset %0d (%0d before the stop)", adc, acquired_first[adc],
                lane_offset[adc], offset_before);
-      check_fifo_error(adc, $sformatf("link %0d stop", adc));
+      check_fifo_error(adc, 1'b0, $sformatf("link %0d stop", adc));
       repeat (200) @(posedge core_clk);
     end
 
@@ -1660,7 +1673,7 @@
     wait_lanes(400 + lane_delay[adc], "link 1 after overflow");
     check_fifo_offsets("link 1 after overflow");
     $display("link 1 resumed at word %0d after word %0d", acquired_first[adc], last_index[adc]);
-    check_fifo_error(adc, "link 1 overflow");
+    check_fifo_error(adc, 1'b1, "link 1 overflow");
     repeat (100) @(posedge core_clk);
   endtask
 
@@ -1932,6 +1945,86 @@
     tap_instruction(IR_BYPASS);
     reg_expect(TOP_HOP, REG_BASE_DELAY, 'h00FF, 91, "BASE_DELAY after TAP reset");
     repeat (100) @(posedge core_clk);
+
+    resets_fifo_flags();
+  endtask
+
+  // A FIFO error on one link with the east port checked around it: the link
+  // stops for 120 cycles (underflow) or runs at 1.5 times the core rate for
+  // 24 cycles (overflow), and its lanes are found again after the restart
+  task automatic link_fault(int adc, bit overflow, string what);
+    int low_seen;
+    lane_state[adc] = LANE_DRAIN;
+    low_seen        = -1;
+    if (overflow) begin
+      link_speed[adc] = 1.5;
+      for (int i = 0; i < 200 && low_seen < 0; i++) begin
+        @(negedge core_clk);
+        if (i == 24)
+          link_speed[adc] = 1.0;
+        if (out_valid === 1'b0)
+          low_seen = core_count;
+      end
+      link_speed[adc] = 1.0;
+      if (low_seen < 0)
+        fail($sformatf("%s: out_valid stayed high", what));
+    end else begin
+      @(posedge core_clk);
+      link_enable[adc] = 1'b0;
+      repeat (120) @(negedge core_clk);
+    end
+    acq_count[adc]   = 0;
+    acq_floor[adc]   = last_index[adc] + 1;
+    acq_exact[adc]   = !overflow;
+    lane_state[adc]  = LANE_ACQUIRE;
+    link_enable[adc] = 1'b1;
+    wait_lanes(400 + lane_delay[adc], what);
+  endtask
+
+  // FIFO flags across each reset alone in mid-traffic, with a STATUS read in
+  // the first ring cycle after it ends: a ring reset keeps them, a core reset
+  // clears them
+  task automatic resets_fifo_flags();
+    int status;
+    int data;
+    $display("resets: FIFO flags across a ring reset and a core reset");
+    link_fault(2, 1'b1, "resets: link 2 overflow");
+    link_fault(0, 1'b0, "resets: link 0 underflow");
+    reg_expect(3, PART_STATUS, 'h0007, 'h0007, "resets: overflow in u_adc2");
+    reg_expect(1, PART_STATUS, 'h0007, 'h0003, "resets: underflow in u_adc0");
+
+    @(negedge ring_clk);
+    #(ring_period * 0.37);
+    ring_rst_n = 1'b0;
+    repeat (3) @(negedge ring_clk);
+    request_open = 1'b0;
+    ring_rst_n = 1'b1;
+    ring_access(1'b0, 3, PART_STATUS, 0, status, data);
+    if (status == RING_DONE && (data & 'h0005) != 'h0005)
+      fail($sformatf("resets: first STATUS read of u_adc2 after the ring reset reads 0x%04h", data));
+    else if (status != RING_DONE && status != RING_RESET)
+      fail($sformatf("resets: first STATUS read of u_adc2 after the ring reset answered with status %0d", status));
+    reg_expect(3, PART_STATUS, 'h0005, 'h0005, "resets: u_adc2 flags after the ring reset");
+    reg_expect(1, PART_STATUS, 'h0005, 'h0001, "resets: u_adc0 flags after the ring reset");
+
+    @(posedge core_clk);
+    #(core_period * 0.3);
+    core_rst_n = 1'b0;
+    for (int adc = 0; adc < ADCS; adc++)
+      lane_state[adc] = LANE_OFF;
+    forget_core_registers();
+    repeat (12) @(posedge core_clk);
+    @(negedge ring_clk);
+    core_rst_n = 1'b1;
+    lanes_restart(1'b1);
+    ring_access(1'b0, 3, PART_STATUS, 0, status, data);
+    if (status == RING_DONE && (data & 'h0005) != 0)
+      fail($sformatf("resets: first STATUS read of u_adc2 after the core reset reads 0x%04h", data));
+    else if (status != RING_DONE && status != RING_RESET)
+      fail($sformatf("resets: first STATUS read of u_adc2 after the core reset answered with status %0d", status));
+    wait_lanes(300, "resets: after the core reset");
+    for (int adc = 0; adc < ADCS; adc++)
+      reg_expect(adc + 1, PART_STATUS, 'h0007, 'h0002, "resets: FIFO flags after the core reset");
   endtask
 
   // Memory BIST of all twelve macros through the TAP, clean and with faults
diff -ruN a/tb/dsk_adc_flags.svh b/tb/dsk_adc_flags.svh
--- a/tb/dsk_adc_flags.svh
+++ b/tb/dsk_adc_flags.svh
@@ -0,0 +1,405 @@
+  // ---------------------------------------------------------------------------
+  // FIFO error flags over the register ring
+
+  localparam int PART_ID         = 'h00;
+  localparam int PART_STATUS     = 'h01;
+  localparam int PART_ID_VALUE   = 'hD5A1;
+  localparam int STATUS_ERROR    = 'h0001;
+  localparam int STATUS_RUNNING  = 'h0002;
+  localparam int STATUS_OVERFLOW = 'h0004;
+  localparam int RING_DONE       = 0;
+  localparam int RING_RESET      = 2;
+  localparam int RING_TIMEOUT    = 120;
+
+  // The ring runs at a sixth of the core rate, locked to core_clk, so every
+  // frame reaches the core side a fixed number of cycles after it starts
+  localparam int RING_RATIO = 6;
+
+  localparam int SETTLE_CYCLES  = 60;
+  localparam int EVENT_CYCLES   = 16;
+  localparam int RECOVER_CYCLES = 150;
+  localparam int FRAME_LEAD     = 8;
+  localparam int OFFSET_MIN     = -RING_RATIO * FRAME_LEAD + 1;
+  localparam int OFFSET_MAX     = 60;
+
+  int ring_phase = 0;
+
+  always @(posedge core_clk) begin
+    if (ring_locked) begin
+      ring_phase = (ring_phase + 1) % RING_RATIO;
+      if (ring_phase == 0 || ring_phase == RING_RATIO / 2) begin
+        #(core_period / 4.0);
+        ring_clk = (ring_phase == 0);
+      end
+    end
+  end
+
+  // Ring host
+  logic [7:0] answer_bytes [4];
+  logic [7:0] answer_frame [4];
+  int         answer_fill  = 0;
+  int         answers_seen = 0;
+  bit         request_open = 1'b0;
+  int         frame_cycle  = 0;
+
+  always @(negedge ring_clk) begin
+    if (!ring_rst_n) begin
+      answer_fill = 0;
+    end else if (!ring_idle) begin
+      if (ring_out_valid === 1'b1) begin
+        answer_bytes[answer_fill] = ring_out_data;
+        answer_fill++;
+        if (answer_fill == 4) begin
+          answer_fill  = 0;
+          answer_frame = answer_bytes;
+          if (!request_open)
+            fail($sformatf("ring answer for address 0x%02h with no request open", answer_bytes[1]));
+          request_open = 1'b0;
+          answers_seen++;
+        end
+      end else if (ring_out_valid !== 1'b0) begin
+        fail("ring_out_valid is unknown");
+      end else if (answer_fill != 0) begin
+        fail("ring answer frame cut short");
+        answer_fill = 0;
+      end
+    end
+  end
+
+  // One access to the partition (hop 0); the caller must be at a falling edge of ring_clk
+  task automatic ring_access(bit write, int address, int data, output int status, output int read_data);
+    logic [7:0] frame [4];
+    int         seen;
+    int         waited;
+    frame[0]     = {write ? 2'd1 : 2'd2, 3'd0, 3'd0};
+    frame[1]     = address[7:0];
+    frame[2]     = data[15:8];
+    frame[3]     = data[7:0];
+    seen         = answers_seen;
+    request_open = 1'b1;
+    frame_cycle  = core_count;
+    for (int i = 0; i < 4; i++) begin
+      ring_in_valid = 1'b1;
+      ring_in_data  = frame[i];
+      @(negedge ring_clk);
+    end
+    ring_in_valid = 1'b0;
+    ring_in_data  = '0;
+
+    waited = 0;
+    while (answers_seen == seen && waited < RING_TIMEOUT) begin
+      @(negedge ring_clk);
+      waited++;
+    end
+    if (answers_seen == seen) begin
+      fail($sformatf("no ring answer for %s of address 0x%02h", write ? "write" : "read", address));
+      request_open = 1'b0;
+      status       = -1;
+      read_data    = 0;
+      return;
+    end
+    if (answer_frame[0][7:6] != 2'd3 || answer_frame[0][5:3] != 3'd0)
+      fail($sformatf("ring answer header 0x%02h", answer_frame[0]));
+    if (answer_frame[1] != address[7:0])
+      fail($sformatf("ring answer for address 0x%02h, request was 0x%02h", answer_frame[1], address));
+    status    = answer_frame[0][2:0];
+    read_data = {answer_frame[2], answer_frame[3]};
+  endtask
+
+  task automatic reg_write(int address, int data);
+    int status;
+    int echo;
+    @(negedge ring_clk);
+    ring_access(1'b1, address, data, status, echo);
+    if (status != RING_DONE)
+      fail($sformatf("write of address 0x%02h answered with status %0d", address, status));
+  endtask
+
+  task automatic reg_read(int address, output int data);
+    int status;
+    @(negedge ring_clk);
+    ring_access(1'b0, address, 0, status, data);
+    if (status != RING_DONE)
+      fail($sformatf("read of address 0x%02h answered with status %0d", address, status));
+  endtask
+
+  task automatic reg_expect(int address, int mask, int expected, string what);
+    int data;
+    reg_read(address, data);
+    if ((data & mask) != (expected & mask))
+      fail($sformatf("%s: address 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h", what, address, data,
+                     expected, mask));
+  endtask
+
+  function automatic fifo_flags_t status_flags(int data);
+    fifo_flags_t flags;
+    flags.error    = (data & STATUS_ERROR) != 0;
+    flags.overflow = (data & STATUS_OVERFLOW) != 0;
+    return flags;
+  endfunction
+
+  function automatic int flags_status(fifo_flags_t flags);
+    return (flags.error ? STATUS_ERROR : 0) | (flags.overflow ? STATUS_OVERFLOW : 0);
+  endfunction
+
+  function automatic string flags_text(fifo_flags_t flags);
+    return $sformatf("FIFO_ERROR %0d FIFO_OVERFLOW %0d", flags.error, flags.overflow);
+  endfunction
+
+  task automatic expect_flags(fifo_flags_t expected, string what);
+    reg_expect(PART_STATUS, STATUS_ERROR | STATUS_OVERFLOW, flags_status(expected), what);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Link events
+
+  // Twice the core rate (overflow) or stopped (underflow) for EVENT_CYCLES
+  // core cycles, from the cycle in which core_count reaches start
+  task automatic link_event(bit overflow, int start);
+    if (start < core_count)
+      fail($sformatf("bench: link event planned for cycle %0d in cycle %0d", start, core_count));
+    wait (core_count >= start);
+    link_mode = overflow ? LINK_FAST : LINK_STOP;
+    repeat (EVENT_CYCLES) @(posedge core_clk);
+    link_mode = LINK_RUN;
+  endtask
+
+  // An event, and the FIFO back to running
+  task automatic link_error(bit overflow);
+    @(posedge core_clk);
+    link_event(overflow, core_count + 1);
+    repeat (RECOVER_CYCLES) @(posedge core_clk);
+  endtask
+
+  // Core reset with the lanes unchecked, and the FIFO running again
+  task automatic flag_reset();
+    lanes_state = LANES_OFF;
+    first_live  = 1 << 30;
+    link_mode   = LINK_RUN;
+    @(posedge core_clk);
+    #(core_period / 4.0);
+    core_rst_n = 1'b0;
+    repeat (4) @(posedge core_clk);
+    core_rst_n <= 1'b1;
+    repeat (SETTLE_CYCLES) @(posedge core_clk);
+  endtask
+
+  // Lag search around the lag of a link that has run at the core rate
+  // since the last event
+  task automatic lanes_floor();
+    lag_floor = core_count - link_count - LAG_MAX / 4;
+  endtask
+
+  // The lanes are found again after a FIFO error, once the link has sent
+  // invalid words across the restart
+  task automatic lanes_error(bit overflow);
+    lanes_state = LANES_OFF;
+    first_live  = 1 << 30;
+    link_error(overflow);
+    lanes_floor();
+    @(negedge core_clk);
+    release_cycle = core_count;
+    acq_words     = 0;
+    lanes_state   = LANES_ACQUIRE;
+    repeat (QUIET) @(negedge core_clk);
+    first_live = link_count + 1;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Trials
+  //
+  // A STATUS frame starts in cycle F and the link event in cycle F + offset.
+  // A read returns the flags it sampled; a clearing write is followed by a
+  // read once the FIFO runs again. Underflows start from the flags that an
+  // overflow leaves, cleared first for a read.
+
+  function automatic fifo_flags_t flags_of(bit error, bit overflow);
+    fifo_flags_t flags;
+    flags.error    = error;
+    flags.overflow = overflow;
+    return flags;
+  endfunction
+
+  task automatic flag_trial(bit overflow, bit clear, int offset, output fifo_flags_t prior,
+                            output fifo_flags_t seen);
+    int status;
+    int data;
+    int reference;
+    flag_reset();
+    prior = flags_of(1'b0, 1'b0);
+    if (!overflow) begin
+      link_error(1'b1);
+      if (clear)
+        prior = flags_of(1'b1, 1'b1);
+      else
+        reg_write(PART_STATUS, STATUS_ERROR);
+    end
+
+    @(negedge ring_clk);
+    reference = core_count;
+    fork
+      begin
+        repeat (FRAME_LEAD) @(negedge ring_clk);
+        ring_access(clear, PART_STATUS, clear ? STATUS_ERROR : 0, status, data);
+      end
+      link_event(overflow, reference + RING_RATIO * FRAME_LEAD + offset);
+    join
+    if (frame_cycle != reference + RING_RATIO * FRAME_LEAD)
+      fail($sformatf("bench: frame started in cycle %0d, planned for %0d", frame_cycle,
+                     reference + RING_RATIO * FRAME_LEAD));
+    if (status != RING_DONE)
+      fail($sformatf("STATUS %s at offset %0d answered with status %0d", clear ? "write" : "read", offset, status));
+    if (clear) begin
+      repeat (RECOVER_CYCLES) @(posedge core_clk);
+      reg_read(PART_STATUS, data);
+    end
+    seen = status_flags(data);
+  endtask
+
+  // Flags the access meets set (read) or leaves set (clear)
+  task automatic flag_probe(bit overflow, bit clear, int offset, output bit set);
+    fifo_flags_t prior;
+    fifo_flags_t seen;
+    fifo_flags_t error_state;
+    flag_trial(overflow, clear, offset, prior, seen);
+    error_state = fifo_flags_next(prior, clear, !overflow, overflow);
+    if (!clear) begin
+      set = seen.error;
+      if (seen != prior && seen != error_state)
+        fail($sformatf("%s read at offset %0d: %s, expected %s or %s", overflow ? "overflow" : "underflow", offset,
+                       flags_text(seen), flags_text(prior), flags_text(error_state)));
+    end else begin
+      set = seen.error;
+      if (seen != error_state && seen != flags_of(1'b0, 1'b0))
+        fail($sformatf("%s clear at offset %0d: %s, expected %s or both clear", overflow ? "overflow" : "underflow",
+                       offset, flags_text(seen), flags_text(error_state)));
+    end
+  endtask
+
+  // Binary search for the offset after which the probe changes; returns the
+  // last offset with the value seen at OFFSET_MIN
+  task automatic flag_boundary(bit overflow, bit clear, output int boundary);
+    int low;
+    int high;
+    int middle;
+    bit low_set;
+    bit high_set;
+    bit middle_set;
+    low  = OFFSET_MIN;
+    high = OFFSET_MAX;
+    flag_probe(overflow, clear, low, low_set);
+    flag_probe(overflow, clear, high, high_set);
+    if (low_set == high_set) begin
+      fail($sformatf("%s %s: the same outcome at offsets %0d and %0d", overflow ? "overflow" : "underflow",
+                     clear ? "clear" : "read", low, high));
+      boundary = low;
+      return;
+    end
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      flag_probe(overflow, clear, middle, middle_set);
+      if (middle_set == low_set)
+        low = middle;
+      else
+        high = middle;
+    end
+    boundary = low;
+  endtask
+
+  // Outcome of a clear placed against the read boundary. A read at offset
+  // read_last is the last to see the error, so its error registered in the
+  // cycle before that read sampled. Reads and writes of STATUS take the same
+  // path to the core side, so a clear at offset read_last + 1 is performed in
+  // the cycle in which the error registers.
+  task automatic flag_collision(bit overflow, int read_last, int offset, string what);
+    fifo_flags_t prior;
+    fifo_flags_t seen;
+    fifo_flags_t expected;
+    flag_trial(overflow, 1'b1, offset, prior, seen);
+    expected = fifo_flags_after(prior, overflow, offset - (read_last + 1), 0);
+    if (seen != expected)
+      fail($sformatf("%s: %s after the clear, expected %s", what, flags_text(seen), flags_text(expected)));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run
+
+  task automatic test_overflow();
+    int read_last  [2];
+    int clear_last [2];
+    int status;
+    int data;
+
+    // Lanes, ID and flags after reset
+    core_reset(20);
+    run_checked(300, "after reset");
+    reg_expect(PART_ID, 'hFFFF, PART_ID_VALUE, "partition ID");
+    reg_expect(PART_STATUS, 'h0007, STATUS_RUNNING, "STATUS after reset");
+
+    // Both flags in one cycle on an overflow, FIFO_ERROR alone on an underflow
+    for (int kind = 1; kind >= 0; kind--) begin
+      flag_boundary(kind, 1'b0, read_last[kind]);
+      flag_boundary(kind, 1'b1, clear_last[kind]);
+      $display("%s: the last read to see the flags and the last clear to leave them clear start %0d and %0d cycles before the link event",
+               kind ? "overflow" : "underflow", read_last[kind], clear_last[kind]);
+      if (clear_last[kind] != read_last[kind])
+        fail($sformatf("%s: the clear boundary (offset %0d) is not one cycle before the read boundary (offset %0d)",
+                       kind ? "overflow" : "underflow", clear_last[kind] + 1, read_last[kind] + 1));
+      flag_collision(kind, read_last[kind], read_last[kind] + 1,
+                     $sformatf("%s in the cycle of the clear", kind ? "overflow" : "underflow"));
+      flag_collision(kind, read_last[kind], read_last[kind],
+                     $sformatf("%s one cycle before the clear", kind ? "overflow" : "underflow"));
+      flag_collision(kind, read_last[kind], read_last[kind] + 2,
+                     $sformatf("%s one cycle after the clear", kind ? "overflow" : "underflow"));
+    end
+
+    // An overflow over an earlier underflow, and writes that clear nothing
+    flag_reset();
+    link_error(1'b0);
+    expect_flags(flags_of(1'b1, 1'b0), "underflow");
+    link_error(1'b1);
+    expect_flags(flags_of(1'b1, 1'b1), "overflow after an underflow");
+    reg_write(PART_STATUS, STATUS_OVERFLOW);
+    expect_flags(flags_of(1'b1, 1'b1), "after a write of bit 2 alone");
+    reg_write(PART_STATUS, 'hFFFE);
+    expect_flags(flags_of(1'b1, 1'b1), "after a write with bit 0 clear");
+    reg_write(PART_STATUS, STATUS_ERROR);
+    reg_expect(PART_STATUS, 'h0007, STATUS_RUNNING, "after the clear");
+
+    // Ring reset alone in mid-traffic, with the lanes checked throughout
+    lanes_floor();
+    core_reset(20);
+    run_checked(200, "before the overflow");
+    lanes_error(1'b1);
+    run_checked(300, "after the overflow");
+    reg_expect(PART_STATUS, 'h0007, STATUS_ERROR | STATUS_RUNNING | STATUS_OVERFLOW, "after the overflow");
+    @(negedge ring_clk);
+    #(RING_RATIO * core_period * 0.37);
+    ring_rst_n = 1'b0;
+    repeat (3) @(negedge ring_clk);
+    request_open = 1'b0;
+    ring_rst_n   = 1'b1;
+    ring_access(1'b0, PART_STATUS, 0, status, data);
+    if (status == RING_DONE && (data & 'h0005) != 'h0005)
+      fail($sformatf("first STATUS read after the ring reset reads 0x%04h", data));
+    else if (status != RING_DONE && status != RING_RESET)
+      fail($sformatf("first STATUS read after the ring reset answered with status %0d", status));
+    reg_expect(PART_STATUS, 'h0007, STATUS_ERROR | STATUS_RUNNING | STATUS_OVERFLOW, "after the ring reset");
+    run_checked(200, "after the ring reset");
+
+    // Core reset alone in mid-traffic, a read in the first ring cycle after it
+    fork
+      core_reset(16);
+      begin
+        @(posedge core_rst_n);
+        @(negedge ring_clk);
+        ring_access(1'b0, PART_STATUS, 0, status, data);
+        if (status == RING_DONE && (data & 'h0005) != 0)
+          fail($sformatf("first STATUS read after the core reset reads 0x%04h", data));
+        else if (status != RING_DONE && status != RING_RESET)
+          fail($sformatf("first STATUS read after the core reset answered with status %0d", status));
+      end
+    join
+    run_checked(300, "after the core reset");
+    reg_expect(PART_STATUS, 'h0007, STATUS_RUNNING, "after the core reset");
+  endtask
diff -ruN a/tb/dsk_adc_tb.sv b/tb/dsk_adc_tb.sv
--- a/tb/dsk_adc_tb.sv
+++ b/tb/dsk_adc_tb.sv
@@ -50,6 +50,8 @@
 
   logic        ring_clk   = 1'b0;
   logic        ring_rst_n = 1'b1;
+  logic        ring_in_valid = 1'b0;
+  logic [7:0]  ring_in_data  = '0;
   logic        ring_out_valid;
   logic [7:0]  ring_out_data;
   logic [3:0]  scan_out;
@@ -84,8 +86,8 @@
     .mbist_fail     (mbist_fail),
     .ring_clk       (ring_clk),
     .ring_rst_n     (ring_rst_n),
-    .ring_in_valid  (1'b0),
-    .ring_in_data   (8'd0),
+    .ring_in_valid  (ring_in_valid),
+    .ring_in_data   (ring_in_data),
     .ring_out_valid (ring_out_valid),
     .ring_out_data  (ring_out_data),
     .test_mode      (1'b0),
@@ -134,30 +136,58 @@
   end
 
   // The link clock runs at the core period, 0.3 of a period behind it, so the
-  // FIFO crossing stays fixed between resets
+  // FIFO crossing stays fixed between resets. It can run at twice the core
+  // rate or stop for whole core cycles, and keeps its phase through both.
+  typedef enum int {LINK_RUN, LINK_FAST, LINK_STOP} link_mode_e;
+
+  link_mode_e link_mode = LINK_RUN;
+
   initial begin
+    link_mode_e mode;
     void'($value$plusargs("period_ns=%f", core_period));
     #(core_period * 0.3);
     forever begin
-      #(core_period / 2.0);
-      link_clk = ~link_clk;
+      mode = link_mode;
+      if (mode == LINK_FAST) begin
+        repeat (4) begin
+          #(core_period / 4.0);
+          link_clk = ~link_clk;
+        end
+      end else begin
+        repeat (2) begin
+          #(core_period / 2.0);
+          if (mode == LINK_RUN)
+            link_clk = ~link_clk;
+        end
+      end
     end
   end
 
   // Ring idle, out of reset after five cycles. Both resets start high so that
   // their first fall reaches the flops behind clock gates, which see no edge
   // before the first load.
+  bit ring_idle   = 1'b1;
+  bit ring_locked = 1'b0;
+
   initial begin
+    void'($value$plusargs("test=%s", test_name));
+    ring_locked = (test_name == "overflow");
+    ring_idle   = !ring_locked;
     #1.0;
     ring_rst_n = 1'b0;
-    repeat (10) begin
-      #(ring_period / 2.0);
-      ring_clk = ~ring_clk;
-    end
-    ring_rst_n = 1'b1;
-    forever begin
-      #(ring_period / 2.0);
-      ring_clk = ~ring_clk;
+    if (ring_locked) begin
+      repeat (5) @(negedge ring_clk);
+      ring_rst_n = 1'b1;
+    end else begin
+      repeat (10) begin
+        #(ring_period / 2.0);
+        ring_clk = ~ring_clk;
+      end
+      ring_rst_n = 1'b1;
+      forever begin
+        #(ring_period / 2.0);
+        ring_clk = ~ring_clk;
+      end
     end
   end
 
@@ -277,8 +307,11 @@
   // ---------------------------------------------------------------------------
   // Lane model
 
-  // FIFO read register cycle minus link index, learned after every reset
+  // FIFO read register cycle minus link index, learned after every reset.
+  // The search starts at lag_floor, which moves when the link runs faster or
+  // stops.
   int lag = 0;
+  int lag_floor = 0;
 
   typedef struct {
     lane_word_t result;
@@ -390,7 +423,7 @@
       return;
 
     fits = 0;
-    for (int candidate = 0; candidate <= LAG_MAX; candidate++) begin
+    for (int candidate = lag_floor; candidate <= lag_floor + LAG_MAX; candidate++) begin
       bit ok;
       ok = 1'b1;
       for (int c = acq_first - ACQ_LEAD; c <= cycle && ok; c++)
@@ -430,7 +463,7 @@
         fail($sformatf("cycle %0d: out_marker %b with no search open", core_count, out_marker));
       if (stamp_valid !== 2'b00)
         fail($sformatf("cycle %0d: stamp_valid %b with no search open", core_count, stamp_valid));
-      if (ring_rst_n && ring_out_valid !== 1'b0)
+      if (ring_idle && ring_rst_n && ring_out_valid !== 1'b0)
         fail($sformatf("cycle %0d: ring_out_valid %b on an idle ring", core_count, ring_out_valid));
     end
 
@@ -547,9 +580,10 @@
 
   function automatic real watchdog_us(string name);
     case (name)
-      "limits": return 40.0;
-      "loads":  return 60.0;
-      default:  return 5.0;
+      "limits":   return 40.0;
+      "loads":    return 60.0;
+      "overflow": return 300.0;
+      default:    return 5.0;
     endcase
   endfunction
 
@@ -577,9 +611,10 @@
     $display("test %s, core period %0.3f ns", test_name, core_period);
 
     case (test_name)
-      "limits": test_limits();
-      "loads":  test_loads();
-      default:  fail($sformatf("unknown test %s", test_name));
+      "limits":   test_limits();
+      "loads":    test_loads();
+      "overflow": test_overflow();
+      default:    fail($sformatf("unknown test %s", test_name));
     endcase
 
     $display("%0d lane words checked: %0d flagged at a code limit, %0d flagged for clipping, %0d invalid at a limit",
@@ -590,4 +625,6 @@
     finish_bench();
   end
 
+`include "dsk_adc_flags.svh"
+
 endmodule
diff -ruN a/tb/dsk_model_pkg.sv b/tb/dsk_model_pkg.sv
--- a/tb/dsk_model_pkg.sv
+++ b/tb/dsk_model_pkg.sv
@@ -183,6 +183,31 @@
     return result;
   endfunction
 
+  // FIFO_ERROR and FIFO_OVERFLOW of a partition's STATUS after a core cycle
+  // in which the FIFO may register an error and a write may clear bit 0
+  typedef struct packed {
+    bit error;
+    bit overflow;
+  } fifo_flags_t;
+
+  function automatic fifo_flags_t fifo_flags_next(fifo_flags_t flags, bit clear, bit underflow, bit overflow);
+    fifo_flags_t next;
+    next.error    = (flags.error && !clear) || underflow || overflow;
+    next.overflow = (flags.overflow && !clear) || overflow;
+    return next;
+  endfunction
+
+  // Flags after an error registered in cycle error_cycle and a clearing
+  // write performed in cycle clear_cycle
+  function automatic fifo_flags_t fifo_flags_after(fifo_flags_t flags, bit overflow, int error_cycle,
+                                                   int clear_cycle);
+    if (error_cycle < clear_cycle)
+      return fifo_flags_next(fifo_flags_next(flags, 1'b0, !overflow, overflow), 1'b1, 1'b0, 1'b0);
+    if (error_cycle > clear_cycle)
+      return fifo_flags_next(fifo_flags_next(flags, 1'b1, 1'b0, 1'b0), 1'b0, !overflow, overflow);
+    return fifo_flags_next(flags, 1'b1, !overflow, overflow);
+  endfunction
+
   // Cycles from the FIFO read register to the east port through tap 0
   function automatic int east_latency(int whole_delay);
     return EAST_LATENCY + whole_delay;
