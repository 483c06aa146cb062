VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_buffers_unplaced ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - launch_q SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - capture_q SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2500 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
NETS 4 ;
    - clk ( PIN clk ) ( launch_q CLK ) ( capture_q CLK ) + USE CLOCK ;
    - launch ( launch_q QN ) ( hold1 A ) + USE SIGNAL ;
    - shifted ( hold1 Y ) ( capture_q SI ) + USE SIGNAL ;
    - dangling ( hold2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
