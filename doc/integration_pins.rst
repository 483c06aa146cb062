..
   ============================================================================
   integration_pins.rst
   Pin table generated from the abstract LEF
   ============================================================================

.. This file is written by scripts/integration_tables.py pins from the
   abstract LEF of make views. Edit the script, not the table.

The signal pins of the instance placed R0 are listed below by edge and
layer. Positions run along the edge in um from the instance's lower left
corner, after the placement's mirroring, and span the pins' shapes.

====== ===== =================== ====== ==== ======= =======
Edge   Layer Port                Dir    Pins From um To um
====== ===== =================== ====== ==== ======= =======
left   M4    scan_in[7:0]        input  8    54.000  55.416
left   M4    scan_en             input  1    55.584  55.608
left   M4    core_rst_n          input  1    55.824  55.848
left   M4    core_clk            input  1    56.016  56.040
left   M4    s_axis_tready       output 1    56.208  56.232
left   M4    s_axis_tvalid       input  1    56.400  56.424
left   M4    s_axis_tlast        input  1    56.640  56.664
left   M4    s_axis_tuser[5:0]   input  6    56.832  57.864
left   M4    s_axis_tdata[255:0] input  256  58.032  109.656
bottom M3    m_axis_tdata[255:0] output 256  167.688 253.746
bottom M3    m_axis_tuser[5:0]   output 6    254.052 255.762
bottom M3    m_axis_tlast        output 1    256.068 256.086
bottom M3    m_axis_tvalid       output 1    256.428 256.446
bottom M3    m_axis_tready       input  1    256.752 256.770
bottom M3    scan_out[7:0]       output 8    257.076 259.470
right  M4    ring_clk            input  1    2.400   2.424
right  M4    ring_rst_n          input  1    3.264   3.288
right  M4    ring_in_valid       input  1    4.128   4.152
right  M4    ring_in_data[47:0]  input  48   4.992   45.384
right  M4    ring_out_valid      output 1    46.224  46.248
right  M4    ring_out_data[47:0] output 48   47.088  87.480
====== ===== =================== ====== ==== ======= =======

The same pins of the instance placed MY are listed below, measured in the
same way.

====== ===== =================== ====== ==== ======= =======
Edge   Layer Port                Dir    Pins From um To um
====== ===== =================== ====== ==== ======= =======
left   M4    ring_clk            input  1    2.400   2.424
left   M4    ring_rst_n          input  1    3.264   3.288
left   M4    ring_in_valid       input  1    4.128   4.152
left   M4    ring_in_data[47:0]  input  48   4.992   45.384
left   M4    ring_out_valid      output 1    46.224  46.248
left   M4    ring_out_data[47:0] output 48   47.088  87.480
bottom M3    scan_out[7:0]       output 8    2.160   4.554
bottom M3    m_axis_tready       input  1    4.860   4.878
bottom M3    m_axis_tvalid       output 1    5.184   5.202
bottom M3    m_axis_tlast        output 1    5.544   5.562
bottom M3    m_axis_tuser[5:0]   output 6    5.868   7.578
bottom M3    m_axis_tdata[255:0] output 256  7.884   93.942
right  M4    scan_in[7:0]        input  8    54.000  55.416
right  M4    scan_en             input  1    55.584  55.608
right  M4    core_rst_n          input  1    55.824  55.848
right  M4    core_clk            input  1    56.016  56.040
right  M4    s_axis_tready       output 1    56.208  56.232
right  M4    s_axis_tvalid       input  1    56.400  56.424
right  M4    s_axis_tlast        input  1    56.640  56.664
right  M4    s_axis_tuser[5:0]   input  6    56.832  57.864
right  M4    s_axis_tdata[255:0] input  256  58.032  109.656
====== ===== =================== ====== ==== ======= =======

The supply pins are vertical straps inside the outline (VDD 24 straps on M7,
VSS 24 straps on M7), and in the MY instance each strap stands at the block
width less its R0 position.
