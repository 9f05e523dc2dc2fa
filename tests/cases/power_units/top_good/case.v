module angara_dsk (core_clk,
    ring_clk,
    start,
    step_fire);
 input core_clk;
 input ring_clk;
 input start;
 output step_fire;

 wire clknet_0_core_clk;
 wire net1;
 wire net2;
 wire tie_high;
 wire tie_low;
 wire \u_step_seq.fire ;

 sg13g2_buf_8 clkbuf_0_core_clk (.A(core_clk),
    .X(clknet_0_core_clk));
 sg13g2_buf_1 input1 (.A(start),
    .X(net1));
 sg13g2_tiehi \u_regs.u_revision.g_bit[0].u_tiehi  (.L_HI(tie_high));
 sg13g2_tielo \u_regs.u_revision.g_bit[0].u_tielo  (.L_LO(tie_low));
 sg13g2_sdfrbpq_1 \u_step_seq.fire$_DFF_PN0_  (.Q(\u_step_seq.fire ),
    .CLK(clknet_0_core_clk),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(net1),
    .SCE(tie_low));
 sg13g2_buf_2 rebuffer3 (.A(\u_step_seq.fire ),
    .X(net2));
 sg13g2_sdfrbpq_1 \step_fire$_DFF_PN0_  (.Q(step_fire),
    .CLK(clknet_0_core_clk),
    .RESET_B(tie_high),
    .SCD(tie_low),
    .D(\u_step_seq.fire ),
    .SCE(tie_low));
 dsk_adc u_adc0 (.core_clk(clknet_0_core_clk),
    .link_clk(ring_clk),
    .step_arm(net2));
 sg13g2_decap_8 DECAP_0_1 ();
endmodule
