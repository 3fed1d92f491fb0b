VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_access_shifted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1000000 ) ;
ROW ROW_0 unithd 20240 21760 N DO 3000 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 20240 971360 FS DO 3000 BY 1 STEP 460 0 ;
TRACKS X 460 DO 1630 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 1086 STEP 920 LAYER met4 ;
COMPONENTS 1 ;
    - u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 901600 200000 ) W ;
END COMPONENTS
END DESIGN
