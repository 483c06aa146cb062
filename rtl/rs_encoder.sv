// =============================================================================
// rs_encoder.sv    Reed-Solomon erasure encoder, GF(2^16)
// =============================================================================

module rs_encoder (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // ingress
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [5:0]   s_axis_tuser,
  input  logic         s_axis_tlast,

  // egress
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [5:0]   m_axis_tuser,
  output logic         m_axis_tlast,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst;
  logic ring_rst;
  logic core_rst_ring;
  logic ring_rst_core;

  rs_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  rs_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  // each reset also clears the other side of the register handshake
  rs_reset_sync u_core_reset_ring (
    .clk         (ring_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst_ring)
  );

  rs_reset_sync u_ring_reset_core (
    .clk         (core_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst_core)
  );

  // ---------------------------------------------------------------------------
  // Register ring and register file
  // ---------------------------------------------------------------------------

  logic        request_toggle;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  rs_ring_slave u_ring (
    .clk                (ring_clk),
    .rst                (ring_rst),
    .core_in_reset      (core_rst_ring),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_status    (response_status),
    .response_data      (response_data)
  );

  logic        enable;
  logic [5:0]  code_k;
  logic [4:0]  code_m;
  logic        skew_write;
  logic [4:0]  skew_word;
  logic [31:0] skew_data;
  logic [31:0] skew_read_data;
  logic        idle;
  logic        stripe_open;
  logic        count_stripe;
  logic        count_beat;
  logic        count_parity;
  logic        count_error;
  logic        count_stall;

  rs_regs u_regs (
    .clk                (core_clk),
    .rst                (core_rst),
    .ring_rst           (ring_rst_core),
    .test_enable        (scan_en),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_status    (response_status),
    .response_data      (response_data),
    .enable             (enable),
    .code_k             (code_k),
    .code_m             (code_m),
    .skew_write         (skew_write),
    .skew_word          (skew_word),
    .skew_data          (skew_data),
    .skew_read_data     (skew_read_data),
    .idle               (idle),
    .stripe_open        (stripe_open),
    .count_stripe       (count_stripe),
    .count_beat         (count_beat),
    .count_parity       (count_parity),
    .count_error        (count_error),
    .count_stall        (count_stall)
  );

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  logic         pair_valid;
  logic         pair_column_start;
  logic [5:0]   pair_k;
  logic [1:0]   pair_m_code;
  logic [3:0]   pair_chunks;
  logic [3:0]   pair_chunk;
  logic [2:0]   pair_index;
  logic         pair_stripe_end;
  logic         pair_take;
  logic         pair_ahead_column_start;
  logic [1:0]   pair_ahead_m_code;
  logic [3:0]   pair_ahead_chunk;
  logic [2:0]   pair_ahead_index;
  logic [255:0] pair_data_a;
  logic [255:0] pair_data_b;
  logic         ingress_idle;

  rs_ingress u_ingress (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .enable            (enable),
    .code_k            (code_k),
    .code_m            (code_m),
    .pair_valid        (pair_valid),
    .pair_column_start (pair_column_start),
    .pair_k            (pair_k),
    .pair_m_code       (pair_m_code),
    .pair_chunks       (pair_chunks),
    .pair_chunk        (pair_chunk),
    .pair_index        (pair_index),
    .pair_stripe_end   (pair_stripe_end),
    .pair_take         (pair_take),
    .pair_ahead_column_start (pair_ahead_column_start),
    .pair_ahead_m_code       (pair_ahead_m_code),
    .pair_ahead_chunk        (pair_ahead_chunk),
    .pair_ahead_index        (pair_ahead_index),
    .pair_data_a       (pair_data_a),
    .pair_data_b       (pair_data_b),
    .stripe_open       (stripe_open),
    .ingress_idle      (ingress_idle),
    .count_beat        (count_beat),
    .count_stripe      (count_stripe),
    .count_error       (count_error),
    .count_stall       (count_stall)
  );

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------

  logic [1:0]       issue_valid;
  logic [1:0]       issue_ingress;
  logic [1:0]       issue_forward;
  logic [1:0]       issue_accumulate;
  logic [1:0]       issue_hold;
  logic [1:0]       issue_fold;
  logic [1:0][5:0]  issue_twiddle;
  logic [7:0]       bank_read_enable;
  logic [7:0][5:0]  bank_read_address;
  logic [4:0][2:0]  read_select;
  logic [3:0]       write_valid;
  logic [3:0][2:0]  write_bank;
  logic [3:0][5:0]  write_address;
  logic             egress_data_valid;
  logic [5:0]       egress_data_index;
  logic             egress_data_last;
  logic [1:0]       egress_occupancy;
  logic             contexts_idle;

  rs_scheduler u_scheduler (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .pair_valid        (pair_valid),
    .pair_column_start (pair_column_start),
    .pair_k            (pair_k),
    .pair_m_code       (pair_m_code),
    .pair_chunks       (pair_chunks),
    .pair_chunk        (pair_chunk),
    .pair_index        (pair_index),
    .pair_stripe_end   (pair_stripe_end),
    .pair_take         (pair_take),
    .pair_ahead_column_start (pair_ahead_column_start),
    .pair_ahead_m_code       (pair_ahead_m_code),
    .pair_ahead_chunk        (pair_ahead_chunk),
    .pair_ahead_index        (pair_ahead_index),
    .issue_valid       (issue_valid),
    .issue_ingress     (issue_ingress),
    .issue_forward     (issue_forward),
    .issue_accumulate  (issue_accumulate),
    .issue_hold        (issue_hold),
    .issue_fold        (issue_fold),
    .issue_twiddle     (issue_twiddle),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .read_select       (read_select),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .egress_data_valid (egress_data_valid),
    .egress_data_index (egress_data_index),
    .egress_data_last  (egress_data_last),
    .egress_occupancy  (egress_occupancy),
    .contexts_idle     (contexts_idle)
  );

  // ---------------------------------------------------------------------------
  // Skew table
  // ---------------------------------------------------------------------------

  logic [1:0][15:0] twiddle;

  rs_skew_table u_skew_table (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_enable  (scan_en),
    .write_enable (skew_write),
    .write_word   (skew_word),
    .write_data   (skew_data),
    .read_index_0 (issue_twiddle[0]),
    .read_value_0 (twiddle[0]),
    .read_index_1 (issue_twiddle[1]),
    .read_value_1 (twiddle[1]),
    .read_word    (request_address[4:0]),
    .word_value   (skew_read_data)
  );

  // ---------------------------------------------------------------------------
  // Banks and crossbars
  // ---------------------------------------------------------------------------

  logic [7:0][255:0] bank_data;
  logic [4:0][255:0] port_data;
  logic [7:0]        bank_write_enable;
  logic [7:0][5:0]   bank_write_address;
  logic [7:0][255:0] bank_write_data;

  for (genvar n = 0; n < 8; n++) begin : gen_bank
    rs_bank u_bank (
      .clk           (core_clk),
      .rst           (core_rst),
      .test_enable   (scan_en),
      .read_enable   (bank_read_enable[n]),
      .read_address  (bank_read_address[n]),
      .write_enable  (bank_write_enable[n]),
      .write_address (bank_write_address[n]),
      .write_data    (bank_write_data[n]),
      .read_data     (bank_data[n])
    );
  end

  rs_read_xbar u_read_xbar (
    .clk       (core_clk),
    .select    (read_select),
    .bank_data (bank_data),
    .port_data (port_data)
  );

  logic [1:0][255:0] result_a;
  logic [1:0][255:0] result_b;
  logic [1:0]        result_valid;

  rs_write_xbar u_write_xbar (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .source_valid   (write_valid),
    .source_bank    (write_bank),
    .source_address (write_address),
    .source_data    ({result_b[1], result_a[1], result_b[0], result_a[0]}),
    .write_enable   (bank_write_enable),
    .write_address  (bank_write_address),
    .write_data     (bank_write_data)
  );

  // ---------------------------------------------------------------------------
  // Butterfly units
  // ---------------------------------------------------------------------------

  rs_butterfly u_unit_0 (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_enable      (scan_en),
    .issue_valid      (issue_valid[0]),
    .issue_ingress    (issue_ingress[0]),
    .issue_forward    (issue_forward[0]),
    .issue_accumulate (issue_accumulate[0]),
    .issue_hold       (issue_hold[0]),
    .issue_fold       (issue_fold[0]),
    .twiddle          (twiddle[0]),
    .bank_a           (port_data[0]),
    .bank_b           (port_data[1]),
    .ingress_a        (pair_data_a),
    .ingress_b        (pair_data_b),
    .result_a         (result_a[0]),
    .result_b         (result_b[0]),
    .result_valid     (result_valid[0])
  );

  // the ingress pairs always take unit 0, so unit 1 has no ingress source
  rs_butterfly u_unit_1 (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_enable      (scan_en),
    .issue_valid      (issue_valid[1]),
    .issue_ingress    (1'b0),
    .issue_forward    (issue_forward[1]),
    .issue_accumulate (issue_accumulate[1]),
    .issue_hold       (issue_hold[1]),
    .issue_fold       (issue_fold[1]),
    .twiddle          (twiddle[1]),
    .bank_a           (port_data[2]),
    .bank_b           (port_data[3]),
    .ingress_a        ('0),
    .ingress_b        ('0),
    .result_a         (result_a[1]),
    .result_b         (result_b[1]),
    .result_valid     (result_valid[1])
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  logic egress_idle;

  rs_egress u_egress (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_enable   (scan_en),
    .data_valid    (egress_data_valid),
    .data          (port_data[4]),
    .data_index    (egress_data_index),
    .data_last     (egress_data_last),
    .occupancy     (egress_occupancy),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .egress_idle   (egress_idle),
    .count_parity  (count_parity)
  );

  assign idle = ingress_idle && contexts_idle && egress_idle;

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
