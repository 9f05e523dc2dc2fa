`timescale 1ns/1ps

// Scan shift through every chain of a stitched netlist
module scan_shift_tb;

  import scan_chains::*;

  localparam int BITS = 256;
  localparam time PERIOD = 40ns;

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) core_clk = ~core_clk;

`ifdef SCAN_TOP_LEVEL
  angara_dsk dut (
    .link0_clk      (1'b0),
    .link0_data     (24'd0),
    .link0_valid    (1'b0),
    .link1_clk      (1'b0),
    .link1_data     (24'd0),
    .link1_valid    (1'b0),
    .link2_clk      (1'b0),
    .link2_data     (24'd0),
    .link2_valid    (1'b0),
    .link3_clk      (1'b0),
    .link3_data     (24'd0),
    .link3_valid    (1'b0),
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .out_data       (),
    .out_valid      (),
    .step_fire      (),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .tck            (1'b0),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (),
    .trst_n         (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  dsk_adc dut (
    .link_clk       (1'b0),
    .link_data      (24'd0),
    .link_valid     (1'b0),
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .out_data       (),
    .out_valid      (),
    .out_marker     (),
    .out_overrange  (),
    .stamp_valid    (),
    .stamp_found    (),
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
    .mbist_fail     (),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // Each chain gets its own random bits, so that two crossed chains of one
  // length are told apart. The first eight bits are 0011 runs, which catch a
  // chain that is one flop longer or shorter than reported.
  bit sent [CHAINS][BITS];
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    int cycles;
    int failed;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < BITS; index++) begin
        sent[chain][index] = index < 8 ? index[1] : 1'($urandom);
      end
      errors[chain] = 0;
      first_error[chain] = -1;
      if (LENGTH[chain] + BITS > cycles) begin
        cycles = LENGTH[chain] + BITS;
      end
    end

    // Drive on the falling edge, sample just before the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - LENGTH[chain];
        if (index >= 0 && index < BITS && scan_out[chain] !== sent[chain][index]) begin
          if (errors[chain] == 0) begin
            first_error[chain] = index;
          end
          errors[chain]++;
        end
        scan_in[chain] = cycle < BITS ? sent[chain][cycle] : 1'b0;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("PASS chain %0d: %0d bits out of scan_out[%0d] after %0d cycles",
                 chain, BITS, chain, LENGTH[chain]);
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong at scan_out[%0d] after %0d cycles, first at bit %0d",
                 chain, errors[chain], BITS, chain, LENGTH[chain], first_error[chain]);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end else begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
