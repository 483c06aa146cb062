// ============================================================================
// rs_butterfly_lane.sv
// One GF(2^16) butterfly lane
// ============================================================================

module rs_butterfly_lane (
  input  logic         clk_operand,
  input  logic         clk_product,
  input  logic         clk_result,
  input  logic         clk_accumulator,
  input  logic [15:0]  a_in,
  input  logic [15:0]  x_in,
  input  logic [255:0] matrix,
  input  logic         forward_e2,
  input  logic         accumulate_e2,
  input  logic         fold_e3,
  output logic [15:0]  a_out,
  output logic [15:0]  b_out
);

  // --------------------------------------------------------------------------
  // Operands (edge 1)
  // --------------------------------------------------------------------------

  logic [15:0] operand_a_q;
  logic [15:0] operand_x_q;

  // x is the multiplicand, b in the forward transform and a ^ b in the inverse
  always_ff @(posedge clk_operand) begin
    operand_a_q <= a_in;
    operand_x_q <= x_in;
  end

  // --------------------------------------------------------------------------
  // Multiply (edge 2)
  // --------------------------------------------------------------------------

  logic [15:0] product;
  logic [15:0] pass_a_q;
  logic [15:0] pass_x_q;
  logic [15:0] product_q;

  always_comb begin
    product = '0;
    for (int c = 0; c < 16; c++) begin
      product = product ^ ({16{operand_x_q[c]}} & matrix[16 * c +: 16]);
    end
  end

  always_ff @(posedge clk_product) begin
    pass_a_q  <= operand_a_q;
    pass_x_q  <= operand_x_q;
    product_q <= product;
  end

  // --------------------------------------------------------------------------
  // Butterfly and accumulate (edge 3)
  // --------------------------------------------------------------------------

  logic [15:0] next_a;
  logic [15:0] next_b;
  logic [15:0] sum_a;
  logic [15:0] sum_b;
  logic [15:0] result_a_q;
  logic [15:0] result_b_q;
  logic [15:0] accumulator_a_q;
  logic [15:0] accumulator_b_q;

  assign next_a = pass_a_q ^ product_q;
  assign next_b = forward_e2 ? pass_x_q ^ next_a : pass_x_q;
  assign sum_a = accumulate_e2 ? accumulator_a_q ^ next_a : next_a;
  assign sum_b = accumulate_e2 ? accumulator_b_q ^ next_b : next_b;

  // The accumulator keeps a running chunk sum while other operations pass
  // through the result registers, so a unit can interleave work.
  always_ff @(posedge clk_result) begin
    result_a_q <= sum_a;
    result_b_q <= sum_b;
  end

  always_ff @(posedge clk_accumulator) begin
    accumulator_a_q <= sum_a;
    accumulator_b_q <= sum_b;
  end

  // Fold applies the zero-twiddle forward stage on the way out
  assign a_out = result_a_q;
  assign b_out = fold_e3 ? result_a_q ^ result_b_q : result_b_q;

endmodule
