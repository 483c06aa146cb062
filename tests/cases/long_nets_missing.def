VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN long_nets_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 4 ;
    - gen_bank\[0\].u_sram fakeram7_64x256 + FIXED ( 0 0 ) N ;
    - u_xbar._01_ AND2x2_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
    - u_xbar._02_ AND2x2_ASAP7_75t_R + PLACED ( 60000 11080 ) N ;
    - u_egress._03_ BUFx2_ASAP7_75t_R + PLACED ( 150000 80000 ) N ;
END COMPONENTS
NETS 4 ;
    - _0001_ ( gen_bank\[0\].u_sram rd_out[0] ) ( u_xbar._01_ A ) + USE SIGNAL
      + ROUTED M4 ( 33250 2016 ) ( 60024 * )
      NEW M3 ( 60024 2016 ) ( * 10125 )
      NEW M3 ( 60024 2016 ) VIA34
      NEW M2 ( 60024 10125 ) VIA23
      NEW M1 ( 60024 10125 ) VIA12 ;
    - _0002_ ( u_xbar._02_ A ) + USE SIGNAL
      + ROUTED M4 ( 33250 2064 ) ( 59904 * )
      NEW M5 ( 59904 2064 ) ( * 11160 )
      NEW M4 ( 59904 2064 ) VIA45
      NEW M2 ( 59904 11205 ) RECT ( -9 -9 9 9 )
      NEW M3 ( 59904 11160 ) ( * 11205 )
      NEW M4 ( 59904 11160 ) VIA34
      NEW M2 ( 59904 11205 ) VIA23
      NEW M1 ( 59904 11205 ) VIA12 ;
    - _0003_ ( u_xbar._01_ Y ) ( u_egress._03_ A ) + USE SIGNAL
      + ROUTED M5 ( 60120 10125 ) ( * 80064 )
      NEW M4 ( 60120 80064 ) ( 150072 * )
      NEW M4 ( 60120 80064 ) VIA45
      NEW M4 ( 60120 10125 ) VIA45
      NEW M2 ( 150072 80064 ) VIA23 ;
    - _0004_ ( u_xbar._02_ Y ) ( gen_bank\[0\].u_sram wd_in[0] ) + USE SIGNAL
      + ROUTED M2 ( 33250 11205 ) ( 60120 * )
      NEW M1 ( 60120 11205 ) VIA12 ;
END NETS
END DESIGN
