# ============================================================================
# floorplan_spares.def
# Deliberate bad input for check_floorplan
# ============================================================================
# The floorplan of floorplan_broken.def with two flops tied low on CLK, D,
# SI and SE and open at QN. spare_c00_flop_0 stands in the spare list
# floorplan_spares.txt and must be accepted. stray_flop_q does not, and the
# check must name it as on no clock port and on no chain.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rs_encoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 160650 ) ( 167184 160650 ) ( 167184 88290 ) ( 257202 88290 ) ( 257202 0 ) ;
COMPONENTS 20 ;
    - gen_bank\[0\].u_bank.u_sram fakeram7_64x256 + FIXED ( 5078 110784 ) FN ;
    - gen_bank\[1\].u_bank.u_sram fakeram7_64x256 + FIXED ( 48328 110784 ) N ;
    - gen_bank\[2\].u_bank.u_sram fakeram7_64x256 + FIXED ( 85578 110784 ) FN ;
    - gen_bank\[3\].u_bank.u_sram fakeram7_64x256 + FIXED ( 128828 110784 ) N ;
    - gen_bank\[4\].u_bank.u_sram fakeram7_64x256 + FIXED ( 97148 3096 ) S ;
    - gen_bank\[5\].u_bank.u_sram fakeram7_64x256 + FIXED ( 140398 3096 ) S ;
    - gen_bank\[6\].u_bank.u_sram fakeram7_64x256 + FIXED ( 177648 3096 ) S ;
    - gen_bank\[7\].u_bank.u_sram fakeram7_64x256 + FIXED ( 220898 3096 ) FS ;
    - scan_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 70200 ) N ;
    - scan_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 23000 70200 ) N ;
    - scan_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 26000 70200 ) N ;
    - scan_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 29000 70200 ) N ;
    - scan_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 32000 70200 ) N ;
    - scan_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 35000 70200 ) N ;
    - scan_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 38000 70200 ) N ;
    - scan_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 41000 70200 ) N ;
    - spare_c00_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 60000 70200 ) N ;
    - spare_c00_tie TIELOx1_ASAP7_75t_R + FIXED ( 61350 70200 ) N ;
    - stray_flop_q SDFHx1_ASAP7_75t_R + PLACED ( 70000 70200 ) N ;
    - stray_tie TIELOx1_ASAP7_75t_R + PLACED ( 71350 70200 ) N ;
END COMPONENTS
PINS 20 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 20004 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 21012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2508 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 80000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3008 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 80500 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3508 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 81000 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4008 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 81500 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4508 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 82000 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5008 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 82500 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5508 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 83000 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 6008 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 83500 42 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 257160 60012 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 200000 88248 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT RECT ( 3078 108784 ) ( 83578 159584 ) ;
    - PLACEMENT RECT ( 83578 108784 ) ( 164078 159584 ) ;
    - PLACEMENT RECT ( 95148 1096 ) ( 175648 51896 ) ;
    - PLACEMENT RECT ( 175648 1096 ) ( 220898 51896 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 10000 1080 ) ( 10000 159570 )
      NEW M9 1600 + SHAPE STRIPE ( 1080 80000 ) ( 256122 80000 ) ;
END SPECIALNETS
NETS 22 ;
    - core_clk ( PIN core_clk ) ( scan_flop_0 CLK ) ( scan_flop_1 CLK ) ( scan_flop_2 CLK ) ( scan_flop_3 CLK ) ( scan_flop_4 CLK ) ( scan_flop_5 CLK ) ( scan_flop_6 CLK ) ( scan_flop_7 CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( scan_flop_0 SE ) ( scan_flop_1 SE ) ( scan_flop_2 SE ) ( scan_flop_3 SE ) ( scan_flop_4 SE ) ( scan_flop_5 SE ) ( scan_flop_6 SE ) ( scan_flop_7 SE ) + USE SIGNAL ;
    - ring_out_valid ( PIN ring_out_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_flop_0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_flop_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_flop_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( scan_flop_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_flop_2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_flop_3 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_flop_3 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( scan_flop_4 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( scan_flop_4 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( scan_flop_5 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( scan_flop_5 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( scan_flop_6 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( scan_flop_6 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( scan_flop_7 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( scan_flop_7 QN ) + USE SIGNAL ;
    - spare_c00_low ( spare_c00_tie L ) ( spare_c00_flop_0 CLK ) ( spare_c00_flop_0 D ) ( spare_c00_flop_0 SI ) ( spare_c00_flop_0 SE ) + USE SIGNAL ;
    - stray_low ( stray_tie L ) ( stray_flop_q CLK ) ( stray_flop_q D ) ( stray_flop_q SI ) ( stray_flop_q SE ) + USE SIGNAL ;
END NETS
END DESIGN
