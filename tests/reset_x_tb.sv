`timescale 1ns/1ps

// Four-state reset run of a synthesized netlist: no control output unknown after reset
module reset_x_tb;

  localparam time CORE_PERIOD = 7.52ns;
  localparam time RING_PERIOD = 40ns;
  localparam int RESET_CYCLES = 30;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 300;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic link_clk [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;

  // The link clocks are mesochronous to the core, so each gets its own phase
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(RING_PERIOD / 2) tck = ~tck;
  for (genvar link = 0; link < 4; link++) begin : g_link_clock
    initial begin
      #(1.3ns * (link + 1));
      forever #(CORE_PERIOD / 2) link_clk[link] = ~link_clk[link];
    end
  end

  // Control outputs
  // Data outputs are left out. out_data and stamp_time are qualified by their
  // valid bits, and out_data carries delay-line macro words that stay unknown
  // until written. ring_out_data comes from the ring node's frame registers,
  // which have no reset by design. scan_out is the last flop of a chain and
  // may hold data.
`ifdef RESET_TOP_LEVEL
  localparam int OUTPUTS = 4;
  localparam string NAME [OUTPUTS] = '{"out_valid", "step_fire", "ring_out_valid", "tdo"};

  logic out_valid;
  logic step_fire;
  logic ring_out_valid;
  logic tdo;
  logic control [OUTPUTS];

  assign control[0] = out_valid;
  assign control[1] = step_fire;
  assign control[2] = ring_out_valid;
  assign control[3] = tdo;

  angara_dsk dut (
    .link0_clk      (link_clk[0]),
    .link0_data     (24'd0),
    .link0_valid    (1'b0),
    .link1_clk      (link_clk[1]),
    .link1_data     (24'd0),
    .link1_valid    (1'b0),
    .link2_clk      (link_clk[2]),
    .link2_data     (24'd0),
    .link2_valid    (1'b0),
    .link3_clk      (link_clk[3]),
    .link3_data     (24'd0),
    .link3_valid    (1'b0),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .out_data       (),
    .out_valid      (out_valid),
    .step_fire      (step_fire),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .tck            (tck),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (18'd0),
    .scan_out       ()
  );
`else
  localparam int OUTPUTS = 12;
  localparam string NAME [OUTPUTS] = '{
    "out_valid", "out_marker[0]", "out_marker[1]", "out_overrange[0]", "out_overrange[1]",
    "stamp_valid[0]", "stamp_valid[1]", "stamp_found[0]", "stamp_found[1]",
    "mbist_fail[0]", "mbist_fail[1]", "ring_out_valid"
  };

  logic       out_valid;
  logic [1:0] out_marker;
  logic [1:0] out_overrange;
  logic [1:0] stamp_valid;
  logic [1:0] stamp_found;
  logic [1:0] mbist_fail;
  logic       ring_out_valid;
  logic       control [OUTPUTS];

  assign control[0]  = out_valid;
  assign control[1]  = out_marker[0];
  assign control[2]  = out_marker[1];
  assign control[3]  = out_overrange[0];
  assign control[4]  = out_overrange[1];
  assign control[5]  = stamp_valid[0];
  assign control[6]  = stamp_valid[1];
  assign control[7]  = stamp_found[0];
  assign control[8]  = stamp_found[1];
  assign control[9]  = mbist_fail[0];
  assign control[10] = mbist_fail[1];
  assign control[11] = ring_out_valid;

  dsk_adc dut (
    .link_clk       (link_clk[0]),
    .link_data      (24'd0),
    .link_valid     (1'b0),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .out_data       (),
    .out_valid      (out_valid),
    .out_marker     (out_marker),
    .out_overrange  (out_overrange),
    .stamp_valid    (stamp_valid),
    .stamp_found    (stamp_found),
    .stamp_time     (),
    .step_arm       (1'b0),
    .load_valid     (1'b0),
    .load_addr      (5'd0),
    .load_data      (12'd0),
    .load_commit    (1'b0),
    .mbist_en       (1'b0),
    .mbist_port     (1'b0),
    .mbist_write    (1'b0),
    .mbist_read     (1'b0),
    .mbist_addr     (8'd0),
    .mbist_data     (1'b0),
    .mbist_compare  (1'b0),
    .mbist_expect   (1'b0),
    .mbist_clear    (1'b0),
    .mbist_fail     (mbist_fail),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       ()
  );
`endif

  // Watched signals: the control outputs, and after a metal-only change the
  // Q pin of every spare register taken into the logic
`ifdef RESET_PROBES
  localparam int PROBES = `RESET_PROBES;
`else
  localparam int PROBES = 0;
`endif
  localparam int WATCHED = OUTPUTS + PROBES;

  logic  watched [WATCHED];
  string watched_name [WATCHED];

  for (genvar output_index = 0; output_index < OUTPUTS; output_index++) begin : g_watch_output
    assign watched[output_index] = control[output_index];
  end
`ifdef RESET_PROBES
  `RESET_PROBE_ASSIGNS
`endif

  int unknown [WATCHED];
  int first_unknown [WATCHED];

  initial begin
    int failed;

    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      watched_name[output_index] = NAME[output_index];
    end
`ifdef RESET_PROBES
    `RESET_PROBE_NAMES
`endif
    for (int index = 0; index < WATCHED; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end

    // Every reset is asserted from time zero and released together
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;

    // The top's reset synchronizer takes a few cycles to release
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < WATCHED; index++) begin
        if ($isunknown(watched[index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = cycle;
          end
          unknown[index]++;
        end
      end
    end

    failed = 0;
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown[index] == 0) begin
        $display("PASS %s: known in all %0d cycles after reset", watched_name[index], RUN_CYCLES);
      end else begin
        $display("FAIL %s: unknown in %0d of %0d cycles after reset, first in cycle %0d",
                 watched_name[index], unknown[index], RUN_CYCLES, first_unknown[index]);
        failed++;
      end
    end

    if (failed == 0 && PROBES == 0) begin
      $display("reset run: PASS, %0d outputs", OUTPUTS);
    end else if (failed == 0) begin
      $display("reset run: PASS, %0d outputs and %0d used spare registers", OUTPUTS, PROBES);
    end else if (PROBES == 0) begin
      $error("reset run: FAIL, %0d of %0d outputs", failed, OUTPUTS);
    end else begin
      $error("reset run: FAIL, %0d of %0d outputs and used spare registers", failed, WATCHED);
    end
    $finish;
  end

endmodule
