// Memory BIST interface of the two delay-line macros
module dsk_adc_bist (
  input  logic        clk,
  input  logic        rst_n,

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

  output logic        bist_en,
  output logic        bist_a_en,
  output logic        bist_b_en,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic [15:0] bist_data [2],
  input  logic [15:0] bist_a_rdata [2],
  input  logic [15:0] bist_b_rdata [2]
);

  // Pin registers
  logic       port_q;
  logic [1:0] data_q;
  logic       compare_q;
  logic       expect_q;
  logic       clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
      compare_q  <= 1'b0;
      clear_q    <= 1'b0;
    end else begin
      bist_en    <= mbist_en;
      bist_write <= mbist_write;
      bist_read  <= mbist_read;
      compare_q  <= mbist_compare;
      clear_q    <= mbist_clear;
    end
  end

  always_ff @(posedge clk) begin
    port_q    <= mbist_port;
    data_q    <= mbist_data;
    expect_q  <= mbist_expect;
    bist_addr <= mbist_addr;
  end

  assign bist_a_en = bist_en && !port_q;
  assign bist_b_en = bist_en && port_q;
  assign bist_data[0] = {16{data_q[0]}};
  assign bist_data[1] = {16{data_q[1]}};

  // Compare two cycles later, when the read data register holds the word
  logic [1:0] compare_pipe;
  logic [1:0] expect_pipe;
  logic [1:0] port_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe <= 2'b00;
    end else begin
      compare_pipe <= {compare_pipe[0], compare_q};
    end
  end

  always_ff @(posedge clk) begin
    expect_pipe <= {expect_pipe[0], expect_q};
    port_pipe   <= {port_pipe[0], port_q};
  end

  logic [1:0] mismatch;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (port_pipe[1]) begin
        mismatch[m] = (bist_b_rdata[m] != {16{expect_pipe[1]}});
      end else begin
        mismatch[m] = (bist_a_rdata[m] != {16{expect_pipe[1]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= 2'b00;
    end else if (clear_q) begin
      mbist_fail <= 2'b00;
    end else if (compare_pipe[1]) begin
      mbist_fail <= mbist_fail | mismatch;
    end
  end

endmodule
