// ============================================================================
// rs_regs.sv
// Register file, counters and core side of the handshake
// ============================================================================

module rs_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_rst,
  input  logic        test_enable,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge_toggle,
  output logic [1:0]  response_status,
  output logic [31:0] response_data,

  output logic        enable,
  output logic [5:0]  code_k,
  output logic [4:0]  code_m,
  output logic        skew_write,
  output logic [4:0]  skew_word,
  output logic [31:0] skew_data,
  input  logic [31:0] skew_read_data,

  input  logic        idle,
  input  logic        stripe_open,

  input  logic        count_stripe,
  input  logic        count_beat,
  input  logic        count_parity,
  input  logic        count_error,
  input  logic        count_stall
);

  localparam logic [5:0] ADDRESS_CONTROL = 6'h00;
  localparam logic [5:0] ADDRESS_CODE    = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS  = 6'h02;
  localparam logic [5:0] ADDRESS_STRIPES = 6'h03;
  localparam logic [5:0] ADDRESS_BEATS   = 6'h04;
  localparam logic [5:0] ADDRESS_PARITY  = 6'h05;
  localparam logic [5:0] ADDRESS_ERRORS  = 6'h06;
  localparam logic [5:0] ADDRESS_STALLS  = 6'h07;

  localparam logic [1:0] STATUS_OK       = 2'd0;
  localparam logic [1:0] STATUS_ERROR    = 2'd2;

  localparam logic [5:0] CODE_K_RESET    = 6'd32;
  localparam logic [4:0] CODE_M_RESET    = 5'd8;
  localparam logic [5:0] CODE_K_MAX      = 6'd48;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic handshake_reset;
  logic request_synced;
  logic request_seen_q;
  logic access;

  assign handshake_reset = rst || ring_rst;

  rs_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .rst (handshake_reset),
    .d   (request_toggle),
    .q   (request_synced)
  );

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      request_seen_q <= 1'b0;
    end else begin
      request_seen_q <= request_synced;
    end
  end

  // The request fields come straight from ring_clk flops. They have been
  // stable since before the toggle passed the synchronizer.
  assign access = !handshake_reset && request_synced != request_seen_q;

  // --------------------------------------------------------------------------
  // Decode and access rules
  // --------------------------------------------------------------------------

  logic        write_access;
  logic        configurable;
  logic [5:0]  new_k;
  logic [4:0]  new_m;
  logic        m_valid;
  logic        code_valid;
  logic        control_write;
  logic        code_write;
  logic        skew_accept;
  logic        clear_counters;
  logic [4:0]  clear_select;

  assign write_access   = access && request_write;
  assign configurable   = !enable && idle;

  assign new_k          = request_data[5:0];
  assign new_m          = request_data[12:8];
  assign m_valid        = new_m == 5'd4 || new_m == 5'd8 || new_m == 5'd16;

  // k + m <= 64 follows from k <= 48 and m <= 16
  assign code_valid     = new_k != 6'd0 && new_k <= CODE_K_MAX && m_valid;

  assign control_write  = write_access && request_address == ADDRESS_CONTROL;
  assign code_write     = write_access && request_address == ADDRESS_CODE && configurable && code_valid;
  assign skew_accept    = write_access && request_address[5] && configurable;

  // bit 1 clears every counter, bit 2+n counter n alone
  assign clear_select   = {5{request_data[1]}} | request_data[6:2];
  assign clear_counters = control_write && |request_data[6:1];

  // --------------------------------------------------------------------------
  // Control and code registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if (control_write) begin
      enable <= request_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code_k <= CODE_K_RESET;
      code_m <= CODE_M_RESET;
    end else if (code_write) begin
      code_k <= new_k;
      code_m <= new_m;
    end
  end

  // --------------------------------------------------------------------------
  // Skew table write
  // --------------------------------------------------------------------------

  // Registered so that the table flops load from core_clk flops only
  always_ff @(posedge clk) begin
    if (rst) begin
      skew_write <= 1'b0;
    end else begin
      skew_write <= skew_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (skew_accept) begin
      skew_word <= request_address[4:0];
      skew_data <= request_data;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  localparam int COUNT_STRIPES = 0;
  localparam int COUNT_BEATS   = 1;
  localparam int COUNT_PARITY  = 2;
  localparam int COUNT_ERRORS  = 3;
  localparam int COUNT_STALLS  = 4;

  logic [4:0]       count_event;
  logic [4:0][31:0] counter;
  logic [4:0]       clear_pending_q;

  assign count_event = {count_stall, count_error, count_parity, count_beat, count_stripe};

  // Each event reaches the counters one edge after its port, so the clear is
  // applied one edge after the access and loads zero. That drops the events
  // of the write's own cycle as well, and the clear wins. The register also
  // keeps the ring_clk request data off the clock gate enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending_q <= '0;
    end else begin
      clear_pending_q <= clear_counters ? clear_select : '0;
    end
  end

  // Each counter is two 16-bit halves. low_full_q is set exactly while the
  // lower half is all ones, so the upper half steps on the same event as a
  // single 32-bit counter would, without a carry chain through all 32 bits.
  for (genvar n = 0; n < 5; n++) begin : gen_counter
    logic        counter_clk;
    logic        gate_enable;
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic        low_full_q;

    assign gate_enable = count_event[n] || clear_pending_q[n];

    rs_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (gate_enable | rst),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst || clear_pending_q[n]) begin
        low_q      <= '0;
        low_full_q <= 1'b0;
      end else if (count_event[n]) begin
        low_q      <= low_q + 16'd1;
        low_full_q <= low_q == 16'hFFFE;
      end
    end

    always_ff @(posedge counter_clk) begin
      if (rst || clear_pending_q[n]) begin
        high_q <= '0;
      end else if (count_event[n] && low_full_q) begin
        high_q <= high_q + 16'd1;
      end
    end

    assign counter[n] = {high_q, low_q};

    // events and the deferred clear pass the gate
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(count_event[n] || clear_pending_q[n]) || gate_enable)
          else $error("counter %0d needs an edge with its clock gate closed", n);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Late reads
  // --------------------------------------------------------------------------

  // The 32:1 word multiplexer of the table is registered at the access and
  // answered one cycle later, to keep it off the response register's path.
  // The table is written one cycle after a SKEW write is acknowledged, long
  // before the ring can bring the next request, so a read of the same word
  // returns the new value.
  // A counter read is answered one cycle later too, so that it includes the
  // event of the cycle before the access, which is still on its way to the
  // counter at the access. The request stays held until the acknowledge.
  logic        counter_read;
  logic        late_read;
  logic        late_read_q;
  logic [31:0] skew_word_q;

  assign counter_read = request_address >= ADDRESS_STRIPES && request_address <= ADDRESS_STALLS;
  assign late_read    = access && !request_write && (request_address[5] || counter_read);

  always_ff @(posedge clk) begin
    if (access) begin
      skew_word_q <= skew_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      late_read_q <= 1'b0;
    end else begin
      late_read_q <= late_read;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic        accepted;
  logic [31:0] read_value;

  always_comb begin
    accepted   = 1'b1;
    read_value = '0;

    if (request_write) begin
      if (request_address == ADDRESS_CODE) begin
        accepted = configurable && code_valid;
      end else if (request_address[5]) begin
        accepted = configurable;
      end else if (request_address != ADDRESS_CONTROL) begin
        accepted = 1'b0;
      end
    end else if (!request_address[5]) begin
      case (request_address)
        ADDRESS_CONTROL: read_value = {31'd0, enable};
        ADDRESS_CODE:    read_value = {19'd0, code_m, 2'd0, code_k};
        ADDRESS_STATUS:  read_value = {29'd0, stripe_open, enable, idle};
        ADDRESS_STRIPES: read_value = counter[COUNT_STRIPES];
        ADDRESS_BEATS:   read_value = counter[COUNT_BEATS];
        ADDRESS_PARITY:  read_value = counter[COUNT_PARITY];
        ADDRESS_ERRORS:  read_value = counter[COUNT_ERRORS];
        ADDRESS_STALLS:  read_value = counter[COUNT_STALLS];
        default:         accepted   = 1'b0;
      endcase
    end
  end

  // No reset on the response. A core reset can reach this side before the
  // ring side has sampled a response it already acknowledged, and clearing
  // the response then would hand the ring wrong data with an OK status.
  always_ff @(posedge clk) begin
    if (access) begin
      response_status <= accepted ? STATUS_OK : STATUS_ERROR;
    end
  end

  always_ff @(posedge clk) begin
    if (late_read_q) begin
      response_data <= request_address[5] ? skew_word_q : read_value;
    end else if (access) begin
      response_data <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      acknowledge_toggle <= 1'b0;
    end else if ((access && !late_read) || late_read_q) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // A counter may hold its old value in the cycle after a clear
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(access && |clear_pending_q))
        else $error("register access in the cycle after a counter clear");
    end
  end

endmodule
