// Coefficient table: 64 phase rows of eight 12-bit taps in two macros.
// The ring writes and reads one tap at a time through COEF_ADDR and COEF_DATA,
// and the solver reads whole rows while it owns the table. Read data of both
// macros is registered at their pins and shared by the ring, the solver and
// the BIST compare, which sits beside each macro with its own copy of the
// expected bit.
module dsk_coef_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        access,
  input  logic        access_write,
  input  logic        access_data,
  input  logic [11:0] access_wdata,
  output logic        access_done,
  output logic [15:0] access_rdata,
  output logic [2:0]  access_status,

  input  logic        table_owned,
  input  logic        solver_read,
  input  logic [5:0]  solver_row,
  output logic        row_ready,
  output logic [95:0] row_taps,

  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  input  logic [1:0]  bist_flip,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_BUSY = 3'd1;

  // Ring access decode
  logic       addr_write;
  logic       data_refused;
  logic       data_write;
  logic       data_read;

  assign addr_write   = access && !access_data && access_write;
  assign data_refused = access && access_data && table_owned;
  assign data_write   = access && access_data && !table_owned && access_write;
  assign data_read    = access && access_data && !table_owned && !access_write;

  logic        quick_done;
  logic        refused;
  logic        write_op;
  logic        read_op;
  logic        read_wait;
  logic        read_done;
  logic [11:0] write_tap;
  logic [8:0]  coef_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quick_done <= 1'b0;
      refused    <= 1'b0;
      write_op   <= 1'b0;
      read_op    <= 1'b0;
      read_wait  <= 1'b0;
      read_done  <= 1'b0;
      coef_addr  <= 9'd0;
    end else begin
      quick_done <= (access && !access_data) || data_refused;
      refused    <= data_refused;
      write_op   <= data_write;
      read_op    <= data_read;
      read_wait  <= read_op;
      read_done  <= read_wait;
      if (addr_write) begin
        coef_addr <= access_wdata[8:0];
      end else if (write_op || read_done) begin
        coef_addr <= coef_addr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_write) begin
      write_tap <= access_wdata;
    end
  end

  // Macros, taps 0 to 3 and taps 4 to 7
  logic [5:0]  row;
  logic [63:0] lane_mask;
  logic        functional_read;

  assign row             = table_owned ? solver_row : coef_addr[8:3];
  assign lane_mask       = {16'd0, 48'hFFF << (12 * coef_addr[1:0])};
  assign functional_read = read_op || solver_read;

  logic [63:0] macro_rdata [2];
  logic [63:0] read_data   [2];
  logic        read_issued;
  logic        expect_stage;
  logic [1:0]  mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= functional_read || bist_read;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_macro
    logic        read_clk;
    logic [63:0] held;

    sram_1p_64x64 u_sram (
      .clk        (clk),
      .write      (write_op && (coef_addr[2] == k)),
      .read       (functional_read),
      .addr       (row),
      .wdata      ({16'd0, {4{write_tap}}}),
      .wmask      (lane_mask),
      .rdata      (macro_rdata[k]),
      .bist_en    (bist_en),
      .bist_write (bist_write),
      .bist_read  (bist_read),
      .bist_addr  (bist_addr),
      .bist_data  ({{63{bist_data}}, bist_data ^ bist_flip[k]})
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

    // Expected bit and compare beside the macro
    // Each macro must keep its own copy, so that only the mismatch crosses
    // the column. The keep attribute sits on the process, where it stops
    // synthesis from merging the two equal registers.
    logic expect_copy;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        expect_copy <= 1'b0;
      end else begin
        expect_copy <= expect_stage;
      end
    end

    assign mismatch[k] = (held != {64{expect_copy}});
  end

  // Solver row, two cycles after its read
  logic solver_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_wait <= 1'b0;
      row_ready   <= 1'b0;
    end else begin
      solver_wait <= solver_read;
      row_ready   <= solver_wait;
    end
  end

  assign row_taps = {read_data[1][47:0], read_data[0][47:0]};

  // Ring answer
  logic [11:0] read_tap;

  assign read_tap      = row_taps[12*coef_addr[2:0] +: 12];
  assign access_done   = quick_done || write_op || read_done;
  assign access_rdata  = read_done ? {4'd0, read_tap} : {7'd0, coef_addr};
  assign access_status = refused ? STATUS_BUSY : STATUS_DONE;

  // BIST result, two cycles after the read
  logic [1:0] compare_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage <= 2'd0;
      expect_stage  <= 1'b0;
      bist_fail     <= 2'd0;
    end else begin
      compare_stage <= {compare_stage[0], bist_read};
      expect_stage  <= bist_expect;
      for (int k = 0; k < 2; k++) begin
        if (bist_clear) begin
          bist_fail[k] <= 1'b0;
        end else if (compare_stage[1] && mismatch[k]) begin
          bist_fail[k] <= 1'b1;
        end
      end
    end
  end

endmodule
