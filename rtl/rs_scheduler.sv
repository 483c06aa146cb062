// =============================================================================
// rs_scheduler.sv    Column contexts, butterfly issue and bank schedule
// =============================================================================

module rs_scheduler (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  // ingress pairs
  input  logic              pair_valid,
  input  logic              pair_column_start,
  input  logic [5:0]        pair_k,
  input  logic [1:0]        pair_m_code,
  input  logic [3:0]        pair_chunks,
  input  logic [3:0]        pair_chunk,
  input  logic [2:0]        pair_index,
  input  logic              pair_stripe_end,
  output logic              pair_take,
  input  logic              pair_ahead_column_start,
  input  logic [1:0]        pair_ahead_m_code,
  input  logic [3:0]        pair_ahead_chunk,
  input  logic [2:0]        pair_ahead_index,

  // unit issue, cycle before edge 0
  output logic [1:0]        issue_valid,
  output logic [1:0]        issue_ingress,
  output logic [1:0]        issue_forward,
  output logic [1:0]        issue_accumulate,
  output logic [1:0]        issue_hold,
  output logic [1:0]        issue_fold,
  output logic [1:0][5:0]   issue_twiddle,

  // bank reads, cycle before edge 0
  output logic [7:0]        bank_read_enable,
  output logic [7:0][5:0]   bank_read_address,
  output logic [4:0][2:0]   read_select,

  // bank writes, cycle before the write register
  output logic [3:0]        write_valid,
  output logic [3:0][2:0]   write_bank,
  output logic [3:0][5:0]   write_address,

  // egress
  output logic              egress_data_valid,
  output logic [5:0]        egress_data_index,
  output logic              egress_data_last,
  input  logic [1:0]        egress_occupancy,

  // status
  output logic              contexts_idle
);

  localparam int CONTEXTS = 8;

  localparam logic [1:0] MIDDLE     = 2'd0;
  localparam logic [1:0] ACCUMULATE = 2'd1;
  localparam logic [1:0] FORWARD    = 2'd2;
  localparam logic [1:0] EGRESS     = 2'd3;

  // ---------------------------------------------------------------------------
  // Stream position and operation
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0] phase;
    logic [3:0] chunk;
    logic [1:0] level;
    logic [3:0] step;
  } position_t;

  typedef struct packed {
    logic [1:0] kind;
    logic       first;
    logic       last;
    logic       group_end;
    logic       writes;
    logic       wait_chunk;
    logic       wait_all;
    logic [2:0] bank_a;
    logic [2:0] bank_b;
    logic [2:0] row_a;
    logic [2:0] row_b;
    logic [2:0] write_bank_a;
    logic [2:0] write_bank_b;
    logic [2:0] write_row_a;
    logic [2:0] write_row_b;
    logic [5:0] twiddle;
    logic [3:0] chunk;
    logic [3:0] step;
    logic [7:0] read_mask;
    logic [7:0] write_mask;
  } operation_t;

  // Bank bit 0 is the parity of the index within the chunk, so the two words
  // of a butterfly never share a bank. Rows 8x to 8x+7 belong to context x.
  function automatic logic [2:0] word_bank(input logic [2:0] context_id,
                                           input logic [1:0] m_code,
                                           input logic [5:0] word);
    logic [1:0] high;
    logic       low;
    high = word[2:1] ^ word[4:3] ^ {1'b0, word[5]} ^ context_id[1:0] ^ {context_id[2], 1'b0};
    case (m_code)
      2'd0:    low = ^word[1:0];
      2'd1:    low = ^word[2:0];
      default: low = ^word[3:0];
    endcase
    return {high, low};
  endfunction

  function automatic position_t next_position(input position_t position,
                                              input logic [1:0] m_code,
                                              input logic [3:0] chunks);
    logic [3:0] half_m;
    position_t  result;
    half_m = 4'd2 << m_code;
    result = position;
    case (position.phase)
      MIDDLE: begin
        if (position.step != half_m - 4'd1) begin
          result.step = position.step + 4'd1;
        end else begin
          result.step = '0;
          if (position.level != m_code) begin
            result.level = position.level + 2'd1;
          end else if (position.chunk != chunks - 4'd1) begin
            result.level = 2'd1;
            result.chunk = position.chunk + 4'd1;
          end else begin
            result.phase = ACCUMULATE;
            result.chunk = '0;
          end
        end
      end
      ACCUMULATE: begin
        if (position.chunk != chunks - 4'd1) begin
          result.chunk = position.chunk + 4'd1;
        end else begin
          result.chunk = '0;
          if (position.step != half_m - 4'd1) begin
            result.step = position.step + 4'd1;
          end else begin
            result.step = '0;
            result.phase = FORWARD;
            result.level = m_code;
          end
        end
      end
      FORWARD: begin
        if (position.step != half_m - 4'd1) begin
          result.step = position.step + 4'd1;
        end else begin
          result.step = '0;
          if (position.level != 2'd0)
            result.level = position.level - 2'd1;
          else
            result.phase = EGRESS;
        end
      end
      default: begin
        result.step = position.step + 4'd1;
      end
    endcase
    return result;
  endfunction

  function automatic operation_t position_operation(input logic [2:0] context_id,
                                                    input position_t position,
                                                    input logic [1:0] m_code,
                                                    input logic [3:0] chunks);
    logic [4:0] m;
    logic [3:0] half_m;
    logic [5:0] accumulator_base;
    logic [3:0] distance;
    logic [3:0] group_start;
    logic [3:0] index;
    logic [5:0] chunk_base;
    logic [5:0] word_a;
    logic [5:0] word_b;
    logic [5:0] write_word_a;
    logic [5:0] write_word_b;
    operation_t operation;

    m = 5'd4 << m_code;
    half_m = 4'd2 << m_code;
    accumulator_base = 6'd0 - 6'(m);
    distance = 4'd1 << position.level;
    group_start = (position.step >> position.level) << (position.level + 2'd1);
    index = group_start | (position.step & (distance - 4'd1));
    chunk_base = 6'(position.chunk) << (3'(m_code) + 3'd2);

    operation = '0;
    operation.kind = position.phase;
    operation.chunk = position.chunk;
    operation.step = position.step;
    operation.first = position.chunk == 4'd0;
    operation.last = position.chunk == chunks - 4'd1;
    operation.writes = 1'b1;
    word_a = '0;
    word_b = '0;

    case (position.phase)
      MIDDLE: begin
        word_a = chunk_base + 6'(index);
        word_b = word_a + 6'(distance);
        write_word_a = word_a;
        write_word_b = word_b;
        operation.twiddle = chunk_base + 6'(m) + 6'(group_start) + 6'(distance) - 6'd1;
        operation.group_end = position.step == half_m - 4'd1;
        operation.wait_chunk = position.level == 2'd1;
      end
      ACCUMULATE: begin
        word_a = chunk_base + 6'(position.step);
        word_b = word_a + 6'(half_m);
        write_word_a = accumulator_base + 6'(position.step);
        write_word_b = write_word_a + 6'(half_m);
        operation.twiddle = chunk_base + 6'(m) + 6'(half_m) - 6'd1;
        operation.writes = operation.last;
        operation.group_end = operation.last && position.step == half_m - 4'd1;
        operation.wait_all = 1'b1;
      end
      FORWARD: begin
        word_a = accumulator_base + 6'(index);
        word_b = word_a + 6'(distance);
        write_word_a = word_a;
        write_word_b = word_b;
        operation.twiddle = 6'(group_start) + 6'(distance) - 6'd1;
        operation.group_end = position.step == half_m - 4'd1;
      end
      default: begin
        word_a = accumulator_base + 6'(position.step);
        word_b = word_a;
        write_word_a = word_a;
        write_word_b = word_a;
        operation.writes = 1'b0;
        operation.group_end = position.step == 4'(m - 5'd1);
      end
    endcase

    operation.bank_a = word_bank(context_id, m_code, word_a);
    operation.bank_b = word_bank(context_id, m_code, word_b);
    operation.row_a = word_a[5:3];
    operation.row_b = word_b[5:3];
    operation.write_bank_a = word_bank(context_id, m_code, write_word_a);
    operation.write_bank_b = word_bank(context_id, m_code, write_word_b);
    operation.write_row_a = write_word_a[5:3];
    operation.write_row_b = write_word_b[5:3];
    operation.read_mask = (8'd1 << operation.bank_a) | (8'd1 << operation.bank_b);
    operation.write_mask = operation.writes
                           ? ((8'd1 << operation.write_bank_a) | (8'd1 << operation.write_bank_b))
                           : 8'd0;
    return operation;
  endfunction

  // ---------------------------------------------------------------------------
  // Context state
  // ---------------------------------------------------------------------------

  // Each context keeps its head operation and the one after it in registers,
  // with the position of the third, so that an issue only shifts them along
  // and the operation computed from a position has a whole cycle.
  logic [CONTEXTS-1:0]       busy_q;
  logic [CONTEXTS-1:0]       barrier_q;
  logic [CONTEXTS-1:0]       last_column_q;
  logic [CONTEXTS-1:0][1:0]  m_code_q;
  logic [CONTEXTS-1:0][3:0]  chunks_q;
  logic [CONTEXTS-1:0][3:0]  chunks_written_q;
  logic [CONTEXTS-1:0][1:0]  fill_q;
  position_t [CONTEXTS-1:0]  ahead_q;
  operation_t [CONTEXTS-1:0] head_q;
  operation_t [CONTEXTS-1:0] next_q;

  logic [2:0]                oldest_q;
  logic [2:0]                allocate_q;
  logic [2:0]                pair_context_q;

  logic [CONTEXTS-1:0]       ready_q;
  position_t [CONTEXTS-1:0]  ahead_next;
  operation_t [CONTEXTS-1:0] ahead_operation;
  logic [CONTEXTS-1:0]       head_ready;
  logic [CONTEXTS-1:0][7:0]  read_mask;
  logic [CONTEXTS-1:0][7:0]  write_mask;

  always_comb begin
    for (int x = 0; x < CONTEXTS; x++) begin
      ahead_next[x] = next_position(ahead_q[x], m_code_q[x], chunks_q[x]);
      ahead_operation[x] = position_operation(3'(x), ahead_q[x], m_code_q[x], chunks_q[x]);
      head_ready[x] = ready_q[x];
      read_mask[x] = head_q[x].read_mask;
      write_mask[x] = head_q[x].write_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // Writes landing at the read edge, and the unit pipelines
  // ---------------------------------------------------------------------------

  // One stage a cycle from the issue register (stage 0) to the cycle before
  // the write register (stage 4).
  logic [4:0][1:0]          stage_valid_q;
  logic [4:0][1:0]          stage_write_q;
  logic [4:0][1:0][2:0]     stage_bank_a_q;
  logic [4:0][1:0][2:0]     stage_bank_b_q;
  logic [4:0][1:0][5:0]     stage_row_a_q;
  logic [4:0][1:0][5:0]     stage_row_b_q;
  logic [4:0][1:0][2:0]     stage_context_q;
  logic [4:0][1:0]          stage_group_end_q;
  logic [4:0][1:0]          stage_chunk_end_q;

  // The writes of stage 3 land at the read edge of the next cycle's choice.
  // The egress choice, which is a cycle ahead, checks them directly, and so
  // do the context conflicts registered for the next cycle.
  logic [7:0] landing_next;

  always_comb begin
    landing_next = '0;
    for (int u = 0; u < 2; u++) begin
      if (stage_valid_q[3][u] && stage_write_q[3][u]) begin
        landing_next[stage_bank_a_q[3][u]] = 1'b1;
        landing_next[stage_bank_b_q[3][u]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress choice, one cycle ahead of the other choices
  // ---------------------------------------------------------------------------

  // oldest context, also one-hot and as a mask of the contexts from it
  // upwards
  logic [CONTEXTS-1:0] oldest_one_hot_q;
  logic [CONTEXTS-1:0] age_mask_q;

  logic       egress_choice_q;
  logic [7:0] egress_mask_q;
  logic [2:0] egress_bank_q;
  logic [5:0] egress_row_q;
  logic [5:0] egress_index_choice_q;
  logic       egress_last_choice_q;
  logic       egress_issue_q;
  logic       egress_stage_q;
  logic [5:0] egress_index_issue_q;
  logic       egress_last_issue_q;

  logic       egress_take;
  logic       egress_candidate;
  logic [2:0] egress_bank;
  logic       egress_end;
  logic [2:0] egress_row;
  logic [3:0] egress_step;
  logic       egress_last_column;
  logic [7:0] egress_mask_next;

  always_comb begin
    logic [2:0] credit_used;
    credit_used = 3'(egress_occupancy) + 3'(egress_choice_q) + 3'(egress_issue_q) + 3'(egress_stage_q);
    egress_candidate = 1'b0;
    egress_bank = '0;
    egress_end = 1'b0;
    egress_row = '0;
    egress_step = '0;
    egress_last_column = 1'b0;
    for (int x = 0; x < CONTEXTS; x++) begin
      if (oldest_one_hot_q[x]) begin
        egress_candidate = egress_candidate | (head_ready[x] && head_q[x].kind == EGRESS);
        egress_bank = egress_bank | head_q[x].bank_a;
        egress_end = egress_end | head_q[x].group_end;
        egress_row = egress_row | head_q[x].row_a;
        egress_step = egress_step | head_q[x].step;
        egress_last_column = egress_last_column | last_column_q[x];
      end
    end
    egress_take = egress_candidate && credit_used < 3'd2 && !landing_next[egress_bank];
    egress_mask_next = egress_take ? (8'd1 << egress_bank) : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_choice_q <= 1'b0;
      egress_mask_q <= '0;
      egress_issue_q <= 1'b0;
      egress_stage_q <= 1'b0;
    end else begin
      egress_choice_q <= egress_take;
      egress_mask_q <= egress_mask_next;
      egress_issue_q <= egress_choice_q;
      egress_stage_q <= egress_issue_q;
    end
  end

  // Address and tags travel with the choice, since the oldest context may
  // already have moved on when the read is issued.
  always_ff @(posedge clk) begin
    egress_bank_q <= egress_bank;
    egress_row_q <= {oldest_q, egress_row};
    egress_index_choice_q <= {2'b00, egress_step};
    egress_last_choice_q <= egress_end && egress_last_column;
    egress_index_issue_q <= egress_index_choice_q;
    egress_last_issue_q <= egress_last_choice_q;
    egress_data_index <= egress_index_issue_q;
    egress_data_last <= egress_last_issue_q;
  end

  assign egress_data_valid = egress_stage_q;

  // ---------------------------------------------------------------------------
  // Ingress pair on unit 0
  // ---------------------------------------------------------------------------

  // Busy flag of the context that the next column start takes. It sees a
  // freed context one cycle late, which only delays the start.
  logic       allocate_busy_q;
  logic [2:0] pair_context;
  logic [5:0] pair_word_a;
  logic [5:0] pair_word_b;
  logic [5:0] pair_twiddle;
  logic [4:0] pair_m;

  always_comb begin
    pair_context = pair_column_start ? allocate_q : pair_context_q;
    pair_m = 5'd4 << pair_m_code;
    pair_word_a = (6'(pair_chunk) << (3'(pair_m_code) + 3'd2)) | {2'b00, pair_index, 1'b0};
    pair_word_b = pair_word_a | 6'd1;
    pair_twiddle = pair_word_a + 6'(pair_m);
    pair_take = pair_valid && !(pair_column_start && allocate_busy_q);
  end

  // The pair's banks are registered beside the pair register, from the pair
  // that ingress forms and the context that it will take.
  logic [2:0] allocate_next;
  logic [2:0] pair_context_next;
  logic [2:0] pair_ahead_context;
  logic [5:0] pair_ahead_word;
  logic [2:0] pair_ahead_bank_a;
  logic [2:0] pair_ahead_bank_b;
  logic [7:0] pair_ahead_banks;
  logic [2:0] pair_bank_a;
  logic [2:0] pair_bank_b;

  always_comb begin
    allocate_next = allocate_q + 3'(pair_take && pair_column_start);
    pair_context_next = pair_take && pair_column_start ? allocate_q : pair_context_q;
    pair_ahead_context = pair_ahead_column_start ? allocate_next : pair_context_next;
    pair_ahead_word = (6'(pair_ahead_chunk) << (3'(pair_ahead_m_code) + 3'd2))
                      | {2'b00, pair_ahead_index, 1'b0};
    pair_ahead_bank_a = word_bank(pair_ahead_context, pair_ahead_m_code, pair_ahead_word);
    pair_ahead_bank_b = word_bank(pair_ahead_context, pair_ahead_m_code, pair_ahead_word | 6'd1);
    pair_ahead_banks = (8'd1 << pair_ahead_bank_a) | (8'd1 << pair_ahead_bank_b);
  end

  always_ff @(posedge clk) begin
    pair_bank_a <= pair_ahead_bank_a;
    pair_bank_b <= pair_ahead_bank_b;
  end

  // ---------------------------------------------------------------------------
  // Context butterflies, oldest first, one per context
  // ---------------------------------------------------------------------------

  logic [1:0]      accumulator_busy_q;
  logic [1:0][2:0] accumulator_context_q;

  // First set bit in age order, as a one-hot vector: the first at or above
  // the oldest context, else the first from context 0.
  function automatic logic [CONTEXTS-1:0] age_first(input logic [CONTEXTS-1:0] vector,
                                                     input logic [CONTEXTS-1:0] age_mask);
    logic [CONTEXTS-1:0] upper;
    logic [CONTEXTS-1:0] result;
    logic                seen_upper;
    logic                seen_all;
    upper = vector & age_mask;
    result = '0;
    seen_upper = 1'b0;
    seen_all = 1'b0;
    for (int x = 0; x < CONTEXTS; x++) begin
      if (upper[x] && !seen_upper)
        result[x] = 1'b1;
      seen_upper = seen_upper | upper[x];
    end
    if (!seen_upper) begin
      for (int x = 0; x < CONTEXTS; x++) begin
        if (vector[x] && !seen_all)
          result[x] = 1'b1;
        seen_all = seen_all | vector[x];
      end
    end
    return result;
  endfunction

  logic [1:0]                         free_units;
  logic [CONTEXTS-1:0][1:0]           usable;
  logic [CONTEXTS-1:0]                first_unit;
  logic [CONTEXTS-1:0]                read_blocked_q;
  logic [CONTEXTS-1:0]                pair_conflict_q;
  logic [CONTEXTS-1:0]                pair_blocked;
  logic [CONTEXTS-1:0]                eligible;
  logic [CONTEXTS-1:0][CONTEXTS-1:0]  companion;
  logic [CONTEXTS-1:0][CONTEXTS-1:0]  second_choice;
  logic [CONTEXTS-1:0]                first_pick;
  logic [CONTEXTS-1:0]                second_pick;

  always_comb begin
    free_units = {1'b1, !pair_take};

    for (int x = 0; x < CONTEXTS; x++) begin
      for (int u = 0; u < 2; u++) begin
        if (head_q[x].kind == ACCUMULATE && !head_q[x].first)
          usable[x][u] = accumulator_busy_q[u] && accumulator_context_q[u] == 3'(x);
        else if (head_q[x].kind == ACCUMULATE)
          usable[x][u] = !accumulator_busy_q[u];
        else
          usable[x][u] = 1'b1;
      end
      first_unit[x] = !(free_units[0] && usable[x][0]);
      pair_blocked[x] = pair_take && pair_conflict_q[x];
      eligible[x] = head_ready[x] && head_q[x].kind != EGRESS
                    && (free_units & usable[x]) != 2'b00
                    && !read_blocked_q[x] && !pair_blocked[x];
    end

    // A second butterfly needs the unit that the first leaves and banks
    // apart from the first's, and is possible only without an ingress pair.
    for (int x = 0; x < CONTEXTS; x++) begin
      for (int y = 0; y < CONTEXTS; y++) begin
        companion[x][y] = x != y && !pair_take && eligible[y]
                          && usable[y][!first_unit[x]]
                          && (read_mask[x] & read_mask[y]) == 8'd0
                          && (write_mask[x] & write_mask[y]) == 8'd0;
      end
      second_choice[x] = age_first(companion[x], age_mask_q);
    end

    first_pick = age_first(eligible, age_mask_q);
    second_pick = '0;
    for (int x = 0; x < CONTEXTS; x++) begin
      if (first_pick[x])
        second_pick = second_pick | second_choice[x];
    end
  end

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  // The picks select by AND-OR on one-hot vectors, one per unit. Each
  // first pick brings its own unit and its companion's, so the units'
  // vectors need no select after the second pick.
  logic [1:0][CONTEXTS-1:0] unit_pick;
  logic [1:0]               take;
  logic [1:0]               take_pair;
  logic [1:0][2:0]          take_context;
  operation_t [1:0]         unit_operation;

  always_comb begin
    unit_pick = '0;
    for (int x = 0; x < CONTEXTS; x++) begin
      if (first_pick[x]) begin
        unit_pick[first_unit[x]] = unit_pick[first_unit[x]] | (CONTEXTS'(1) << x);
        unit_pick[!first_unit[x]] = unit_pick[!first_unit[x]] | second_choice[x];
      end
    end
    take_pair = {1'b0, pair_take};
    for (int u = 0; u < 2; u++) begin
      take[u] = unit_pick[u] != '0 || take_pair[u];
      take_context[u] = take_pair[u] ? pair_context : '0;
      unit_operation[u] = '0;
      for (int x = 0; x < CONTEXTS; x++) begin
        if (unit_pick[u][x]) begin
          take_context[u] = take_context[u] | 3'(x);
          unit_operation[u] = unit_operation[u] | head_q[x];
        end
      end
    end
  end

  // Each context's read rows by bank, ready before the picks
  logic [CONTEXTS-1:0][7:0][2:0] bank_row;

  always_comb begin
    for (int x = 0; x < CONTEXTS; x++) begin
      for (int n = 0; n < 8; n++)
        bank_row[x][n] = head_q[x].bank_a == 3'(n) ? head_q[x].row_a : head_q[x].row_b;
    end
  end

  logic [7:0]      read_enable_d;
  logic [7:0][5:0] read_address_d;
  logic [4:0][2:0] read_select_d;
  logic [7:0]      read_twice;

  always_comb begin
    logic [CONTEXTS-1:0] picked;
    picked = first_pick | second_pick;
    read_enable_d = egress_mask_q;
    read_address_d = '0;
    read_twice = '0;
    for (int n = 0; n < 8; n++) begin
      if (egress_mask_q[n])
        read_address_d[n] = egress_row_q;
      for (int x = 0; x < CONTEXTS; x++) begin
        if (picked[x] && read_mask[x][n]) begin
          read_twice[n] = read_twice[n] | read_enable_d[n];
          read_enable_d[n] = 1'b1;
          read_address_d[n] = read_address_d[n] | {3'(x), bank_row[x][n]};
        end
      end
    end
    for (int u = 0; u < 2; u++) begin
      read_select_d[2 * u] = unit_operation[u].bank_a;
      read_select_d[2 * u + 1] = unit_operation[u].bank_b;
    end
    read_select_d[4] = egress_choice_q ? egress_bank_q : 3'd0;
  end

  always_ff @(posedge clk) begin
    bank_read_address <= read_address_d;
    read_select <= read_select_d;
  end

  always_ff @(posedge clk) begin
    if (rst)
      bank_read_enable <= '0;
    else
      bank_read_enable <= read_enable_d;
  end

  logic [1:0]      forward_d;
  logic [1:0]      accumulate_d;
  logic [1:0]      hold_d;
  logic [1:0]      fold_d;
  logic [1:0][5:0] twiddle_d;
  logic [1:0]      write_d;
  logic [1:0][2:0] bank_a_d;
  logic [1:0][2:0] bank_b_d;
  logic [1:0][5:0] row_a_d;
  logic [1:0][5:0] row_b_d;
  logic [1:0]      group_end_d;
  logic [1:0]      chunk_end_d;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      operation_t operation;
      logic [2:0] x;
      x = take_context[u];
      operation = unit_operation[u];
      forward_d[u] = 1'b0;
      accumulate_d[u] = 1'b0;
      hold_d[u] = 1'b0;
      fold_d[u] = 1'b0;
      chunk_end_d[u] = 1'b0;
      if (take_pair[u]) begin
        twiddle_d[u] = pair_twiddle;
        write_d[u] = 1'b1;
        bank_a_d[u] = pair_bank_a;
        bank_b_d[u] = pair_bank_b;
        row_a_d[u] = {x, pair_word_a[5:3]};
        row_b_d[u] = {x, pair_word_b[5:3]};
        group_end_d[u] = 1'b0;
        chunk_end_d[u] = pair_index == 3'((pair_m >> 1) - 5'd1);
      end else begin
        twiddle_d[u] = operation.twiddle;
        write_d[u] = operation.writes;
        bank_a_d[u] = operation.write_bank_a;
        bank_b_d[u] = operation.write_bank_b;
        row_a_d[u] = {x, operation.write_row_a};
        row_b_d[u] = {x, operation.write_row_b};
        group_end_d[u] = operation.group_end;
        forward_d[u] = operation.kind == FORWARD;
        if (operation.kind == ACCUMULATE) begin
          accumulate_d[u] = !operation.first;
          hold_d[u] = !operation.last;
          fold_d[u] = operation.last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_ingress <= take_pair;
    issue_forward <= forward_d;
    issue_accumulate <= accumulate_d;
    issue_hold <= hold_d;
    issue_fold <= fold_d;
    issue_twiddle <= twiddle_d;
    stage_write_q[0] <= write_d;
    stage_bank_a_q[0] <= bank_a_d;
    stage_bank_b_q[0] <= bank_b_d;
    stage_row_a_q[0] <= row_a_d;
    stage_row_b_q[0] <= row_b_d;
    stage_context_q[0] <= take_context;
    stage_group_end_q[0] <= group_end_d;
    stage_chunk_end_q[0] <= chunk_end_d;
    for (int s = 1; s < 5; s++) begin
      stage_write_q[s] <= stage_write_q[s - 1];
      stage_bank_a_q[s] <= stage_bank_a_q[s - 1];
      stage_bank_b_q[s] <= stage_bank_b_q[s - 1];
      stage_row_a_q[s] <= stage_row_a_q[s - 1];
      stage_row_b_q[s] <= stage_row_b_q[s - 1];
      stage_context_q[s] <= stage_context_q[s - 1];
      stage_group_end_q[s] <= stage_group_end_q[s - 1];
      stage_chunk_end_q[s] <= stage_chunk_end_q[s - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q[0] <= take;
      for (int s = 1; s < 5; s++)
        stage_valid_q[s] <= stage_valid_q[s - 1];
    end
  end

  assign issue_valid = stage_valid_q[0];

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      write_valid[2 * u] = stage_valid_q[4][u] && stage_write_q[4][u];
      write_valid[2 * u + 1] = stage_valid_q[4][u] && stage_write_q[4][u];
      write_bank[2 * u] = stage_bank_a_q[4][u];
      write_bank[2 * u + 1] = stage_bank_b_q[4][u];
      write_address[2 * u] = stage_row_a_q[4][u];
      write_address[2 * u + 1] = stage_row_b_q[4][u];
    end
  end

  // ---------------------------------------------------------------------------
  // Context updates
  // ---------------------------------------------------------------------------

  logic [CONTEXTS-1:0] advance;
  logic [CONTEXTS-1:0] start;
  position_t           start_position;

  always_comb begin
    advance = first_pick | second_pick | (egress_take ? oldest_one_hot_q : '0);
    for (int x = 0; x < CONTEXTS; x++)
      start[x] = pair_take && pair_column_start && allocate_q == 3'(x);

    start_position.phase = pair_m_code == 2'd0 ? ACCUMULATE : MIDDLE;
    start_position.chunk = '0;
    start_position.level = pair_m_code == 2'd0 ? 2'd0 : 2'd1;
    start_position.step = '0;
  end

  // Column allocation and the egress end move the context pointers. The
  // egress end is the only event that frees a context or moves the oldest.
  logic [2:0] oldest_next;

  assign oldest_next = oldest_q + 3'(egress_take && egress_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= '0;
      barrier_q <= '0;
      oldest_q <= '0;
      oldest_one_hot_q <= CONTEXTS'(1);
      age_mask_q <= '1;
      allocate_q <= '0;
      allocate_busy_q <= 1'b0;
      pair_context_q <= '0;
      accumulator_busy_q <= '0;
    end else begin
      allocate_q <= allocate_next;
      allocate_busy_q <= busy_q[allocate_next];
      oldest_q <= oldest_next;
      if (egress_take && egress_end)
        oldest_one_hot_q <= {oldest_one_hot_q[CONTEXTS-2:0], oldest_one_hot_q[CONTEXTS-1]};
      for (int x = 0; x < CONTEXTS; x++)
        age_mask_q[x] <= 3'(x) >= oldest_next;

      if (pair_take && pair_column_start) begin
        busy_q[allocate_q] <= 1'b1;
        pair_context_q <= allocate_q;
      end

      if (egress_take && egress_end)
        busy_q[oldest_q] <= 1'b0;

      // write completions release the next group
      for (int u = 0; u < 2; u++) begin
        if (stage_valid_q[4][u] && stage_group_end_q[4][u])
          barrier_q[stage_context_q[4][u]] <= 1'b0;
      end

      // accumulator ownership
      for (int u = 0; u < 2; u++) begin
        if (unit_pick[u] != '0 && unit_operation[u].kind == ACCUMULATE) begin
          accumulator_busy_q[u] <= !unit_operation[u].last;
          accumulator_context_q[u] <= take_context[u];
        end
      end

      for (int x = 0; x < CONTEXTS; x++) begin
        if (advance[x] && head_q[x].group_end && head_q[x].kind != EGRESS)
          barrier_q[x] <= 1'b1;
      end
    end
  end

  // chunk count and column flags
  always_ff @(posedge clk) begin
    for (int x = 0; x < CONTEXTS; x++) begin
      logic [1:0] written;
      written = '0;
      for (int u = 0; u < 2; u++) begin
        if (stage_valid_q[4][u] && stage_chunk_end_q[4][u] && stage_context_q[4][u] == 3'(x))
          written = written + 2'd1;
      end

      if (start[x]) begin
        m_code_q[x] <= pair_m_code;
        chunks_q[x] <= pair_chunks;
        chunks_written_q[x] <= '0;
        last_column_q[x] <= 1'b0;
      end else begin
        chunks_written_q[x] <= chunks_written_q[x] + 4'(written);
      end

      if (pair_take && pair_stripe_end && pair_context == 3'(x))
        last_column_q[x] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= '0;
    end else begin
      for (int x = 0; x < CONTEXTS; x++) begin
        if (start[x])
          fill_q[x] <= 2'd2;
        else if (fill_q[x] != 2'd0)
          fill_q[x] <= fill_q[x] - 2'd1;
      end
    end
  end

  // Each context's operations shift on their own gated clock. The gate opens
  // for every context that could shift in the cycle, from flops alone (ready,
  // filling, or the allocation target of a column start in the pair
  // register), and the shift itself selects the flops' inputs.
  logic [CONTEXTS-1:0] shift;
  logic [CONTEXTS-1:0] gate_enable;

  for (genvar x = 0; x < CONTEXTS; x++) begin : gen_context
    logic clk_context;

    assign shift[x] = advance[x] || fill_q[x] != 2'd0 || start[x];
    assign gate_enable[x] = ready_q[x] || fill_q[x] != 2'd0
                            || (pair_valid && pair_column_start && allocate_q == 3'(x));

    rs_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[x] || rst),
      .test_enable (test_enable),
      .gated_clk   (clk_context)
    );

    operation_t head_context_q;
    operation_t next_context_q;
    position_t  ahead_context_q;

    // a start shifts the stale operations along as well, which is harmless
    // because the context is not ready until its fill is done
    always_ff @(posedge clk_context) begin
      if (shift[x]) begin
        head_context_q <= next_context_q;
        next_context_q <= ahead_operation[x];
        ahead_context_q <= start[x] ? start_position : ahead_next[x];
      end
    end

    assign head_q[x] = head_context_q;
    assign next_q[x] = next_context_q;
    assign ahead_q[x] = ahead_context_q;
  end

  // Readiness of the head in the next cycle, worked out for both outcomes of
  // this cycle's issue so that the issue decision only selects one.
  logic [CONTEXTS-1:0] ready_d;

  always_comb begin
    for (int x = 0; x < CONTEXTS; x++) begin
      logic [1:0] written;
      logic [3:0] written_next;
      logic       released;
      logic       stay_ready;
      logic       move_ready;
      written = '0;
      released = 1'b0;
      for (int u = 0; u < 2; u++) begin
        if (stage_valid_q[4][u] && stage_chunk_end_q[4][u] && stage_context_q[4][u] == 3'(x))
          written = written + 2'd1;
        if (stage_valid_q[4][u] && stage_group_end_q[4][u] && stage_context_q[4][u] == 3'(x))
          released = 1'b1;
      end
      written_next = chunks_written_q[x] + 4'(written);

      stay_ready = busy_q[x] && (!barrier_q[x] || released);
      if (head_q[x].wait_chunk && written_next <= head_q[x].chunk)
        stay_ready = 1'b0;
      if (head_q[x].wait_all && written_next != chunks_q[x])
        stay_ready = 1'b0;

      move_ready = !head_q[x].group_end;
      if (next_q[x].wait_chunk && written_next <= next_q[x].chunk)
        move_ready = 1'b0;
      if (next_q[x].wait_all && written_next != chunks_q[x])
        move_ready = 1'b0;

      ready_d[x] = advance[x] ? move_ready : stay_ready;
      if (fill_q[x] != 2'd0 || start[x])
        ready_d[x] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= '0;
    else
      ready_q <= ready_d;
  end

  // Bank conflicts of each context's head in the next cycle, for both
  // outcomes of this cycle's shift: its reads against the writes landing and
  // the egress read at that read edge, and its writes against the next pair.
  // An egress shift is left out, because the flags of an egress head are
  // never used, and that keeps the egress choice off these flops.
  always_ff @(posedge clk) begin
    for (int x = 0; x < CONTEXTS; x++) begin
      logic       moves;
      logic [7:0] read_next;
      logic [7:0] write_next;
      moves = first_pick[x] || second_pick[x] || fill_q[x] != 2'd0 || start[x];
      read_next = moves ? next_q[x].read_mask : head_q[x].read_mask;
      write_next = moves ? next_q[x].write_mask : head_q[x].write_mask;
      read_blocked_q[x] <= (read_next & (landing_next | egress_mask_next)) != 8'd0;
      pair_conflict_q[x] <= (write_next & pair_ahead_banks) != 8'd0;
    end
  end

  assign contexts_idle = busy_q == '0 && stage_valid_q == '0
                         && !egress_choice_q && !egress_issue_q && !egress_stage_q;

  // ---------------------------------------------------------------------------
  // Schedule rules
  // ---------------------------------------------------------------------------

  // Word scoreboard for the assertions alone: set when a value is written,
  // cleared when it is read.
  logic [7:0][63:0] unread_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      unread_q <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (read_enable_d[n])
          unread_q[n][read_address_d[n]] <= 1'b0;
      end
      for (int w = 0; w < 4; w++) begin
        if (write_valid[w])
          unread_q[write_bank[w]][write_address[w]] <= 1'b1;
      end
    end
  end

  logic [7:0] landing;

  always_comb begin
    landing = '0;
    for (int u = 0; u < 2; u++) begin
      if (stage_valid_q[4][u] && stage_write_q[4][u]) begin
        landing[stage_bank_a_q[4][u]] = 1'b1;
        landing[stage_bank_b_q[4][u]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int n = 0; n < 8; n++) begin
        // a read comes after the write of the value it consumes
        assert (!read_enable_d[n] || unread_q[n][read_address_d[n]])
          else $error("bank %0d row %0d read with no value written", n, read_address_d[n]);
        // one access per bank and cycle
        assert (!(read_enable_d[n] && landing[n]) && !read_twice[n])
          else $error("bank %0d accessed twice in one cycle", n);
      end
      for (int w = 0; w < 4; w++) begin
        // no value is overwritten before it is read
        assert (!write_valid[w] || !unread_q[write_bank[w]][write_address[w]])
          else $error("bank %0d row %0d overwritten before its read", write_bank[w], write_address[w]);
      end
      // the pair's banks registered a cycle ahead match the pair
      assert (!pair_valid
              || (pair_bank_a == word_bank(pair_context, pair_m_code, pair_word_a)
                  && pair_bank_b == word_bank(pair_context, pair_m_code, pair_word_b)))
        else $error("pair banks registered for another pair");
      for (int x = 0; x < CONTEXTS; x++) begin
        // the conflicts registered a cycle ahead match the head's masks
        assert (!ready_q[x] || head_q[x].kind == EGRESS
                || (read_blocked_q[x] == ((read_mask[x] & (landing | egress_mask_q)) != 8'd0)
                    && (!pair_valid || pair_conflict_q[x]
                                       == ((write_mask[x] & ((8'd1 << pair_bank_a) | (8'd1 << pair_bank_b))) != 8'd0))))
          else $error("context %0d bank conflict registered wrongly", x);
        // a context shifts only while its gate is open
        assert (!shift[x] || gate_enable[x])
          else $error("context %0d shifts with its clock gate closed", x);
      end
    end
  end

endmodule
