VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wire_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 unithd 5520 5440 N DO 60 BY 1 STEP 460 0 ;
TRACKS X 170 DO 117 STEP 340 LAYER met1 ;
TRACKS Y 170 DO 58 STEP 340 LAYER met1 ;
VIAS 2 ;
    - via4_5_1600_480_1_4_400_400 + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4  + CUTSPACING 200 200  + ENCLOSURE 90 60 100 65  + ROWCOL 1 4  ;
    - via5_6_1600_1600_1_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 400 400 400 400  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CLOCK_NDR
      + LAYER met1 WIDTH 280 SPACING 280
      + LAYER met2 WIDTH 280 SPACING 280
    ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - u_and sky130_fd_sc_hd__and2_1 + PLACED ( 6440 5440 ) N ;
    - u_buf sky130_fd_sc_hd__buf_2 + PLACED ( 9200 5440 ) N ;
    - spare_inv_1 sky130_fd_sc_hd__inv_1 + PLACED ( 12880 5440 ) N ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -300 ) ( 70 300 )
        + PLACED ( 7130 300 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -400 ) ( 300 400 )
        + PLACED ( 39700 10540 ) W ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -16000 -800 ) ( 16000 800 )
        + FIXED ( 20000 15000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 5520 8160 ) ( 33120 8160 )
      NEW met4 1600 + SHAPE STRIPE ( 20010 2000 ) ( 20010 18000 )
      NEW met4 0 + SHAPE STRIPE ( 20010 15000 ) via5_6_1600_1600_1_1_1600_1600
      NEW met5 1600 + SHAPE STRIPE ( 4000 15000 ) ( 36000 15000 ) ;
    - VSS ( * VGND ) + USE GROUND
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 5520 5440 ) ( 33120 5440 )
      NEW met4 1600 + SHAPE STRIPE ( 25530 2000 ) ( 25530 18000 )
      NEW met4 0 + SHAPE STRIPE ( 25530 5440 ) via4_5_1600_480_1_4_400_400 ;
END SPECIALNETS
NETS 5 ;
    - a ( PIN a ) ( u_and A ) + USE SIGNAL
      + ROUTED met2 ( 7130 300 0 ) ( 7130 6970 ) M1M2_PR
      NEW met1 ( 6670 6970 ) ( 7130 6970 )
      NEW met1 ( 6670 6970 ) L1M1_PR ;
    - clk_net ( u_and B ) + USE CLOCK + NONDEFAULTRULE CLOCK_NDR
      + ROUTED met3 ( 8050 2000 ) via4_5_1600_480_1_4_400_400
      NEW met2 ( 8050 2000 ) M2M3_PR
      NEW met2 ( 8050 2000 ) ( 8050 6290 ) M1M2_PR_M
      NEW met1 ( 8050 6290 ) ( 6900 6290 )
      NEW met1 TAPER ( 6900 6290 ) L1M1_PR ;
    - n1 ( u_and X ) ( u_buf A ) + USE SIGNAL
      + ROUTED met1 ( 7590 7140 ) ( 9430 7140 ) M1M2_PR_M
      NEW met2 ( 9430 7140 ) ( 9430 9010 )
      NEW met2 ( 9430 9010 ) M2M3_PR
      NEW met3 ( 9430 9010 ) ( 10110 9010 )
      NEW met3 ( 10110 9010 ) ( 10110 9690 )
      NEW met3 ( 10110 9690 ) ( 11270 9690 )
      NEW met1 ( 7590 7140 ) L1M1_PR
      NEW met1 ( 9430 7140 ) RECT ( -100 -70 100 70 )
      NEW met1 ( 9430 7140 ) L1M1_PR ;
    - spare_n ( spare_inv_1 Y ) + USE SIGNAL
      + ROUTED met1 ( 13110 6970 ) L1M1_PR
      NEW met1 ( 13110 6970 ) ( 13570 6970 ) ;
    - y ( PIN y ) ( u_buf X ) + USE SIGNAL
      + ROUTED met1 ( 10350 6800 ) L1M1_PR
      NEW met1 ( 10350 6800 ) M1M2_PR
      NEW met2 ( 10350 6800 ) ( 10350 10540 ) M2M3_PR
      NEW met3 ( 10350 10540 ) ( 39700 * 0 ) ;
END NETS
END DESIGN
