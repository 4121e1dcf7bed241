# One met3 net 5 um below a macro, for the net table's bad input
VERSION 5.8 ;
DESIGN net_caps_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 200000 ) ;
GCELLGRID X 0 DO 73 STEP 6900 ;
GCELLGRID Y 0 DO 29 STEP 6900 ;
COMPONENTS 3 ;
    - u_macro block_macro + FIXED ( 0 100000 ) N ;
    - u_first sky130_fd_sc_hd__buf_4 + PLACED ( 0 0 ) N ;
    - u_second sky130_fd_sc_hd__buf_4 + PLACED ( 400000 0 ) N ;
END COMPONENTS
NETS 1 ;
    - wire_a ( u_first X ) ( u_second A ) + USE SIGNAL
      + ROUTED met3 ( 2000 95000 ) ( 402000 * ) ;
END NETS
END DESIGN
