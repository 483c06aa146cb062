// ============================================================================
// schedule_trace.sv
// Scheduler event trace, bound into the encoder
// ============================================================================

// One TRACE line for each event, numbered by the core_clk edge that ends its
// cycle. The probe reaches into the scheduler by name, so only the simulator
// targets that read the trace bind it, never the sign-off benches.
module schedule_trace (
  input logic       core_clk,
  input logic       m_axis_tvalid,
  input logic       m_axis_tready,
  input logic [5:0] m_axis_tuser
);

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;

    if (u_ingress.accept)
      $display("TRACE %0d beat", cycle);

    if (u_scheduler.pair_take)
      $display("TRACE %0d pair %0d %0d", cycle, u_scheduler.pair_context, u_scheduler.pair_column_start);

    for (int u = 0; u < 2; u++) begin
      if (u_scheduler.unit_pick[u] != '0)
        $display("TRACE %0d op %0d %0d %0d", cycle, u, u_scheduler.take_context[u],
                 u_scheduler.unit_operation[u].kind);
    end

    if (u_scheduler.egress_take)
      $display("TRACE %0d egress %0d %0d", cycle, u_scheduler.oldest_q, u_scheduler.egress_end);

    if (m_axis_tvalid && m_axis_tready)
      $display("TRACE %0d parity %0d", cycle, m_axis_tuser);
  end

endmodule

bind rs_encoder schedule_trace u_schedule_trace (.*);
