// Timeline probe of the top's workload run, a second top beside its bench
`timescale 1ns/1ps
module window_probe;
  localparam logic [71:0] RESET_ROW = 72'd1024;

  real from_ns = 0.0, to_ns = 0.0;
  longint cycles, armed, out_valid, parts_valid, links_valid, busy, second, committed;
  longint edge_cycles [2], edge_armed [2], edge_out [2], edge_parts [2], edge_links [2];
  int fires = 0, calibrations = 0;
  real first_fire = -1.0, last_fire = -1.0;
  logic busy_q = 1'b0, armed_q = 1'b0, measure_q = 1'b0, fire_q = 1'b0;

  // Active coefficients of the eight filters, tap 0 in the low bits
  logic [71:0] rows [8], rows_q [8];

  for (genvar k = 0; k < 6; k++) begin : g_tap
    for (genvar c = 0; c < 2; c++) begin : g_channel
      assign rows[c][12*k +: 12]     = angara_dsk_tb.dut.u_adc0.g_channel[c].u_fir.coef[k];
      assign rows[2 + c][12*k +: 12] = angara_dsk_tb.dut.u_adc1.g_channel[c].u_fir.coef[k];
      assign rows[4 + c][12*k +: 12] = angara_dsk_tb.dut.u_adc2.g_channel[c].u_fir.coef[k];
      assign rows[6 + c][12*k +: 12] = angara_dsk_tb.dut.u_adc3.g_channel[c].u_fir.coef[k];
    end
  end

  initial begin
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
    cycles = 0; armed = 0; out_valid = 0; parts_valid = 0; links_valid = 0; busy = 0; second = 0; committed = 0;
    for (int i = 0; i < 2; i++) begin
      edge_cycles[i] = 0; edge_armed[i] = 0; edge_out[i] = 0; edge_parts[i] = 0; edge_links[i] = 0;
    end
    for (int lane = 0; lane < 8; lane++)
      rows_q[lane] = RESET_ROW;
  end

  function automatic string row_text(logic [71:0] row);
    string text = "";
    for (int k = 0; k < 6; k++)
      text = {text, $sformatf(" %0d", $signed(row[12*k +: 12]))};
    return text;
  endfunction

  always @(posedge angara_dsk_tb.dut.core_clk) begin
    automatic real now = $realtime;
    automatic logic is_busy = angara_dsk_tb.dut.u_solver.busy;
    automatic logic is_armed = angara_dsk_tb.dut.u_capture.armed;
    automatic logic all_parts = &angara_dsk_tb.dut.adc_out_valid;
    automatic logic all_links = angara_dsk_tb.dut.link0_valid & angara_dsk_tb.dut.link1_valid
                                & angara_dsk_tb.dut.link2_valid & angara_dsk_tb.dut.link3_valid;
    automatic logic is_out = angara_dsk_tb.dut.out_valid;
    automatic logic all_committed = 1'b1;
    if (is_busy === 1'b1 && busy_q !== 1'b1) calibrations++;
    if (is_busy !== busy_q) $display("PROBE %0.3f ns solver busy %b", now, is_busy);
    if (is_armed !== armed_q) $display("PROBE %0.3f ns capture armed %b", now, is_armed);
    if (angara_dsk_tb.measure_on !== measure_q) $display("PROBE %0.3f ns bench measure %b", now, angara_dsk_tb.measure_on);
    for (int lane = 0; lane < 8; lane++) begin
      if (rows[lane] !== rows_q[lane])
        $display("PROBE %0.3f ns lane %0d filter row%s", now, lane, row_text(rows[lane]));
      rows_q[lane] = rows[lane];
      if (rows[lane] === RESET_ROW || $isunknown(rows[lane]))
        all_committed = 1'b0;
    end
    if (angara_dsk_tb.dut.step_fire && !fire_q) begin
      fires++;
      if (first_fire < 0) first_fire = now;
      last_fire = now;
    end
    busy_q = is_busy; armed_q = is_armed; measure_q = angara_dsk_tb.measure_on; fire_q = angara_dsk_tb.dut.step_fire;
    if (to_ns > from_ns && now > from_ns && now <= to_ns) begin
      cycles++; armed += is_armed; out_valid += is_out; parts_valid += all_parts; links_valid += all_links;
      busy += is_busy; second += (is_busy === 1'b1 && calibrations == 2); committed += all_committed;
      for (int i = 0; i < 2; i++)
        if ((i == 0 && now <= from_ns + 1000.0) || (i == 1 && now > to_ns - 1000.0)) begin
          edge_cycles[i]++; edge_armed[i] += is_armed; edge_out[i] += is_out; edge_parts[i] += all_parts;
          edge_links[i] += all_links;
        end
    end
  end

  final begin
    $display("PROBE step_fire rises %0d, first %0.3f ns, last %0.3f ns", fires, first_fire, last_fire);
    $display("PROBE window %0.1f to %0.1f ns: cycles %0d, solver busy %0d, second calibration %0d, capture armed %0d, east valid %0d, four partitions valid %0d, four links valid %0d, filters committed %0d",
             from_ns, to_ns, cycles, busy, second, armed, out_valid, parts_valid, links_valid, committed);
    for (int i = 0; i < 2; i++)
      $display("PROBE %s microsecond: cycles %0d, capture armed %0d, east valid %0d, four partitions valid %0d, four links valid %0d",
               i == 0 ? "first" : "last", edge_cycles[i], edge_armed[i], edge_out[i], edge_parts[i], edge_links[i]);
  end
endmodule
