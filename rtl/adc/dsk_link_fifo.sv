// Link capture: 16-entry asynchronous FIFO from the link clock to the core clock.
//
// The write side registers the link word at the pins and writes it, valid bit
// included, every link cycle. The read side starts once it sees a fill of 6
// and then reads one entry a cycle while it sees a fill above zero. On an
// underflow it stops and waits for the start fill again. On an overflow the
// write side holds until it sees the FIFO empty, and the read side drains the
// entries as invalid words, so both restart from an empty FIFO.
module dsk_link_fifo (
  input  logic        link_clk,
  input  logic [23:0] link_data,
  input  logic        link_valid,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  output logic [23:0] read_data,
  output logic        read_valid,
  output logic        running,
  output logic        draining,
  output logic        error
);

  // Write side reset, taken from the core reset
  logic link_rst_n;

  reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  // Link pin registers
  logic [23:0] link_data_q;
  logic        link_valid_q;

  always_ff @(posedge link_clk) begin
    link_data_q  <= link_data;
    link_valid_q <= link_valid;
  end

  // Write pointer and full detection
  logic [4:0] read_gray;
  logic [4:0] write_bin;
  logic [4:0] write_gray;
  logic [4:0] read_gray_seen;
  logic [4:0] read_bin_seen;
  logic [4:0] write_fill;
  logic       full;
  logic       write_hold;
  logic       overflow_toggle;
  logic       write_enable;

  sync_2ff #(
    .WIDTH (5)
  ) u_read_gray_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  for (genvar i = 0; i < 5; i++) begin : g_read_bin
    assign read_bin_seen[i] = ^read_gray_seen[4:i];
  end

  assign write_fill   = write_bin - read_bin_seen;
  assign full         = write_fill[4];
  assign write_enable = !full && !write_hold;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_bin       <= 5'd0;
      write_gray      <= 5'd0;
      write_hold      <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write_enable) begin
        write_bin  <= write_bin + 5'd1;
        write_gray <= (write_bin + 5'd1) ^ ((write_bin + 5'd1) >> 1);
      end

      if (full && !write_hold) begin
        write_hold      <= 1'b1;
        overflow_toggle <= !overflow_toggle;
      end else if (write_fill == 5'd0) begin
        write_hold <= 1'b0;
      end
    end
  end

  // Storage, one clock gate per entry
  logic [24:0] entry [16];

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (link_clk),
      .enable      (write_enable && write_bin[3:0] == e),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [24:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {link_valid_q, link_data_q};
    end

    assign entry[e] = stored;
  end

  // Read side
  logic [4:0] read_bin;
  logic [4:0] write_gray_seen;
  logic [4:0] write_bin_seen;
  logic [4:0] read_fill;
  logic       empty;
  logic       start_level;
  logic       overflow_seen;
  logic       overflow_seen_q;
  logic       overflow;
  logic       read_enable;
  logic       underflow;

  sync_2ff #(
    .WIDTH (5)
  ) u_write_gray_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_seen)
  );

  for (genvar i = 0; i < 5; i++) begin : g_write_bin
    assign write_bin_seen[i] = ^write_gray_seen[4:i];
  end

  assign read_fill   = write_bin_seen - read_bin;
  assign empty       = (read_fill == 5'd0);
  assign start_level = (read_fill >= 5'd6);
  assign overflow    = overflow_seen ^ overflow_seen_q;
  assign underflow   = running && empty;
  assign read_enable = draining ? !empty : (running ? !empty : start_level);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin        <= 5'd0;
      read_gray       <= 5'd0;
      overflow_seen_q <= 1'b0;
      running         <= 1'b0;
      draining        <= 1'b0;
      read_valid      <= 1'b0;
      error           <= 1'b0;
    end else begin
      overflow_seen_q <= overflow_seen;

      if (read_enable) begin
        read_bin  <= read_bin + 5'd1;
        read_gray <= (read_bin + 5'd1) ^ ((read_bin + 5'd1) >> 1);
      end

      if (overflow) begin
        running  <= 1'b0;
        draining <= 1'b1;
      end else if (draining) begin
        draining <= !empty;
      end else if (running) begin
        running <= !empty;
      end else begin
        running <= start_level;
      end

      read_valid <= read_enable && !draining && !overflow && entry[read_bin[3:0]][24];
      error      <= overflow || underflow;
    end
  end

  // FIFO read register, the first core register of the lane
  always_ff @(posedge core_clk) begin
    read_data <= entry[read_bin[3:0]][23:0];
  end

endmodule
