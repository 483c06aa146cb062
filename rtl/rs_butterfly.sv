// ============================================================================
// rs_butterfly.sv
// Butterfly unit of sixteen lanes with shared twiddle
// ============================================================================

module rs_butterfly (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         issue_valid,
  input  logic         issue_ingress,
  input  logic         issue_forward,
  input  logic         issue_accumulate,
  input  logic         issue_hold,
  input  logic         issue_fold,
  input  logic [15:0]  twiddle,
  input  logic [255:0] bank_a,
  input  logic [255:0] bank_b,
  input  logic [255:0] ingress_a,
  input  logic [255:0] ingress_b,
  output logic [255:0] result_a,
  output logic [255:0] result_b,
  output logic         result_valid
);

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic valid_e0_q;
  logic valid_e1_q;
  logic valid_e2_q;
  logic valid_e3_q;
  logic ingress_e0_q;
  logic forward_e0_q;
  logic forward_e1_q;
  logic forward_e2_q;
  logic accumulate_e0_q;
  logic accumulate_e1_q;
  logic accumulate_e2_q;
  logic hold_e0_q;
  logic hold_e1_q;
  logic hold_e2_q;
  logic fold_e0_q;
  logic fold_e1_q;
  logic fold_e2_q;
  logic fold_e3_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e0_q      <= 1'b0;
      valid_e1_q      <= 1'b0;
      valid_e2_q      <= 1'b0;
      valid_e3_q      <= 1'b0;
      ingress_e0_q    <= 1'b0;
      forward_e0_q    <= 1'b0;
      forward_e1_q    <= 1'b0;
      forward_e2_q    <= 1'b0;
      accumulate_e0_q <= 1'b0;
      accumulate_e1_q <= 1'b0;
      accumulate_e2_q <= 1'b0;
      hold_e0_q       <= 1'b0;
      hold_e1_q       <= 1'b0;
      hold_e2_q       <= 1'b0;
      fold_e0_q       <= 1'b0;
      fold_e1_q       <= 1'b0;
      fold_e2_q       <= 1'b0;
      fold_e3_q       <= 1'b0;
    end else begin
      valid_e0_q      <= issue_valid;
      valid_e1_q      <= valid_e0_q;
      valid_e2_q      <= valid_e1_q;
      valid_e3_q      <= valid_e2_q;
      ingress_e0_q    <= issue_ingress;
      forward_e0_q    <= issue_forward;
      forward_e1_q    <= forward_e0_q;
      forward_e2_q    <= forward_e1_q;
      accumulate_e0_q <= issue_accumulate;
      accumulate_e1_q <= accumulate_e0_q;
      accumulate_e2_q <= accumulate_e1_q;
      hold_e0_q       <= issue_hold;
      hold_e1_q       <= hold_e0_q;
      hold_e2_q       <= hold_e1_q;
      fold_e0_q       <= issue_fold;
      fold_e1_q       <= fold_e0_q;
      fold_e2_q       <= fold_e1_q;
      fold_e3_q       <= fold_e2_q;
    end
  end

  assign result_valid = valid_e3_q;

  // --------------------------------------------------------------------------
  // Stage clock gates
  // --------------------------------------------------------------------------

  logic clk_operand;
  logic clk_product;
  logic clk_result;
  logic clk_accumulator;

  rs_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (valid_e0_q | rst),
    .test_enable (test_enable),
    .gated_clk   (clk_operand)
  );

  rs_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_e1_q | rst),
    .test_enable (test_enable),
    .gated_clk   (clk_product)
  );

  rs_clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((valid_e2_q & !hold_e2_q) | rst),
    .test_enable (test_enable),
    .gated_clk   (clk_result)
  );

  rs_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      ((valid_e2_q & hold_e2_q) | rst),
    .test_enable (test_enable),
    .gated_clk   (clk_accumulator)
  );

  // --------------------------------------------------------------------------
  // Twiddle matrix
  // --------------------------------------------------------------------------

  logic [255:0] matrix;

  rs_twiddle u_twiddle (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .issue_valid (issue_valid),
    .twiddle     (twiddle),
    .matrix      (matrix)
  );

  // --------------------------------------------------------------------------
  // Operand source and lanes
  // --------------------------------------------------------------------------

  logic [255:0] operand_a;
  logic [255:0] operand_b;
  logic [255:0] operand_x;

  // The multiplicand x is formed ahead of the operand registers to shorten
  // the product cycle: b in the forward transform, a ^ b in the inverse. It
  // is formed once, after the source select, to keep its 512 gates a unit.
  assign operand_a = ingress_e0_q ? ingress_a : bank_a;
  assign operand_b = ingress_e0_q ? ingress_b : bank_b;
  assign operand_x = forward_e0_q ? operand_b : operand_a ^ operand_b;

  for (genvar i = 0; i < 16; i++) begin : gen_lane
    rs_butterfly_lane u_lane (
      .clk_operand   (clk_operand),
      .clk_product   (clk_product),
      .clk_result      (clk_result),
      .clk_accumulator (clk_accumulator),
      .a_in          (operand_a[16 * i +: 16]),
      .x_in          (operand_x[16 * i +: 16]),
      .matrix        (matrix),
      .forward_e2    (forward_e2_q),
      .accumulate_e2 (accumulate_e2_q),
      .fold_e3       (fold_e3_q),
      .a_out         (result_a[16 * i +: 16]),
      .b_out         (result_b[16 * i +: 16])
    );
  end

endmodule
