// ============================================================================
// fakeram7_64x256.sv
// Simulation model of the 64x256 single-port SRAM
// ============================================================================

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // Read data holds through writes and idle cycles
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reads of unwritten words
  // --------------------------------------------------------------------------

  // The enables are not reset until the block's reset has reached them, so
  // the first edges after power-up are not judged. Scan shift drives the
  // enables with its patterns, so the scan shift check turns this one off
  // with +sram_reads_unchecked.
  localparam int POWER_UP_EDGES = 4;

  bit written [64] = '{default: 1'b0};
  bit judged = !$test$plusargs("sram_reads_unchecked");
  int edges = 0;

  always @(posedge clk) begin
    if (edges < POWER_UP_EDGES) begin
      edges <= edges + 1;
    end else if (judged && ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      assert (written[addr_in])
        else $error("%m: read of word %0d, which was never written", addr_in);
    end
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      written[addr_in] <= 1'b1;
    end
  end

endmodule
