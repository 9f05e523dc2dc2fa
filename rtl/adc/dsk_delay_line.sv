// Integer delay line for one channel: a two-port 256x16 macro written every
// cycle at an incrementing address and read D words behind it.
//
// D = 0 would read the word being written, for which the macro gives no
// defined data, so that case takes a register bypass of the same latency. A
// word read from an address not written since reset or since the last BIST
// run is returned as invalid.
module dsk_delay_line (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic signed [11:0] sample,
  input  logic               sample_valid,
  input  logic               marker,

  input  logic               load_write,
  input  logic [7:0]         load_data,
  input  logic               load_commit,
  output logic [7:0]         delay,

  output logic signed [11:0] delayed_sample,
  output logic               delayed_valid,
  output logic               delayed_marker,
  output logic               delayed_overrange,

  input  logic               bist_en,
  input  logic               bist_a_en,
  input  logic               bist_b_en,
  input  logic               bist_write,
  input  logic               bist_read,
  input  logic [7:0]         bist_addr,
  input  logic [15:0]        bist_data,
  output logic [15:0]        bist_a_rdata,
  output logic [15:0]        bist_b_rdata
);

  // Shadow and active delay
  logic       shadow_clk;
  logic       active_clk;
  logic [7:0] delay_shadow;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (load_write),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load_commit),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_shadow <= 8'd0;
    end else begin
      delay_shadow <= load_data;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 8'd0;
    end else begin
      delay <= delay_shadow;
    end
  end

  // Write register
  logic [2:0]  write_flags;
  logic [11:0] write_sample;
  logic        overrange;

  assign overrange = sample_valid && (sample == -12'sd2048 || sample == 12'sd2047);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_flags <= 3'd0;
    end else begin
      write_flags <= {sample_valid, sample_valid && marker, overrange};
    end
  end

  always_ff @(posedge clk) begin
    write_sample <= sample;
  end

  // Write address and written-word count
  logic [7:0] write_addr;
  logic [7:0] read_addr;
  logic [7:0] written;
  logic       write_enable;
  logic       read_enable;

  assign write_enable = !bist_en;
  assign read_enable  = !bist_en && (delay != 8'd0);
  assign read_addr    = write_addr - delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= 8'd0;
      written    <= 8'd0;
    end else begin
      write_addr <= write_addr + 8'd1;
      if (bist_en) begin
        written <= 8'd0;
      end else if (written != 8'hFF) begin
        written <= written + 8'd1;
      end
    end
  end

  // Macro
  logic [15:0] macro_a_rdata;
  logic [15:0] macro_b_rdata;

  sram_2p_256x16 u_sram (
    .clk          (clk),
    .wr_en        (write_enable),
    .wr_addr      (write_addr),
    .wr_data      ({1'b0, write_flags, write_sample}),
    .rd_en        (read_enable),
    .rd_addr      (read_addr),
    .rd_data      (macro_b_rdata),
    .bist_a_en    (bist_a_en),
    .bist_b_en    (bist_b_en),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_a_rdata (macro_a_rdata),
    .bist_b_rdata ()
  );

  // Read data goes straight into registers at the macro pins. Port B is also
  // the functional read port.
  always_ff @(posedge clk) begin
    bist_a_rdata <= macro_a_rdata;
    bist_b_rdata <= macro_b_rdata;
  end

  // Bypass and read qualifiers, aligned with the read data register
  logic [2:0]  bypass_flags_1;
  logic [2:0]  bypass_flags_2;
  logic [11:0] bypass_sample_1;
  logic [11:0] bypass_sample_2;
  logic        bypass_1;
  logic        bypass_2;
  logic        read_ok_1;
  logic        read_ok_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_1  <= 1'b1;
      bypass_2  <= 1'b1;
      read_ok_1 <= 1'b0;
      read_ok_2 <= 1'b0;
    end else begin
      bypass_1  <= (delay == 8'd0);
      bypass_2  <= bypass_1;
      read_ok_1 <= read_enable && (written >= delay);
      read_ok_2 <= read_ok_1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_flags_1 <= 3'd0;
      bypass_flags_2 <= 3'd0;
    end else begin
      bypass_flags_1 <= write_flags;
      bypass_flags_2 <= bypass_flags_1;
    end
  end

  always_ff @(posedge clk) begin
    bypass_sample_1 <= write_sample;
    bypass_sample_2 <= bypass_sample_1;
  end

  // Delayed word
  logic [14:0] read_word;
  logic        read_valid;

  assign read_word  = bypass_2 ? {bypass_flags_2, bypass_sample_2} : bist_b_rdata[14:0];
  assign read_valid = read_word[14] && (bypass_2 || read_ok_2);

  assign delayed_sample    = read_word[11:0];
  assign delayed_valid     = read_valid;
  assign delayed_marker    = read_valid && read_word[13];
  assign delayed_overrange = read_valid && read_word[12];

endmodule
