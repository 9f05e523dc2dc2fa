module dsk_adc (core_clk,
    link_clk,
    ring_clk,
    link_valid,
    out_valid);
 input core_clk;
 input link_clk;
 input ring_clk;
 input link_valid;
 output out_valid;

 wire clknet_0_core_clk;
 wire net1;
 wire tie_high;
 wire tie_low;
 wire _000_;
 wire \u_link_fifo.running ;
 wire \g_channel[0].u_fir.flags[0][0] ;

 sg13g2_buf_8 clkbuf_0_core_clk (.A(core_clk),
    .X(clknet_0_core_clk));
 sg13g2_buf_1 input1 (.A(link_valid),
    .X(net1));
 sg13g2_tiehi \u_regs.u_revision.g_bit[0].u_tiehi  (.L_HI(tie_high));
 sg13g2_tielo \u_regs.u_revision.g_bit[0].u_tielo  (.L_LO(tie_low));
 sg13g2_sdfrbpq_1 \u_link_fifo.running$_DFF_PN0_  (.Q(\u_link_fifo.running ),
    .CLK(clknet_0_core_clk),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(net1),
    .SCE(tie_low));
 sg13g2_sdfrbpq_1 \g_channel[0].u_fir.flags[0][0]$_DFF_PN0_  (.Q(\g_channel[0].u_fir.flags[0][0] ),
    .CLK(clknet_0_core_clk),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(tie_low),
    .SCE(tie_low));
 sg13g2_nand2_1 _100_ (.A(\u_link_fifo.running ),
    .B(\g_channel[0].u_fir.flags[0][0] ),
    .Y(_000_));
 sg13g2_sdfrbpq_1 \out_valid$_DFF_PN0_  (.Q(out_valid),
    .CLK(clknet_0_core_clk),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(_000_),
    .SCE(tie_low));
 sg13g2_decap_8 DECAP_0_1 ();
endmodule
