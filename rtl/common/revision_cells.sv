// Revision bits from tie cell pairs
module revision_cells #(
  parameter logic [3:0] VALUE = 4'h0
) (
  output logic [3:0] value
);

  // Each bit has both a tie-high and a tie-low cell, and takes its value from
  // one of them. The other output stays open, so that a later revision can
  // move the bit to it with a change of Metal1, Metal2 and Via1 alone.
  for (genvar b = 0; b < 4; b++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;

    (* keep *) sg13g2_tiehi u_tiehi (
      .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_tielo (
      .L_LO (low)
    );

    if (VALUE[b]) begin : g_high
      assign value[b] = high;
    end else begin : g_low
      assign value[b] = low;
    end
  end

endmodule
