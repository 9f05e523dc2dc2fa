// Angara-DSK top: four ADC partitions and the shared calibration, capture and test units
module angara_dsk (
  input  logic        link0_clk,
  input  logic [23:0] link0_data,
  input  logic        link0_valid,
  input  logic        link1_clk,
  input  logic [23:0] link1_data,
  input  logic        link1_valid,
  input  logic        link2_clk,
  input  logic [23:0] link2_data,
  input  logic        link2_valid,
  input  logic        link3_clk,
  input  logic [23:0] link3_data,
  input  logic        link3_valid,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [95:0] out_data,
  output logic        out_valid,
  output logic        step_fire,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // Revision of the ID register and the TAP's IDCODE, which always match
  localparam logic [3:0] REVISION = 4'h4;

  // Clocks seen by the top's own logic
  logic ring_clock;
  logic tap_clock;

  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  clock_mux u_tap_clock_mux (
    .clk0    (tck),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (tap_clock)
  );

  // Core reset: one synchronizer, then one register for each partition and
  // one for the top, so that every partition sees the release in the same cycle
  logic       core_reset_n;
  logic [4:0] reset_stage;
  logic [3:0] adc_rst_n;
  logic       rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reset_stage <= 5'd0;
    end else begin
      reset_stage <= 5'h1F;
    end
  end

  assign adc_rst_n = test_mode ? {4{core_rst_n}} : reset_stage[3:0];
  assign rst_n     = test_mode ? core_rst_n : reset_stage[4];

  // Partition signals, index N for u_adcN
  logic        link_clk      [4];
  logic [23:0] link_data     [4];
  logic        link_valid    [4];
  logic [23:0] adc_out_data  [4];
  logic [3:0]  adc_out_valid;
  logic [7:0]  adc_out_marker;
  logic [7:0]  stamp_valid;
  logic [7:0]  stamp_found;
  logic [143:0] stamp_time;
  logic        step_arm;
  logic [7:0]  adc_bist_fail;
  logic        adc_ring_valid [5];
  logic [7:0]  adc_ring_data  [5];

  assign link_clk[0]   = link0_clk;
  assign link_clk[1]   = link1_clk;
  assign link_clk[2]   = link2_clk;
  assign link_clk[3]   = link3_clk;
  assign link_data[0]  = link0_data;
  assign link_data[1]  = link1_data;
  assign link_data[2]  = link2_data;
  assign link_data[3]  = link3_data;
  assign link_valid[0] = link0_valid;
  assign link_valid[1] = link1_valid;
  assign link_valid[2] = link2_valid;
  assign link_valid[3] = link3_valid;

  // Solver and sequencer outputs
  logic [3:0]  load_valid;
  logic [4:0]  load_addr;
  logic [11:0] load_data;
  logic        load_commit;
  logic        seq_start;
  logic        seq_abort;
  logic        seq_fire;
  logic        seq_arm;
  logic        seq_running;
  logic        sequencer_idle;

  // BIST commands
  logic       bist_en;
  logic       bist_clear;
  logic [7:0] bist_addr;
  logic       bist_expect;
  logic       adc_bist_port;
  logic       adc_bist_write;
  logic       adc_bist_read;
  logic [7:0] adc_bist_data;

  // Partitions, north to south
  dsk_adc u_adc0 (
    .link_clk       (link_clk[0]),
    .link_data      (link_data[0]),
    .link_valid     (link_valid[0]),
    .core_clk       (core_clk),
    .core_rst_n     (adc_rst_n[0]),
    .out_data       (adc_out_data[0]),
    .out_valid      (adc_out_valid[0]),
    .out_marker     (adc_out_marker[1:0]),
    .out_overrange  (),
    .stamp_valid    (stamp_valid[1:0]),
    .stamp_found    (stamp_found[1:0]),
    .stamp_time     (stamp_time[35:0]),
    .step_arm       (step_arm),
    .load_valid     (load_valid[0]),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_commit    (load_commit),
    .mbist_en       (bist_en),
    .mbist_port     (adc_bist_port),
    .mbist_write    (adc_bist_write),
    .mbist_read     (adc_bist_read),
    .mbist_addr     (bist_addr),
    .mbist_data     (adc_bist_data[1:0]),
    .mbist_compare  (adc_bist_read),
    .mbist_expect   (bist_expect),
    .mbist_clear    (bist_clear),
    .mbist_fail     (adc_bist_fail[1:0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (adc_ring_valid[0]),
    .ring_in_data   (adc_ring_data[0]),
    .ring_out_valid (adc_ring_valid[1]),
    .ring_out_data  (adc_ring_data[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  dsk_adc u_adc1 (
    .link_clk       (link_clk[1]),
    .link_data      (link_data[1]),
    .link_valid     (link_valid[1]),
    .core_clk       (core_clk),
    .core_rst_n     (adc_rst_n[1]),
    .out_data       (adc_out_data[1]),
    .out_valid      (adc_out_valid[1]),
    .out_marker     (adc_out_marker[3:2]),
    .out_overrange  (),
    .stamp_valid    (stamp_valid[3:2]),
    .stamp_found    (stamp_found[3:2]),
    .stamp_time     (stamp_time[71:36]),
    .step_arm       (step_arm),
    .load_valid     (load_valid[1]),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_commit    (load_commit),
    .mbist_en       (bist_en),
    .mbist_port     (adc_bist_port),
    .mbist_write    (adc_bist_write),
    .mbist_read     (adc_bist_read),
    .mbist_addr     (bist_addr),
    .mbist_data     (adc_bist_data[3:2]),
    .mbist_compare  (adc_bist_read),
    .mbist_expect   (bist_expect),
    .mbist_clear    (bist_clear),
    .mbist_fail     (adc_bist_fail[3:2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (adc_ring_valid[1]),
    .ring_in_data   (adc_ring_data[1]),
    .ring_out_valid (adc_ring_valid[2]),
    .ring_out_data  (adc_ring_data[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  dsk_adc u_adc2 (
    .link_clk       (link_clk[2]),
    .link_data      (link_data[2]),
    .link_valid     (link_valid[2]),
    .core_clk       (core_clk),
    .core_rst_n     (adc_rst_n[2]),
    .out_data       (adc_out_data[2]),
    .out_valid      (adc_out_valid[2]),
    .out_marker     (adc_out_marker[5:4]),
    .out_overrange  (),
    .stamp_valid    (stamp_valid[5:4]),
    .stamp_found    (stamp_found[5:4]),
    .stamp_time     (stamp_time[107:72]),
    .step_arm       (step_arm),
    .load_valid     (load_valid[2]),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_commit    (load_commit),
    .mbist_en       (bist_en),
    .mbist_port     (adc_bist_port),
    .mbist_write    (adc_bist_write),
    .mbist_read     (adc_bist_read),
    .mbist_addr     (bist_addr),
    .mbist_data     (adc_bist_data[5:4]),
    .mbist_compare  (adc_bist_read),
    .mbist_expect   (bist_expect),
    .mbist_clear    (bist_clear),
    .mbist_fail     (adc_bist_fail[5:4]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (adc_ring_valid[2]),
    .ring_in_data   (adc_ring_data[2]),
    .ring_out_valid (adc_ring_valid[3]),
    .ring_out_data  (adc_ring_data[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  dsk_adc u_adc3 (
    .link_clk       (link_clk[3]),
    .link_data      (link_data[3]),
    .link_valid     (link_valid[3]),
    .core_clk       (core_clk),
    .core_rst_n     (adc_rst_n[3]),
    .out_data       (adc_out_data[3]),
    .out_valid      (adc_out_valid[3]),
    .out_marker     (adc_out_marker[7:6]),
    .out_overrange  (),
    .stamp_valid    (stamp_valid[7:6]),
    .stamp_found    (stamp_found[7:6]),
    .stamp_time     (stamp_time[143:108]),
    .step_arm       (step_arm),
    .load_valid     (load_valid[3]),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_commit    (load_commit),
    .mbist_en       (bist_en),
    .mbist_port     (adc_bist_port),
    .mbist_write    (adc_bist_write),
    .mbist_read     (adc_bist_read),
    .mbist_addr     (bist_addr),
    .mbist_data     (adc_bist_data[7:6]),
    .mbist_compare  (adc_bist_read),
    .mbist_expect   (bist_expect),
    .mbist_clear    (bist_clear),
    .mbist_fail     (adc_bist_fail[7:6]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (adc_ring_valid[3]),
    .ring_in_data   (adc_ring_data[3]),
    .ring_out_valid (adc_ring_valid[4]),
    .ring_out_data  (adc_ring_data[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // The flow stitches the top's own chains 16 and 17
  assign scan_out[17:16] = 2'b00;

  // East port registers
  always_ff @(posedge core_clk) begin
    out_data <= {adc_out_data[3], adc_out_data[2], adc_out_data[1], adc_out_data[0]};
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= &adc_out_valid;
    end
  end

  // Step fire and arm, each one register behind the sequencer
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_fire <= 1'b0;
      step_arm  <= 1'b0;
    end else begin
      step_fire <= seq_fire;
      step_arm  <= seq_arm;
    end
  end

  // Sequencer stopped and its last firing over
  assign sequencer_idle = !seq_running && !step_fire;

  // Register ring: top node, partitions, exit
  logic        node_reg_valid;
  logic        node_reg_write;
  logic [7:0]  node_reg_addr;
  logic [15:0] node_reg_wdata;
  logic        node_reg_done;
  logic [15:0] node_reg_rdata;
  logic [2:0]  node_reg_status;

  dsk_ring_node u_ring_node (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (adc_ring_valid[0]),
    .ring_out_data  (adc_ring_data[0]),
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .test_mode      (test_mode),
    .reg_valid      (node_reg_valid),
    .reg_write      (node_reg_write),
    .reg_addr       (node_reg_addr),
    .reg_wdata      (node_reg_wdata),
    .reg_done       (node_reg_done),
    .reg_rdata      (node_reg_rdata),
    .reg_status     (node_reg_status)
  );

  dsk_ring_exit u_ring_exit (
    .ring_clk   (ring_clock),
    .ring_rst_n (ring_rst_n),
    .in_valid   (adc_ring_valid[4]),
    .in_data    (adc_ring_data[4]),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  // Top registers
  logic        access_write;
  logic        access_data;
  logic [11:0] access_wdata;
  logic        cap_access;
  logic        cap_done;
  logic [15:0] cap_rdata;
  logic [2:0]  cap_status;
  logic        coef_access;
  logic        coef_done;
  logic [15:0] coef_rdata;
  logic [2:0]  coef_status;
  logic        cal_start;
  logic        cap_arm;
  logic        cap_freeze;
  logic [1:0]  ref_adc;
  logic [7:0]  base_delay;
  logic [15:0] step_interval;
  logic [7:0]  step_width;
  logic [11:0] step_window;
  logic [7:0]  cap_post;
  logic        cal_busy;
  logic        cal_done;
  logic        cal_failed;
  logic        cal_aborted;
  logic        cal_abort;
  logic [3:0]  clamped;
  logic [3:0]  missing;
  logic        cap_armed;
  logic        cap_frozen;
  logic        cap_no_marker;
  logic [7:0]  cap_mark;
  logic [55:0] delays;

  dsk_top_regs #(
    .REVISION (REVISION)
  ) u_regs (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .reg_valid     (node_reg_valid),
    .reg_write     (node_reg_write),
    .reg_addr      (node_reg_addr),
    .reg_wdata     (node_reg_wdata),
    .reg_done      (node_reg_done),
    .reg_rdata     (node_reg_rdata),
    .reg_status    (node_reg_status),
    .access_write  (access_write),
    .access_data   (access_data),
    .access_wdata  (access_wdata),
    .cap_access    (cap_access),
    .cap_done      (cap_done),
    .cap_rdata     (cap_rdata),
    .cap_status    (cap_status),
    .coef_access   (coef_access),
    .coef_done     (coef_done),
    .coef_rdata    (coef_rdata),
    .coef_status   (coef_status),
    .cal_start     (cal_start),
    .cal_abort     (cal_abort),
    .cap_arm       (cap_arm),
    .cap_freeze    (cap_freeze),
    .ref_adc       (ref_adc),
    .base_delay    (base_delay),
    .step_interval (step_interval),
    .step_width    (step_width),
    .step_window   (step_window),
    .cap_post      (cap_post),
    .cal_busy      (cal_busy),
    .cal_done      (cal_done),
    .cal_failed    (cal_failed),
    .cal_aborted   (cal_aborted),
    .clamped       (clamped),
    .missing       (missing),
    .cap_armed     (cap_armed),
    .cap_frozen    (cap_frozen),
    .cap_no_marker (cap_no_marker),
    .cap_mark      (cap_mark),
    .delays        (delays)
  );

  // Calibration
  logic        table_owned;
  logic        coef_read;
  logic [5:0]  coef_row;
  logic        row_ready;
  logic [95:0] row_taps;

  dsk_step_seq u_step_seq (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .start         (seq_start),
    .abort         (seq_abort),
    .step_interval (step_interval),
    .step_width    (step_width),
    .step_window   (step_window),
    .fire          (seq_fire),
    .arm           (seq_arm),
    .running       (seq_running)
  );

  dsk_solver u_solver (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .cal_start      (cal_start),
    .cal_abort      (cal_abort),
    .sequencer_idle (sequencer_idle),
    .ref_adc        (ref_adc),
    .base_delay     (base_delay),
    .seq_start      (seq_start),
    .seq_abort      (seq_abort),
    .stamp_valid    (stamp_valid),
    .stamp_found    (stamp_found),
    .stamp_time     (stamp_time),
    .table_owned    (table_owned),
    .coef_read      (coef_read),
    .coef_row       (coef_row),
    .row_ready      (row_ready),
    .row_taps       (row_taps),
    .load_valid     (load_valid),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_commit    (load_commit),
    .busy           (cal_busy),
    .done           (cal_done),
    .failed         (cal_failed),
    .aborted        (cal_aborted),
    .clamped        (clamped),
    .missing        (missing),
    .delays         (delays)
  );

  // BIST commands for the top's own macros
  logic       coef_bist_write;
  logic       coef_bist_read;
  logic       capture_bist_write;
  logic       capture_bist_read;
  logic       top_bist_data;
  logic [3:0] top_bist_flip;
  logic [1:0] coef_bist_fail;
  logic [1:0] capture_bist_fail;

  dsk_coef_table u_coef_table (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .access        (coef_access),
    .access_write  (access_write),
    .access_data   (access_data),
    .access_wdata  (access_wdata),
    .access_done   (coef_done),
    .access_rdata  (coef_rdata),
    .access_status (coef_status),
    .table_owned   (table_owned),
    .solver_read   (coef_read),
    .solver_row    (coef_row),
    .row_ready     (row_ready),
    .row_taps      (row_taps),
    .bist_en       (bist_en),
    .bist_write    (coef_bist_write),
    .bist_read     (coef_bist_read),
    .bist_addr     (bist_addr[5:0]),
    .bist_data     (top_bist_data),
    .bist_flip     (top_bist_flip[1:0]),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (coef_bist_fail)
  );

  dsk_capture u_capture (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .east_data      (out_data),
    .lane_marker    (adc_out_marker),
    .ref_adc        (ref_adc),
    .cap_post       (cap_post),
    .window_arm     (seq_arm),
    .arm_request    (cap_arm),
    .freeze_request (cap_freeze),
    .access         (cap_access),
    .access_write   (access_write),
    .access_data    (access_data),
    .access_wdata   (access_wdata[10:0]),
    .access_done    (cap_done),
    .access_rdata   (cap_rdata),
    .access_status  (cap_status),
    .armed          (cap_armed),
    .frozen         (cap_frozen),
    .no_marker      (cap_no_marker),
    .mark_position  (cap_mark),
    .bist_en        (bist_en),
    .bist_write     (capture_bist_write),
    .bist_read      (capture_bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (top_bist_data),
    .bist_flip      (top_bist_flip[3:2]),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (capture_bist_fail)
  );

  // Memory BIST and its test access port
  logic        bist_start_toggle;
  logic        bist_inject;
  logic [3:0]  bist_inject_macro;
  logic        bist_busy;
  logic        bist_done;
  logic [11:0] bist_fail;
  logic        bist_control_rst_n;

  // The core reset for the TAP's MBIST_CTRL bits, released on tck
  reset_sync u_bist_control_reset (
    .clk       (tap_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (bist_control_rst_n)
  );

  dsk_mbist u_mbist (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .start_toggle  (bist_start_toggle),
    .inject        (bist_inject),
    .inject_macro  (bist_inject_macro),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_addr     (bist_addr),
    .bist_expect   (bist_expect),
    .adc_port      (adc_bist_port),
    .adc_write     (adc_bist_write),
    .adc_read      (adc_bist_read),
    .adc_data      (adc_bist_data),
    .adc_fail      (adc_bist_fail),
    .coef_write    (coef_bist_write),
    .coef_read     (coef_bist_read),
    .capture_write (capture_bist_write),
    .capture_read  (capture_bist_read),
    .top_data      (top_bist_data),
    .top_flip      (top_bist_flip),
    .coef_fail     (coef_bist_fail),
    .capture_fail  (capture_bist_fail),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail)
  );

  dsk_tap #(
    .REVISION (REVISION)
  ) u_tap (
    .tck           (tap_clock),
    .trst_n        (trst_n),
    .control_rst_n (bist_control_rst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .start_toggle  (bist_start_toggle),
    .inject        (bist_inject),
    .inject_macro  (bist_inject_macro),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

endmodule
