VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_dout_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 800000 ) ;
COMPONENTS 3 ;
    - u_ram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 100000 300000 ) N ;
    - u_near sky130_fd_sc_hd__dfxtp_1 + PLACED ( 240120 282880 ) N ;
    - u_far sky130_fd_sc_hd__dfxtp_1 + PLACED ( 700040 100640 ) N ;
END COMPONENTS
NETS 3 ;
    - read_near ( u_ram dout0[0] ) ( u_near D )
      + ROUTED met4 ( 241630 300530 ) ( * 290000 )
      NEW met3 ( 241630 290000 ) ( * 284000 ) ;
    - read_far ( u_ram dout0[1] ) ( u_far D )
      + ROUTED met4 ( 253870 300530 ) ( * 250000 )
      NEW met3 ( 253870 250000 ) ( 701550 * )
      NEW met2 ( 701550 250000 ) ( * 101800 ) ;
    - read_open ( u_ram dout0[2] ) ;
END NETS
END DESIGN
