// Edge timestamper for one channel.
//
// A search opens when step_arm is first seen high and looks for the first
// pair of valid samples x[n-1] < T <= x[n]. The crossing sample is marked, and
// a restoring divider then works out floor(64 * (T - x[n-1]) / (x[n] - x[n-1]))
// one bit a cycle. Every search ends with one report: the stamp once the
// divider is done, or "not found" when step_arm falls without a crossing.
module dsk_timestamper (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               arm,
  input  logic signed [11:0] threshold,
  input  logic signed [11:0] sample,
  input  logic               sample_valid,

  output logic               marker,

  output logic               stamp_valid,
  output logic               stamp_found,
  output logic [17:0]        stamp_time
);

  // Search window and previous sample
  logic               open;
  logic               found;
  logic [11:0]        count;
  logic signed [11:0] previous;
  logic               previous_valid;
  logic               crossing;
  logic               exact;

  assign crossing = open && arm && !found && previous_valid && sample_valid && (previous < threshold) && (sample >= threshold);
  assign exact    = (sample == threshold);
  assign marker   = crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open           <= 1'b0;
      found          <= 1'b0;
      count          <= 12'd0;
      previous_valid <= 1'b0;
    end else begin
      open           <= arm;
      previous_valid <= arm && sample_valid;

      // The sample in the opening cycle is x[0], so the next one is x[1]
      if (!open) begin
        found <= 1'b0;
        count <= 12'd1;
      end else begin
        count <= count + 12'd1;
        if (crossing) begin
          found <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    previous <= sample;
  end

  // Restoring divider. An exact hit on the threshold gives a fraction of 64,
  // which is carried into the whole part before the divider starts. The
  // remainder stays below the divisor, so the trial difference fits 13 bits.
  logic [2:0]  step;
  logic        busy;
  logic [11:0] remainder;
  logic [11:0] divisor;
  logic [4:0]  quotient;
  logic [11:0] whole;
  logic [12:0] remainder_shifted;
  logic [12:0] trial;
  logic        quotient_bit;

  assign remainder_shifted = {remainder, 1'b0};
  assign trial             = remainder_shifted - {1'b0, divisor};
  assign quotient_bit      = !trial[12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 3'd0;
    end else begin
      if (crossing) begin
        busy <= 1'b1;
        step <= 3'd0;
      end else if (busy) begin
        step <= step + 3'd1;
        if (step == 3'd5) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (crossing) begin
      remainder <= exact ? 12'd0 : 12'(threshold - previous);
      divisor   <= 12'(sample - previous);
      whole     <= exact ? count : count - 12'd1;
    end else if (busy) begin
      remainder <= quotient_bit ? trial[11:0] : remainder_shifted[11:0];
      quotient  <= {quotient[3:0], quotient_bit};
    end
  end

  // Report register, driving the partition port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_valid <= 1'b0;
      stamp_found <= 1'b0;
      stamp_time  <= 18'd0;
    end else begin
      stamp_valid <= 1'b0;
      if (busy && step == 3'd5) begin
        stamp_valid <= 1'b1;
        stamp_found <= 1'b1;
        stamp_time  <= {whole, quotient, quotient_bit};
      end else if (open && !arm && !found) begin
        stamp_valid <= 1'b1;
        stamp_found <= 1'b0;
        stamp_time  <= 18'd0;
      end
    end
  end

endmodule
