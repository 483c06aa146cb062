# ============================================================================
# settings.tcl
# Layout settings of rs_encoder, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set design_name            rs_encoder
set thread_count           8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set corner_name            SS
set vt_flavors             {R L SL}
set site_name              asap7sc7p5t
set sram_master            fakeram7_64x256
set tap_master             TAPCELL_ASAP7_75t_R

# The x4 flops with Q have no scan twin, so repair may not pick them.
set dont_use_cells         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set outline_aspect         1.6
set notch_width_share      0.35
set notch_height_share     0.45
set free_utilization       0.50
set core_margin            1.08
set plan_cell_area         8300

# Standard cell area that the outline is derived from, measured at the last
# synthesis. It is fixed at RTL freeze, and the outline never grows after it.
set outline_cell_area      9388.5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set sram_count             8
set sram_halo              2.0
set pin_channel            10.0
set upper_row_orients      {MY R0}
set lower_row_orients      {R180 MX}
set tap_distance           25
set row_min_width          8.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set side_pin_layer         M4
set bottom_pin_layer       M3
set pin_edge_clearance     2.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width             0.018
# Each M5 strap takes a stack of vias from every M2 rail, whose pads close
# horizontal tracks along it. At a 5.4 um pitch that left the band short of
# the tracks its bank buses need, so the straps stand 10.8 um apart, the M7
# pitch.
set m5_strap               {width 0.120 spacing 0.072 pitch 10.80 offset 0.300}
set m6_strap               {width 0.288 spacing 0.096 pitch 10.80 offset 0.513}
set m7_strap               {width 0.544 spacing 0.160 pitch 10.80 offset 2.000}
set sram_m5_strap          {width 0.120 spacing 0.072 pitch 2.16 offset 1.000}
set row_end_strap_inset    0.300
set v6_cut_pitch           0.078
set top_supply_layer       M7

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer      M2
set max_routing_layer      M7
set min_clock_layer        M4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count       8
set scan_core_chains       7
set scan_clock_ports       {core_clk ring_clk}
set scan_async_ports       {core_rst_n ring_rst_n}
set scan_twins             {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set clock_gate_cells       {ICG*}
set scan_cone_depth        3

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

set lane_count             16
set lane_width             16
set unit_count             2
set unit_flops_per_lane    144
set bank_write_bits        256
set slice_gap              2.16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# At 0.60 the placer pushed lane logic out of the band, up to 100 um from
# its slice, and the multiplier paths lost some 300 ps. At 0.80 more of the
# lane logic stays in the band by its slices, which shortens the wires that
# cross the band and eases its routing.
set place_density          0.80

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Cells of one cluster as {function master count}. Sizes are those that
# repair itself picks, so that a metal change can use them in place of a new
# cell. Hold repair of release 2.1 took BUFx2 for 645 of its 682 buffers.
# The scan enable tree drives 24 loads from a BUFx4, so a BUFx6f serves a
# net of about 32 loads over 20 um.
set spare_mix              {nand2 NAND2x1 2  nor2 NOR2x1 2  inv INVx2 2  and2 AND2x2 1  or2 OR2x2 1
                            aoi21 AOI21x1 1  oai21 OAI21x1 1  aoi22 AOI22x1 1  oai22 OAI22x1 1
                            xor2 XOR2x2 1  xnor2 XNOR2x2 1  buf BUFx2 1  bufstrong BUFx6f 1}
set spare_flop             SDFHx1
set spare_tie              TIELOx1

# The control units are RVT for 64% (scheduler) to 98% (ring node) of their
# cells at placement, so every spare is RVT.
set spare_vt               R

# Regions as {name columns rows spare_flops}. The lower arm right of the
# lower bank row, 95 x 88 um, holds the scheduler, registers, ring node,
# egress control and the ingress framing registers (x 172 to 259 um, y 10 to
# 80 um in release 2.1's placement). A 5 x 4 grid gives pitches of 19.0 and
# 21.9 um there. The band, 164.5 x 59.9 um between the keep-outs, holds the
# ingress write selects and the scheduler's ingress issue (x 134 to 157 um).
# Its 8 columns stand in every second gap between the slice columns, 20.4 um
# apart, and its 3 rows 20.0 um apart. Half the diagonal of either grid
# cell, 14.5 and 14.3 um, is under the reach.
set spare_regions          {lower 5 4 2  band 8 3 1}
set spare_reach            15.0

# Cells of one cluster are packed in rows of this width at most, so that a
# band cluster fits the 3.96 um gap between two slice columns.
set spare_row_width        3.24

# Control registers that a metal change may touch, as name patterns. The
# 256-bit data registers of ingress and egress are left out.
set control_units          {u_regs u_ring u_scheduler u_ingress u_egress}
set control_excluded       {u_ingress.data_q* u_ingress.pair_data_* u_egress.output_data_q* u_egress.spare_data_q*}

# ----------------------------------------------------------------------------
# Repair after placement
# ----------------------------------------------------------------------------

set repair_slew_margin     10
set repair_cap_margin      10
set repair_setup_margin    0
set repair_tns_percent     100
set repair_max_passes      10

# ----------------------------------------------------------------------------
# Corners from the clock tree on
# ----------------------------------------------------------------------------

# Liberty corner of each timing corner. Setup is closed at slow, hold at both.
set corner_liberty         {slow SS fast FF}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, and the trees route on
# M5 at 19 ohm/um.
set clock_wire_layer       M5
# The nets from the bank gates to the SRAM clock pins run some 50 um on these
# layers, horizontal and vertical. Their drivers are sized from the cells
# below. BUFx4 and BUFx4f are left out, because as such drivers they took the
# global route from 25 to about 1,900 gcells over the reserve.
set macro_clock_layers     {M6 M7}
set macro_clock_cells      {BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
                            BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# SLVT clock cells take about a tenth off the insertion delay, and with it the
# share of the 5% derates in the skew. They are 0.5% of the cells. Without
# BUFx4 and BUFx8, and with leaf clusters up to 50 um across, the core_clk
# tree has 5 to 6 levels in place of 5 to 7 and a fifth fewer buffers.
set clock_root_cell        BUFx24_ASAP7_75t_SL
set clock_tree_cells       {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_cluster_diameter 50
set clock_max_skew         30
set cts_setup_margin       10
set cts_hold_margin        15

# Scan enable tree, from the leaves up
set enable_leaf_cell       BUFx4_ASAP7_75t_R
set enable_leaf_fanout     24
set enable_branch_cell     BUFx8_ASAP7_75t_R
set enable_branch_fanout   8
set enable_top_fanout      4

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Capacity kept back for the detailed router, by layer. M2 and M3 carry the
# cell pins and keep a quarter. The upper layers have no pins, and the band's
# horizontal bank buses need their tracks, so they keep a tenth.
set route_adjustments      {M2 0.25 M3 0.25 M4 0.10 M5 0.10 M6 0.10 M7 0.10}
set grt_setup_margin       5
set grt_hold_margin        10

# ----------------------------------------------------------------------------
# Long nets
# ----------------------------------------------------------------------------

# The SRAM read nets route on M4 to M7 alone. M2 and M3 have 1.8 to 2.3
# times the resistance of M4, and left free the detailed router laid one
# read net 94 um on them in one build and not in another. Other long nets
# stay free, because with the 2,807 nets whose pins span 60 um or more on
# these layers too, detailed routing had not ended after 34 minutes.
set long_net_pins          rd_out*
set long_net_layers        M4-M7

# The range is off in release 2.2's layout. With the spares in place it left
# +3.4 ps of setup at SS after detailed routing against +37.9 ps without it,
# the recovery stage then missed its 35 ps floor (+5.2 ps), and detailed
# routing took about 25 minutes and the recovery stage 56 against a few
# minutes without it (runs/long_nets_2_2.rst, run 49). 1 turns it on.
set long_net_range         0

# ----------------------------------------------------------------------------
# Power recovery on the routed database
# ----------------------------------------------------------------------------

# The floors are release 2.0's own figures after routing at 833.3 ps,
# rounded down (setup +35.8 ps at slow, hold +8.6 ps at fast), which the
# sign-off read as +51.6 ps and +7.2 ps. The sizing tries its margins in
# turn.
set recover_setup_margins  {40 50 30}
set recover_hold_margin    9
set recover_setup_floor    35
set recover_hold_floor     8.6

# The setup repair after the new wires ends a few ps short of its margin
# on the lane products and egress entries (run 63: +34.8 ps at a margin of
# 35 ps), so it aims 5 ps past the floor.
set recover_repair_margin  40

# A buffer goes where its driver keeps 60 ps of setup and its loads 20 ps
# of hold without it, and the net that it leaves spans 10 um at most.
set recover_unbuffer_setup 60
set recover_unbuffer_hold  20
set recover_unbuffer_reach 10

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

set drt_end_iterations     64

# The filler placer matches the threshold implant of the neighbours, so every
# flavor in use has its own fillers.
set fill_cells             {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                            FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
