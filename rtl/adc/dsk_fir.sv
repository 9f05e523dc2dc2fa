// Fractional-delay FIR for one channel.
//
// The sample is first multiplied by three 4-bit slices of each coefficient.
// The next stage reduces the shifted slices of two neighbouring taps to a
// sum and a carry word, and the stage after reduces all pair words and the
// rounding constant to one sum and carry word, adding only the low ten bits,
// which the shift drops, for their carry. The fourth stage adds the upper
// parts into bits 26 to 10 of the total, and the last one saturates to 12
// bits. Valid, marker and over-range follow tap 0 through the same six
// stages.
module dsk_fir #(
  parameter int FIR_TAPS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic signed [11:0] sample,
  input  logic               sample_valid,
  input  logic               sample_marker,
  input  logic               sample_overrange,

  input  logic               load_write,
  input  logic [2:0]         load_tap,
  input  logic [11:0]        load_data,
  input  logic               load_commit,

  output logic signed [11:0] result,
  output logic               result_valid,
  output logic               result_marker,
  output logic               result_overrange
);

  localparam int PAIRS = (FIR_TAPS + 1) / 2;

  // Shadow and active coefficients, tap 0 at unity after reset
  logic signed [11:0] coef [FIR_TAPS];
  logic               active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load_commit),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  for (genvar k = 0; k < FIR_TAPS; k++) begin : g_coef
    localparam logic [11:0] RESET_COEF = (k == 0) ? 12'd1024 : 12'd0;

    logic shadow_clk;

    clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (load_write && load_tap == k),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    logic [11:0] shadow;
    logic [11:0] active;

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow <= RESET_COEF;
      end else begin
        shadow <= load_data;
      end
    end

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active <= RESET_COEF;
      end else begin
        active <= shadow;
      end
    end

    assign coef[k] = active;
  end

  // Tap registers, an invalid word entering as zero
  logic signed [11:0] taps [FIR_TAPS];

  always_ff @(posedge clk) begin
    taps[0] <= sample_valid ? sample : 12'sd0;
    for (int k = 1; k < FIR_TAPS; k++) begin
      taps[k] <= taps[k-1];
    end
  end

  // Partial products
  logic signed [16:0] product_low [FIR_TAPS];
  logic signed [16:0] product_middle [FIR_TAPS];
  logic signed [15:0] product_high [FIR_TAPS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < FIR_TAPS; k++) begin
      product_low[k]    <= taps[k] * $signed({1'b0, coef[k][3:0]});
      product_middle[k] <= taps[k] * $signed({1'b0, coef[k][7:4]});
      product_high[k]   <= taps[k] * $signed(coef[k][11:8]);
    end
  end

  // One row of full adders, three words in and a sum and a carry word out
  function automatic logic [53:0] add_row(logic [26:0] sum, logic [26:0] carry, logic [26:0] addend);
    return {sum ^ carry ^ addend, ((sum & carry) | (sum & addend) | (carry & addend)) << 1};
  endfunction

  // Pair sums as a sum and a carry word
  // Every word wraps at 27 bits like the total itself, which keeps the sums
  // exact, and no carry ripples until the low bits of the next stage.
  logic [26:0] pair_sum_next   [PAIRS];
  logic [26:0] pair_carry_next [PAIRS];
  logic [26:0] pair_sum        [PAIRS];
  logic [26:0] pair_carry      [PAIRS];

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_sum_next[p]   = 27'd0;
      pair_carry_next[p] = 27'd0;
      for (int k = 2 * p; k < 2 * p + 2; k++) begin
        if (k < FIR_TAPS) begin
          {pair_sum_next[p], pair_carry_next[p]} = add_row(pair_sum_next[p], pair_carry_next[p], 27'(product_low[k]));
          {pair_sum_next[p], pair_carry_next[p]} = add_row(pair_sum_next[p], pair_carry_next[p], 27'(product_middle[k]) << 4);
          {pair_sum_next[p], pair_carry_next[p]} = add_row(pair_sum_next[p], pair_carry_next[p], 27'(product_high[k]) << 8);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_sum   <= pair_sum_next;
    pair_carry <= pair_carry_next;
  end

  // All pair words and the rounding constant as one sum and carry word
  logic [26:0] save_sum_next;
  logic [26:0] save_carry_next;
  logic [10:0] low_next;

  always_comb begin
    save_sum_next   = 27'd512;
    save_carry_next = 27'd0;
    for (int p = 0; p < PAIRS; p++) begin
      {save_sum_next, save_carry_next} = add_row(save_sum_next, save_carry_next, pair_sum[p]);
      {save_sum_next, save_carry_next} = add_row(save_sum_next, save_carry_next, pair_carry[p]);
    end
  end

  assign low_next = {1'b0, save_sum_next[9:0]} + {1'b0, save_carry_next[9:0]};

  logic [16:0] save_sum;
  logic [16:0] save_carry;
  logic        low_carry;

  always_ff @(posedge clk) begin
    save_sum   <= save_sum_next[26:10];
    save_carry <= save_carry_next[26:10];
    low_carry  <= low_next[10];
  end

  // Total from bit 10 up
  logic signed [16:0] scaled;

  always_ff @(posedge clk) begin
    scaled <= save_sum + save_carry + {16'd0, low_carry};
  end

  // Saturate
  logic clip_high;
  logic clip_low;

  assign clip_high = (scaled > 17'sd2047);
  assign clip_low  = (scaled < -17'sd2048);

  always_ff @(posedge clk) begin
    if (clip_high) begin
      result <= 12'sd2047;
    end else if (clip_low) begin
      result <= -12'sd2048;
    end else begin
      result <= scaled[11:0];
    end
  end

  // Tap 0 flags, one register per stage
  logic [2:0] flags [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        flags[s] <= 3'd0;
      end
      result_valid     <= 1'b0;
      result_marker    <= 1'b0;
      result_overrange <= 1'b0;
    end else begin
      flags[0] <= {sample_valid, sample_marker, sample_overrange};
      for (int s = 1; s < 5; s++) begin
        flags[s] <= flags[s-1];
      end
      result_valid     <= flags[4][2];
      result_marker    <= flags[4][1];
      result_overrange <= flags[4][0] || (flags[4][2] && (clip_high || clip_low));
    end
  end

endmodule
