// ============================================================================
// rs_skew_table.sv
// Skew factor table with two read ports and a word read
// ============================================================================

module rs_skew_table (
  input  logic        clk,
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

  logic [15:0] entry [64];

  // Entries 2^i - 1 are zero by construction and are not stored
  for (genvar e = 0; e < 64; e++) begin : gen_entry
    if (((e + 1) & e) == 0) begin : gen_zero
      assign entry[e] = '0;
    end else begin : gen_stored
      logic [15:0] entry_q;

      always_ff @(posedge clk) begin
        if (write_enable && write_word == 5'(e / 2)) begin
          entry_q <= write_data[16 * (e % 2) +: 16];
        end
      end

      assign entry[e] = entry_q;
    end
  end

  assign read_value_0 = entry[read_index_0];
  assign read_value_1 = entry[read_index_1];

  // Register read of one SKEW word, entries 2n and 2n+1
  assign word_value      = {entry[{read_word, 1'b1}], entry[{read_word, 1'b0}]};

endmodule
