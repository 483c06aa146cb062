VERSION 5.8 ;
DESIGN rs_encoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + FIXED ( 2160 1080 ) N ;
    - u_c INVx1_ASAP7_75t_R + FIXED ( 3240 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - net_a ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1125 1215 ) ( 2205 * )
      NEW M1 ( 1125 1215 ) VIA12
      NEW M1 ( 2205 1215 ) VIA12 ;
    - net_b ( u_b Y ) ( u_c A ) + USE SIGNAL
      + ROUTED M2 ( 2295 1251 ) ( 3285 * )
      NEW M1 ( 2295 1251 ) VIA12
      NEW M1 ( 3285 1251 ) VIA12 ;
    - net_c ( u_c Y ) + USE SIGNAL ;
END NETS
END DESIGN
