# ============================================================================
# spares_settings.tcl
# Settings of the spares_sparse.def case
# ============================================================================

# The mix of flow/settings.tcl on a grid of one cluster in the lower arm and
# two in the band.

set sram_master            fakeram7_64x256
set core_margin            1.08
set spare_mix              {nand2 NAND2x1 2  nor2 NOR2x1 2  inv INVx2 2  and2 AND2x2 1  or2 OR2x2 1
                            aoi21 AOI21x1 1  oai21 OAI21x1 1  aoi22 AOI22x1 1  oai22 OAI22x1 1
                            xor2 XOR2x2 1  xnor2 XNOR2x2 1  buf BUFx2 1  bufstrong BUFx6f 1}
set spare_flop             SDFHx1
set spare_tie              TIELOx1
set spare_vt               R
set spare_regions          {lower 1 1 2  band 2 1 1}
set spare_reach            15.0
set control_units          {u_regs u_ring u_scheduler u_ingress u_egress}
set control_excluded       {u_ingress.data_q* u_ingress.pair_data_* u_egress.output_data_q* u_egress.spare_data_q*}
