# ============================================================================
# eco_spares.def
# ECO layout case of check_spares
# ============================================================================
# Three clusters of an ECO layout, c00 in the lower arm and c20 and c21 in
# the band, as spares_settings.tcl asks. The ECO took three spares of c00:
# NAND2 spare_c00_nand2_0 and AOI21 spare_c00_aoi21_0, whose B stays low,
# feed two counter registers, and BUF spare_c00_buf_0 repeats the NAND2's
# output. Every other spare is unused.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rs_encoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 163620 ) ( 170046 163620 ) ( 170046 89910 ) ( 261630 89910 ) ( 261630 0 ) ;
COMPONENTS 68 ;
    - gen_bank\[0\].u_bank.u_sram fakeram7_64x256 + FIXED ( 6536 113760 ) FN ;
    - gen_bank\[1\].u_bank.u_sram fakeram7_64x256 + FIXED ( 49786 113760 ) N ;
    - gen_bank\[2\].u_bank.u_sram fakeram7_64x256 + FIXED ( 87036 113760 ) FN ;
    - gen_bank\[3\].u_bank.u_sram fakeram7_64x256 + FIXED ( 130286 113760 ) N ;
    - gen_bank\[4\].u_bank.u_sram fakeram7_64x256 + FIXED ( 6536 3096 ) S ;
    - gen_bank\[5\].u_bank.u_sram fakeram7_64x256 + FIXED ( 49786 3096 ) FS ;
    - gen_bank\[6\].u_bank.u_sram fakeram7_64x256 + FIXED ( 87036 3096 ) S ;
    - gen_bank\[7\].u_bank.u_sram fakeram7_64x256 + FIXED ( 130286 3096 ) FS ;
    - spare_c00_and2_0 AND2x2_ASAP7_75t_R + FIXED ( 175122 11610 ) FS ;
    - spare_c00_aoi21_0 AOI21x1_ASAP7_75t_R + FIXED ( 175770 11610 ) FS ;
    - spare_c00_aoi22_0 AOI22x1_ASAP7_75t_R + FIXED ( 173502 11880 ) N ;
    - spare_c00_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 175770 11880 ) N ;
    - spare_c00_bufstrong_0 BUFx6f_ASAP7_75t_R + FIXED ( 176040 11880 ) N ;
    - spare_c00_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 173610 12150 ) FS ;
    - spare_c00_flop_1 SDFHx1_ASAP7_75t_R + FIXED ( 174960 12150 ) FS ;
    - spare_c00_inv_0 INVx2_ASAP7_75t_R + FIXED ( 174690 11610 ) FS ;
    - spare_c00_inv_1 INVx2_ASAP7_75t_R + FIXED ( 174906 11610 ) FS ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 173394 11610 ) FS ;
    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 173718 11610 ) FS ;
    - spare_c00_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 174042 11610 ) FS ;
    - spare_c00_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 174366 11610 ) FS ;
    - spare_c00_oai21_0 OAI21x1_ASAP7_75t_R + FIXED ( 176202 11610 ) FS ;
    - spare_c00_oai22_0 OAI22x1_ASAP7_75t_R + FIXED ( 174042 11880 ) N ;
    - spare_c00_or2_0 OR2x2_ASAP7_75t_R + FIXED ( 175446 11610 ) FS ;
    - spare_c00_tie TIELOx1_ASAP7_75t_R + FIXED ( 176310 12150 ) FS ;
    - spare_c00_xnor2_0 XNOR2x2_ASAP7_75t_R + FIXED ( 175176 11880 ) N ;
    - spare_c00_xor2_0 XOR2x2_ASAP7_75t_R + FIXED ( 174582 11880 ) N ;
    - spare_c20_and2_0 AND2x2_ASAP7_75t_R + FIXED ( 13554 61560 ) N ;
    - spare_c20_aoi21_0 AOI21x1_ASAP7_75t_R + FIXED ( 14202 61560 ) N ;
    - spare_c20_aoi22_0 AOI22x1_ASAP7_75t_R + FIXED ( 11934 61830 ) FS ;
    - spare_c20_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 14202 61830 ) FS ;
    - spare_c20_bufstrong_0 BUFx6f_ASAP7_75t_R + FIXED ( 14472 61830 ) FS ;
    - spare_c20_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 12690 62100 ) N ;
    - spare_c20_inv_0 INVx2_ASAP7_75t_R + FIXED ( 13122 61560 ) N ;
    - spare_c20_inv_1 INVx2_ASAP7_75t_R + FIXED ( 13338 61560 ) N ;
    - spare_c20_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 11826 61560 ) N ;
    - spare_c20_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 12150 61560 ) N ;
    - spare_c20_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 12474 61560 ) N ;
    - spare_c20_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 12798 61560 ) N ;
    - spare_c20_oai21_0 OAI21x1_ASAP7_75t_R + FIXED ( 14634 61560 ) N ;
    - spare_c20_oai22_0 OAI22x1_ASAP7_75t_R + FIXED ( 12474 61830 ) FS ;
    - spare_c20_or2_0 OR2x2_ASAP7_75t_R + FIXED ( 13878 61560 ) N ;
    - spare_c20_tie TIELOx1_ASAP7_75t_R + FIXED ( 14040 62100 ) N ;
    - spare_c20_xnor2_0 XNOR2x2_ASAP7_75t_R + FIXED ( 13608 61830 ) FS ;
    - spare_c20_xor2_0 XOR2x2_ASAP7_75t_R + FIXED ( 13014 61830 ) FS ;
    - spare_c21_and2_0 AND2x2_ASAP7_75t_R + FIXED ( 53554 61560 ) N ;
    - spare_c21_aoi21_0 AOI21x1_ASAP7_75t_R + FIXED ( 54202 61560 ) N ;
    - spare_c21_aoi22_0 AOI22x1_ASAP7_75t_R + FIXED ( 51934 61830 ) FS ;
    - spare_c21_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 54202 61830 ) FS ;
    - spare_c21_bufstrong_0 BUFx6f_ASAP7_75t_R + FIXED ( 54472 61830 ) FS ;
    - spare_c21_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 52690 62100 ) N ;
    - spare_c21_inv_0 INVx2_ASAP7_75t_R + FIXED ( 53122 61560 ) N ;
    - spare_c21_inv_1 INVx2_ASAP7_75t_R + FIXED ( 53338 61560 ) N ;
    - spare_c21_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 51826 61560 ) N ;
    - spare_c21_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 52150 61560 ) N ;
    - spare_c21_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 52474 61560 ) N ;
    - spare_c21_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 52798 61560 ) N ;
    - spare_c21_oai21_0 OAI21x1_ASAP7_75t_R + FIXED ( 54634 61560 ) N ;
    - spare_c21_oai22_0 OAI22x1_ASAP7_75t_R + FIXED ( 52474 61830 ) FS ;
    - spare_c21_or2_0 OR2x2_ASAP7_75t_R + FIXED ( 53878 61560 ) N ;
    - spare_c21_tie TIELOx1_ASAP7_75t_R + FIXED ( 54040 62100 ) N ;
    - spare_c21_xnor2_0 XNOR2x2_ASAP7_75t_R + FIXED ( 53608 61830 ) FS ;
    - spare_c21_xor2_0 XOR2x2_ASAP7_75t_R + FIXED ( 53014 61830 ) FS ;
    - u_regs.clear_pending_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 178000 14310 ) N ;
    - u_regs.gen_counter\[0\].count_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 180000 15390 ) FS ;
    - u_regs.gen_counter\[1\].count_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 182000 16470 ) N ;
    - u_ring.request_data_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 176000 17550 ) FS ;
    - u_ingress.write_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 66150 ) FS ;
END COMPONENTS
BLOCKAGES 4 ;
    - PLACEMENT RECT ( 4536 1096 ) ( 85036 51896 ) ;
    - PLACEMENT RECT ( 4536 111760 ) ( 85036 162560 ) ;
    - PLACEMENT RECT ( 85036 1096 ) ( 165536 51896 ) ;
    - PLACEMENT RECT ( 85036 111760 ) ( 165536 162560 ) ;
END BLOCKAGES
NETS 8 ;
    - spare_c00_low
      ( spare_c00_nand2_1 A ) ( spare_c00_nand2_1 B ) ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B )
      ( spare_c00_nor2_1 A ) ( spare_c00_nor2_1 B ) ( spare_c00_inv_0 A ) ( spare_c00_inv_1 A )
      ( spare_c00_and2_0 A ) ( spare_c00_and2_0 B ) ( spare_c00_or2_0 A ) ( spare_c00_or2_0 B )
      ( spare_c00_aoi21_0 B ) ( spare_c00_oai21_0 A1 ) ( spare_c00_oai21_0 A2 ) ( spare_c00_oai21_0 B )
      ( spare_c00_aoi22_0 A1 ) ( spare_c00_aoi22_0 A2 ) ( spare_c00_aoi22_0 B1 ) ( spare_c00_aoi22_0 B2 )
      ( spare_c00_oai22_0 A1 ) ( spare_c00_oai22_0 A2 ) ( spare_c00_oai22_0 B1 ) ( spare_c00_oai22_0 B2 )
      ( spare_c00_xor2_0 A ) ( spare_c00_xor2_0 B ) ( spare_c00_xnor2_0 A ) ( spare_c00_xnor2_0 B )
      ( spare_c00_bufstrong_0 A ) ( spare_c00_flop_0 CLK ) ( spare_c00_flop_0 D ) ( spare_c00_flop_0 SE )
      ( spare_c00_flop_0 SI ) ( spare_c00_flop_1 CLK ) ( spare_c00_flop_1 D ) ( spare_c00_flop_1 SE )
      ( spare_c00_flop_1 SI ) ( spare_c00_tie L ) + USE SIGNAL ;
    - spare_c20_low
      ( spare_c20_nand2_0 A ) ( spare_c20_nand2_0 B ) ( spare_c20_nand2_1 A ) ( spare_c20_nand2_1 B )
      ( spare_c20_nor2_0 A ) ( spare_c20_nor2_0 B ) ( spare_c20_nor2_1 A ) ( spare_c20_nor2_1 B )
      ( spare_c20_inv_0 A ) ( spare_c20_inv_1 A ) ( spare_c20_and2_0 A ) ( spare_c20_and2_0 B )
      ( spare_c20_or2_0 A ) ( spare_c20_or2_0 B ) ( spare_c20_aoi21_0 A1 ) ( spare_c20_aoi21_0 A2 )
      ( spare_c20_aoi21_0 B ) ( spare_c20_oai21_0 A1 ) ( spare_c20_oai21_0 A2 ) ( spare_c20_oai21_0 B )
      ( spare_c20_aoi22_0 A1 ) ( spare_c20_aoi22_0 A2 ) ( spare_c20_aoi22_0 B1 ) ( spare_c20_aoi22_0 B2 )
      ( spare_c20_oai22_0 A1 ) ( spare_c20_oai22_0 A2 ) ( spare_c20_oai22_0 B1 ) ( spare_c20_oai22_0 B2 )
      ( spare_c20_xor2_0 A ) ( spare_c20_xor2_0 B ) ( spare_c20_xnor2_0 A ) ( spare_c20_xnor2_0 B )
      ( spare_c20_buf_0 A ) ( spare_c20_bufstrong_0 A ) ( spare_c20_flop_0 CLK ) ( spare_c20_flop_0 D )
      ( spare_c20_flop_0 SE ) ( spare_c20_flop_0 SI ) ( spare_c20_tie L ) + USE SIGNAL ;
    - spare_c21_low
      ( spare_c21_nand2_0 A ) ( spare_c21_nand2_0 B ) ( spare_c21_nand2_1 A ) ( spare_c21_nand2_1 B )
      ( spare_c21_nor2_0 A ) ( spare_c21_nor2_0 B ) ( spare_c21_nor2_1 A ) ( spare_c21_nor2_1 B )
      ( spare_c21_inv_0 A ) ( spare_c21_inv_1 A ) ( spare_c21_and2_0 A ) ( spare_c21_and2_0 B )
      ( spare_c21_or2_0 A ) ( spare_c21_or2_0 B ) ( spare_c21_aoi21_0 A1 ) ( spare_c21_aoi21_0 A2 )
      ( spare_c21_aoi21_0 B ) ( spare_c21_oai21_0 A1 ) ( spare_c21_oai21_0 A2 ) ( spare_c21_oai21_0 B )
      ( spare_c21_aoi22_0 A1 ) ( spare_c21_aoi22_0 A2 ) ( spare_c21_aoi22_0 B1 ) ( spare_c21_aoi22_0 B2 )
      ( spare_c21_oai22_0 A1 ) ( spare_c21_oai22_0 A2 ) ( spare_c21_oai22_0 B1 ) ( spare_c21_oai22_0 B2 )
      ( spare_c21_xor2_0 A ) ( spare_c21_xor2_0 B ) ( spare_c21_xnor2_0 A ) ( spare_c21_xnor2_0 B )
      ( spare_c21_buf_0 A ) ( spare_c21_bufstrong_0 A ) ( spare_c21_flop_0 CLK ) ( spare_c21_flop_0 D )
      ( spare_c21_flop_0 SE ) ( spare_c21_flop_0 SI ) ( spare_c21_tie L ) + USE SIGNAL ;
    - pending_q
      ( u_regs.clear_pending_q$_DFF_P_ QN ) ( spare_c00_nand2_0 A ) ( spare_c00_aoi21_0 A1 ) + USE SIGNAL ;
    - select_2
      ( u_ring.request_data_q\[2\]$_DFFE_PP_ QN ) ( spare_c00_nand2_0 B ) ( spare_c00_aoi21_0 A2 ) + USE SIGNAL ;
    - eco_net_1
      ( spare_c00_nand2_0 Y ) ( spare_c00_buf_0 A ) + USE SIGNAL ;
    - eco_net_2
      ( spare_c00_aoi21_0 Y ) ( u_regs.gen_counter\[1\].count_q\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - eco_net_3
      ( spare_c00_buf_0 Y ) ( u_regs.gen_counter\[0\].count_q\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
END NETS
END DESIGN
