VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 5 ;
    - TAP_TAPCELL_ROW_0_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 5520 10880 ) N ;
    - u_ch0/_1965_ sky130_fd_sc_hd__a221o_2 + PLACED ( 20000 10880 ) N ;
    - u_ch0/u_walker/end_q$_DFF_P_ sky130_fd_sc_hd__sdfxtp_2 + PLACED ( 40000 10880 ) N ;
    - clkbuf_leaf_0_clk_core sky130_fd_sc_hd__clkbuf_8 + PLACED ( 50000 10880 ) N ;
END COMPONENTS
END DESIGN
