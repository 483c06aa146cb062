// ============================================================================
// rs_write_xbar.sv
// Result to bank write crossbar and write registers
// ============================================================================

module rs_write_xbar (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic [3:0]            source_valid,
  input  logic [3:0][2:0]       source_bank,
  input  logic [3:0][5:0]       source_address,
  input  logic [3:0][255:0]     source_data,
  output logic [7:0]            write_enable,
  output logic [7:0][5:0]       write_address,
  output logic [7:0][255:0]     write_data
);

  // --------------------------------------------------------------------------
  // Bank decode
  // --------------------------------------------------------------------------

  logic [7:0][3:0] hit;
  logic [7:0]      bank_hit;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int source = 0; source < 4; source++) begin
        hit[bank][source] = source_valid[source] && source_bank[source] == 3'(bank);
      end
      bank_hit[bank] = |hit[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Write enables
  // --------------------------------------------------------------------------

  logic [7:0] write_enable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= '0;
    end else begin
      write_enable_q <= bank_hit;
    end
  end

  assign write_enable = write_enable_q;

  // --------------------------------------------------------------------------
  // Address and data registers
  // --------------------------------------------------------------------------

  logic [7:0][5:0]   write_address_q;
  logic [7:0][255:0] write_data_q;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    logic         bank_clk;
    logic [5:0]   address;
    logic [255:0] data;

    // AND-OR select, since at most one source hits a bank
    always_comb begin
      address = '0;
      data    = '0;
      for (int source = 0; source < 4; source++) begin
        address = address | ({6{hit[bank][source]}} & source_address[source]);
        data    = data | ({256{hit[bank][source]}} & source_data[source]);
      end
    end

    rs_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (bank_hit[bank] | rst),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      write_address_q[bank] <= address;
      write_data_q[bank]    <= data;
    end

    assign write_address[bank] = write_address_q[bank];
    assign write_data[bank]    = write_data_q[bank];

    // Source conflict
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ((hit[bank] & (hit[bank] - 4'd1)) == 4'd0);
      end
    end
  end

endmodule
