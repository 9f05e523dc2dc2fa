// Step-pulse sequencer: 16 firings of step_fire and step_arm
module dsk_step_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic [15:0] step_interval,
  input  logic [7:0]  step_width,
  input  logic [11:0] step_window,
  output logic        fire,
  output logic        arm,
  output logic        running
);

  logic [4:0]  firings;
  logic [15:0] position;
  logic [16:0] window_gap;
  logic        interval_over;
  logic        last_firing;
  logic        stopping;
  logic        fire_next;
  logic [7:0]  width_held;
  logic [11:0] window_held;
  logic [7:0]  width_used;

  // Position counts from 1 in the cycle a firing starts, so that the
  // comparisons below need no adder in front of them.
  // The width is read live in position 1, before its held copy is loaded.
  // The window needs no such path, since nothing reads it in position 1.
  assign width_used    = (position == 16'd1) ? step_width : width_held;
  assign window_gap    = {5'd0, window_held} + 17'd16;
  assign interval_over = (position >= step_interval) && ({1'b0, position} >= window_gap) && (position >= 16'd18);
  assign last_firing   = (firings == 5'd16);
  assign fire_next     = fire && (position < {8'd0, width_used});

  // Width and window held for the firing
  // A write under way must not reach the firing, because a shrunk window
  // would start the next firing with step_arm still high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_held  <= 8'd0;
      window_held <= 12'd0;
    end else if (running && (position == 16'd1)) begin
      width_held  <= step_width;
      window_held <= step_window;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      stopping <= 1'b0;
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
      // An abort closes the window at once. A firing that has started keeps
      // its full width, because the pulser must never see a short pulse.
      if (abort || stopping) begin
        position <= position + 16'd1;
        fire     <= fire_next;
        arm      <= 1'b0;
        stopping <= fire_next;
        running  <= fire_next;
      end else if (interval_over && last_firing) begin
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
        fire     <= fire_next;
        arm      <= arm && ((position < {4'd0, window_held}) || (position == 16'd1));
      end
    end
  end

endmodule
