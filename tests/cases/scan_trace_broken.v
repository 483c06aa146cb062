// ============================================================================
// scan_trace_broken.v
// Deliberate bad input for scan_trace
// ============================================================================
// Two chains. Chain 0 runs from scan_in[0] through two flops and a hold
// buffer to scan_out[0]. Chain 1 has lost the wire from its first flop to
// its second, so scan_out[1] is reached from nowhere.

module rs_encoder (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_q0;
 wire chain0_hold;
 wire chain1_q0;
 wire chain1_open;

 SDFHx1_ASAP7_75t_R \u_regs.enable$_DFFE_PP_  (.CLK(core_clk),
    .D(chain0_q0),
    .QN(chain0_q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 HB1xp67_ASAP7_75t_R hold1 (.A(chain0_q0),
    .Y(chain0_hold));
 SDFHx1_ASAP7_75t_R \u_regs.clear_pending_q$_DFF_P_  (.CLK(core_clk),
    .D(chain0_hold),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(chain0_hold));
 SDFHx1_ASAP7_75t_R \u_ring.request_data_q[2]$_DFFE_PP_  (.CLK(core_clk),
    .D(chain1_q0),
    .QN(chain1_q0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_ring.request_data_q[3]$_DFFE_PP_  (.CLK(core_clk),
    .D(chain1_open),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(chain1_open));
endmodule
