diff -ruN a/rtl/top/angara_dsk.sv b/rtl/top/angara_dsk.sv
--- a/rtl/top/angara_dsk.sv	2026-12-23 03:54:11.646573752 +0000
+++ b/rtl/top/angara_dsk.sv	2026-12-23 03:54:31.736396246 +0000
@@ -115,8 +115,11 @@
   logic [11:0] load_data;
   logic        load_commit;
   logic        seq_start;
+  logic        seq_abort;
   logic        seq_fire;
   logic        seq_arm;
+  logic        seq_running;
+  logic        sequencer_idle;
 
   // BIST commands
   logic       bist_en;
@@ -316,6 +319,9 @@
     end
   end
 
+  // An aborted run ends only once the sequencer is idle and step_fire is low
+  assign sequencer_idle = !seq_running && !step_fire;
+
   // Register ring: top node, partitions, exit
   logic        node_reg_valid;
   logic        node_reg_write;
@@ -377,6 +383,8 @@
   logic        cal_busy;
   logic        cal_done;
   logic        cal_failed;
+  logic        cal_aborted;
+  logic        cal_abort;
   logic [3:0]  clamped;
   logic [3:0]  missing;
   logic        cap_armed;
@@ -408,6 +416,7 @@
     .coef_rdata    (coef_rdata),
     .coef_status   (coef_status),
     .cal_start     (cal_start),
+    .cal_abort     (cal_abort),
     .cap_arm       (cap_arm),
     .cap_freeze    (cap_freeze),
     .ref_adc       (ref_adc),
@@ -419,6 +428,7 @@
     .cal_busy      (cal_busy),
     .cal_done      (cal_done),
     .cal_failed    (cal_failed),
+    .cal_aborted   (cal_aborted),
     .clamped       (clamped),
     .missing       (missing),
     .cap_armed     (cap_armed),
@@ -439,39 +449,45 @@
     .clk           (core_clk),
     .rst_n         (rst_n),
     .start         (seq_start),
+    .abort         (seq_abort),
     .step_interval (step_interval),
     .step_width    (step_width),
     .step_window   (step_window),
     .fire          (seq_fire),
-    .arm           (seq_arm)
+    .arm           (seq_arm),
+    .running       (seq_running)
   );
 
   dsk_solver u_solver (
-    .clk         (core_clk),
-    .rst_n       (rst_n),
-    .test_enable (scan_en),
-    .cal_start   (cal_start),
-    .ref_adc     (ref_adc),
-    .base_delay  (base_delay),
-    .seq_start   (seq_start),
-    .stamp_valid (stamp_valid),
-    .stamp_found (stamp_found),
-    .stamp_time  (stamp_time),
-    .table_owned (table_owned),
-    .coef_read   (coef_read),
-    .coef_row    (coef_row),
-    .row_ready   (row_ready),
-    .row_taps    (row_taps),
-    .load_valid  (load_valid),
-    .load_addr   (load_addr),
-    .load_data   (load_data),
-    .load_commit (load_commit),
-    .busy        (cal_busy),
-    .done        (cal_done),
-    .failed      (cal_failed),
-    .clamped     (clamped),
-    .missing     (missing),
-    .delays      (delays)
+    .clk            (core_clk),
+    .rst_n          (rst_n),
+    .test_enable    (scan_en),
+    .cal_start      (cal_start),
+    .cal_abort      (cal_abort),
+    .sequencer_idle (sequencer_idle),
+    .ref_adc        (ref_adc),
+    .base_delay     (base_delay),
+    .seq_start      (seq_start),
+    .seq_abort      (seq_abort),
+    .stamp_valid    (stamp_valid),
+    .stamp_found    (stamp_found),
+    .stamp_time     (stamp_time),
+    .table_owned    (table_owned),
+    .coef_read      (coef_read),
+    .coef_row       (coef_row),
+    .row_ready      (row_ready),
+    .row_taps       (row_taps),
+    .load_valid     (load_valid),
+    .load_addr      (load_addr),
+    .load_data      (load_data),
+    .load_commit    (load_commit),
+    .busy           (cal_busy),
+    .done           (cal_done),
+    .failed         (cal_failed),
+    .aborted        (cal_aborted),
+    .clamped        (clamped),
+    .missing        (missing),
+    .delays         (delays)
   );
 
   // BIST commands for the top's own macros
diff -ruN a/rtl/top/dsk_solver.sv b/rtl/top/dsk_solver.sv
--- a/rtl/top/dsk_solver.sv	2026-12-23 03:54:11.646864587 +0000
+++ b/rtl/top/dsk_solver.sv	2026-12-23 03:54:27.054304264 +0000
@@ -4,16 +4,20 @@
 // channel has reported, an ADC with fewer than 32 found stamps fails the run.
 // Otherwise each ADC gets 64 * BASE + m(ref) - m(N), clamped to 14 bits, and
 // we read its coefficient row and load taps and D into its partition before
-// one load_commit to all four.
+// one load_commit to all four. An abort stops the sequencer, drops the run
+// and drains the reports still on their way before busy clears.
 module dsk_solver (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         test_enable,
 
   input  logic         cal_start,
+  input  logic         cal_abort,
+  input  logic         sequencer_idle,
   input  logic [1:0]   ref_adc,
   input  logic [7:0]   base_delay,
   output logic         seq_start,
+  output logic         seq_abort,
 
   input  logic [7:0]   stamp_valid,
   input  logic [7:0]   stamp_found,
@@ -33,6 +37,7 @@
   output logic         busy,
   output logic         done,
   output logic         failed,
+  output logic         aborted,
   output logic [3:0]   clamped,
   output logic [3:0]   missing,
   output logic [55:0]  delays
@@ -45,16 +50,24 @@
     COMPUTE,
     FETCH,
     LOAD,
-    COMMIT
+    COMMIT,
+    DRAIN
   } solver_state_t;
 
   solver_state_t state;
 
   logic start_accept;
 
+  logic abort_accept;
+
   assign start_accept = cal_start && !busy;
   assign seq_start    = start_accept;
 
+  // Once COMMIT is reached the load_commit goes out, so an abort there is
+  // too late and is ignored like one while idle.
+  assign abort_accept = cal_abort && busy && (state != COMMIT) && (state != DRAIN);
+  assign seq_abort    = abort_accept;
+
   // Report counters, one per channel
   logic [4:0] report_count [8];
   logic [7:0] report_accept;
@@ -131,7 +144,7 @@
     end
   end
 
-  // Loaded delays, read back as DELAY0 to DELAY3
+  // Delays of the run, and the committed ones read back as DELAY0 to DELAY3
   logic [13:0] delay_q [4];
 
   for (genvar n = 0; n < 4; n++) begin : g_delay
@@ -153,8 +166,20 @@
       end
     end
 
-    assign delay_q[n]            = delay;
-    assign delays[14*n+13 -: 14] = delay;
+    assign delay_q[n] = delay;
+
+    // Plain enables here, so that these flops hang on the existing clock leaves
+    logic [13:0] committed;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        committed <= 14'd0;
+      end else if (state == COMMIT) begin
+        committed <= delay;
+      end
+    end
+
+    assign delays[14*n+13 -: 14] = committed;
   end
 
   // Load words, taps of both channels then D
@@ -174,6 +199,26 @@
     end
   end
 
+  // Reports can reach us up to 9 cycles after an abort (sequencer, step_arm
+  // register, the partition's arm register, the last crossing and its
+  // six-step divider). The drain counts 16 before busy clears.
+  localparam logic [3:0] DRAIN_LAST = 4'd15;
+
+  logic [3:0] drain_count;
+  logic [3:0] clamp_next;
+  logic       row_pending;
+
+  // Coefficient row read not yet returned
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      row_pending <= 1'b0;
+    end else if (coef_read) begin
+      row_pending <= 1'b1;
+    end else if (row_ready) begin
+      row_pending <= 1'b0;
+    end
+  end
+
   // Sequence
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -183,7 +228,10 @@
       busy        <= 1'b0;
       done        <= 1'b0;
       failed      <= 1'b0;
+      aborted     <= 1'b0;
       clamped     <= 4'd0;
+      clamp_next  <= 4'd0;
+      drain_count <= 4'd0;
       missing     <= 4'd0;
       table_owned <= 1'b0;
       coef_read   <= 1'b0;
@@ -195,82 +243,104 @@
       load_valid  <= 4'd0;
       load_commit <= 1'b0;
 
-      case (state)
-        IDLE: begin
-          if (start_accept) begin
-            state       <= COLLECT;
-            busy        <= 1'b1;
-            done        <= 1'b0;
-            failed      <= 1'b0;
-            clamped     <= 4'd0;
-            missing     <= 4'd0;
-            table_owned <= 1'b1;
+      if (abort_accept) begin
+        state       <= DRAIN;
+        drain_count <= 4'd0;
+      end else begin
+        case (state)
+          IDLE: begin
+            if (start_accept) begin
+              state       <= COLLECT;
+              busy        <= 1'b1;
+              done        <= 1'b0;
+              failed      <= 1'b0;
+              aborted     <= 1'b0;
+              clamped     <= 4'd0;
+              missing     <= 4'd0;
+              table_owned <= 1'b1;
+            end
           end
-        end
 
-        COLLECT: begin
-          if (&channel_complete) begin
-            state <= CHECK;
+          COLLECT: begin
+            if (&channel_complete) begin
+              state <= CHECK;
+            end
           end
-        end
 
-        CHECK: begin
-          adc <= 2'd0;
-          for (int n = 0; n < 4; n++) begin
-            missing[n] <= !found_count[n][5];
+          CHECK: begin
+            adc <= 2'd0;
+            for (int n = 0; n < 4; n++) begin
+              missing[n] <= !found_count[n][5];
+            end
+            if (!(found_count[0][5] && found_count[1][5] && found_count[2][5] && found_count[3][5])) begin
+              state       <= IDLE;
+              busy        <= 1'b0;
+              failed      <= 1'b1;
+              table_owned <= 1'b0;
+            end else begin
+              state <= COMPUTE;
+            end
           end
-          if (!(found_count[0][5] && found_count[1][5] && found_count[2][5] && found_count[3][5])) begin
-            state       <= IDLE;
-            busy        <= 1'b0;
-            failed      <= 1'b1;
-            table_owned <= 1'b0;
-          end else begin
-            state <= COMPUTE;
+
+          COMPUTE: begin
+            clamp_next[adc] <= new_clamp;
+            coef_read    <= 1'b1;
+            coef_row     <= new_delay[5:0];
+            load_index   <= 5'd0;
+            state        <= FETCH;
           end
-        end
 
-        COMPUTE: begin
-          clamped[adc] <= new_clamp;
-          coef_read    <= 1'b1;
-          coef_row     <= new_delay[5:0];
-          load_index   <= 5'd0;
-          state        <= FETCH;
-        end
-
-        FETCH: begin
-          if (row_ready) begin
-            state <= LOAD;
+          FETCH: begin
+            if (row_ready) begin
+              state <= LOAD;
+            end
           end
-        end
 
-        LOAD: begin
-          load_valid[adc] <= 1'b1;
-          load_index      <= load_index + 5'd1;
-          // The table is free once the last row's taps have been taken
-          if (adc == 2'd3 && load_index == 5'd15) begin
-            table_owned <= 1'b0;
+          LOAD: begin
+            load_valid[adc] <= 1'b1;
+            load_index      <= load_index + 5'd1;
+            // The table is free once the last row's taps have been taken
+            if (adc == 2'd3 && load_index == 5'd15) begin
+              table_owned <= 1'b0;
+            end
+            if (load_index == 5'd17) begin
+              adc <= adc + 2'd1;
+              if (adc == 2'd3) begin
+                state <= COMMIT;
+              end else begin
+                state <= COMPUTE;
+              end
+            end
           end
-          if (load_index == 5'd17) begin
-            adc <= adc + 2'd1;
-            if (adc == 2'd3) begin
-              state <= COMMIT;
-            end else begin
-              state <= COMPUTE;
+
+          COMMIT: begin
+            load_commit <= 1'b1;
+            busy        <= 1'b0;
+            done        <= 1'b1;
+            clamped     <= clamp_next;
+            state       <= IDLE;
+          end
+
+          // Reports are ignored here. The table goes back to the ring once no
+          // row read is in flight.
+          DRAIN: begin
+            if (!row_pending) begin
+              table_owned <= 1'b0;
+            end
+            if (drain_count != DRAIN_LAST) begin
+              drain_count <= drain_count + 4'd1;
+            end else if (sequencer_idle) begin
+              state   <= IDLE;
+              busy    <= 1'b0;
+              aborted <= 1'b1;
             end
           end
-        end
 
-        COMMIT: begin
-          load_commit <= 1'b1;
-          busy        <= 1'b0;
-          done        <= 1'b1;
-          state       <= IDLE;
-        end
-
-        default: begin
-          state <= IDLE;
-        end
-      endcase
+          default: begin
+            state <= IDLE;
+          end
+        endcase
+      end
     end
   end
 
diff -ruN a/rtl/top/dsk_step_seq.sv b/rtl/top/dsk_step_seq.sv
--- a/rtl/top/dsk_step_seq.sv	2026-12-23 03:54:11.646911756 +0000
+++ b/rtl/top/dsk_step_seq.sv	2026-12-23 03:54:11.817857051 +0000
@@ -3,29 +3,34 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        start,
+  input  logic        abort,
   input  logic [15:0] step_interval,
   input  logic [7:0]  step_width,
   input  logic [11:0] step_window,
   output logic        fire,
-  output logic        arm
+  output logic        arm,
+  output logic        running
 );
 
-  logic        running;
   logic [4:0]  firings;
   logic [15:0] position;
   logic [16:0] window_gap;
   logic        interval_over;
   logic        last_firing;
+  logic        stopping;
+  logic        fire_next;
 
   // Position counts from 1 in the cycle a firing starts, so that the
   // comparisons below need no adder in front of them.
   assign window_gap    = {5'd0, step_window} + 17'd16;
   assign interval_over = (position >= step_interval) && ({1'b0, position} >= window_gap) && (position >= 16'd18);
   assign last_firing   = (firings == 5'd16);
+  assign fire_next     = fire && (position < {8'd0, step_width});
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       running  <= 1'b0;
+      stopping <= 1'b0;
       firings  <= 5'd0;
       position <= 16'd1;
       fire     <= 1'b0;
@@ -37,7 +42,15 @@
       fire     <= 1'b1;
       arm      <= 1'b1;
     end else if (running) begin
-      if (interval_over && last_firing) begin
+      // An abort closes the window at once but lets a firing in progress
+      // keep its full width, so the pulser never sees a short pulse.
+      if (abort || stopping) begin
+        position <= position + 16'd1;
+        fire     <= fire_next;
+        arm      <= 1'b0;
+        stopping <= fire_next;
+        running  <= fire_next;
+      end else if (interval_over && last_firing) begin
         running <= 1'b0;
         fire    <= 1'b0;
         arm     <= 1'b0;
@@ -48,7 +61,7 @@
         arm      <= 1'b1;
       end else begin
         position <= position + 16'd1;
-        fire     <= fire && (position < {8'd0, step_width});
+        fire     <= fire_next;
         arm      <= arm && ((position < {4'd0, step_window}) || (position == 16'd1));
       end
     end
diff -ruN a/rtl/top/dsk_top_regs.sv b/rtl/top/dsk_top_regs.sv
--- a/rtl/top/dsk_top_regs.sv	2026-12-23 03:54:11.647000602 +0000
+++ b/rtl/top/dsk_top_regs.sv	2026-12-23 03:54:11.817558531 +0000
@@ -25,6 +25,7 @@
   input  logic [2:0]  coef_status,
 
   output logic        cal_start,
+  output logic        cal_abort,
   output logic        cap_arm,
   output logic        cap_freeze,
   output logic [1:0]  ref_adc,
@@ -37,6 +38,7 @@
   input  logic        cal_busy,
   input  logic        cal_done,
   input  logic        cal_failed,
+  input  logic        cal_aborted,
   input  logic [3:0]  clamped,
   input  logic [3:0]  missing,
   input  logic        cap_armed,
@@ -102,11 +104,14 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cal_start  <= 1'b0;
+      cal_abort  <= 1'b0;
       cap_arm    <= 1'b0;
       cap_freeze <= 1'b0;
       ref_adc    <= 2'd0;
     end else begin
-      cal_start  <= config_write && (access_addr == ADDR_CAL_CTRL) && write_data[0];
+      // Abort wins over start when one write sets both bits
+      cal_start  <= config_write && (access_addr == ADDR_CAL_CTRL) && write_data[0] && !write_data[1];
+      cal_abort  <= config_write && (access_addr == ADDR_CAL_CTRL) && write_data[1];
       cap_arm    <= config_write && (access_addr == ADDR_CAP_CTRL) && write_data[0];
       cap_freeze <= config_write && (access_addr == ADDR_CAP_CTRL) && write_data[1];
       if (config_write && (access_addr == ADDR_REF_ADC)) begin
@@ -206,9 +211,9 @@
   always_comb begin
     local_status = STATUS_DONE;
     case (access_addr)
-      ADDR_ID:            local_rdata = 16'hD5C0;
+      ADDR_ID:            local_rdata = 16'hD5C1;
       ADDR_CAL_CTRL:      local_rdata = 16'd0;
-      ADDR_STATUS:        local_rdata = {missing, clamped, 2'd0, cap_no_marker, cap_frozen, cap_armed, cal_failed, cal_done, cal_busy};
+      ADDR_STATUS:        local_rdata = {missing, clamped, 1'b0, cal_aborted, cap_no_marker, cap_frozen, cap_armed, cal_failed, cal_done, cal_busy};
       ADDR_REF_ADC:       local_rdata = {14'd0, ref_adc};
       ADDR_BASE_DELAY:    local_rdata = {8'd0, base_delay};
       ADDR_STEP_INTERVAL: local_rdata = step_interval;
