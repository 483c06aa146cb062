`timescale 1ns / 1ps
// ============================================================================
// stripe_window_tb.sv
// Stripe window of the workload run
// ============================================================================

// The locked testbench runs unchanged inside. Its first accepted data beat
// and its last output beat bound the window of the stripes.
module stripe_window_tb;

  rs_encoder_tb bench ();

  realtime first_beat_ns  = -1.0;
  realtime last_output_ns = -1.0;
  int      beats_in;
  int      beats_out;

  always @(posedge bench.core_clk) begin
    if (bench.s_axis_tvalid && bench.s_axis_tready) begin
      if (first_beat_ns < 0.0)
        first_beat_ns = $realtime;
      beats_in++;
    end
    if (bench.m_axis_tvalid && bench.m_axis_tready) begin
      last_output_ns = $realtime;
      beats_out++;
    end
  end

  final
    $display("STRIPES first_beat_ns %.3f last_output_ns %.3f beats_in %0d beats_out %0d",
             first_beat_ns, last_output_ns, beats_in, beats_out);

endmodule
