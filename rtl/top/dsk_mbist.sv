// Memory BIST controller: March C- over all twelve macros in parallel.
// One address sequence drives every macro. The coefficient macros take part
// only in the lower 64 addresses, which is still a full march over their
// words. A second pass repeats the march through port B of the delay-line
// macros, and every unit compares its own read data and keeps a sticky flag.
module dsk_mbist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_toggle,
  input  logic        inject,
  input  logic [3:0]  inject_macro,

  output logic        bist_en,
  output logic        bist_clear,
  output logic [7:0]  bist_addr,
  output logic        bist_expect,

  output logic        adc_port,
  output logic        adc_write,
  output logic        adc_read,
  output logic [7:0]  adc_data,
  input  logic [7:0]  adc_fail,

  output logic        coef_write,
  output logic        coef_read,
  output logic        capture_write,
  output logic        capture_read,
  output logic        top_data,
  output logic [3:0]  top_flip,
  input  logic [1:0]  coef_fail,
  input  logic [1:0]  capture_fail,

  output logic        busy,
  output logic        done,
  output logic [11:0] fail
);

  assign fail = {capture_fail, coef_fail, adc_fail};

  // Start from the TAP clock
  logic [5:0] control_seen;
  logic       toggle_seen;
  logic       start;

  sync_2ff #(
    .WIDTH (6)
  ) u_control_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({inject_macro, inject, start_toggle}),
    .q     (control_seen)
  );

  // The TAP clears its toggle with the same core reset, so every change of
  // the level is an Update-DR. The start waits one more cycle so that the
  // inject bits have settled too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      start       <= 1'b0;
    end else begin
      toggle_seen <= control_seen[0];
      start       <= control_seen[0] != toggle_seen;
    end
  end

  // March position
  logic       port_b;
  logic       draining;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] addr;
  logic [3:0] drain_count;
  logic       inject_armed;
  logic [3:0] inject_target;

  logic       descending;
  logic       single_op;
  logic       is_read;
  logic       is_write;
  logic       write_value;
  logic       read_value;
  logic       last_op;
  logic       last_addr;
  logic       last_element;
  logic       next_descending;
  logic       marching;

  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign single_op       = (element == 3'd0) || (element == 3'd5);
  assign is_read         = (element != 3'd0) && !second_op;
  assign is_write        = (element == 3'd0) || second_op;
  assign write_value     = (element == 3'd1) || (element == 3'd3);
  assign read_value      = (element == 3'd2) || (element == 3'd4);
  assign last_op         = single_op || second_op;
  assign last_addr       = descending ? (addr == 8'h00) : (addr == 8'hFF);
  assign last_element    = (element == 3'd5);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign marching        = busy && !draining;

  // Fault injection into word 37 of the first w1 element, port A pass
  logic injecting;

  assign injecting = inject_armed && !port_b && (element == 3'd1) && second_op && (addr == 8'd37);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      done          <= 1'b0;
      port_b        <= 1'b0;
      draining      <= 1'b0;
      element       <= 3'd0;
      second_op     <= 1'b0;
      addr          <= 8'd0;
      drain_count   <= 4'd0;
      inject_armed  <= 1'b0;
      inject_target <= 4'd0;
    end else if (start && !busy) begin
      busy          <= 1'b1;
      done          <= 1'b0;
      port_b        <= 1'b0;
      draining      <= 1'b0;
      element       <= 3'd0;
      second_op     <= 1'b0;
      addr          <= 8'd0;
      inject_armed  <= control_seen[1];
      inject_target <= control_seen[5:2];
    end else if (draining) begin
      // Let the compare pipelines settle before the port changes or the run ends
      drain_count <= drain_count + 4'd1;
      if (drain_count == 4'd15) begin
        draining <= 1'b0;
        if (port_b) begin
          busy <= 1'b0;
          done <= 1'b1;
        end else begin
          port_b <= 1'b1;
        end
      end
    end else if (busy) begin
      if (!last_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!last_addr) begin
          addr <= descending ? addr - 8'd1 : addr + 8'd1;
        end else if (!last_element) begin
          element <= element + 3'd1;
          addr    <= next_descending ? 8'hFF : 8'h00;
        end else begin
          element     <= 3'd0;
          addr        <= 8'h00;
          draining    <= 1'b1;
          drain_count <= 4'd0;
        end
      end
    end
  end

  // Commands, registered
  logic coef_range;

  assign coef_range = (addr[7:6] == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en       <= 1'b0;
      bist_clear    <= 1'b0;
      adc_port      <= 1'b0;
      adc_write     <= 1'b0;
      adc_read      <= 1'b0;
      coef_write    <= 1'b0;
      coef_read     <= 1'b0;
      capture_write <= 1'b0;
      capture_read  <= 1'b0;
      top_flip      <= 4'd0;
    end else begin
      bist_en       <= busy;
      bist_clear    <= start && !busy;
      adc_port      <= port_b;
      adc_write     <= marching && is_write;
      adc_read      <= marching && is_read;
      coef_write    <= marching && !port_b && coef_range && is_write;
      coef_read     <= marching && !port_b && coef_range && is_read;
      capture_write <= marching && !port_b && is_write;
      capture_read  <= marching && !port_b && is_read;
      for (int k = 0; k < 4; k++) begin
        top_flip[k] <= injecting && (inject_target == 4'(k + 8));
      end
    end
  end

  always_ff @(posedge clk) begin
    bist_addr   <= addr;
    bist_expect <= read_value;
    top_data    <= write_value;
    for (int m = 0; m < 8; m++) begin
      adc_data[m] <= write_value ^ (injecting && (inject_target == 4'(m)));
    end
  end

endmodule
