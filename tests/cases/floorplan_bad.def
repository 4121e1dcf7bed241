# Floorplan that the floorplan check must fail: the north-west macro of
# channel 0 is turned N instead of FN, and trc0_valid is on the north
# edge. It holds no standard cells and no scan chains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4819420 1204960 ) ;
ROW ROW_0 unithd 5520 5440 N DO 10453 BY 1 STEP 460 0 ;
ROW ROW_438 unithd 5520 1196800 N DO 10453 BY 1 STEP 460 0 ;
COMPONENTS 8 ;
    - u_ch0/u_sram0/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 305900 757960 ) N ;
    - u_ch0/u_sram1/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1049260 757960 ) N ;
    - u_ch0/u_sram2/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 305900 25860 ) S ;
    - u_ch0/u_sram3/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1049260 25860 ) FS ;
    - u_ch1/u_sram0/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 3367200 757960 ) FN ;
    - u_ch1/u_sram1/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 4110560 757960 ) N ;
    - u_ch1/u_sram2/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 3367200 25860 ) S ;
    - u_ch1/u_sram3/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 4110560 25860 ) FS ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -2404190 -1600 ) ( 2404190 1600 )
        + FIXED ( 2409710 1188640 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -2404190 -1600 ) ( 2404190 1600 )
        + FIXED ( 2409710 1175040 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 600000 ) N ;
    - trc0_valid + NET trc0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1918430 1204717 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2000000 1204717 ) N ;
END PINS
BLOCKAGES 8 ;
    - PLACEMENT + COMPONENT u_ch0/u_sram0/u_macro RECT ( 301900 753960 ) ( 993000 1178500 ) ;
    - PLACEMENT + COMPONENT u_ch0/u_sram1/u_macro RECT ( 1045260 753960 ) ( 1736360 1178500 ) ;
    - PLACEMENT + COMPONENT u_ch0/u_sram2/u_macro RECT ( 301900 21860 ) ( 993000 446400 ) ;
    - PLACEMENT + COMPONENT u_ch0/u_sram3/u_macro RECT ( 1045260 21860 ) ( 1736360 446400 ) ;
    - PLACEMENT + COMPONENT u_ch1/u_sram0/u_macro RECT ( 3363200 753960 ) ( 4054300 1178500 ) ;
    - PLACEMENT + COMPONENT u_ch1/u_sram1/u_macro RECT ( 4106560 753960 ) ( 4797660 1178500 ) ;
    - PLACEMENT + COMPONENT u_ch1/u_sram2/u_macro RECT ( 3363200 21860 ) ( 4054300 446400 ) ;
    - PLACEMENT + COMPONENT u_ch1/u_sram3/u_macro RECT ( 4106560 21860 ) ( 4797660 446400 ) ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN
