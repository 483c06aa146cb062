// =============================================================================
// rs_ingress.sv    Stream slave, framing checks and first-stage pairs
// =============================================================================

module rs_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [5:0]   s_axis_tuser,
  input  logic         s_axis_tlast,

  // code parameters
  input  logic         enable,
  input  logic [5:0]   code_k,
  input  logic [4:0]   code_m,

  // pairs
  output logic         pair_valid,
  output logic         pair_column_start,
  output logic [5:0]   pair_k,
  output logic [1:0]   pair_m_code,
  output logic [3:0]   pair_chunks,
  output logic [3:0]   pair_chunk,
  output logic [2:0]   pair_index,
  output logic         pair_stripe_end,
  input  logic         pair_take,
  output logic         pair_ahead_column_start,
  output logic [1:0]   pair_ahead_m_code,
  output logic [3:0]   pair_ahead_chunk,
  output logic [2:0]   pair_ahead_index,
  output logic [255:0] pair_data_a,
  output logic [255:0] pair_data_b,

  // status and counters
  output logic         stripe_open,
  output logic         ingress_idle,
  output logic         count_beat,
  output logic         count_stripe,
  output logic         count_error,
  output logic         count_stall
);

  localparam int DEPTH = 4;

  // -------------------------------------------------------------------------
  // Framing
  // -------------------------------------------------------------------------

  logic       open_q;
  logic       discard_q;
  logic [5:0] shard_q;
  logic [5:0] stripe_k_q;
  logic [1:0] stripe_m_code_q;
  logic [2:0] count_q;

  logic       accept;
  logic [5:0] beat_k;
  logic [1:0] beat_m_code;
  logic [5:0] beat_shard;
  logic       beat_error;
  logic       beat_column_end;
  logic [3:0] beat_chunks;
  logic       push;
  logic       push_close;

  assign s_axis_tready = !rst && count_q != 3'(DEPTH) && (enable || open_q || discard_q);
  assign accept = s_axis_tvalid && s_axis_tready;

  // The code registers change only while the block is disabled and idle, so
  // their chunk count is worked out a cycle late, off the beat's path.
  logic [1:0] code_m_code_q;
  logic [3:0] code_chunks_q;
  logic [3:0] stripe_chunks_q;

  always_ff @(posedge clk) begin
    case (code_m)
      5'd4:    code_m_code_q <= 2'd0;
      5'd8:    code_m_code_q <= 2'd1;
      default: code_m_code_q <= 2'd2;
    endcase
    code_chunks_q <= 4'((7'(code_k) + 7'(code_m) - 7'd1) >> (3'(code_m_code_q) + 3'd2));
  end

  always_comb begin
    beat_k = open_q ? stripe_k_q : code_k;
    beat_m_code = open_q ? stripe_m_code_q : code_m_code_q;
    beat_chunks = open_q ? stripe_chunks_q : code_chunks_q;
    beat_shard = open_q ? shard_q : 6'd0;
    beat_column_end = beat_shard == beat_k - 6'd1;
    beat_error = s_axis_tuser != beat_shard || (s_axis_tlast && !beat_column_end);
    push = accept && !discard_q;
    push_close = beat_error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      discard_q <= 1'b0;
      shard_q <= '0;
    end else if (accept) begin
      if (discard_q) begin
        discard_q <= !s_axis_tlast;
      end else if (beat_error) begin
        open_q <= 1'b0;
        discard_q <= !s_axis_tlast;
        shard_q <= '0;
      end else begin
        open_q <= !s_axis_tlast;
        shard_q <= beat_column_end ? 6'd0 : beat_shard + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !open_q) begin
      stripe_k_q <= beat_k;
      stripe_m_code_q <= beat_m_code;
      stripe_chunks_q <= beat_chunks;
    end
  end

  // counter events leave through registers, away from the port paths
  always_ff @(posedge clk) begin
    if (rst) begin
      count_beat <= 1'b0;
      count_error <= 1'b0;
      count_stripe <= 1'b0;
      count_stall <= 1'b0;
    end else begin
      count_beat <= accept;
      count_error <= push && beat_error;
      count_stripe <= push && (beat_error || s_axis_tlast);
      count_stall <= s_axis_tvalid && !s_axis_tready;
    end
  end
  assign stripe_open = open_q || discard_q;

  // -------------------------------------------------------------------------
  // Beat queue
  // -------------------------------------------------------------------------

  // An entry is a data beat or, after a framing error, a close marker that
  // ends the column with zero shards.
  logic [DEPTH-1:0][255:0] data_q;
  logic [DEPTH-1:0]        close_q;
  logic [DEPTH-1:0]        column_end_q;
  logic [DEPTH-1:0]        stripe_end_q;
  logic [DEPTH-1:0][5:0]   k_q;
  logic [DEPTH-1:0][1:0]   m_code_q;
  logic [DEPTH-1:0][3:0]   chunks_tag_q;
  logic [1:0]              read_q;
  logic [1:0]              write_q;
  logic [DEPTH-1:0]        write_select_q;
  logic [1:0]              pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      write_q <= '0;
      write_select_q <= DEPTH'(1);
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 2'd1;
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      read_q <= read_q + pop;
      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  // The tags feed pair forming and the scheduler's bank choice a cycle
  // ahead, so they stay on the free-running clock.
  always_ff @(posedge clk) begin
    if (push) begin
      close_q[write_q] <= push_close;
      column_end_q[write_q] <= push_close || beat_column_end;
      stripe_end_q[write_q] <= push_close || s_axis_tlast;
      k_q[write_q] <= beat_k;
      m_code_q[write_q] <= beat_m_code;
      chunks_tag_q[write_q] <= beat_chunks;
    end
  end

  // Each entry's data word has its own clock gate, open while the one-hot
  // write pointer selects the entry. A push depends on s_axis_tvalid in the
  // same cycle, and the port budget leaves no room for that in a gate
  // enable, so the push stays on the D side.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic entry_clk;

    rs_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_select_q[e] | rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push && write_q == 2'(e)) begin
        data_q[e] <= s_axis_tdata;
      end
    end

    // an entry loads only through an open gate
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(push && write_q == 2'(e)) || write_select_q[e])
          else $error("beat queue entry %0d pushed with its clock gate closed", e);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pair generation
  // -------------------------------------------------------------------------

  logic       active_q;
  logic       closed_q;
  logic [3:0] chunk_q;
  logic [2:0] index_q;
  logic [3:0] chunks_q;
  logic [5:0] column_k_q;
  logic [1:0] column_m_code_q;

  logic [1:0] head;
  logic [1:0] next;
  logic       form_valid;
  logic       form_use_a;
  logic       form_use_b;
  logic       form_closes;
  logic       form_stripe_end;
  logic [1:0] form_pop;
  logic [2:0] last_index;

  always_comb begin
    head = read_q;
    next = read_q + 2'd1;
    form_valid = 1'b0;
    form_use_a = 1'b0;
    form_use_b = 1'b0;
    form_pop = '0;
    form_closes = 1'b0;
    form_stripe_end = 1'b0;

    if (active_q && closed_q) begin
      form_valid = 1'b1;
    end else if (count_q != 3'd0) begin
      if (close_q[head]) begin
        form_valid = 1'b1;
        form_closes = 1'b1;
        form_stripe_end = 1'b1;
        form_pop = 2'd1;
      end else if (column_end_q[head]) begin
        form_valid = 1'b1;
        form_use_a = 1'b1;
        form_closes = 1'b1;
        form_stripe_end = stripe_end_q[head];
        form_pop = 2'd1;
      end else if (count_q >= 3'd2) begin
        form_valid = 1'b1;
        form_use_a = 1'b1;
        form_use_b = !close_q[next];
        form_closes = column_end_q[next];
        form_stripe_end = stripe_end_q[next];
        form_pop = 2'd2;
      end
    end
  end

  // The pair register is formed from the queue and pair state of the cycle
  // before and cleared by a take, so the scheduler's decision starts from
  // flops. The next pair is formed in the cycle after a take, which keeps
  // pairs two cycles apart and the pair words stable until the operand
  // registers take them.
  logic       pair_use_a_q;
  logic       pair_use_b_q;
  logic       pair_closes_q;
  logic [1:0] pair_pop_q;

  always_ff @(posedge clk) begin
    if (rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= form_valid && !pair_take;
  end

  // The scheduler takes the next pair's banks from these, a cycle ahead.
  assign pair_ahead_column_start = !active_q;
  assign pair_ahead_m_code = active_q ? column_m_code_q : m_code_q[head];
  assign pair_ahead_chunk = active_q ? chunk_q : 4'd0;
  assign pair_ahead_index = active_q ? index_q : 3'd0;

  always_ff @(posedge clk) begin
    pair_use_a_q <= form_use_a;
    pair_use_b_q <= form_use_b;
    pair_closes_q <= form_closes;
    pair_pop_q <= form_pop;
    pair_stripe_end <= form_stripe_end;
    pair_column_start <= pair_ahead_column_start;
    pair_k <= active_q ? column_k_q : k_q[head];
    pair_m_code <= pair_ahead_m_code;
    pair_chunks <= active_q ? chunks_q : chunks_tag_q[head];
    pair_chunk <= pair_ahead_chunk;
    pair_index <= pair_ahead_index;
  end

  assign pop = pair_take ? pair_pop_q : 2'd0;
  assign last_index = 3'((5'd2 << pair_m_code) - 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      closed_q <= 1'b0;
    end else if (pair_take) begin
      if (!active_q) begin
        column_k_q <= pair_k;
        column_m_code_q <= pair_m_code;
        chunks_q <= pair_chunks;
      end
      if (pair_index == last_index && pair_chunk == pair_chunks - 4'd1) begin
        active_q <= 1'b0;
        closed_q <= 1'b0;
      end else begin
        active_q <= 1'b1;
        closed_q <= closed_q || pair_closes_q;
        if (pair_index == last_index) begin
          index_q <= '0;
          chunk_q <= pair_chunk + 4'd1;
        end else begin
          index_q <= pair_index + 3'd1;
          chunk_q <= pair_chunk;
        end
      end
    end
  end

  // Pair words stay until the operand registers take them. A take needs
  // the pair register full, so its valid bit opens the words' gate, and
  // the take itself, which also weighs the allocation flag, stays on the D
  // side.
  logic pair_clk;
  logic pair_gate_enable;

  assign pair_gate_enable = pair_valid;

  rs_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_gate_enable | rst),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (pair_take) begin
      pair_data_a <= pair_use_a_q ? data_q[head] : '0;
      pair_data_b <= pair_use_b_q ? data_q[next] : '0;
    end
  end

  assign ingress_idle = !open_q && !discard_q && count_q == 3'd0 && !active_q;

  // ---------------------------------------------------------------------------
  // Pair rules
  // ---------------------------------------------------------------------------

  logic pair_taken_q;

  always_ff @(posedge clk) begin
    if (rst)
      pair_taken_q <= 1'b0;
    else
      pair_taken_q <= pair_take;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!pair_take || pair_valid)
        else $error("pair taken while the pair register is empty");
      assert (!pair_take || pair_gate_enable)
        else $error("pair words taken with their clock gate closed");
      // the operand registers load the pair words one edge after the take
      assert (!(pair_taken_q && pair_take))
        else $error("pair words replaced before the operand registers took them");
    end
  end

endmodule
