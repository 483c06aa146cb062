// =============================================================================
// rs_egress.sv    Parity skid buffer and stream master
// =============================================================================

module rs_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // parity words from the egress read port
  input  logic         data_valid,
  input  logic [255:0] data,
  input  logic [5:0]   data_index,
  input  logic         data_last,
  output logic [1:0]   occupancy,

  // stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [5:0]   m_axis_tuser,
  output logic         m_axis_tlast,

  output logic         egress_idle,
  output logic         count_parity
);

  // The output register drives the port directly, and one spare entry
  // takes a word that arrives while the output is held.
  logic         output_valid_q;
  logic [255:0] output_data_q;
  logic [5:0]   output_index_q;
  logic         output_last_q;
  logic         spare_valid_q;
  logic [255:0] spare_data_q;
  logic [5:0]   spare_index_q;
  logic         spare_last_q;
  logic         pop;
  logic         output_load;
  logic         spare_load;

  assign m_axis_tvalid = !rst && output_valid_q;
  assign m_axis_tdata = output_data_q;
  assign m_axis_tuser = output_index_q;
  assign m_axis_tlast = output_last_q;
  assign pop = m_axis_tvalid && m_axis_tready;

  assign output_load = !output_valid_q || pop;
  assign spare_load = data_valid && !(output_load && !spare_valid_q);

  // tuser and tlast are known from reset on, even while tvalid is 0
  always_ff @(posedge clk) begin
    if (rst) begin
      output_index_q <= '0;
      output_last_q <= 1'b0;
    end else if (output_load && (spare_valid_q || data_valid)) begin
      output_index_q <= spare_valid_q ? spare_index_q : data_index;
      output_last_q <= spare_valid_q ? spare_last_q : data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_data_q <= spare_valid_q ? spare_data_q : data;
    end
  end

  // The spare loads only when a word arrives while the output register
  // holds one, so its gate opens on data_valid and output_valid_q. The
  // sink's tready decides the load and stays on the D side.
  logic spare_clk;
  logic spare_gate_enable;

  assign spare_gate_enable = data_valid && output_valid_q;

  rs_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_gate_enable | rst),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (spare_load) begin
      spare_data_q <= data;
      spare_index_q <= data_index;
      spare_last_q <= data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (output_load)
        output_valid_q <= spare_valid_q || data_valid;
      if (output_load)
        spare_valid_q <= spare_valid_q && data_valid;
      else if (data_valid)
        spare_valid_q <= 1'b1;
    end
  end

  // The scheduler issues a read only with a free entry, counting reads in
  // flight, so a word never meets a full buffer.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(data_valid && spare_valid_q && !output_load))
        else $error("egress buffer overflow");
      assert (!spare_load || spare_gate_enable)
        else $error("egress spare loaded with its clock gate closed");
    end
  end

  assign occupancy = 2'(output_valid_q) + 2'(spare_valid_q);
  assign egress_idle = !output_valid_q && !spare_valid_q;
  always_ff @(posedge clk) begin
    if (rst)
      count_parity <= 1'b0;
    else
      count_parity <= pop;
  end

endmodule
