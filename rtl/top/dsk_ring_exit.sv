// Last ring stage: unanswered requests leave as answers with status 4
module dsk_ring_exit (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data
);

  localparam logic [1:0] KIND_WRITE  = 2'd1;
  localparam logic [1:0] KIND_READ   = 2'd2;
  localparam logic [1:0] KIND_ANSWER = 2'd3;

  localparam logic [2:0] STATUS_NO_NODE = 3'd4;

  // The ring host drives ring_rst_n on ring_clk
  logic ring_reset_n;

  assign ring_reset_n = ring_rst_n;

  // Byte position within the frame
  logic [1:0] byte_index;
  logic       is_request;

  assign is_request = (in_data[7:6] == KIND_WRITE) || (in_data[7:6] == KIND_READ);

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      byte_index <= 2'd0;
      out_valid  <= 1'b0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        byte_index <= byte_index + 2'd1;
      end else begin
        byte_index <= 2'd0;
      end
    end
  end

  // Header rewrite
  always_ff @(posedge ring_clk) begin
    if (in_valid && byte_index == 2'd0 && is_request) begin
      out_data <= {KIND_ANSWER, in_data[5:3], STATUS_NO_NODE};
    end else begin
      out_data <= in_data;
    end
  end

endmodule
