// Step-pulse sequencer: 16 firings of step_fire and step_arm
module dsk_step_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] step_interval,
  input  logic [7:0]  step_width,
  input  logic [11:0] step_window,
  output logic        fire,
  output logic        arm
);

  logic        running;
  logic [4:0]  firings;
  logic [15:0] position;
  logic [16:0] window_gap;
  logic        interval_over;
  logic        last_firing;

  // Position counts from 1 in the cycle a firing starts, so that the
  // comparisons below need no adder in front of them.
  assign window_gap    = {5'd0, step_window} + 17'd16;
  assign interval_over = (position >= step_interval) && ({1'b0, position} >= window_gap) && (position >= 16'd18);
  assign last_firing   = (firings == 5'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      firings  <= 5'd0;
      position <= 16'd1;
      fire     <= 1'b0;
      arm      <= 1'b0;
    end else if (start) begin
      running  <= 1'b1;
      firings  <= 5'd1;
      position <= 16'd1;
      fire     <= 1'b1;
      arm      <= 1'b1;
    end else if (running) begin
      if (interval_over && last_firing) begin
        running <= 1'b0;
        fire    <= 1'b0;
        arm     <= 1'b0;
      end else if (interval_over) begin
        firings  <= firings + 5'd1;
        position <= 16'd1;
        fire     <= 1'b1;
        arm      <= 1'b1;
      end else begin
        position <= position + 16'd1;
        fire     <= fire && (position < {8'd0, step_width});
        arm      <= arm && ((position < {4'd0, step_window}) || (position == 16'd1));
      end
    end
  end

endmodule
