// Capture buffer: the east-port word in a ring of 256 entries over two macros.
// Once armed it writes every cycle, notes the first word whose reference lane
// carries a marker and freezes CAP_POST words later. It also freezes when no
// marker word has been seen 272 cycles after the first search window closes.
// Ring reads of CAP_DATA are refused while armed, so reads and writes never
// meet in the macros.
module dsk_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [95:0] east_data,
  input  logic [7:0]  lane_marker,
  input  logic [1:0]  ref_adc,
  input  logic [7:0]  cap_post,
  input  logic        window_arm,
  input  logic        arm_request,
  input  logic        freeze_request,

  input  logic        access,
  input  logic        access_write,
  input  logic        access_data,
  input  logic [10:0] access_wdata,
  output logic        access_done,
  output logic [15:0] access_rdata,
  output logic [2:0]  access_status,

  output logic        armed,
  output logic        frozen,
  output logic        no_marker,
  output logic [7:0]  mark_position,

  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic [1:0]  bist_flip,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_BUSY = 3'd1;

  // Marker of the reference lane, in step with east_data
  logic marker;

  always_ff @(posedge clk) begin
    marker <= lane_marker[{ref_adc, 1'b0}];
  end

  // Write side
  logic       marked;
  logic       wrapped;
  logic       timing;
  logic       window_seen;
  logic [7:0] write_addr;
  logic [7:0] mark_addr;
  logic [7:0] post_left;
  logic [8:0] timer;
  logic       window_closed;
  logic       marker_hit;
  logic       post_done;
  logic       timed_out;

  assign window_closed = window_seen && !window_arm;
  assign marker_hit    = !marked && marker;
  assign post_done     = marker_hit ? (cap_post == 8'd0) : (marked && post_left == 8'd1);
  assign timed_out     = timing && timer == 9'd0 && !marked && !marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      frozen      <= 1'b0;
      no_marker   <= 1'b0;
      marked      <= 1'b0;
      wrapped     <= 1'b0;
      timing      <= 1'b0;
      window_seen <= 1'b0;
      write_addr  <= 8'd0;
      mark_addr   <= 8'd0;
      post_left   <= 8'd0;
      timer       <= 9'd0;
    end else begin
      window_seen <= window_arm;

      if (arm_request) begin
        armed      <= !freeze_request;
        frozen     <= freeze_request;
        no_marker  <= 1'b0;
        marked     <= 1'b0;
        wrapped    <= 1'b0;
        timing     <= 1'b0;
        write_addr <= 8'd0;
      end else if (armed) begin
        write_addr <= write_addr + 8'd1;
        if (write_addr == 8'hFF) begin
          wrapped <= 1'b1;
        end

        if (marker_hit) begin
          marked    <= 1'b1;
          mark_addr <= write_addr;
          post_left <= cap_post;
        end else if (marked) begin
          post_left <= post_left - 8'd1;
        end

        // The arm seen here falls one cycle before it does at the partitions
        if (window_closed && !timing) begin
          timing <= 1'b1;
          timer  <= 9'd272;
        end else if (timing && timer != 9'd0) begin
          timer <= timer - 9'd1;
        end

        if (freeze_request || post_done || timed_out) begin
          armed     <= 1'b0;
          frozen    <= 1'b1;
          no_marker <= timed_out && !freeze_request;
        end
      end
    end
  end

  // Ring access
  logic        quick_done;
  logic        refused;
  logic        read_op;
  logic        read_wait;
  logic        read_done;
  logic [10:0] cap_addr;
  logic        data_read;

  assign data_read = access && access_data && !access_write && !armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quick_done <= 1'b0;
      refused    <= 1'b0;
      read_op    <= 1'b0;
      read_wait  <= 1'b0;
      read_done  <= 1'b0;
      cap_addr   <= 11'd0;
    end else begin
      quick_done <= access && !data_read;
      refused    <= access && access_data && !access_write && armed;
      read_op    <= data_read;
      read_wait  <= read_op;
      read_done  <= read_wait;
      if (access && !access_data && access_write) begin
        cap_addr <= access_wdata;
      end else if (read_done) begin
        cap_addr <= cap_addr + 11'd1;
      end
    end
  end

  // Word positions relative to the oldest word
  logic [7:0] oldest;
  logic [7:0] read_addr;

  assign oldest        = wrapped ? write_addr : 8'd0;
  assign read_addr     = oldest + cap_addr[10:3];
  assign mark_position = marked ? (mark_addr - oldest) : 8'd0;

  // Macros, lanes 0 to 3 and lanes 4 to 7
  logic [7:0]  macro_addr;
  logic [47:0] macro_rdata [2];
  logic [47:0] read_data   [2];
  logic        read_issued;

  assign macro_addr = armed ? write_addr : read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_op || bist_read;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_macro
    logic        read_clk;
    logic [47:0] held;

    sram_1p_256x48 u_sram (
      .clk        (clk),
      .write      (armed),
      .read       (read_op),
      .addr       (macro_addr),
      .wdata      (east_data[48*k +: 48]),
      .rdata      (macro_rdata[k]),
      .bist_en    (bist_en),
      .bist_write (bist_write),
      .bist_read  (bist_read),
      .bist_addr  (bist_addr),
      .bist_data  ({{47{bist_data}}, bist_data ^ bist_flip[k]})
    );

    // Read data register at the macro pins
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_issued),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      held <= macro_rdata[k];
    end

    assign read_data[k] = held;
  end

  // Ring answer
  logic [11:0] read_sample;

  assign read_sample   = read_data[cap_addr[2]][12*cap_addr[1:0] +: 12];
  assign access_done   = quick_done || read_done;
  assign access_rdata  = read_done ? {4'd0, read_sample} : {5'd0, cap_addr};
  assign access_status = refused ? STATUS_BUSY : STATUS_DONE;

  // BIST compare, two cycles after the read
  logic [1:0] compare_stage;
  logic [1:0] expect_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage <= 2'd0;
      expect_stage  <= 2'd0;
      bist_fail     <= 2'd0;
    end else begin
      compare_stage <= {compare_stage[0], bist_read};
      expect_stage  <= {expect_stage[0], bist_expect};
      for (int k = 0; k < 2; k++) begin
        if (bist_clear) begin
          bist_fail[k] <= 1'b0;
        end else if (compare_stage[1] && (read_data[k] != {48{expect_stage[1]}})) begin
          bist_fail[k] <= 1'b1;
        end
      end
    end
  end

endmodule
