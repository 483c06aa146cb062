// ============================================================================
// rs_skew_table.sv
// Skew factor table with two read ports and a word read
// ============================================================================

module rs_skew_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [4:0]  write_word,
  input  logic [31:0] write_data,
  input  logic [5:0]  read_index_0,
  output logic [15:0] read_value_0,
  input  logic [5:0]  read_index_1,
  output logic [15:0] read_value_1,
  input  logic [4:0]  read_word,
  output logic [31:0] word_value
);

  // --------------------------------------------------------------------------
  // Table clock gate
  // --------------------------------------------------------------------------

  logic table_clk;
  logic gate_enable;

  assign gate_enable = write_enable;

  rs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable | rst),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [15:0] entry [64];

  // Entries 2^i - 1 are zero by construction and are not stored
  for (genvar e = 0; e < 64; e++) begin : gen_entry
    if (((e + 1) & e) == 0) begin : gen_zero
      assign entry[e] = '0;
    end else begin : gen_stored
      logic        written;
      logic [15:0] entry_d;
      logic [15:0] entry_q;

      assign written = write_enable && write_word == 5'(e / 2);

      // The table keeps its contents through either reset, and reset opens
      // the gate, so the write select stays on the D side to hold them.
      assign entry_d = written ? write_data[16 * (e % 2) +: 16] : entry_q;

      always_ff @(posedge table_clk) begin
        entry_q <= entry_d;
      end

      assign entry[e] = entry_q;

      // The hold carries no assertion here, since entry_d holds entry_q by
      // its definition and a check of one against the other cannot fail.
      // The skew_readback test reads the table back after each reset, which
      // fails on the fault skew_hold_removed and the case skew_reset_clears.
    end
  end

  assign read_value_0 = entry[read_index_0];
  assign read_value_1 = entry[read_index_1];

  // Register read of one SKEW word, entries 2n and 2n+1
  assign word_value      = {entry[{read_word, 1'b1}], entry[{read_word, 1'b0}]};

  // --------------------------------------------------------------------------
  // Gate rules
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!write_enable || gate_enable)
        else $error("skew table written with its clock gate closed");
    end
  end

endmodule
