// Delay solver.
// We collect 16 stamp reports from each of the eight channels and add the
// found stamps of both channels of an ADC into one 23-bit sum. When every
// channel has reported, an ADC with fewer than 32 found stamps fails the run.
// Otherwise each ADC gets 64 * BASE + m(ref) - m(N), clamped to 14 bits, and
// we read its coefficient row and load taps and D into its partition before
// one load_commit to all four. An abort stops the sequencer, drops the run
// and drains the reports still on their way before busy clears.
module dsk_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         cal_start,
  input  logic         cal_abort,
  input  logic         sequencer_idle,
  input  logic [1:0]   ref_adc,
  input  logic [7:0]   base_delay,
  output logic         seq_start,
  output logic         seq_abort,

  input  logic [7:0]   stamp_valid,
  input  logic [7:0]   stamp_found,
  input  logic [143:0] stamp_time,

  output logic         table_owned,
  output logic         coef_read,
  output logic [5:0]   coef_row,
  input  logic         row_ready,
  input  logic [95:0]  row_taps,

  output logic [3:0]   load_valid,
  output logic [4:0]   load_addr,
  output logic [11:0]  load_data,
  output logic         load_commit,

  output logic         busy,
  output logic         done,
  output logic         failed,
  output logic         aborted,
  output logic [3:0]   clamped,
  output logic [3:0]   missing,
  output logic [55:0]  delays
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    CHECK,
    COMPUTE,
    FETCH,
    LOAD,
    COMMIT,
    DRAIN
  } solver_state_t;

  solver_state_t state;

  // A copy of state == COLLECT, set and cleared with the state, so that the
  // report counters and sums start from a register instead of the decode
  logic collecting;

  logic start_accept;
  logic abort_accept;

  assign start_accept = cal_start && !busy;
  assign seq_start    = start_accept;

  // An abort in COMMIT is ignored like one while idle, because the
  // load_commit goes out in the next cycle whatever we do.
  assign abort_accept = cal_abort && busy && (state != COMMIT) && (state != DRAIN);
  assign seq_abort    = abort_accept;

  // Report counters, one per channel
  logic [4:0] report_count [8];
  logic [7:0] report_accept;
  logic [7:0] found_accept;
  logic [7:0] channel_complete;

  for (genvar c = 0; c < 8; c++) begin : g_channel
    assign channel_complete[c] = report_count[c][4];
    assign report_accept[c]    = collecting && stamp_valid[c] && !channel_complete[c];
    assign found_accept[c]     = report_accept[c] && stamp_found[c];

    always_ff @(posedge clk) begin
      if (start_accept) begin
        report_count[c] <= 5'd0;
      end else if (report_accept[c]) begin
        report_count[c] <= report_count[c] + 5'd1;
      end
    end
  end

  // Stamp sums and found counts, one gated bank per ADC
  logic [5:0]  found_count [4];
  logic [17:0] mean        [4];

  for (genvar n = 0; n < 4; n++) begin : g_adc
    logic        sum_clk;
    logic [17:0] even_stamp;
    logic [17:0] odd_stamp;
    logic [22:0] sum;
    logic [5:0]  count;

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (start_accept || found_accept[2*n] || found_accept[2*n+1]),
      .test_enable (test_enable),
      .gated_clk   (sum_clk)
    );

    assign even_stamp = found_accept[2*n] ? stamp_time[36*n+17 -: 18] : 18'd0;
    assign odd_stamp  = found_accept[2*n+1] ? stamp_time[36*n+35 -: 18] : 18'd0;

    always_ff @(posedge sum_clk) begin
      if (start_accept) begin
        sum   <= 23'd0;
        count <= 6'd0;
      end else begin
        sum   <= sum + {5'd0, even_stamp} + {5'd0, odd_stamp};
        count <= count + {5'd0, found_accept[2*n]} + {5'd0, found_accept[2*n+1]};
      end
    end

    assign found_count[n] = count;
    assign mean[n]        = sum[22:5];
  end

  // REF_ADC and BASE_DELAY are taken when the run starts, because a write
  // between two compute cycles would otherwise give the ADCs different ones
  logic [1:0] run_ref_adc;
  logic [7:0] run_base_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_ref_adc    <= 2'd0;
      run_base_delay <= 8'd0;
    end else if (start_accept) begin
      run_ref_adc    <= ref_adc;
      run_base_delay <= base_delay;
    end
  end

  // Delay of the current ADC
  logic [1:0]         adc;
  logic signed [19:0] raw_delay;
  logic [13:0]        new_delay;
  logic               new_clamp;

  assign raw_delay = $signed({6'd0, run_base_delay, 6'd0}) + $signed({2'd0, mean[run_ref_adc]}) - $signed({2'd0, mean[adc]});

  always_comb begin
    if (raw_delay < 0) begin
      new_delay = 14'd0;
      new_clamp = 1'b1;
    end else if (raw_delay > 20'sd16383) begin
      new_delay = 14'd16383;
      new_clamp = 1'b1;
    end else begin
      new_delay = raw_delay[13:0];
      new_clamp = 1'b0;
    end
  end

  // Delays of the run, and the committed ones read back as DELAY0 to DELAY3
  logic [13:0] delay_q [4];

  for (genvar n = 0; n < 4; n++) begin : g_delay
    logic        delay_clk;
    logic        commit_clk;
    logic [13:0] delay;
    logic [13:0] committed;

    clock_gate u_delay_gate (
      .clk         (clk),
      .enable      ((state == COMPUTE) && (adc == n)),
      .test_enable (test_enable),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay <= 14'd0;
      end else begin
        delay <= new_delay;
      end
    end

    clock_gate u_commit_gate (
      .clk         (clk),
      .enable      (state == COMMIT),
      .test_enable (test_enable),
      .gated_clk   (commit_clk)
    );

    always_ff @(posedge commit_clk or negedge rst_n) begin
      if (!rst_n) begin
        committed <= 14'd0;
      end else begin
        committed <= delay;
      end
    end

    assign delay_q[n]            = delay;
    assign delays[14*n+13 -: 14] = committed;
  end

  // Load words, taps of both channels then D
  logic [4:0]  load_index;
  logic [11:0] tap_word;
  logic [7:0]  whole_delay;

  assign tap_word    = row_taps[12*load_index[2:0] +: 12];
  assign whole_delay = delay_q[adc][13:6];

  always_ff @(posedge clk) begin
    load_addr <= load_index;
    if (load_index[4]) begin
      load_data <= {4'd0, whole_delay};
    end else begin
      load_data <= tap_word;
    end
  end

  // The last report of a cut window can reach us 9 cycles after the abort
  // (sequencer, step_arm register, the partition's arm register, the last
  // crossing and its six-step divider), so the drain counts 16 cycles
  // before busy clears.
  localparam logic [3:0] DRAIN_LAST = 4'd15;

  logic [3:0] drain_count;
  logic [3:0] clamp_next;
  logic       row_pending;

  // Row read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
    end else if (coef_read) begin
      row_pending <= 1'b1;
    end else if (row_ready) begin
      row_pending <= 1'b0;
    end
  end

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      collecting  <= 1'b0;
      adc         <= 2'd0;
      load_index  <= 5'd0;
      busy        <= 1'b0;
      done        <= 1'b0;
      failed      <= 1'b0;
      aborted     <= 1'b0;
      clamped     <= 4'd0;
      clamp_next  <= 4'd0;
      drain_count <= 4'd0;
      missing     <= 4'd0;
      table_owned <= 1'b0;
      coef_read   <= 1'b0;
      coef_row    <= 6'd0;
      load_valid  <= 4'd0;
      load_commit <= 1'b0;
    end else begin
      coef_read   <= 1'b0;
      load_valid  <= 4'd0;
      load_commit <= 1'b0;

      if (abort_accept) begin
        state       <= DRAIN;
        collecting  <= 1'b0;
        drain_count <= 4'd0;
      end else begin
        case (state)
          IDLE: begin
            if (start_accept) begin
              state       <= COLLECT;
              collecting  <= 1'b1;
              busy        <= 1'b1;
              done        <= 1'b0;
              failed      <= 1'b0;
              aborted     <= 1'b0;
              clamped     <= 4'd0;
              missing     <= 4'd0;
              table_owned <= 1'b1;
            end
          end

          COLLECT: begin
            if (&channel_complete) begin
              state      <= CHECK;
              collecting <= 1'b0;
            end
          end

          CHECK: begin
            adc <= 2'd0;
            for (int n = 0; n < 4; n++) begin
              missing[n] <= !found_count[n][5];
            end
            if (!(found_count[0][5] && found_count[1][5] && found_count[2][5] && found_count[3][5])) begin
              state       <= IDLE;
              busy        <= 1'b0;
              failed      <= 1'b1;
              table_owned <= 1'b0;
            end else begin
              state <= COMPUTE;
            end
          end

          COMPUTE: begin
            clamp_next[adc] <= new_clamp;
            coef_read       <= 1'b1;
            coef_row        <= new_delay[5:0];
            load_index      <= 5'd0;
            state           <= FETCH;
          end

          FETCH: begin
            if (row_ready) begin
              state <= LOAD;
            end
          end

          LOAD: begin
            load_valid[adc] <= 1'b1;
            load_index      <= load_index + 5'd1;
            // The table is free once the last row's taps have been taken
            if (adc == 2'd3 && load_index == 5'd15) begin
              table_owned <= 1'b0;
            end
            if (load_index == 5'd17) begin
              adc <= adc + 2'd1;
              if (adc == 2'd3) begin
                state <= COMMIT;
              end else begin
                state <= COMPUTE;
              end
            end
          end

          COMMIT: begin
            load_commit <= 1'b1;
            busy        <= 1'b0;
            done        <= 1'b1;
            clamped     <= clamp_next;
            state       <= IDLE;
          end

          // Reports are ignored here. The table goes back to the ring once no
          // row read is in flight.
          DRAIN: begin
            if (!row_pending) begin
              table_owned <= 1'b0;
            end
            if (drain_count != DRAIN_LAST) begin
              drain_count <= drain_count + 4'd1;
            end else if (sequencer_idle) begin
              state   <= IDLE;
              busy    <= 1'b0;
              aborted <= 1'b1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
