`timescale 1ns / 1ps
// ============================================================================
// rs_encoder_extra_tb.sv
// Handshake, hazard and skew table testbench of the encoder
// ============================================================================

module rs_encoder_extra_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [5:0]  ADDRESS_CONTROL = 6'h00;
  localparam logic [5:0]  ADDRESS_CODE    = 6'h01;
  localparam logic [5:0]  ADDRESS_STATUS  = 6'h02;
  localparam logic [5:0]  ADDRESS_STRIPES = 6'h03;
  localparam logic [5:0]  ADDRESS_BEATS   = 6'h04;
  localparam logic [5:0]  ADDRESS_PARITY  = 6'h05;
  localparam logic [5:0]  ADDRESS_ERRORS  = 6'h06;
  localparam logic [5:0]  ADDRESS_STALLS  = 6'h07;
  localparam logic [5:0]  ADDRESS_SKEW    = 6'h20;

  localparam logic [1:0]  STATUS_OK    = 2'd0;
  localparam logic [1:0]  STATUS_BUSY  = 2'd1;
  localparam logic [1:0]  STATUS_ERROR = 2'd2;

  localparam logic [31:0] STATUS_IDLE        = 32'h1;
  localparam logic [31:0] STATUS_ENABLE      = 32'h2;
  localparam logic [31:0] STATUS_STRIPE_OPEN = 32'h4;

  localparam logic [15:0] CANTOR_BASIS [16] = '{
    16'h0001, 16'h015e, 16'h001a, 16'h1cf2, 16'h169a, 16'hbbac, 16'hfde2, 16'h468a,
    16'h0712, 16'h1b76, 16'had6c, 16'h4640, 16'ha79e, 16'hf2b4, 16'hf77a, 16'h7fe2
  };
  localparam logic [16:0] FIELD_POLYNOMIAL = 17'h1100B;

  localparam real RING_HALF_PERIOD_NS = 5.0;
  localparam real RESET_LENGTH_NS     = 60.0;
  localparam int  RESPONSE_SLOTS      = 7;
  localparam int  STATUS_POLLS        = 200;
  localparam int  QUIET_CYCLES        = 30000;
  localparam int  START_DELAY_CYCLES  = 200;
  localparam real RUN_LIMIT_NS        = 400000.0;
  localparam real CODES_LIMIT_NS      = 4000000.0;
  localparam int  ERROR_LIMIT         = 10;
  localparam int  GATE_LIMIT          = 64;
  localparam int  CLEAR_TAIL_CYCLES   = 4;
  localparam int  PARITY_WAIT_CYCLES  = 2000;
  localparam int  TIMING_ROUNDS       = 8;
  localparam int  TIMING_READ_CYCLES  = 100;
  localparam int  RING_PHASE_BINS     = 8;
  localparam int  RING_PHASES_NEEDED  = 5;
  localparam int  START_CALIBRATIONS  = 3;
  localparam int  CALIBRATION_EDGES   = 64;
  localparam int  EDGE_COUNT_LIMIT    = 1 << 20;

  localparam int SINK_FREE   = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_TOGGLE = 2;
  localparam int SINK_STALLS = 3;
  localparam int SINK_MIXED  = 4;
  localparam int SINK_HELD   = 5;

  localparam int    COUNTER_STRIPES = 0;
  localparam int    COUNTER_BEATS   = 1;
  localparam int    COUNTER_PARITY  = 2;
  localparam int    COUNTER_ERRORS  = 3;
  localparam int    COUNTER_STALLS  = 4;
  localparam string COUNTER_NAME [5] = '{"STRIPES", "BEATS", "PARITY", "ERRORS", "STALLS"};

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   user;
    logic         last;
    logic [7:0]   gap;
  } beat_t;

  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   user;
    logic         last;
  } parity_t;

  typedef struct {
    logic [255:0] data [48];
    logic         last;
  } column_t;

  typedef struct packed {
    logic        write;
    logic [5:0]  address;
    logic [31:0] data;
    logic [1:0]  expect_status;
    logic        check_data;
    logic [31:0] expect_data;
  } request_t;

  // ==========================================================================
  // Ports and device under test
  // ==========================================================================

  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata  = '0;
  logic [5:0]   s_axis_tuser  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [255:0] m_axis_tdata;
  logic [5:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         ring_clk      = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;

  rs_encoder dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name      = "";
  int          seed           = 1;
  real         core_period_ns = 0.9375;
  real         run_limit_ns   = RUN_LIMIT_NS;
  real         ring_half_ns   = RING_HALF_PERIOD_NS;
  real         ring_offset_ns = 3.7;
  real         ring_stretch_ns = 0.0;
  logic [31:0] random_state   = 32'h1;
  bit          bench_ready    = 1'b0;
  bit          checks_armed   = 1'b0;
  int          error_count    = 0;

  // Field and reference
  // The symbol width is a variable so that the simulator's build keeps the
  // field loops as loops, which it would otherwise unroll at every call.
  int          symbol_bits = 16;
  logic [15:0] from_cantor [65536];
  logic [15:0] to_cantor [65536];
  logic [15:0] skew_entry [64];
  logic [31:0] skew_word [32];
  int          code_k = 32;
  int          code_m = 8;

  // Stream traffic
  beat_t       ingress_queue [$];
  parity_t     expected_queue [$];
  column_t     column_queue [$];
  bit          source_valid     = 1'b0;
  bit          source_taken     = 1'b0;
  bit          gap_loaded       = 1'b0;
  int          gap_left         = 0;
  int          bubble_percent   = 0;
  bit          hold_last        = 1'b0;
  int          sink_mode        = SINK_FREE;
  int          sink_percent     = 100;
  int          sink_phase       = SINK_FREE;
  int          sink_phase_left  = 0;
  int          sink_stall_left  = 0;
  int          sink_burst_left  = 0;
  bit          sink_toggle      = 1'b0;
  int          sink_credit      = 0;
  bit          sink_at_access   = 1'b0;
  bit          source_at_access = 1'b0;
  bit          feeder_on        = 1'b0;

  // Gaps of the schedule model's stall tests: the source idle in cycles
  // 0, 3, 6 and so on, the sink in cycles 0 to 2 of every five, counted so
  // that the first beat falls in cycle 1
  bit          pattern_gaps     = 1'b0;
  bit          pattern_started  = 1'b0;
  longint      pattern_origin   = 0;

  // Core side observation
  longint       core_cycle        = 0;
  longint       last_end_cycle    = 0;
  longint       last_accept_cycle = 0;
  longint       last_event_cycle  = 0;
  logic         tready_at_drive   = 1'b0;
  logic [263:0] egress_at_drive   = '0;
  bit           drive_sampled     = 1'b0;
  bit           egress_held       = 1'b0;
  logic [262:0] egress_payload    = '0;
  bit           bench_stripe_open = 1'b0;
  bit           enable_known_off  = 1'b1;
  longint       parity_index      = 0;
  int           stripe_beats      = 0;
  logic [31:0]  count_stripes     = '0;
  logic [31:0]  count_beats       = '0;
  logic [31:0]  count_parity      = '0;
  logic [31:0]  count_errors      = '0;
  logic [31:0]  count_stalls      = '0;
  logic [31:0]  count_slack [5]   = '{default: '0};
  int           frame_shard       = 0;
  bit           frame_discard     = 1'b0;
  int           longest_stall     = 0;
  int           current_stall     = 0;
  int           sink_toggles      = 0;

  // Stripe ends seen, by idle cycles before tlast (0 to 3) and parity of k
  bit           end_phase_seen [4][2];
  int           back_to_back_starts = 0;
  int           stripe_start_gap    = -1;
  longint       stripe_start_delay  = 0;

  // Clock gates, each reported by the probe bound into its cell. A counter's
  // gate may pass an edge for that counter's event of the cycle before, in a
  // clear's window, or in reset.
  int           gate_count            = 0;
  string        gate_name [GATE_LIMIT];
  int           gate_counter [GATE_LIMIT];
  bit           gate_pulsed [GATE_LIMIT];
  bit           counter_event_now [5];
  bit           counter_event_before [5];
  int           clear_requests        = 0;
  logic [4:0]   clear_window_mask     = '0;
  longint       clear_window_end      = -1;
  int           core_low_edges        = 0;
  int           core_high_edges       = 0;
  longint       counter_edges_checked = 0;
  longint       reset_edges_checked   = 0;

  // Register accesses as the core performs them, each at its edge C, with
  // the counts of the port events through edges C-1, C and C+1. C is taken
  // as the access_latency-th core_clk rising edge after the ring_clk edge
  // that takes in a request for an idle node, and access_latency is
  // measured at the ports by calibrate_access.
  int           access_latency       = 0;
  bit           slot_starts_access   = 1'b0;
  real          request_rise         = 0.0;
  int           request_edges        = EDGE_COUNT_LIMIT;
  int           request_accept_edge  = 0;
  real          last_core_rise       = 0.0;
  real          core_rise_period     = 0.0;
  bit           calibrating          = 1'b0;
  bit           calibration_phase_seen [RING_PHASE_BINS];
  int           access_count         = 0;
  int           access_stage         = 0;
  logic [31:0]  count_before_access [5];
  logic [31:0]  count_at_access [5];
  logic [31:0]  count_after_access [5];
  real          last_ring_rise       = 0.0;
  bit           ring_phase_seen [RING_PHASE_BINS];

  // Ring requester
  string       access_case       = "";
  request_t    request_queue [$];
  logic [31:0] read_data_queue [$];
  bit          outstanding_valid = 1'b0;
  request_t    outstanding       = '0;
  int          outstanding_slots = 0;
  bit          slot_was_request  = 1'b0;
  bit          back_to_back      = 1'b0;
  int          busy_answers      = 0;
  int          ring_completions  = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void finish_run();
    $display("checked %0d parity beats and %0d register accesses", parity_index, ring_completions);
    $display("%0d stripes started right after a tlast, %0d BUSY answers, longest ingress stall %0d cycles",
             back_to_back_starts, busy_answers, longest_stall);
    $display("%0d clock gates probed, %0d counter gate edges and %0d edges in reset checked",
             gate_count, counter_edges_checked, reset_edges_checked);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("ERROR at %t in test %s: %s", $realtime, test_name, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    logic [31:0]  bits;
    for (int i = 0; i < symbol_bits; i++) begin
      bits = random_word();
      value[16 * i +: 16] = bits[15:0];
    end
    return value;
  endfunction

  // ==========================================================================
  // Field arithmetic
  // ==========================================================================

  function automatic logic [15:0] polynomial_product(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] shifted;
    logic [15:0] product;
    shifted = {1'b0, a};
    product = '0;
    for (int i = 0; i < symbol_bits; i++) begin
      if (b[i])
        product = product ^ shifted[15:0];
      shifted = shifted << 1;
      if (shifted[16])
        shifted = shifted ^ FIELD_POLYNOMIAL;
    end
    return product;
  endfunction

  function automatic logic [15:0] symbol_product(input logic [15:0] t, input logic [15:0] x);
    if (t == 16'd0 || x == 16'd0)
      return 16'd0;
    return to_cantor[polynomial_product(from_cantor[t], from_cantor[x])];
  endfunction

  // The typed-in basis must satisfy its own definition before anything is built on it
  function automatic void build_field();
    logic [15:0] value;
    int          low;
    for (int i = 1; i < 16; i++) begin
      value = polynomial_product(CANTOR_BASIS[i], CANTOR_BASIS[i]) ^ CANTOR_BASIS[i];
      if (value != CANTOR_BASIS[i - 1] || CANTOR_BASIS[i][0])
        fail($sformatf("Cantor basis element %0d does not satisfy r^2 + r = beta_%0d", i, i - 1));
    end

    from_cantor[0] = 16'd0;
    for (int symbol = 1; symbol < 65536; symbol++) begin
      low = 0;
      while (((symbol >> low) & 1) == 0)
        low = low + 1;
      from_cantor[symbol] = from_cantor[symbol & (symbol - 1)] ^ CANTOR_BASIS[low];
    end
    for (int symbol = 0; symbol < 65536; symbol++)
      to_cantor[from_cantor[symbol]] = 16'(symbol);
  endfunction

  // ==========================================================================
  // Skew table model
  // ==========================================================================

  function automatic bit entry_stored(input int entry);
    return ((entry + 1) & entry) != 0;
  endfunction

  function automatic logic [31:0] stored_mask(input int word);
    return {entry_stored(2 * word + 1) ? 16'hffff : 16'h0000, entry_stored(2 * word) ? 16'hffff : 16'h0000};
  endfunction

  function automatic logic [15:0] standard_entry(input int entry);
    int odd;
    odd = entry + 1;
    while ((odd & 1) == 0)
      odd = odd >> 1;
    return 16'(odd - 1);
  endfunction

  function automatic logic [31:0] standard_word(input int word);
    return {standard_entry(2 * word + 1), standard_entry(2 * word)} & stored_mask(word);
  endfunction

  // Accepted SKEW write as the datapath and the read-back see it
  function automatic void model_skew_write(input int word, input logic [31:0] data);
    skew_word[word] = data & stored_mask(word);
    skew_entry[2 * word] = skew_word[word][15:0];
    skew_entry[2 * word + 1] = skew_word[word][31:16];
  endfunction

  // ==========================================================================
  // Reference encoder
  // ==========================================================================

  function automatic void encode_column(input int k, input int m, input logic [255:0] data [48],
                                        output logic [255:0] parity [16]);
    logic [15:0] work [16];
    logic [15:0] x [16];
    logic [15:0] t;
    logic [15:0] a;
    logic [15:0] b;
    int          chunks;
    chunks = (k + m - 1) / m;
    for (int p = 0; p < 16; p++)
      parity[p] = '0;

    for (int position = 0; position < symbol_bits; position++) begin
      for (int i = 0; i < m; i++)
        work[i] = 16'd0;

      // Inverse transform of each chunk
      for (int j = 0; j < chunks; j++) begin
        for (int i = 0; i < m; i++)
          x[i] = (j * m + i < k) ? data[j * m + i][16 * position +: 16] : 16'd0;
        for (int d = 1; d < m; d = 2 * d)
          for (int r = 0; r < m; r = r + 2 * d) begin
            t = skew_entry[m * (j + 1) + r + d - 1];
            for (int i = r; i < r + d; i++) begin
              b = x[i] ^ x[i + d];
              x[i] = x[i] ^ symbol_product(t, b);
              x[i + d] = b;
            end
          end
        for (int i = 0; i < m; i++)
          work[i] = work[i] ^ x[i];
      end

      // Forward transform
      for (int d = m / 2; d >= 1; d = d / 2)
        for (int r = 0; r < m; r = r + 2 * d) begin
          t = skew_entry[r + d - 1];
          for (int i = r; i < r + d; i++) begin
            a = work[i] ^ symbol_product(t, work[i + d]);
            work[i] = a;
            work[i + d] = work[i + d] ^ a;
          end
        end

      for (int p = 0; p < m; p++)
        parity[p][16 * position +: 16] = work[p];
    end
  endfunction

  // The reference encoder must agree with the model's vectors before it judges the device
  task automatic check_reference(input string case_file, input string skew_file, input int k, input int m,
                                 input int columns);
    logic [255:0] words [1 + 48 * 4 + 16 * 4];
    logic [31:0]  table_words [32];
    logic [15:0]  saved [64];
    logic [255:0] data [48];
    logic [255:0] parity [16];
    logic [255:0] header;
    int           total;
    total = 1 + k * columns + m * columns;
    for (int i = 0; i < $size(words); i++)
      words[i] = 'x;
    $readmemh(case_file, words, 0, total - 1);
    header = words[0];
    if ($isunknown(header) || header[5:0] != 6'(k) || header[12:8] != 5'(m) || header[23:16] != 8'(columns)) begin
      fail($sformatf("vector file %s is missing or is not for %0d+%0d", case_file, k, m));
      return;
    end

    saved = skew_entry;
    if (skew_file != "") begin
      $readmemh(skew_file, table_words);
      for (int word = 0; word < 32; word++)
        model_skew_write(word, table_words[word]);
    end
    for (int column = 0; column < columns; column++) begin
      for (int i = 0; i < 48; i++)
        data[i] = (i < k) ? words[1 + column * k + i] : '0;
      encode_column(k, m, data, parity);
      for (int p = 0; p < m; p++)
        if (parity[p] !== words[1 + k * columns + column * m + p])
          fail($sformatf("reference encoder differs from %s at column %0d parity %0d", case_file, column, p));
    end
    skew_entry = saved;
    for (int word = 0; word < 32; word++)
      skew_word[word] = {skew_entry[2 * word + 1], skew_entry[2 * word]};
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    wait (bench_ready);
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // Off the core grid, so that the two clocks never stay in step. A test can
  // stretch one low phase to move ring_clk against core_clk.
  initial begin : ring_clock
    wait (bench_ready);
    #(ring_offset_ns);
    forever begin
      #(ring_half_ns) ring_clk = ~ring_clk;
      if (!ring_clk && ring_stretch_ns > 0.0) begin
        #(ring_stretch_ns);
        ring_stretch_ns = 0.0;
      end
    end
  end

  // ==========================================================================
  // Stream source and sink
  // ==========================================================================

  function automatic bit sink_ready();
    int mode;
    mode = sink_mode;
    if (sink_mode == SINK_MIXED) begin
      if (sink_phase_left == 0) begin
        sink_phase = random_below(4);
        sink_phase_left = random_range(50, 400);
        sink_percent = random_range(10, 90);
      end
      sink_phase_left = sink_phase_left - 1;
      mode = sink_phase;
    end

    case (mode)
      SINK_RANDOM: return chance(sink_percent);
      SINK_TOGGLE: begin
        sink_toggle = !sink_toggle;
        return sink_toggle;
      end
      SINK_HELD: return sink_credit > 0 || (sink_at_access && access_at_next_edge());
      SINK_STALLS: begin
        if (sink_stall_left > 0) begin
          sink_stall_left = sink_stall_left - 1;
          return 1'b0;
        end
        if (sink_burst_left == 0) begin
          sink_burst_left = random_range(1, 40);
          sink_stall_left = random_range(20, 300);
        end
        sink_burst_left = sink_burst_left - 1;
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge core_clk) begin : stream_driver
    logic [31:0] noise;
    logic        ready;
    longint      pattern_cycle;
    if (bench_ready) begin
      if (pattern_gaps && !pattern_started && !source_valid && ingress_queue.size() != 0) begin
        pattern_origin = core_cycle;
        pattern_started = 1'b1;
      end
      pattern_cycle = core_cycle + 1 - pattern_origin;

      tready_at_drive = s_axis_tready;
      egress_at_drive = {m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast};
      drive_sampled = core_rst_n;
      if (source_taken) begin
        source_valid = 1'b0;
        source_taken = 1'b0;
      end
      if (!source_valid && ingress_queue.size() != 0) begin
        if (!gap_loaded) begin
          gap_left = int'(ingress_queue[0].gap);
          gap_loaded = 1'b1;
        end
        if (gap_left > 0) begin
          gap_left = gap_left - 1;
        end else if (!(hold_last && ingress_queue[0].last) && !(pattern_gaps && pattern_cycle % 3 == 0)
                     && !(source_at_access && !access_at_next_edge())) begin
          source_valid = 1'b1;
          source_at_access = 1'b0;
          gap_loaded = 1'b0;
        end
      end

      // Idle payload is random, so nothing may be taken from it
      s_axis_tvalid = source_valid;
      if (source_valid) begin
        s_axis_tdata = ingress_queue[0].data;
        s_axis_tuser = ingress_queue[0].user;
        s_axis_tlast = ingress_queue[0].last;
      end else begin
        noise = random_word();
        s_axis_tdata = random_data();
        s_axis_tuser = noise[5:0];
        s_axis_tlast = noise[6];
      end

      if (pattern_gaps)
        ready = !pattern_started || pattern_cycle % 5 >= 3;
      else
        ready = sink_ready();
      if (ready != m_axis_tready)
        sink_toggles = sink_toggles + 1;
      m_axis_tready = ready;
    end
  end

  // ==========================================================================
  // Stream monitor and scoreboard
  // ==========================================================================

  // Framing of an accepted beat as the block sees it, returning the STRIPES
  // and ERRORS events in bits 0 and 1
  function automatic logic [1:0] frame_beat(input logic [5:0] user, input logic last);
    logic [1:0] events;
    events = 2'b00;
    if (frame_discard) begin
      frame_discard = !last;
    end else if (int'(user) != frame_shard || (last && frame_shard != code_k - 1)) begin
      events = 2'b11;
      frame_discard = !last;
      frame_shard = 0;
    end else begin
      events[0] = last;
      frame_shard = (frame_shard == code_k - 1) ? 0 : frame_shard + 1;
    end
    return events;
  endfunction

  always @(posedge core_clk) begin : stream_monitor
    beat_t      beat;
    parity_t    expected;
    logic       accepted;
    logic       sent;
    int         idle_before;
    logic [1:0] framed;
    if (bench_ready) begin
      core_cycle = core_cycle + 1;
      core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
      core_high_edges = core_rst_n ? core_high_edges + 1 : 0;
      accepted = s_axis_tvalid && (s_axis_tready === 1'b1);
      sent = (m_axis_tvalid === 1'b1) && m_axis_tready;
      framed = 2'b00;

      if (checks_armed) begin
        if ($isunknown(s_axis_tready))
          fail("s_axis_tready is unknown");
        if ($isunknown(m_axis_tvalid))
          fail("m_axis_tvalid is unknown");
        if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
          fail("egress payload is unknown while m_axis_tvalid is high");
        if (enable_known_off && !bench_stripe_open && core_cycle > last_end_cycle && s_axis_tready === 1'b1)
          fail("s_axis_tready is high while disabled between stripes");

        // No output follows an input within the cycle
        if (drive_sampled) begin
          if (s_axis_tready !== tready_at_drive)
            fail("s_axis_tready changed after the stream inputs changed, between clock edges");
          if ({m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast} !== egress_at_drive)
            fail("egress outputs changed after the stream inputs changed, between clock edges");
        end

        // Egress payload holds while the sink stalls
        if (egress_held) begin
          if (m_axis_tvalid !== 1'b1)
            fail("m_axis_tvalid fell before the beat was taken");
          else if ({m_axis_tdata, m_axis_tuser, m_axis_tlast} !== egress_payload)
            fail("egress payload changed while m_axis_tready was low");
        end
      end
      egress_held = (m_axis_tvalid === 1'b1) && !m_axis_tready;
      egress_payload = {m_axis_tdata, m_axis_tuser, m_axis_tlast};

      // Ingress
      if (s_axis_tvalid && s_axis_tready === 1'b0) begin
        count_stalls = count_stalls + 1;
        current_stall = current_stall + 1;
      end else begin
        current_stall = 0;
      end
      if (accepted && ingress_queue.size() != 0) begin
        beat = ingress_queue.pop_front();
        source_taken = 1'b1;
        if (checks_armed && enable_known_off && !bench_stripe_open)
          fail($sformatf("beat with tuser %0d accepted while disabled between stripes", beat.user));
        idle_before = int'(core_cycle - last_accept_cycle) - 1;
        if (!bench_stripe_open) begin
          stripe_start_gap = idle_before;
          stripe_start_delay = core_cycle - last_end_cycle;
        end
        if (beat.last) begin
          if (idle_before >= 0 && idle_before <= 3)
            end_phase_seen[idle_before][code_k % 2] = 1'b1;
          last_end_cycle = core_cycle;
        end
        framed = frame_beat(s_axis_tuser, s_axis_tlast);
        if (framed[0])
          count_stripes = count_stripes + 1;
        if (framed[1])
          count_errors = count_errors + 1;
        if (!bench_stripe_open && stripe_start_gap == 0 && core_cycle - last_end_cycle == 1)
          back_to_back_starts = back_to_back_starts + 1;
        bench_stripe_open = !beat.last;
        count_beats = count_beats + 1;
        last_accept_cycle = core_cycle;
        last_event_cycle = core_cycle;
      end else if (accepted) begin
        fail("beat accepted with no beat offered");
      end

      // Egress
      if (sent) begin
        if (expected_queue.size() == 0) begin
          fail($sformatf("unexpected parity beat: tuser %0d tlast %0b data %064h",
                         m_axis_tuser, m_axis_tlast, m_axis_tdata));
        end else begin
          expected = expected_queue.pop_front();
          if (m_axis_tdata !== expected.data || m_axis_tuser !== expected.user || m_axis_tlast !== expected.last)
            fail($sformatf("parity beat %0d mismatch: expected tuser %0d tlast %0b data %064h, seen tuser %0d tlast %0b data %064h",
                           parity_index, expected.user, expected.last, expected.data,
                           m_axis_tuser, m_axis_tlast, m_axis_tdata));
        end
        parity_index = parity_index + 1;
        count_parity = count_parity + 1;
        last_event_cycle = core_cycle;
        if (sink_credit > 0)
          sink_credit = sink_credit - 1;
      end
      if (longest_stall < current_stall)
        longest_stall = current_stall;

      // Events of this edge reach the counters at the next one
      counter_event_before = counter_event_now;
      counter_event_now[0] = framed[0];
      counter_event_now[1] = accepted;
      counter_event_now[2] = sent;
      counter_event_now[3] = framed[1];
      counter_event_now[4] = s_axis_tvalid && s_axis_tready === 1'b0;
    end
  end

  // ==========================================================================
  // Clock gate checks
  // ==========================================================================

  function automatic bit has_text(input string path, input string text);
    for (int i = 0; i + text.len() <= path.len(); i++)
      if (path.substr(i, i + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int register_gate(input string path);
    int index;
    if (gate_count >= GATE_LIMIT) begin
      fail($sformatf("more than %0d clock gates", GATE_LIMIT));
      return GATE_LIMIT - 1;
    end
    index = gate_count;
    gate_count = gate_count + 1;
    gate_name[index] = path;
    gate_counter[index] = -1;
    gate_pulsed[index] = 1'b0;
    for (int n = 0; n < 5; n++)
      if (has_text(path, $sformatf("gen_counter[%0d].", n)))
        gate_counter[index] = n;
    return index;
  endfunction

  function automatic void gate_edge(input int gate);
    gate_pulsed[gate] = 1'b1;
  endfunction

  function automatic void gate_test_pin(input int gate, input logic test_enable);
    if (bench_ready && test_enable !== scan_en)
      fail($sformatf("test enable of %s is %b with scan_en %b", gate_name[gate], test_enable, scan_en));
  endfunction

  // Bit 1 of CONTROL clears all five counters and bit 2+n counter n alone
  function automatic logic [4:0] clear_mask(input logic [31:0] data);
    return {5{data[1]}} | data[6:2];
  endfunction

  // The synchronized reset forces every gate on from the third edge after
  // core_rst_n falls. Out of reset a counter's gate passes an edge only for
  // an event of its counter at the edge before, or in the window of a clear.
  always @(negedge core_clk) begin : gate_checker
    bit in_reset;
    int n;
    if (bench_ready) begin
      if (clear_requests == 0 && core_cycle > clear_window_end)
        clear_window_mask = '0;
      in_reset = core_low_edges >= 4;
      if (in_reset)
        reset_edges_checked = reset_edges_checked + 1;
      for (int gate = 0; gate < gate_count; gate++) begin
        n = gate_counter[gate];
        if (in_reset) begin
          if (!gate_pulsed[gate])
            fail($sformatf("clock gate %s passed no edge in reset", gate_name[gate]));
        end else if (n >= 0 && checks_armed && core_high_edges >= 4) begin
          counter_edges_checked = counter_edges_checked + 1;
          if (gate_pulsed[gate] && !counter_event_before[n] && !clear_window_mask[n])
            fail($sformatf("clock gate of counter %0d passed an edge with no event and no clear", n));
        end
        gate_pulsed[gate] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Counter model and access probe
  // ==========================================================================

  function automatic logic [31:0] model_count(input int n);
    case (n)
      COUNTER_STRIPES: return count_stripes;
      COUNTER_BEATS:   return count_beats;
      COUNTER_PARITY:  return count_parity;
      COUNTER_ERRORS:  return count_errors;
      default:         return count_stalls;
    endcase
  endfunction

  function automatic void set_model_count(input int n, input logic [31:0] value);
    case (n)
      COUNTER_STRIPES: count_stripes = value;
      COUNTER_BEATS:   count_beats = value;
      COUNTER_PARITY:  count_parity = value;
      COUNTER_ERRORS:  count_errors = value;
      default:         count_stalls = value;
    endcase
  endfunction

  // A request for an idle node starts its access at the ring_clk edge that
  // takes it in. Only core_clk edges after that one count, because a core_clk
  // edge in the same time step still samples the old request toggle.
  always @(posedge ring_clk) begin : request_edge
    last_ring_rise = $realtime;
    if (slot_starts_access) begin
      request_rise = $realtime;
      request_edges = 0;
      request_accept_edge = 0;
    end
  end

  always @(posedge core_clk) begin : request_counter
    if (bench_ready) begin
      core_rise_period = $realtime - last_core_rise;
      last_core_rise = $realtime;
      if ($realtime > request_rise && request_edges < EDGE_COUNT_LIMIT) begin
        request_edges = request_edges + 1;
        if (request_accept_edge == 0 && s_axis_tvalid && s_axis_tready === 1'b1)
          request_accept_edge = request_edges;
      end
    end
  end

  // True in the cycle that ends at edge C
  function automatic bit access_at_next_edge();
    return access_latency > 0 && request_edges == access_latency - 1;
  endfunction

  // Phase of a time after the core_clk rising edges, 0 to 1
  function automatic real core_phase(input real time_ns);
    real offset;
    offset = time_ns - last_core_rise;
    offset = offset - core_rise_period * $floor(offset / core_rise_period);
    return offset / core_rise_period;
  endfunction

  // At the falling edge before C the counts run through edge C-1
  always @(negedge core_clk) begin : access_probe
    real offset;
    if (bench_ready) begin
      for (int n = 0; n < 5; n++) begin
        if (access_stage == 1)
          count_at_access[n] = model_count(n);
        else if (access_stage == 2)
          count_after_access[n] = model_count(n);
      end
      access_stage = (access_stage == 1) ? 2 : 0;

      if (access_at_next_edge()) begin
        access_count = access_count + 1;
        access_stage = 1;
        for (int n = 0; n < 5; n++)
          count_before_access[n] = model_count(n);
        offset = $realtime + core_period_ns / 2.0 - last_ring_rise;
        offset = offset - core_period_ns * $floor(offset / core_period_ns);

        // Calibrations place their ring_clk edges, so they do not count as coverage
        if (!calibrating)
          ring_phase_seen[int'($floor(offset / core_period_ns * RING_PHASE_BINS)) % RING_PHASE_BINS] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Ring requester
  // ==========================================================================

  function automatic logic [47:0] request_flit(input request_t request);
    return {1'b0, request.write, STATUS_OK, 6'd0, request.address, request.write ? request.data : 32'd0};
  endfunction

  function automatic string describe_flit(input logic valid, input logic [47:0] flit);
    if (!valid)
      return "an empty slot";
    return $sformatf("kind %0d status %0d hop %0d address 0x%02h data 0x%08h",
                     flit[47:46], flit[45:44], flit[43:38], flit[37:32], flit[31:0]);
  endfunction

  function automatic string describe_request(input request_t request);
    return $sformatf("%s of 0x%02h (data 0x%08h)", request.write ? "write" : "read", request.address, request.data);
  endfunction

  function automatic bit is_busy(input logic [47:0] flit, input request_t request);
    return flit[47:46] == {1'b1, request.write} && flit[45:44] == STATUS_BUSY && flit[43:38] == 6'd0
           && flit[37:32] == request.address && flit[31:0] == 32'd0;
  endfunction

  function automatic bit is_response(input logic [47:0] flit, input request_t request);
    return flit[47:46] == {1'b1, request.write} && flit[43:38] == 6'd0 && flit[37:32] == request.address
           && (flit[45:44] == STATUS_OK || flit[45:44] == STATUS_ERROR);
  endfunction

  function automatic void complete(input logic [47:0] flit);
    logic [31:0] data;
    string       where;
    data = flit[31:0];
    where = (access_case == "") ? "" : {access_case, ": "};
    if (flit[45:44] != outstanding.expect_status)
      fail($sformatf("%s%s answered with status %0d, expected %0d", where, describe_request(outstanding),
                     flit[45:44], outstanding.expect_status));
    else if ((outstanding.write || flit[45:44] != STATUS_OK) && data != 32'd0)
      fail($sformatf("%s%s answered with data 0x%08h, expected 0", where, describe_request(outstanding), data));
    else if (outstanding.check_data && data !== outstanding.expect_data)
      fail($sformatf("%s%s returned 0x%08h, expected 0x%08h", where, describe_request(outstanding), data,
                     outstanding.expect_data));
    if (outstanding_slots > RESPONSE_SLOTS)
      fail($sformatf("%s answered after %0d ring cycles", describe_request(outstanding), outstanding_slots));

    if (outstanding.write && flit[45:44] == STATUS_OK && outstanding.address == ADDRESS_CONTROL
        && !outstanding.data[0])
      enable_known_off = 1'b1;
    if (outstanding.write && outstanding.address == ADDRESS_CONTROL && clear_mask(outstanding.data) != '0) begin
      clear_requests = clear_requests - 1;
      clear_window_end = core_cycle + CLEAR_TAIL_CYCLES;
    end
    if (!outstanding.write)
      read_data_queue.push_back(data);
    outstanding_valid = 1'b0;
    ring_completions = ring_completions + 1;
  endfunction

  function automatic void take_head();
    outstanding = request_queue.pop_front();
    outstanding_valid = 1'b1;
    outstanding_slots = 1;
  endfunction

  // A slot driven at one falling edge is answered on ring_out by the next one
  always @(negedge ring_clk) begin : ring_requester
    logic        out_valid;
    logic [47:0] out_flit;
    request_t    head;
    if (bench_ready && ring_rst_n && checks_armed) begin
      out_valid = ring_out_valid;
      out_flit = ring_out_data;
      if ($isunknown(out_valid) || (out_valid && $isunknown(out_flit))) begin
        fail($sformatf("ring output is unknown: %b %h", out_valid, out_flit));
        out_valid = 1'b0;
      end

      if (slot_was_request) begin
        head = request_queue[0];
        if (outstanding_valid) begin
          if (out_valid && is_busy(out_flit, head)) begin
            busy_answers = busy_answers + 1;
            outstanding_slots = outstanding_slots + 1;
          end else if (out_valid && is_response(out_flit, outstanding)) begin
            outstanding_slots = outstanding_slots + 1;
            complete(out_flit);
            take_head();
          end else begin
            fail($sformatf("%s sent while the %s was outstanding: saw %s", describe_request(head),
                           describe_request(outstanding), describe_flit(out_valid, out_flit)));
            void'(request_queue.pop_front());
          end
        end else if (!out_valid) begin
          take_head();
        end else begin
          fail($sformatf("%s with nothing outstanding: saw %s", describe_request(head),
                         describe_flit(1'b1, out_flit)));
          void'(request_queue.pop_front());
        end
      end else if (out_valid) begin
        if (outstanding_valid && is_response(out_flit, outstanding)) begin
          outstanding_slots = outstanding_slots + 1;
          complete(out_flit);
        end else begin
          fail($sformatf("unexpected %s in an empty slot", describe_flit(1'b1, out_flit)));
        end
      end else if (outstanding_valid) begin
        outstanding_slots = outstanding_slots + 1;
        if (outstanding_slots > 4 * RESPONSE_SLOTS) begin
          fail($sformatf("no response to the %s", describe_request(outstanding)));
          outstanding_valid = 1'b0;
        end
      end

      // Next slot
      if (request_queue.size() != 0 && (!outstanding_valid || back_to_back)) begin
        ring_in_valid = 1'b1;
        ring_in_data = request_flit(request_queue[0]);
        slot_was_request = 1'b1;
        slot_starts_access = !outstanding_valid;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = {random_word(), random_word()};
        slot_was_request = 1'b0;
        slot_starts_access = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  function automatic void queue_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                                       input logic [1:0] expect_status, input bit check_data,
                                       input logic [31:0] expect_data);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.expect_status = expect_status;
    request.check_data = check_data;
    request.expect_data = expect_data;
    request_queue.push_back(request);
    if (write && address == ADDRESS_CONTROL && data[0] && expect_status == STATUS_OK)
      enable_known_off = 1'b0;
    if (write && address == ADDRESS_CONTROL && clear_mask(data) != '0) begin
      clear_requests = clear_requests + 1;
      clear_window_mask = clear_window_mask | clear_mask(data);
    end

    // Writes are queued only while no stripe is in flight, so the reference may take them at once
    if (write && address >= ADDRESS_SKEW && expect_status == STATUS_OK)
      model_skew_write(int'(address - ADDRESS_SKEW), data);
  endfunction

  function automatic void queue_write(input logic [5:0] address, input logic [31:0] data,
                                      input logic [1:0] expect_status);
    queue_access(1'b1, address, data, expect_status, 1'b0, '0);
  endfunction

  function automatic void queue_read(input logic [5:0] address, input logic [31:0] expect_data);
    queue_access(1'b0, address, 32'd0, STATUS_OK, 1'b1, expect_data);
  endfunction

  task automatic ring_wait();
    while (request_queue.size() != 0 || outstanding_valid)
      @(negedge ring_clk);
    @(negedge ring_clk);
  endtask

  task automatic register_write(input logic [5:0] address, input logic [31:0] data,
                                input logic [1:0] expect_status = STATUS_OK);
    queue_write(address, data, expect_status);
    ring_wait();
  endtask

  task automatic register_read(input logic [5:0] address, output logic [31:0] data);
    read_data_queue.delete();
    queue_access(1'b0, address, 32'd0, STATUS_OK, 1'b0, '0);
    ring_wait();
    data = (read_data_queue.size() != 0) ? read_data_queue.pop_front() : 'x;
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] value);
    queue_read(address, value);
    ring_wait();
  endtask

  task automatic wait_status_idle(input bit enable);
    logic [31:0] value;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      register_read(ADDRESS_STATUS, value);
      if (value[0])
        break;
    end
    if (value !== (STATUS_IDLE | (enable ? STATUS_ENABLE : 32'h0)))
      fail($sformatf("STATUS reads 0x%08h when idle is expected with enable %0b", value, enable));
  endtask

  // CODE is written only while disabled and idle
  task automatic configure(input int k, input int m);
    register_write(ADDRESS_CONTROL, 32'h0);
    wait_status_idle(1'b0);
    register_write(ADDRESS_CODE, 32'(k) | (32'(m) << 8));
    code_k = k;
    code_m = m;
    register_write(ADDRESS_CONTROL, 32'h1);
  endtask

  task automatic load_table(input bit standard);
    back_to_back = 1'b1;
    for (int word = 0; word < 32; word++)
      queue_write(ADDRESS_SKEW + 6'(word), standard ? standard_word(word) : random_word(), STATUS_OK);
    ring_wait();
    back_to_back = 1'b0;
  endtask

  task automatic check_counters();
    expect_register(ADDRESS_STRIPES, count_stripes);
    expect_register(ADDRESS_BEATS, count_beats);
    expect_register(ADDRESS_PARITY, count_parity);
    expect_register(ADDRESS_ERRORS, count_errors);
    expect_register(ADDRESS_STALLS, count_stalls);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  function automatic int bubble();
    if (!chance(bubble_percent))
      return 0;
    return random_range(1, 3);
  endfunction

  // end_gap below 0 leaves the gap before tlast random as well
  function automatic void queue_stripe(input int columns, input int start_gap, input int end_gap);
    beat_t   beat;
    column_t column_data;
    for (int column = 0; column < columns; column++) begin
      for (int shard = 0; shard < code_k; shard++)
        column_data.data[shard] = random_data();
      column_data.last = (column == columns - 1);
      column_queue.push_back(column_data);
      for (int shard = 0; shard < code_k; shard++) begin
        beat.data = column_data.data[shard];
        beat.user = 6'(shard);
        beat.last = column_data.last && (shard == code_k - 1);
        beat.gap = 8'(bubble());
        if (column == 0 && shard == 0 && start_gap >= 0)
          beat.gap = 8'(start_gap);
        if (beat.last && end_gap >= 0)
          beat.gap = 8'(end_gap);
        ingress_queue.push_back(beat);
      end
    end
  endfunction

  // Full columns, then a framing error at shard `shard` of the next one: a
  // wrong tuser, or tlast ahead of shard k-1 with bad_last. The block sends
  // the cut column completed with zero words, then discards up to a tlast.
  function automatic void queue_error_stripe(input int columns, input int shard, input bit bad_last,
                                             input int discarded);
    beat_t       beat;
    column_t     column_data;
    logic [31:0] noise;
    if (shard == code_k - 1)
      bad_last = 1'b0;
    for (int column = 0; column <= columns; column++) begin
      for (int i = 0; i < 48; i++)
        column_data.data[i] = (i < code_k && (column < columns || i < shard)) ? random_data() : '0;
      column_data.last = (column == columns);
      column_queue.push_back(column_data);
      for (int i = 0; i < ((column < columns) ? code_k : shard); i++) begin
        beat.data = column_data.data[i];
        beat.user = 6'(i);
        beat.last = 1'b0;
        beat.gap = 8'(bubble());
        ingress_queue.push_back(beat);
      end
    end

    beat.data = random_data();
    beat.user = bad_last ? 6'(shard) : 6'(shard + 1);
    beat.last = bad_last;
    beat.gap = 8'(bubble());
    ingress_queue.push_back(beat);
    if (!bad_last)
      for (int i = 0; i <= discarded; i++) begin
        noise = random_word();
        beat.data = random_data();
        beat.user = noise[5:0];
        beat.last = (i == discarded);
        beat.gap = 8'(bubble());
        ingress_queue.push_back(beat);
      end
  endfunction

  // Parity of queued columns, well ahead of the device. Every column is
  // encoded at this one place, because the simulator copies a function into
  // each place that calls it.
  always @(posedge core_clk) begin : reference_encoder
    column_t      column_data;
    parity_t      expected;
    logic [255:0] parity [16];
    while (column_queue.size() != 0) begin
      column_data = column_queue.pop_front();
      encode_column(code_k, code_m, column_data.data, parity);
      for (int p = 0; p < code_m; p++) begin
        expected.data = parity[p];
        expected.user = 6'(p);
        expected.last = column_data.last && (p == code_m - 1);
        expected_queue.push_back(expected);
      end
    end
  end

  // Model vectors go through the device as they are, with the table already loaded
  function automatic void queue_vectors(input string case_file, input int k, input int m, input int columns);
    logic [255:0] words [1 + 48 * 4 + 16 * 4];
    beat_t        beat;
    parity_t      expected;
    $readmemh(case_file, words, 0, k * columns + m * columns);
    for (int column = 0; column < columns; column++)
      for (int shard = 0; shard < k; shard++) begin
        beat.data = words[1 + column * k + shard];
        beat.user = 6'(shard);
        beat.last = (column == columns - 1) && (shard == k - 1);
        beat.gap = 8'(bubble());
        ingress_queue.push_back(beat);
      end
    for (int column = 0; column < columns; column++)
      for (int p = 0; p < m; p++) begin
        expected.data = words[1 + k * columns + column * m + p];
        expected.user = 6'(p);
        expected.last = (column == columns - 1) && (p == m - 1);
        expected_queue.push_back(expected);
      end
  endfunction

  task automatic wait_streams();
    last_event_cycle = core_cycle;
    while (ingress_queue.size() != 0 || expected_queue.size() != 0 || column_queue.size() != 0) begin
      @(posedge core_clk);
      if (core_cycle - last_event_cycle > QUIET_CYCLES) begin
        fail($sformatf("streams stopped with %0d beats to send and %0d parity beats to receive",
                       ingress_queue.size(), expected_queue.size()));
        finish_run();
      end
    end
    repeat (4) @(posedge core_clk);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Stripes and cut stripes kept queued while feeder_on is set
  task automatic traffic_feeder();
    while (feeder_on) begin
      if (ingress_queue.size() < 4 * code_k) begin
        if (chance(40))
          queue_error_stripe(random_below(2), random_below(code_k), chance(30), random_range(1, 4));
        else
          queue_stripe(random_range(1, 3), -1, -1);
      end
      @(posedge core_clk);
    end
  endtask

  // ==========================================================================
  // Access calibration
  // ==========================================================================

  // Stretch the low phase of ring_clk so that its next rising edge falls
  // `phase` of a core_clk period after a core_clk rising edge
  task automatic place_ring_edge(input real phase);
    real offset;
    while (ring_stretch_ns > 0.0)
      @(posedge ring_clk);
    @(posedge ring_clk);
    offset = phase * core_rise_period - ($realtime + 2.0 * ring_half_ns - last_core_rise);
    ring_stretch_ns = offset - core_rise_period * $floor(offset / core_rise_period);
  endtask

  // Disabled and idle with a beat waiting at the port, a CONTROL write that
  // sets enable is performed at C and the beat is accepted at C+1. The first
  // calibration sets the latency that predicts C, and every later one must
  // measure the same.
  task automatic calibrate_access(input real phase, input string where);
    int  latency;
    real placed;
    register_write(ADDRESS_CONTROL, 32'h0);
    wait_status_idle(1'b0);
    queue_stripe(1, 0, 0);
    wait_cycles(8);
    if (s_axis_tvalid !== 1'b1 || s_axis_tready !== 1'b0)
      fail($sformatf("%s: no beat waiting at the disabled port", where));

    calibrating = 1'b1;
    place_ring_edge(phase);
    register_write(ADDRESS_CONTROL, 32'h1);
    for (int cycle = 0; cycle < CALIBRATION_EDGES && request_accept_edge == 0; cycle++)
      @(posedge core_clk);
    calibrating = 1'b0;
    if (request_accept_edge == 0) begin
      fail($sformatf("%s: the waiting beat was not accepted after the CONTROL write that sets enable", where));
      finish_run();
    end

    latency = request_accept_edge - 1;
    placed = core_phase(request_rise);
    calibration_phase_seen[int'($floor(placed * RING_PHASE_BINS)) % RING_PHASE_BINS] = 1'b1;
    $display("%s: ring_clk edge %0.3f core_clk periods after a core_clk edge, access at core_clk edge %0d after it",
             where, placed, latency);
    if (latency < 2) begin
      fail($sformatf("%s: the access fell at core_clk edge %0d after its ring_clk edge, too early to drive the ports for it",
                     where, latency));
      finish_run();
    end
    if (access_latency == 0)
      access_latency = latency;
    if (latency != access_latency) begin
      fail($sformatf("%s: the access fell at core_clk edge %0d after its ring_clk edge, the first calibration at edge %0d",
                     where, latency, access_latency));
      finish_run();
    end
    wait_streams();
  endtask

  // Where an access shows at the ports, the waiting beat is accepted at the
  // edge after the predicted C
  function automatic void check_predicted_access(input string where);
    if (request_accept_edge == 0)
      fail($sformatf("%s: no beat accepted after the request's ring_clk edge, predicted edge C+1 is %0d", where,
                     access_latency + 1));
    else if (request_accept_edge != access_latency + 1)
      fail($sformatf("%s: predicted edge C is wrong, the waiting beat was accepted at core_clk edge %0d after the request's ring_clk edge, expected %0d (C+1)",
                     where, request_accept_edge, access_latency + 1));
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Codes whose chunk count, k parity and padding differ, m from 4 to 16
  localparam int INGRESS_CODES = 24;
  localparam int INGRESS_K [INGRESS_CODES] = '{1, 2, 3, 4, 5, 7, 8, 13, 47, 48,
                                               1, 7, 8, 9, 15, 17, 31, 48,
                                               1, 2, 15, 16, 17, 48};
  localparam int INGRESS_M [INGRESS_CODES] = '{4, 4, 4, 4, 4, 4, 4, 4, 4, 4,
                                               8, 8, 8, 8, 8, 8, 8, 8,
                                               16, 16, 16, 16, 16, 16};

  task automatic test_ingress();
    int end_gap;
    bubble_percent = 15;
    sink_mode = SINK_FREE;
    end_gap = 0;
    for (int index = 0; index < INGRESS_CODES; index++) begin
      configure(INGRESS_K[index], INGRESS_M[index]);
      for (int stripe = 0; stripe < 4; stripe++) begin
        queue_stripe(random_range(1, code_k > 24 ? 2 : 4), stripe == 0 ? -1 : 0, end_gap);
        end_gap = (end_gap + 1) % 4;
      end
      // One pass without any bubble, tlast on each beat phase
      bubble_percent = 0;
      for (int stripe = 0; stripe < 4; stripe++)
        queue_stripe(random_range(1, 3), 0, stripe);
      bubble_percent = 15;
      wait_streams();
    end
    check_counters();

    for (int gap = 0; gap < 4; gap++)
      for (int parity = 0; parity < 2; parity++)
        if (!end_phase_seen[gap][parity])
          fail($sformatf("no stripe ended after %0d idle cycles with k %s", gap, parity ? "odd" : "even"));
    if (back_to_back_starts < INGRESS_CODES * 4)
      fail($sformatf("only %0d stripes followed the previous tlast with no idle cycle", back_to_back_starts));
  endtask

  task automatic test_egress();
    bubble_percent = 10;
    sink_mode = SINK_MIXED;
    configure(32, 8);
    for (int stripe = 0; stripe < 3; stripe++)
      queue_stripe(random_range(8, 24), 0, -1);
    wait_streams();

    configure(5, 4);
    for (int stripe = 0; stripe < 6; stripe++)
      queue_stripe(random_range(4, 16), 0, -1);
    wait_streams();

    // One-cycle toggling, then long stalls that fill every column context
    configure(16, 16);
    sink_mode = SINK_TOGGLE;
    queue_stripe(24, 0, -1);
    wait_streams();
    sink_mode = SINK_STALLS;
    bubble_percent = 0;
    queue_stripe(32, 0, -1);
    wait_streams();
    check_counters();

    if (longest_stall < 50)
      fail($sformatf("ingress was never held off for long, longest stall %0d cycles", longest_stall));
    if (sink_toggles < 1000)
      fail($sformatf("m_axis_tready changed only %0d times", sink_toggles));
  endtask

  // Small c with large m puts consecutive groups of a context on the same bank words
  localparam int HAZARD_CODES = 10;
  localparam int HAZARD_K [HAZARD_CODES] = '{1, 4, 8, 16, 17, 32, 33, 48, 8, 4};
  localparam int HAZARD_M [HAZARD_CODES] = '{16, 16, 16, 16, 16, 16, 16, 16, 8, 4};

  task automatic test_hazard();
    for (int index = 0; index < HAZARD_CODES; index++) begin
      configure(HAZARD_K[index], HAZARD_M[index]);
      bubble_percent = 0;
      sink_mode = SINK_FREE;
      queue_stripe(24, 0, -1);
      wait_streams();
      sink_mode = (index % 2 == 0) ? SINK_MIXED : SINK_RANDOM;
      sink_percent = 60;
      bubble_percent = 5;
      queue_stripe(12, 0, -1);
      queue_stripe(12, 0, -1);
      wait_streams();
    end
    check_counters();
  endtask

  task automatic test_skew();
    logic [31:0] value;
    logic [31:0] old_word;
    int          word;

    // Every word written with random bits and read back in the slot that frees the node
    back_to_back = 1'b1;
    for (int n = 0; n < 32; n++) begin
      value = random_word();
      queue_write(ADDRESS_SKEW + 6'(n), value, STATUS_OK);
      queue_read(ADDRESS_SKEW + 6'(n), value & stored_mask(n));
    end
    ring_wait();

    // A different word in between, so that the read does not follow its own write
    for (int n = 0; n < 32; n++) begin
      value = random_word();
      queue_write(ADDRESS_SKEW + 6'(n), value, STATUS_OK);
      queue_read(ADDRESS_SKEW + 6'((n + 17) % 32), skew_word[(n + 17) % 32]);
      queue_read(ADDRESS_SKEW + 6'(n), value & stored_mask(n));
    end
    ring_wait();

    // All words back to back, up and down
    for (int n = 0; n < 32; n++)
      queue_read(ADDRESS_SKEW + 6'(n), skew_word[n]);
    for (int n = 31; n >= 0; n--)
      queue_read(ADDRESS_SKEW + 6'(n), skew_word[n]);
    ring_wait();
    back_to_back = 1'b0;

    // Reads during a stripe, and writes that are refused until the block is idle.
    // The tlast beat is held back, so that the stripe stays open for every access.
    configure(32, 8);
    bubble_percent = 10;
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    hold_last = 1'b1;
    queue_stripe(24, 0, -1);
    wait_cycles(100);
    back_to_back = 1'b1;
    for (int n = 0; n < 32; n++)
      queue_read(ADDRESS_SKEW + 6'(n), skew_word[n]);
    for (int n = 0; n < 8; n++) begin
      word = random_below(32);
      queue_write(ADDRESS_SKEW + 6'(word), ~skew_word[word], STATUS_ERROR);
      queue_read(ADDRESS_SKEW + 6'(word), skew_word[word]);
    end
    queue_write(ADDRESS_CODE, 32'h0000_0804, STATUS_ERROR);
    queue_read(ADDRESS_CODE, 32'h0000_0820);
    ring_wait();
    back_to_back = 1'b0;
    if (!bench_stripe_open)
      fail("the stripe closed while its table was read");

    // Writes refused for idle while the stripe stays open
    register_write(ADDRESS_CONTROL, 32'h0);
    back_to_back = 1'b1;
    for (int n = 0; n < 4; n++) begin
      word = random_below(32);
      queue_write(ADDRESS_SKEW + 6'(word), ~skew_word[word], STATUS_ERROR);
      queue_read(ADDRESS_SKEW + 6'(word), skew_word[word]);
    end
    queue_read(ADDRESS_STATUS, STATUS_STRIPE_OPEN);
    ring_wait();
    back_to_back = 1'b0;
    hold_last = 1'b0;
    wait_streams();

    // Accepted once idle and disabled, and used by the next stripes
    wait_status_idle(1'b0);
    word = random_range(1, 31);
    old_word = skew_word[word];
    back_to_back = 1'b1;
    queue_write(ADDRESS_SKEW + 6'(word), ~old_word, STATUS_OK);
    queue_read(ADDRESS_SKEW + 6'(word), ~old_word & stored_mask(word));
    ring_wait();
    back_to_back = 1'b0;
    configure(48, 16);
    queue_stripe(6, 0, -1);
    configure(13, 4);
    queue_stripe(6, 0, -1);
    wait_streams();

    // Model vectors with the complement table and with the standard one
    configure(13, 4);
    register_write(ADDRESS_CONTROL, 32'h0);
    wait_status_idle(1'b0);
    begin
      logic [31:0] table_words [32];
      $readmemh("tests/cases/skew_complement.hex", table_words);
      back_to_back = 1'b1;
      for (int n = 0; n < 32; n++) begin
        queue_write(ADDRESS_SKEW + 6'(n), table_words[n], STATUS_OK);
        queue_read(ADDRESS_SKEW + 6'(n), table_words[n] & stored_mask(n));
      end
      ring_wait();
      back_to_back = 1'b0;
    end
    register_write(ADDRESS_CONTROL, 32'h1);
    queue_vectors("tests/cases/complement_skew_k13_m4_c2.hex", 13, 4, 2);
    wait_streams();
    configure(13, 8);
    register_write(ADDRESS_CONTROL, 32'h0);
    wait_status_idle(1'b0);
    load_table(1'b1);
    register_write(ADDRESS_CONTROL, 32'h1);
    queue_vectors("tests/cases/case_k13_m8_c4.hex", 13, 8, 4);
    wait_streams();
    check_counters();
  endtask

  task automatic test_gating();
    logic [31:0] value;

    // A lone column and then nothing, so that every gate closes behind it
    configure(1, 4);
    queue_stripe(1, 0, -1);
    wait_streams();
    wait_cycles(300);
    configure(3, 16);
    queue_stripe(1, 0, -1);
    wait_streams();

    // Disabled while idle, with the next stripe's first beat waiting at the port
    configure(20, 4);
    register_write(ADDRESS_CONTROL, 32'h0);
    queue_stripe(2, 0, -1);
    wait_cycles(500);
    if (ingress_queue.size() != 40)
      fail("beats were accepted while disabled");
    register_read(ADDRESS_STATUS, value);
    if (value !== STATUS_IDLE)
      fail($sformatf("STATUS reads 0x%08h while disabled with a beat waiting", value));
    register_write(ADDRESS_CONTROL, 32'h1);
    wait_streams();

    // Enable cleared and set again inside a stripe, or cleared so that the next one waits
    bubble_percent = 0;
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    for (int round = 0; round < 6; round++) begin
      hold_last = 1'b1;
      queue_stripe(random_range(2, 6), 0, -1);
      queue_stripe(2, 0, -1);
      while (!bench_stripe_open)
        @(posedge core_clk);
      if (round % 2 == 0) begin
        register_write(ADDRESS_CONTROL, 32'h0);
        register_write(ADDRESS_CONTROL, 32'h1);
        hold_last = 1'b0;
        wait_streams();
        if (stripe_start_delay > START_DELAY_CYCLES)
          fail($sformatf("the stripe after the one in which enable was set again started %0d cycles after its tlast",
                         stripe_start_delay));
      end else begin
        register_write(ADDRESS_CONTROL, 32'h0);
        hold_last = 1'b0;
        while (bench_stripe_open)
          @(posedge core_clk);
        wait_cycles(100);
        if (ingress_queue.size() != 2 * code_k)
          fail("the next stripe started while enable was cleared");
        register_read(ADDRESS_STATUS, value);
        if (value !== STATUS_IDLE)
          fail($sformatf("STATUS reads 0x%08h after the stripe ended with enable cleared", value));
        register_write(ADDRESS_CONTROL, 32'h1);
        wait_streams();
      end
    end

    // Counters cleared between stripes, and a stripe right after the clear
    wait_status_idle(1'b1);
    check_counters();
    register_write(ADDRESS_CONTROL, 32'h3);
    count_stripes = '0;
    count_beats = '0;
    count_parity = '0;
    count_stalls = '0;
    expect_register(ADDRESS_CONTROL, 32'h1);
    check_counters();
    configure(7, 8);
    queue_stripe(3, 0, -1);
    wait_streams();
    check_counters();
  endtask

  function automatic logic [31:0] clear_word(input logic [4:0] mask, input bit all, input bit enable);
    return {25'd0, mask, all, enable};
  endfunction

  // Mask of two to four counters
  function automatic logic [4:0] random_mask();
    logic [4:0] mask;
    do
      mask = 5'(random_word());
    while ($countones(mask) < 2 || $countones(mask) > 4);
    return mask;
  endfunction

  // The model's counts of the counters that a clear names, exact while quiet
  function automatic void clear_counts(input logic [4:0] mask);
    for (int n = 0; n < 5; n++)
      if (mask[n]) begin
        set_model_count(n, '0);
        count_slack[n] = '0;
      end
  endfunction

  // A counter cleared in traffic may have taken any of the events between
  // the clear's request and its response, so those widen its window until
  // its next clear
  task automatic clear_counted(input logic [31:0] word);
    logic [31:0] at_request [5];
    logic [4:0]  mask;
    mask = clear_mask(word);
    for (int n = 0; n < 5; n++)
      at_request[n] = model_count(n);
    register_write(ADDRESS_CONTROL, word);
    for (int n = 0; n < 5; n++)
      if (mask[n]) begin
        count_slack[n] = model_count(n) - at_request[n];
        set_model_count(n, '0);
      end
  endtask

  // Each counter against its window, from the count at the read's request to
  // the count at its response and the counter's slack. A counter that reads
  // outside it is followed from the value read, so that later checks judge
  // only what happens after.
  task automatic check_counter_windows(input string where);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] value;
    for (int n = 0; n < 5; n++) begin
      low = model_count(n);
      register_read(ADDRESS_STRIPES + 6'(n), value);
      high = model_count(n) + count_slack[n];
      if ($isunknown(value) || value < low || value > high) begin
        if (low == high)
          fail($sformatf("%s: %s reads %0d, expected %0d", where, COUNTER_NAME[n], value, low));
        else
          fail($sformatf("%s: %s reads %0d, expected %0d to %0d", where, COUNTER_NAME[n], value, low, high));
        count_slack[n] = model_count(n) - low;
        set_model_count(n, $isunknown(value) ? low : value);
      end
    end
  endtask

  // Stalls while disabled with a beat waiting, then the stripe, so that
  // every counter but ERRORS takes events
  task automatic counter_traffic(input int columns);
    register_write(ADDRESS_CONTROL, 32'h0);
    queue_stripe(columns, 0, -1);
    wait_cycles(20 + random_below(40));
    register_write(ADDRESS_CONTROL, 32'h1);
    wait_streams();
  endtask

  // Counters cleared one at a time. The gate check holds the gate of every
  // counter that a clear does not name closed, unless its own event opens it.
  task automatic test_counter_gates();
    logic [4:0]  mask;
    logic [31:0] word;
    configure(13, 4);
    bubble_percent = 10;
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    for (int round = 0; round < 12; round++) begin
      counter_traffic(1 + random_below(3));
      check_counters();
      mask = (round < 5) ? 5'(1 << round) : 5'(random_word());
      word = {25'd0, mask, 1'b0, 1'b1};

      // Reads follow the clear back to back, and the first of them meets
      // the node still busy with it
      back_to_back = 1'b1;
      queue_write(ADDRESS_CONTROL, word, STATUS_OK);
      queue_read(ADDRESS_CONTROL, 32'h1);
      queue_read(ADDRESS_STATUS, STATUS_IDLE | STATUS_ENABLE);
      ring_wait();
      back_to_back = 1'b0;
      clear_counts(clear_mask(word));
      check_counters();
    end

    // Clears while a stripe runs, each naming one counter
    queue_stripe(16, 0, -1);
    wait_cycles(200);
    for (int n = 0; n < 5; n++) begin
      register_write(ADDRESS_CONTROL, {25'd0, 5'(1 << n), 2'b01});
      wait_cycles(random_below(200));
    end
    wait_streams();

    // Values are not known after a clear in traffic, so all are cleared again
    register_write(ADDRESS_CONTROL, 32'h3);
    clear_counts(5'h1f);
    check_counters();
    counter_traffic(2);
    check_counters();
  endtask

  // A framing error, then stalls while disabled with a beat waiting and a
  // stripe, so that each of the five counters takes events
  task automatic counter_events();
    register_write(ADDRESS_CONTROL, 32'h0);
    queue_error_stripe(random_below(2), random_below(code_k), chance(50), random_range(1, 3));
    counter_traffic(1 + random_below(2));
    for (int n = 0; n < 5; n++)
      if (model_count(n) == 0)
        fail($sformatf("%s took no event ahead of a clear", COUNTER_NAME[n]));
  endtask

  task automatic clear_quiet(input logic [31:0] word, input string where);
    access_case = where;
    register_write(ADDRESS_CONTROL, word);
    clear_counts(clear_mask(word));
    expect_register(ADDRESS_CONTROL, {31'd0, word[0]});
    expect_register(ADDRESS_STATUS, STATUS_IDLE | (word[0] ? STATUS_ENABLE : 32'h0));
    check_counter_windows(where);
    access_case = "";
  endtask

  task automatic test_counter_clear();
    logic [4:0]  mask;
    logic [31:0] earlier;
    configure(13, 4);
    bubble_percent = 10;
    sink_mode = SINK_RANDOM;
    sink_percent = 70;

    // Each counter alone, then masks of two to four, with enable either way
    for (int n = 0; n < 5; n++) begin
      counter_events();
      check_counter_windows("before a clear");
      clear_quiet(clear_word(5'(1 << n), 1'b0, chance(50)), $sformatf("%s cleared alone", COUNTER_NAME[n]));
    end
    for (int round = 0; round < 4; round++) begin
      counter_events();
      mask = random_mask();
      clear_quiet(clear_word(mask, 1'b0, round % 2 == 0), $sformatf("mask 0x%02h cleared", mask));
    end

    // Bit 1 with none, one and all of bits [6:2]
    counter_events();
    clear_quiet(clear_word(5'h00, 1'b1, 1'b1), "bit 1 alone");
    counter_events();
    clear_quiet(clear_word(5'(1 << random_below(5)), 1'b1, 1'b0), "bit 1 and one of bits [6:2]");
    counter_events();
    clear_quiet(clear_word(5'h1f, 1'b1, 1'b1), "bit 1 and all of bits [6:2]");

    // Bits [6:1] at 0 clear nothing, whatever the bits above them
    counter_events();
    clear_quiet(32'hffff_ff81, "bits above 6 set");
    clear_quiet(32'h0000_0000, "no clear, disabled");
    clear_quiet(32'hffff_ff80, "bits above 6 set, disabled");
    clear_quiet(32'h0000_0001, "no clear, enabled");

    // STALLS alone cleared by the write that sets enable while the first beat
    // waits. The stall of the write's own cycle falls to the clear, so STALLS
    // holds only the stalls after C, none once the beat is accepted at C+1.
    configure(1, 4);
    sink_mode = SINK_FREE;
    calibrate_access(0.5, "calibration ahead of the STALLS clears");
    for (int round = 0; round < 4; round++) begin
      register_write(ADDRESS_CONTROL, 32'h0);
      queue_stripe(1 + round, 0, 0);
      wait_cycles(30 + random_below(30));
      access_case = $sformatf("STALLS cleared with the enable, round %0d", round);
      register_write(ADDRESS_CONTROL, clear_word(5'b10000, 1'b0, 1'b1));
      check_predicted_access(access_case);
      expect_events_at_access(COUNTER_STALLS, 1);
      wait_streams();
      count_from_access(5'b10000);
      check_counter_windows(access_case);
      access_case = "";
    end

    // Each counter cleared while all five count, then a mask and bit 1. A
    // code with more parity than data keeps egress behind, so ingress stalls.
    configure(4, 16);
    sink_percent = 40;
    feeder_on = 1'b1;
    fork
      traffic_feeder();
    join_none
    for (int round = 0; round < 2; round++)
      for (int n = 0; n < 5; n++) begin
        earlier = model_count(n);
        wait_cycles(300 + random_below(300));
        for (int cycle = 0; cycle < QUIET_CYCLES && model_count(n) == earlier; cycle++)
          @(posedge core_clk);
        if (model_count(n) == earlier)
          fail($sformatf("%s took no event before its clear in traffic", COUNTER_NAME[n]));
        clear_counted(clear_word(5'(1 << n), 1'b0, 1'b1));
        check_counter_windows($sformatf("%s cleared in traffic", COUNTER_NAME[n]));
      end
    wait_cycles(300);
    mask = random_mask();
    clear_counted(clear_word(mask, 1'b0, 1'b1));
    check_counter_windows($sformatf("mask 0x%02h cleared in traffic", mask));
    wait_cycles(300);
    clear_counted(clear_word(5'(random_word()), 1'b1, 1'b1));
    check_counter_windows("bit 1 in traffic");
    feeder_on = 1'b0;
    wait_streams();
    check_counter_windows("after the traffic");

    // Exact again after a clear while quiet
    clear_quiet(32'h3, "bit 1 while quiet");
    counter_events();
    check_counter_windows("after the last clear");
  endtask

  // ==========================================================================
  // Counter timing
  // ==========================================================================

  // Every beat taken, and a parity beat held at the port once the sink's
  // credit is spent
  task automatic wait_parity_waiting(input string where);
    int cycles;
    cycles = 0;
    while (ingress_queue.size() != 0 || sink_credit != 0 || m_axis_tvalid !== 1'b1) begin
      @(posedge core_clk);
      cycles = cycles + 1;
      if (cycles > PARITY_WAIT_CYCLES) begin
        fail($sformatf("%s: no parity beat waiting at the port", where));
        finish_run();
      end
    end
    wait_cycles(4);
  endtask

  // One request, performed by the core at its edge C
  task automatic timed_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                              input logic [1:0] expect_status, output logic [31:0] value);
    int first;
    first = access_count + 1;
    read_data_queue.delete();
    queue_access(write, address, data, expect_status, 1'b0, '0);
    ring_wait();
    value = (read_data_queue.size() != 0) ? read_data_queue.pop_front() : 'x;
    if (access_count != first)
      fail($sformatf("%s: %0d accesses performed for one request", access_case, access_count + 1 - first));
    if (source_at_access) begin
      fail($sformatf("%s: no beat was offered at edge C", access_case));
      source_at_access = 1'b0;
    end
  endtask

  // The port events at edge C that a case is built on
  function automatic void expect_events_at_access(input int n, input int events);
    logic [31:0] seen;
    seen = count_at_access[n] - count_before_access[n];
    if (seen != 32'(events))
      fail($sformatf("%s: %0d %s events at edge C, the case needs %0d", access_case, seen, COUNTER_NAME[n],
                     events));
  endfunction

  // The counters that an access at C cleared hold the events after C
  function automatic void count_from_access(input logic [4:0] mask);
    for (int n = 0; n < 5; n++)
      if (mask[n]) begin
        set_model_count(n, model_count(n) - count_at_access[n]);
        count_slack[n] = '0;
      end
  endfunction

  // Case 1: parity beat 0 of a waiting column transfers at C, and the first
  // beat of the next stripe is accepted at C, in the cycle of a CONTROL write
  // that clears and sets enable to 0. The stripe then runs to its tlast.
  task automatic timing_clear_events(input logic [31:0] word, input string where);
    logic [31:0] value;
    access_case = where;
    sink_mode = SINK_HELD;
    sink_credit = 0;
    queue_stripe(1, 0, 0);
    wait_parity_waiting(where);

    source_at_access = 1'b1;
    sink_at_access = 1'b1;
    queue_stripe(1, 0, 0);
    timed_access(1'b1, ADDRESS_CONTROL, word, STATUS_OK, value);
    sink_at_access = 1'b0;
    expect_events_at_access(COUNTER_PARITY, 1);
    expect_events_at_access(COUNTER_BEATS, 1);

    wait_cycles(TIMING_READ_CYCLES);
    if (ingress_queue.size() != 0 || bench_stripe_open)
      fail($sformatf("%s: the stripe begun at edge C did not run to its tlast", where));
    count_from_access(clear_mask(word));
    check_counter_windows(where);
    access_case = "";

    sink_mode = SINK_FREE;
    wait_streams();
    register_write(ADDRESS_CONTROL, 32'h1);
  endtask

  // The last parity beat of a stripe transfers at C, so the block turns idle
  // at C. A CODE write performed at C still sees idle at 0 and is refused,
  // and a clear of PARITY performed at C drops that beat.
  task automatic timing_last_parity(input bit clear, input string where);
    logic [31:0] value;
    access_case = where;
    sink_mode = SINK_HELD;
    sink_credit = code_m - 1;
    queue_stripe(1, 0, 0);
    wait_parity_waiting(where);
    register_write(ADDRESS_CONTROL, 32'h0);

    sink_at_access = 1'b1;
    if (clear)
      timed_access(1'b1, ADDRESS_CONTROL, clear_word(5'b00100, 1'b0, 1'b0), STATUS_OK, value);
    else
      timed_access(1'b1, ADDRESS_CODE, 32'h0000_0808, STATUS_ERROR, value);
    sink_at_access = 1'b0;
    expect_events_at_access(COUNTER_PARITY, 1);
    if (expected_queue.size() != 0)
      fail($sformatf("%s: %0d parity beats left after edge C, the case needs the last one at C", where,
                     expected_queue.size()));

    if (clear) begin
      count_from_access(5'b00100);
      check_counter_windows(where);
    end else begin
      expect_register(ADDRESS_CODE, 32'(code_k) | (32'(code_m) << 8));
    end
    expect_register(ADDRESS_STATUS, STATUS_IDLE);
    access_case = "";
    sink_mode = SINK_FREE;
    register_write(ADDRESS_CONTROL, 32'h1);
  endtask

  // Case 2: disabled with a beat waiting, and one write that sets enable and
  // clears every counter at C. The beat is accepted at C+1, so every stall
  // cycle falls at C or before it.
  task automatic timing_enable_clear(input string where);
    logic [31:0] value;
    access_case = where;
    sink_mode = SINK_FREE;
    register_write(ADDRESS_CONTROL, 32'h0);
    queue_stripe(1, 0, 0);
    wait_cycles(20 + random_below(20));

    timed_access(1'b1, ADDRESS_CONTROL, 32'h3, STATUS_OK, value);
    expect_events_at_access(COUNTER_STALLS, 1);
    if (count_at_access[COUNTER_BEATS] != count_before_access[COUNTER_BEATS]
        || count_after_access[COUNTER_BEATS] != count_at_access[COUNTER_BEATS] + 1)
      fail($sformatf("%s: the waiting beat was not accepted at edge C+1", where));
    check_predicted_access(where);

    wait_streams();
    count_from_access(5'h1f);
    check_counter_windows(where);
    access_case = "";
  endtask

  // Case 3: disabled with s_axis_tvalid 1 in every cycle, and a STALLS read
  // performed at C
  task automatic timing_stall_read(input string where);
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] later;
    access_case = where;
    sink_mode = SINK_FREE;
    register_write(ADDRESS_CONTROL, 32'h0);
    queue_stripe(1, 0, 0);
    wait_cycles(20 + random_below(20));

    timed_access(1'b0, ADDRESS_STALLS, 32'd0, STATUS_OK, value);
    expect_events_at_access(COUNTER_STALLS, 1);
    earlier = count_before_access[COUNTER_STALLS];
    later = count_at_access[COUNTER_STALLS];
    if (value !== earlier && value !== later)
      fail($sformatf("%s: STALLS reads %0d, expected %0d (stalls through edge C-1) or %0d (through edge C)",
                     where, value, earlier, later));
    access_case = "";

    register_write(ADDRESS_CONTROL, 32'h1);
    wait_streams();
  endtask

  task automatic test_counter_timing();
    int phases;
    configure(4, 16);
    bubble_percent = 0;
    sink_mode = SINK_FREE;

    // Calibrations spread over the core_clk period
    for (int i = 0; i < START_CALIBRATIONS; i++)
      calibrate_access((real'(i) + 0.5) / real'(START_CALIBRATIONS), $sformatf("calibration %0d", i));
    phases = 0;
    for (int bin = 0; bin < RING_PHASE_BINS; bin++)
      phases = phases + int'(calibration_phase_seen[bin]);
    if (phases < START_CALIBRATIONS)
      fail($sformatf("%0d calibrations fell at only %0d phases of ring_clk against core_clk", START_CALIBRATIONS,
                     phases));

    register_write(ADDRESS_CONTROL, 32'h3);
    clear_counts(5'h1f);
    check_counter_windows("counters cleared while quiet");

    for (int round = 0; round < TIMING_ROUNDS; round++) begin
      calibrate_access((real'(round % RING_PHASE_BINS) + 0.5) / real'(RING_PHASE_BINS),
                       $sformatf("calibration in round %0d", round));

      // A stretched ring_clk cycle moves C against the ring edges
      ring_stretch_ns = core_period_ns * real'(random_range(5, 95)) / 100.0;
      wait_cycles(40);
      timing_clear_events(32'h0000_0002, $sformatf("case 1, round %0d, clear_counters and enable 0", round));
      timing_clear_events(clear_word(5'b00110, 1'b0, 1'b0),
                          $sformatf("case 1, round %0d, BEATS and PARITY by bits 3 and 4", round));
      timing_last_parity(1'b0, $sformatf("case 1, round %0d, CODE write at the last parity beat", round));
      timing_last_parity(1'b1, $sformatf("case 1, round %0d, PARITY clear at the last parity beat", round));
      timing_enable_clear($sformatf("case 2, round %0d, enable and clear_counters", round));
      timing_stall_read($sformatf("case 3, round %0d, STALLS read", round));
    end

    phases = 0;
    for (int bin = 0; bin < RING_PHASE_BINS; bin++)
      phases = phases + int'(ring_phase_seen[bin]);
    $display("edge C fell at %0d of %0d phases of core_clk after a ring_clk edge", phases, RING_PHASE_BINS);
    if (phases < RING_PHASES_NEEDED)
      fail($sformatf("edge C fell at only %0d of %0d phases against ring_clk", phases, RING_PHASE_BINS));
    phases = 0;
    for (int bin = 0; bin < RING_PHASE_BINS; bin++)
      phases = phases + int'(calibration_phase_seen[bin]);
    $display("access at core_clk edge %0d after its ring_clk edge, calibrated at %0d of %0d phases", access_latency,
             phases, RING_PHASE_BINS);
    check_counters();
  endtask

  // Traffic whose schedule the model repeats: each phase starts with the
  // block idle, both ports free running, and its stripe in one piece.
  localparam int SCHEDULE_PHASES = 6;
  localparam int SCHEDULE_K [SCHEDULE_PHASES]       = '{32, 32, 48, 48, 1, 1};
  localparam int SCHEDULE_M [SCHEDULE_PHASES]       = '{8, 8, 16, 4, 16, 16};
  localparam int SCHEDULE_COLUMNS [SCHEDULE_PHASES] = '{1, 64, 32, 32, 1, 12};

  task automatic test_schedule();
    bubble_percent = 0;
    sink_mode = SINK_FREE;
    for (int phase = 0; phase < SCHEDULE_PHASES; phase++) begin
      configure(SCHEDULE_K[phase], SCHEDULE_M[phase]);
      wait_cycles(20);
      $display("PHASE %0d+%0d %0d free", SCHEDULE_K[phase], SCHEDULE_M[phase], SCHEDULE_COLUMNS[phase]);
      queue_stripe(SCHEDULE_COLUMNS[phase], 0, 0);
      wait_streams();
      wait_cycles(20);
    end
    check_counters();
  endtask

  // Every valid code from the model's vectors, one stripe with both ports
  // free running and one with the gaps above, each from an idle block
  localparam int CODE_COLUMNS = 10;
  localparam int FREE_COLUMNS = 6;

  task automatic queue_code_vectors(input string file, input int k, input int m, input int first, input int count);
    logic [255:0] words [1 + 48 * CODE_COLUMNS + 16 * CODE_COLUMNS];
    beat_t        beat;
    parity_t      expected;
    for (int i = 0; i < $size(words); i++)
      words[i] = 'x;
    $readmemh(file, words, 0, k * CODE_COLUMNS + m * CODE_COLUMNS);
    if ($isunknown(words[0]) || words[0][5:0] != 6'(k) || words[0][12:8] != 5'(m)
        || words[0][23:16] != 8'(CODE_COLUMNS)) begin
      fail($sformatf("vector file %s is missing or is not for %0d+%0d over %0d columns", file, k, m, CODE_COLUMNS));
      finish_run();
    end
    for (int column = first; column < first + count; column++)
      for (int shard = 0; shard < k; shard++) begin
        beat.data = words[1 + column * k + shard];
        beat.user = 6'(shard);
        beat.last = (column == first + count - 1) && (shard == k - 1);
        beat.gap = 8'd0;
        ingress_queue.push_back(beat);
      end
    for (int column = first; column < first + count; column++)
      for (int p = 0; p < m; p++) begin
        expected.data = words[1 + k * CODE_COLUMNS + column * m + p];
        expected.user = 6'(p);
        expected.last = (column == first + count - 1) && (p == m - 1);
        expected_queue.push_back(expected);
      end
  endtask

  task automatic test_every_code();
    string folder;
    string file;
    if (!$value$plusargs("vectors=%s", folder)) begin
      fail("no vector folder given with +vectors=FOLDER");
      return;
    end
    bubble_percent = 0;
    sink_mode = SINK_FREE;
    for (int m = 4; m <= 16; m = 2 * m)
      for (int k = 1; k <= 48 && k + m <= 64; k++) begin
        file = $sformatf("%s/code_k%0d_m%0d.hex", folder, k, m);
        configure(k, m);
        wait_cycles(20);
        $display("PHASE %0d+%0d %0d free", k, m, FREE_COLUMNS);
        queue_code_vectors(file, k, m, 0, FREE_COLUMNS);
        wait_streams();
        wait_cycles(20);
        $display("PHASE %0d+%0d %0d gaps", k, m, CODE_COLUMNS - FREE_COLUMNS);
        pattern_started = 1'b0;
        pattern_gaps = 1'b1;
        queue_code_vectors(file, k, m, FREE_COLUMNS, CODE_COLUMNS - FREE_COLUMNS);
        wait_streams();
        pattern_gaps = 1'b0;
        wait_cycles(20);
      end
    check_counters();
  endtask

  // Every counter has its own gate, and the probes must have found them all
  function automatic void check_gate_census();
    int found [5];
    for (int n = 0; n < 5; n++)
      found[n] = 0;
    for (int gate = 0; gate < gate_count; gate++)
      if (gate_counter[gate] >= 0)
        found[gate_counter[gate]] = found[gate_counter[gate]] + 1;
    for (int n = 0; n < 5; n++)
      if (found[n] != 1)
        fail($sformatf("%0d clock gates found for counter %0d among %0d probed, expected 1", found[n], n, gate_count));
    if (reset_edges_checked == 0)
      fail("no edge of the power-on reset was checked at the clock gates");
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================

  localparam string REFERENCE_CASES [3] = '{"tests/cases/case_k13_m8_c4.hex",
                                           "tests/cases/complement_skew_k13_m4_c2.hex",
                                           "tests/cases/random_skew_k48_m16_c2.hex"};
  localparam string REFERENCE_TABLES [3] = '{"", "tests/cases/skew_complement.hex", "tests/cases/skew_random.hex"};
  localparam int    REFERENCE_K [3]       = '{13, 13, 48};
  localparam int    REFERENCE_M [3]       = '{8, 4, 16};
  localparam int    REFERENCE_COLUMNS [3] = '{4, 2, 2};

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ingress";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1;
    if (random_state == 32'd0)
      random_state = 32'h1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.9375;
    if ($value$plusargs("ring_period_ns=%f", ring_half_ns))
      ring_half_ns = ring_half_ns / 2.0;
    void'($value$plusargs("ring_offset_ns=%f", ring_offset_ns));
    if (test_name == "every_code")
      run_limit_ns = CODES_LIMIT_NS;
    $timeformat(-9, 3, " ns", 12);
    $display("test %s, seed %0d, core_clk period %0.4f ns", test_name, seed, core_period_ns);

    build_field();
    for (int entry = 0; entry < 64; entry++)
      skew_entry[entry] = entry_stored(entry) ? standard_entry(entry) : 16'd0;
    for (int word = 0; word < 32; word++)
      skew_word[word] = standard_word(word);
    for (int index = 0; index < 3; index++)
      check_reference(REFERENCE_CASES[index], REFERENCE_TABLES[index], REFERENCE_K[index], REFERENCE_M[index],
                      REFERENCE_COLUMNS[index]);

    bench_ready = 1'b1;
    #(RESET_LENGTH_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    checks_armed = 1'b1;
    check_gate_census();

    load_table(1'b1);
    case (test_name)
      "ingress":    test_ingress();
      "egress":     test_egress();
      "hazard":     test_hazard();
      "skew":       test_skew();
      "gating":     test_gating();
      "counter_gates": test_counter_gates();
      "counter_clear": test_counter_clear();
      "counter_timing": test_counter_timing();
      "schedule":   test_schedule();
      "every_code": test_every_code();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin : watchdog
    wait (bench_ready);
    #(run_limit_ns);
    fail("watchdog: the run did not finish in time");
    finish_run();
  end

endmodule

// ============================================================================
// Clock gate probe, bound into every ICG cell
// ============================================================================

module rs_gate_probe (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  int gate = 0;

  initial gate = rs_encoder_extra_tb.register_gate($sformatf("%m"));

  always @(posedge GCLK) rs_encoder_extra_tb.gate_edge(gate);

  always @(negedge CLK) rs_encoder_extra_tb.gate_test_pin(gate, SE);

endmodule

bind ICGx1_ASAP7_75t_R rs_gate_probe u_gate_probe (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

// ============================================================================
// Request hold check, bound into the register file
// ============================================================================

// Counter and SKEW reads are answered one cycle after the access, from the
// request address as the ring node still holds it, so no request field may
// change in that cycle.
module rs_request_hold_check (
  input logic        clk,
  input logic        rst,
  input logic        access,
  input logic        request_write,
  input logic [5:0]  request_address,
  input logic [31:0] request_data
);

  bit          access_seen = 1'b0;
  logic [38:0] fields      = '0;

  always @(posedge clk) begin
    if (access_seen && {request_write, request_address, request_data} !== fields)
      $error("request fields changed in the cycle after an access, from 0x%010h to 0x%010h",
             fields, {request_write, request_address, request_data});
    access_seen = !rst && access === 1'b1;
    fields = {request_write, request_address, request_data};
  end

endmodule

bind rs_regs rs_request_hold_check u_request_hold_check (
  .clk             (clk),
  .rst             (rst),
  .access          (access),
  .request_write   (request_write),
  .request_address (request_address),
  .request_data    (request_data)
);
