// ============================================================================
// spares_stray.v
// Deliberate bad input for the equivalence job's spare check
// ============================================================================
// spare_c00_flop_0 is in spares_stray.txt and must be taken off the copy.
// stray_flop_q is tied low alike but not listed, and must stop the job.
module rs_encoder (core_clk, d, q);
 input core_clk;
 input d;
 output q;
 wire spare_c00_low;
 wire stray_low;
 wire q_n;

 TIELOx1_ASAP7_75t_R spare_c00_tie (.L(spare_c00_low));
 SDFHx1_ASAP7_75t_R spare_c00_flop_0 (.CLK(spare_c00_low),
    .D(spare_c00_low),
    .SE(spare_c00_low),
    .SI(spare_c00_low));
 TIELOx1_ASAP7_75t_R stray_tie (.L(stray_low));
 SDFHx1_ASAP7_75t_R stray_flop_q (.CLK(stray_low),
    .D(stray_low),
    .SE(stray_low),
    .SI(stray_low));
 SDFHx1_ASAP7_75t_R data_q (.CLK(core_clk),
    .D(d),
    .QN(q_n),
    .SE(1'b0),
    .SI(1'b0));
 INVx1_ASAP7_75t_R out_inv (.A(q_n),
    .Y(q));
endmodule
