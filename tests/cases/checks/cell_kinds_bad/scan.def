VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
    - TAP_TAPCELL_ROW_0_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 5520 10880 ) N ;
    - u_ch0/_1965_ sky130_fd_sc_hd__a221o_1 + PLACED ( 20000 10880 ) N ;
    - u_ch0/u_walker/end_q$_DFF_P_ sky130_fd_sc_hd__sdfxtp_2 + PLACED ( 40000 10880 ) N ;
END COMPONENTS
END DESIGN
