// Angara-DSK partition: link capture, timestamp, delay and filter for one dual-channel ADC.
//
// Samples leave the link FIFO into the core clock, pass the edge timestampers,
// and run through the integer delay line and the fractional-delay FIR of their
// channel to the output register. The ring node gives the register ring access
// to the partition registers, and the BIST interface hands both macros to the
// top's memory BIST.
module dsk_adc #(
  parameter int FIR_TAPS = 6
) (
  input  logic        link_clk,
  input  logic [23:0] link_data,
  input  logic        link_valid,

  input  logic        core_clk,
  input  logic        core_rst_n,

  output logic [23:0] out_data,
  output logic        out_valid,
  output logic [1:0]  out_marker,
  output logic [1:0]  out_overrange,

  output logic [1:0]  stamp_valid,
  output logic [1:0]  stamp_found,
  output logic [35:0] stamp_time,
  input  logic        step_arm,

  input  logic        load_valid,
  input  logic [4:0]  load_addr,
  input  logic [11:0] load_data,
  input  logic        load_commit,

  input  logic        mbist_en,
  input  logic        mbist_port,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic [7:0]  mbist_addr,
  input  logic [1:0]  mbist_data,
  input  logic        mbist_compare,
  input  logic        mbist_expect,
  input  logic        mbist_clear,
  output logic [1:0]  mbist_fail,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 4'b0000;

  // Test-mode clocks
  logic link_clock;
  logic ring_clock;

  clock_mux u_link_clock_mux (
    .clk0    (link_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (link_clock)
  );

  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  // Control pin registers
  logic        arm_q;
  logic        load_valid_q;
  logic        load_commit_q;
  logic [4:0]  load_addr_q;
  logic [11:0] load_data_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arm_q         <= 1'b0;
      load_valid_q  <= 1'b0;
      load_commit_q <= 1'b0;
    end else begin
      arm_q         <= step_arm;
      load_valid_q  <= load_valid;
      load_commit_q <= load_commit;
    end
  end

  always_ff @(posedge core_clk) begin
    load_addr_q <= load_addr;
    load_data_q <= load_data;
  end

  // Link capture
  logic [23:0] fifo_data;
  logic        fifo_valid;
  logic        fifo_running;
  logic        fifo_draining;
  logic        fifo_error;

  dsk_link_fifo u_link_fifo (
    .link_clk   (link_clock),
    .link_data  (link_data),
    .link_valid (link_valid),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .read_data  (fifo_data),
    .read_valid (fifo_valid),
    .running    (fifo_running),
    .draining   (fifo_draining),
    .error      (fifo_error)
  );

  // Partition registers through the ring
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_done;
  logic [15:0] reg_rdata;
  logic [2:0]  reg_status;
  logic [11:0] threshold [2];
  logic [7:0]  delay [2];

  dsk_ring_node u_ring_node (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  dsk_adc_regs u_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_done     (reg_done),
    .reg_rdata    (reg_rdata),
    .reg_status   (reg_status),
    .fifo_error   (fifo_error),
    .fifo_running (fifo_running),
    .fifo_draining (fifo_draining),
    .delay0       (delay[0]),
    .delay1       (delay[1]),
    .threshold0   (threshold[0]),
    .threshold1   (threshold[1])
  );

  // BIST interface
  logic        bist_en;
  logic        bist_a_en;
  logic        bist_b_en;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_addr;
  logic [15:0] bist_data [2];
  logic [15:0] bist_a_rdata [2];
  logic [15:0] bist_b_rdata [2];

  dsk_adc_bist u_bist (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .mbist_en      (mbist_en),
    .mbist_port    (mbist_port),
    .mbist_write   (mbist_write),
    .mbist_read    (mbist_read),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_compare (mbist_compare),
    .mbist_expect  (mbist_expect),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (mbist_fail),
    .bist_en       (bist_en),
    .bist_a_en     (bist_a_en),
    .bist_b_en     (bist_b_en),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_a_rdata  (bist_a_rdata),
    .bist_b_rdata  (bist_b_rdata)
  );

  // Channels
  logic signed [11:0] result [2];
  logic [1:0]         result_valid;
  logic [1:0]         result_marker;
  logic [1:0]         result_overrange;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic signed [11:0] sample;
    logic               marker;
    logic signed [11:0] delayed_sample;
    logic               delayed_valid;
    logic               delayed_marker;
    logic               delayed_overrange;

    assign sample = fifo_data[12*c+11:12*c];

    dsk_timestamper u_timestamper (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .arm          (arm_q),
      .threshold    (threshold[c]),
      .sample       (sample),
      .sample_valid (fifo_valid),
      .marker       (marker),
      .stamp_valid  (stamp_valid[c]),
      .stamp_found  (stamp_found[c]),
      .stamp_time   (stamp_time[18*c+17:18*c])
    );

    dsk_delay_line u_delay_line (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .sample            (sample),
      .sample_valid      (fifo_valid),
      .marker            (marker),
      .load_write        (load_valid_q && load_addr_q == 5'(16 + c)),
      .load_data         (load_data_q[7:0]),
      .load_commit       (load_commit_q),
      .delay             (delay[c]),
      .delayed_sample    (delayed_sample),
      .delayed_valid     (delayed_valid),
      .delayed_marker    (delayed_marker),
      .delayed_overrange (delayed_overrange),
      .bist_en           (bist_en),
      .bist_a_en         (bist_a_en),
      .bist_b_en         (bist_b_en),
      .bist_write        (bist_write),
      .bist_read         (bist_read),
      .bist_addr         (bist_addr),
      .bist_data         (bist_data[c]),
      .bist_a_rdata      (bist_a_rdata[c]),
      .bist_b_rdata      (bist_b_rdata[c])
    );

    dsk_fir #(
      .FIR_TAPS (FIR_TAPS)
    ) u_fir (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .sample           (delayed_sample),
      .sample_valid     (delayed_valid),
      .sample_marker    (delayed_marker),
      .sample_overrange (delayed_overrange),
      .load_write       (load_valid_q && load_addr_q[4:3] == 2'(c)),
      .load_tap         (load_addr_q[2:0]),
      .load_data        (load_data_q),
      .load_commit      (load_commit_q),
      .result           (result[c]),
      .result_valid     (result_valid[c]),
      .result_marker    (result_marker[c]),
      .result_overrange (result_overrange[c])
    );
  end

  // Output register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_data      <= 24'd0;
      out_valid     <= 1'b0;
      out_marker    <= 2'b00;
      out_overrange <= 2'b00;
    end else begin
      out_data      <= {result[1], result[0]};
      out_valid     <= &result_valid;
      out_marker    <= result_marker;
      out_overrange <= result_overrange;
    end
  end

endmodule
