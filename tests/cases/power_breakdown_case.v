module rs_encoder (core_clk, enable, d, q);
 input core_clk;
 input enable;
 input d;
 output q;
 wire clknet_0;
 wire gated;
 wire \u_regs.q0 ;
 wire \u_regs.q1 ;
 wire net1;
 wire spare_c00_low;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0));
 ICGx1_ASAP7_75t_R \u_regs.u_gate.u_icg  (.CLK(clknet_0),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated));
 SDFHx1_ASAP7_75t_R \u_regs.free_q  (.CLK(clknet_0),
    .D(d),
    .QN(\u_regs.q0 ),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_regs.held_q  (.CLK(gated),
    .D(net1),
    .QN(\u_regs.q1 ),
    .SE(1'b0),
    .SI(1'b0));
 BUFx2_ASAP7_75t_R hold1 (.A(\u_regs.q0 ),
    .Y(net1));
 INVx1_ASAP7_75t_R \u_regs._1_  (.A(\u_regs.q1 ),
    .Y(q));
 TIELOx1_ASAP7_75t_R spare_c00_tie (.L(spare_c00_low));
 SDFHx1_ASAP7_75t_R spare_c00_flop_0 (.CLK(spare_c00_low),
    .D(spare_c00_low),
    .SE(spare_c00_low),
    .SI(spare_c00_low));
 NAND2x1_ASAP7_75t_R spare_c00_nand2_0 (.A(spare_c00_low),
    .B(spare_c00_low));
endmodule
