// ============================================================================
// rs_read_xbar.sv
// Bank to port read crossbar
// ============================================================================

module rs_read_xbar (
  input  logic                  clk,
  input  logic [4:0][2:0]       select,
  input  logic [7:0][255:0]     bank_data,
  output logic [4:0][255:0]     port_data
);

  localparam int GROUP_BITS = 32;
  localparam int GROUPS     = 256 / GROUP_BITS;

  // One select register for each 32-bit group of a port, so that each copy
  // is placed by its own multiplexer column and drives 32 bits. The copies
  // are equal by design and must not be merged.
  for (genvar port = 0; port < 5; port++) begin : gen_port
    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [2:0]                   select_q;
      logic [7:0][GROUP_BITS - 1:0] group_data;

      // Registered with the bank address, so it lines up with the read data
      always_ff @(posedge clk) begin
        select_q <= select[port];
      end

      for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
        assign group_data[bank] = bank_data[bank][GROUP_BITS * group +: GROUP_BITS];
      end

      assign port_data[port][GROUP_BITS * group +: GROUP_BITS] = group_data[select_q];
    end
  end

endmodule
