VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - input1 sky130_fd_sc_hd__buf_8 + PLACED ( 10000 10880 ) N ;
    - hold1 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 20000 10880 ) N ;
    - u_reset_sync/async_stage\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_2 + PLACED ( 30000 10880 ) N ;
    - u_reset_sync/async_stage\[1\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_2 + PLACED ( 50000 10880 ) N ;
END COMPONENTS
PINS 1 ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - rst_n ( PIN rst_n ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 X ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 X ) ( u_reset_sync/async_stage\[0\]$_DFF_PN0_ RESET_B ) ( u_reset_sync/async_stage\[1\]$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
