// Partition registers behind the ring node
module dsk_adc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_done,
  output logic [15:0] reg_rdata,
  output logic [2:0]  reg_status,

  input  logic        fifo_error,
  input  logic        fifo_running,
  input  logic        fifo_draining,
  input  logic [7:0]  delay0,
  input  logic [7:0]  delay1,
  output logic [11:0] threshold0,
  output logic [11:0] threshold1
);

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h01;
  localparam logic [7:0] ADDR_THRESH0 = 8'h02;
  localparam logic [7:0] ADDR_THRESH1 = 8'h03;
  localparam logic [7:0] ADDR_DELAY   = 8'h04;

  localparam logic [11:0] PARTITION_ID = 12'hD5A;

  localparam logic [2:0] STATUS_DONE        = 3'd0;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd3;

  logic register_write;

  assign register_write = reg_valid && reg_write;

  // Low four bits of the ID
  logic [3:0] revision;

  revision_cells #(
    .VALUE (4'h2)
  ) u_revision (
    .value (revision)
  );

  // Thresholds
  logic threshold0_clk;
  logic threshold1_clk;

  clock_gate u_threshold0_gate (
    .clk         (clk),
    .enable      (register_write && reg_addr == ADDR_THRESH0),
    .test_enable (scan_en),
    .gated_clk   (threshold0_clk)
  );

  clock_gate u_threshold1_gate (
    .clk         (clk),
    .enable      (register_write && reg_addr == ADDR_THRESH1),
    .test_enable (scan_en),
    .gated_clk   (threshold1_clk)
  );

  always_ff @(posedge threshold0_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold0 <= 12'd0;
    end else begin
      threshold0 <= reg_wdata[11:0];
    end
  end

  always_ff @(posedge threshold1_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold1 <= 12'd0;
    end else begin
      threshold1 <= reg_wdata[11:0];
    end
  end

  // Sticky FIFO error. A new error wins over a clear in the same cycle.
  logic fifo_error_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_error_flag <= 1'b0;
    end else if (fifo_error) begin
      fifo_error_flag <= 1'b1;
    end else if (register_write && reg_addr == ADDR_STATUS && reg_wdata[0]) begin
      fifo_error_flag <= 1'b0;
    end
  end

  // Sticky FIFO overflow. The FIFO's error and draining are both high in
  // the cycle after an overflow, and draining is low after an underflow, so
  // this flag sets with FIFO_ERROR on an overflow only and clears with it.
  logic fifo_overflow_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_overflow_flag <= 1'b0;
    end else if (fifo_error && fifo_draining) begin
      fifo_overflow_flag <= 1'b1;
    end else if (register_write && reg_addr == ADDR_STATUS && reg_wdata[0]) begin
      fifo_overflow_flag <= 1'b0;
    end
  end

  // Answer in the cycle of the access
  assign reg_done = reg_valid;

  always_comb begin
    reg_rdata  = 16'h0000;
    reg_status = STATUS_DONE;
    case (reg_addr)
      ADDR_ID:      reg_rdata = {PARTITION_ID, revision};
      ADDR_STATUS:  reg_rdata = {13'd0, fifo_overflow_flag, fifo_running, fifo_error_flag};
      ADDR_THRESH0: reg_rdata = {4'd0, threshold0};
      ADDR_THRESH1: reg_rdata = {4'd0, threshold1};
      ADDR_DELAY:   reg_rdata = {delay1, delay0};
      default:      reg_status = STATUS_NO_REGISTER;
    endcase
  end

endmodule
