// Top registers behind the hop-0 ring node
module dsk_top_regs #(
  parameter logic [3:0] REVISION = 4'h0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_done,
  output logic [15:0] reg_rdata,
  output logic [2:0]  reg_status,

  output logic        access_write,
  output logic        access_data,
  output logic [11:0] access_wdata,
  output logic        cap_access,
  input  logic        cap_done,
  input  logic [15:0] cap_rdata,
  input  logic [2:0]  cap_status,
  output logic        coef_access,
  input  logic        coef_done,
  input  logic [15:0] coef_rdata,
  input  logic [2:0]  coef_status,

  output logic        cal_start,
  output logic        cal_abort,
  output logic        cap_arm,
  output logic        cap_freeze,
  output logic [1:0]  ref_adc,
  output logic [7:0]  base_delay,
  output logic [15:0] step_interval,
  output logic [7:0]  step_width,
  output logic [11:0] step_window,
  output logic [7:0]  cap_post,

  input  logic        cal_busy,
  input  logic        cal_done,
  input  logic        cal_failed,
  input  logic        cal_aborted,
  input  logic [3:0]  clamped,
  input  logic [3:0]  missing,
  input  logic        cap_armed,
  input  logic        cap_frozen,
  input  logic        cap_no_marker,
  input  logic [7:0]  cap_mark,
  input  logic [55:0] delays
);

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CAL_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_REF_ADC       = 8'h03;
  localparam logic [7:0] ADDR_BASE_DELAY    = 8'h04;
  localparam logic [7:0] ADDR_STEP_INTERVAL = 8'h05;
  localparam logic [7:0] ADDR_STEP_WIDTH    = 8'h06;
  localparam logic [7:0] ADDR_STEP_WINDOW   = 8'h07;
  localparam logic [7:0] ADDR_CAP_CTRL      = 8'h08;
  localparam logic [7:0] ADDR_CAP_POST      = 8'h09;
  localparam logic [7:0] ADDR_CAP_MARK      = 8'h0C;

  localparam logic [2:0] STATUS_DONE        = 3'd0;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd3;

  // The node's address and data come from ring-clock registers that hold
  // still while reg_valid is high, so we take them once into core registers.
  logic        access_valid;
  logic [7:0]  access_addr;
  logic [15:0] write_data;
  logic        access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (reg_valid),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= reg_write;
    access_addr  <= reg_addr;
    write_data   <= reg_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= reg_valid;
    end
  end

  assign access_data  = access_addr[0];
  assign access_wdata = write_data[11:0];
  assign cap_access  = access_valid && (access_addr[7:1] == 7'b0000101);
  assign coef_access = access_valid && (access_addr[7:1] == 7'b0001000);

  // Register writes
  logic config_write;

  assign config_write = access_valid && access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_start  <= 1'b0;
      cal_abort  <= 1'b0;
      cap_arm    <= 1'b0;
      cap_freeze <= 1'b0;
      ref_adc    <= 2'd0;
    end else begin
      // Abort wins over start when one write sets both bits
      cal_start  <= config_write && (access_addr == ADDR_CAL_CTRL) && write_data[0] && !write_data[1];
      cal_abort  <= config_write && (access_addr == ADDR_CAL_CTRL) && write_data[1];
      cap_arm    <= config_write && (access_addr == ADDR_CAP_CTRL) && write_data[0];
      cap_freeze <= config_write && (access_addr == ADDR_CAP_CTRL) && write_data[1];
      if (config_write && (access_addr == ADDR_REF_ADC)) begin
        ref_adc <= write_data[1:0];
      end
    end
  end

  logic base_clk;
  logic interval_clk;
  logic width_clk;
  logic window_clk;
  logic post_clk;

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (config_write && (access_addr == ADDR_BASE_DELAY)),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  clock_gate u_interval_gate (
    .clk         (clk),
    .enable      (config_write && (access_addr == ADDR_STEP_INTERVAL)),
    .test_enable (test_enable),
    .gated_clk   (interval_clk)
  );

  clock_gate u_width_gate (
    .clk         (clk),
    .enable      (config_write && (access_addr == ADDR_STEP_WIDTH)),
    .test_enable (test_enable),
    .gated_clk   (width_clk)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (config_write && (access_addr == ADDR_STEP_WINDOW)),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  clock_gate u_post_gate (
    .clk         (clk),
    .enable      (config_write && (access_addr == ADDR_CAP_POST)),
    .test_enable (test_enable),
    .gated_clk   (post_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_delay <= 8'd16;
    end else begin
      base_delay <= write_data[7:0];
    end
  end

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_interval <= 16'd2048;
    end else begin
      step_interval <= write_data;
    end
  end

  always_ff @(posedge width_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_width <= 8'd8;
    end else begin
      step_width <= write_data[7:0];
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_window <= 12'd1024;
    end else begin
      step_window <= write_data[11:0];
    end
  end

  always_ff @(posedge post_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_post <= 8'd128;
    end else begin
      cap_post <= write_data[7:0];
    end
  end

  // Low four bits of the ID
  logic [3:0] revision;

  revision_cells #(
    .VALUE (REVISION)
  ) u_revision (
    .value (revision)
  );

  // Reads and answers of the registers held here
  logic        local_access;
  logic [15:0] local_rdata;
  logic [2:0]  local_status;

  assign local_access = access_valid && !cap_access && !coef_access;

  always_comb begin
    local_status = STATUS_DONE;
    case (access_addr)
      ADDR_ID:            local_rdata = {12'hD5C, revision};
      ADDR_CAL_CTRL:      local_rdata = 16'd0;
      ADDR_STATUS:        local_rdata = {missing, clamped, 1'b0, cal_aborted, cap_no_marker, cap_frozen, cap_armed, cal_failed, cal_done, cal_busy};
      ADDR_REF_ADC:       local_rdata = {14'd0, ref_adc};
      ADDR_BASE_DELAY:    local_rdata = {8'd0, base_delay};
      ADDR_STEP_INTERVAL: local_rdata = step_interval;
      ADDR_STEP_WIDTH:    local_rdata = {8'd0, step_width};
      ADDR_STEP_WINDOW:   local_rdata = {4'd0, step_window};
      ADDR_CAP_CTRL:      local_rdata = 16'd0;
      ADDR_CAP_POST:      local_rdata = {8'd0, cap_post};
      ADDR_CAP_MARK:      local_rdata = {8'd0, cap_mark};
      8'h20:              local_rdata = {2'd0, delays[13:0]};
      8'h21:              local_rdata = {2'd0, delays[27:14]};
      8'h22:              local_rdata = {2'd0, delays[41:28]};
      8'h23:              local_rdata = {2'd0, delays[55:42]};
      default: begin
        local_rdata  = 16'd0;
        local_status = STATUS_NO_REGISTER;
      end
    endcase
  end

  assign reg_done = local_access || cap_done || coef_done;

  always_comb begin
    if (cap_done) begin
      reg_rdata  = cap_rdata;
      reg_status = cap_status;
    end else if (coef_done) begin
      reg_rdata  = coef_rdata;
      reg_status = coef_status;
    end else begin
      reg_rdata  = local_rdata;
      reg_status = local_status;
    end
  end

endmodule
