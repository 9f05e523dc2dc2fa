// Register ring node, used at the top and in every partition.
//
// The ring side stores a whole four-byte frame, then forwards it (requests
// with hop above 0 leave with hop minus 1, everything else unchanged) or, for
// a request with hop 0, hands the access to the core side and sends back an
// answer frame. The hand-off is a four-phase request and acknowledge. The
// address, data and direction registers have no reset and are loaded only
// while request and acknowledge are both low, so a reset of one side alone
// cannot create or corrupt a register access.
module dsk_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_done,
  input  logic [15:0] reg_rdata,
  input  logic [2:0]  reg_status
);

  localparam logic [1:0] KIND_WRITE  = 2'd1;
  localparam logic [1:0] KIND_READ   = 2'd2;
  localparam logic [1:0] KIND_ANSWER = 2'd3;

  localparam logic [2:0] STATUS_NO_CORE = 3'd2;

  typedef enum logic [1:0] {
    RECEIVE,
    DECIDE,
    ACCESS,
    SEND
  } ring_state_t;

  // Resets seen on the ring clock
  // The ring host drives ring_rst_n on ring_clk like the ring bytes, so it is
  // used as it arrives and a frame can start in the first cycle after it.
  logic ring_reset_n;
  logic core_ready;

  assign ring_reset_n = ring_rst_n;

  reset_sync u_core_ready (
    .clk       (ring_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_ready)
  );

  // Input pin registers
  logic       in_valid_q;
  logic [7:0] in_data_q;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data_q <= ring_in_data;
  end

  // Frame buffer
  logic [7:0]  frame_header;
  logic [7:0]  frame_addr;
  logic [15:0] frame_data;

  logic [1:0] frame_kind;
  logic [2:0] frame_hop;
  logic       frame_is_request;
  logic       frame_for_node;

  assign frame_kind       = frame_header[7:6];
  assign frame_hop        = frame_header[5:3];
  assign frame_is_request = (frame_kind == KIND_WRITE) || (frame_kind == KIND_READ);
  assign frame_for_node   = frame_is_request && (frame_hop == 3'd0);

  // Ring side state
  ring_state_t state;
  logic [1:0]  byte_index;
  logic [5:0]  timer;
  logic        timed_out;
  logic        request;
  logic        ack_seen;

  // Hand-off registers, no reset
  logic        xfer_write;
  logic [7:0]  xfer_addr;
  logic [15:0] xfer_wdata;

  // Answer registers on the core side, no reset
  logic [15:0] answer_rdata;
  logic [2:0]  answer_status;

  assign timed_out = (timer == 6'd63);

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      state          <= RECEIVE;
      byte_index     <= 2'd0;
      timer          <= 6'd0;
      request        <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= 1'b0;
      case (state)
        RECEIVE: begin
          timer <= 6'd0;
          if (in_valid_q) begin
            byte_index <= byte_index + 2'd1;
            if (byte_index == 2'd3) begin
              state <= frame_for_node ? DECIDE : SEND;
            end
          end else begin
            byte_index <= 2'd0;
          end
        end

        DECIDE: begin
          if (!core_ready || timed_out) begin
            state <= SEND;
          end else if (!request && !ack_seen) begin
            request <= 1'b1;
            state   <= ACCESS;
          end else begin
            timer <= timer + 6'd1;
          end
        end

        ACCESS: begin
          if (!core_ready || timed_out || ack_seen) begin
            request <= 1'b0;
            state   <= SEND;
          end else begin
            timer <= timer + 6'd1;
          end
        end

        SEND: begin
          ring_out_valid <= 1'b1;
          byte_index     <= byte_index + 2'd1;
          case (byte_index)
            2'd0: ring_out_data <= frame_header;
            2'd1: ring_out_data <= frame_addr;
            2'd2: ring_out_data <= frame_data[15:8];
            default: ring_out_data <= frame_data[7:0];
          endcase
          if (byte_index == 2'd3) begin
            state <= RECEIVE;
          end
        end

        default: begin
          state <= RECEIVE;
        end
      endcase
    end
  end

  // Frame contents: received bytes, forwarded hop and answer
  always_ff @(posedge ring_clk) begin
    if (state == RECEIVE && in_valid_q) begin
      case (byte_index)
        2'd0: frame_header <= in_data_q;
        2'd1: frame_addr <= in_data_q;
        2'd2: frame_data[15:8] <= in_data_q;
        default: frame_data[7:0] <= in_data_q;
      endcase
    end

    if (state == RECEIVE && in_valid_q && byte_index == 2'd3 && frame_is_request && frame_hop != 3'd0) begin
      frame_header[5:3] <= frame_hop - 3'd1;
    end

    if (state == DECIDE && (!core_ready || timed_out)) begin
      frame_header <= {KIND_ANSWER, 3'd0, STATUS_NO_CORE};
    end

    if (state == ACCESS) begin
      if (!core_ready || timed_out) begin
        frame_header <= {KIND_ANSWER, 3'd0, STATUS_NO_CORE};
      end else if (ack_seen) begin
        frame_header <= {KIND_ANSWER, 3'd0, answer_status};
        if (frame_kind == KIND_READ) begin
          frame_data <= answer_rdata;
        end
      end
    end
  end

  // Hand-off loaded only while request and acknowledge are both low
  always_ff @(posedge ring_clk) begin
    if (state == DECIDE && core_ready && !timed_out && !request && !ack_seen) begin
      xfer_write <= (frame_kind == KIND_WRITE);
      xfer_addr  <= frame_addr;
      xfer_wdata <= frame_data;
    end
  end

  // The acknowledge synchronizer resets to 1, so that after a ring reset the
  // node waits until it has really seen the acknowledge low before it loads
  // new hand-off registers.
  logic ack;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // Core side
  logic request_seen;
  logic armed;
  logic pending;

  // The synchronizer comes out of reset showing the request high, so the
  // core side arms only on a low that it has really sampled. A reset shorter
  // than the ring side's reaction would otherwise let a request still held
  // high be taken a second time.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed     <= 1'b0;
      reg_valid <= 1'b0;
      pending   <= 1'b0;
      ack       <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end

      reg_valid <= armed && request_seen && !ack && !pending && !reg_valid;
      pending   <= (pending || reg_valid) && !reg_done;

      if (!request_seen) begin
        ack <= 1'b0;
      end else if ((pending || reg_valid) && reg_done) begin
        ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if ((pending || reg_valid) && reg_done) begin
      answer_rdata  <= reg_rdata;
      answer_status <= reg_status;
    end
  end

  // Quasi-static crossing: the hand-off registers are held while the request
  // is high, which the core side has seen through its synchronizer.
  assign reg_write = xfer_write;
  assign reg_addr  = xfer_addr;
  assign reg_wdata = xfer_wdata;

endmodule
