// IEEE 1149.1 test access port for the memory BIST, without boundary scan
module dsk_tap #(
  parameter logic [3:0] REVISION = 4'h0
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        control_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        start_toggle,
  output logic        inject,
  output logic [3:0]  inject_macro,

  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // IDCODE below its version field
  localparam logic [27:0] IDCODE_PART = 28'hD5C0A01;

  // IDCODE version
  logic [3:0] revision;

  revision_cells #(
    .VALUE (REVISION)
  ) u_revision (
    .value (revision)
  );

  // State machine
  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // BIST status from the core clock, static once the run is done
  logic [13:0] status_seen;
  logic        seen_busy;
  logic        seen_done;
  logic [11:0] seen_fail;

  sync_2ff #(
    .WIDTH (14)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({bist_fail, bist_done, bist_busy}),
    .q     (status_seen)
  );

  assign seen_busy = status_seen[0];
  assign seen_done = status_seen[1];
  assign seen_fail = status_seen[13:2];

  // Data registers share one shift register, entered at their own length
  logic [31:0] dr;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr <= {revision, IDCODE_PART};
        IR_MBIST_STATUS: dr <= {16'd0, seen_fail, 1'b0, seen_done && (seen_fail == 12'd0), seen_done, seen_busy};
        default:         dr <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:       dr <= {tdi, dr[31:1]};
        IR_MBIST_STATUS: dr[15:0] <= {tdi, dr[15:1]};
        IR_MBIST_CTRL:   dr[7:0] <= {tdi, dr[7:1]};
        default:         dr[0] <= tdi;
      endcase
    end
  end

  // MBIST_CTRL update. These bits clear with the core reset, released on
  // tck, and never with trst_n, because the BIST controller reads any change
  // of start_toggle as a start and takes the inject bits with it.
  always_ff @(posedge tck or negedge control_rst_n) begin
    if (!control_rst_n) begin
      start_toggle <= 1'b0;
      inject       <= 1'b0;
      inject_macro <= 4'd0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      inject       <= dr[1];
      inject_macro <= dr[7:4];
      if (dr[0]) begin
        start_toggle <= !start_toggle;
      end
    end
  end

  // Test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
