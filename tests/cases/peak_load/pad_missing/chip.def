VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN peak_load ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
VIAS 1 ;
    - via1_2_2000_440_1_4_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 13 ;
    - u_iovdd_pad sg13g2_IOPadIOVdd + FIXED ( 200000 70000 ) N ;
    - IO_BOND_u_iovdd_pad bondpad_70x70 + FIXED ( 205000 0 ) N ;
    - u_vss_pad sg13g2_IOPadVss + FIXED ( 300000 70000 ) N ;
    - IO_BOND_u_vss_pad bondpad_70x70 + FIXED ( 305000 0 ) N ;
    - IO_FILL_IO_WEST_0_0 sg13g2_Filler200 + FIXED ( 70000 330000 ) FW ;
    - IO_FILL_IO_WEST_0_1 sg13g2_Filler200 + FIXED ( 70000 331000 ) FW ;
    - i1 sg13g2_inv_1 + PLACED ( 300000 300000 ) N ;
    - i2 sg13g2_inv_1 + PLACED ( 301440 300000 ) N ;
    - f1 sg13g2_fill_2 + PLACED ( 302880 300000 ) N ;
    - i3 sg13g2_inv_1 + PLACED ( 303840 300000 ) N ;
    - f2 sg13g2_fill_4 + PLACED ( 305280 300000 ) N ;
    - i4 sg13g2_inv_1 + PLACED ( 307200 300000 ) N ;
    - f3 sg13g2_fill_8 + PLACED ( 308640 300000 ) N ;
END COMPONENTS
SPECIALNETS 3 ;
    - IOVDD ( IO_BOND_u_iovdd_pad pad ) + USE POWER ;
    - VSS ( IO_BOND_u_vss_pad pad ) + USE GROUND ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 300000 303780 ) ( 312480 303780 )
      NEW Metal2 2000 + SHAPE STRIPE ( 306000 250000 ) ( 306000 320000 )
      NEW TopMetal2 12000 + SHAPE RING ( 20000 270000 ) ( 380000 270000 )
      NEW TopMetal2 12000 + SHAPE RING ( 20000 380000 ) ( 380000 380000 )
      NEW TopMetal1 12000 + SHAPE RING ( 20000 270000 ) ( 20000 380000 )
      NEW TopMetal1 12000 + SHAPE RING ( 380000 270000 ) ( 380000 380000 )
      NEW Metal1 0 + SHAPE STRIPE ( 306000 303780 ) via1_2_2000_440_1_4_410_410 ;
END SPECIALNETS
END DESIGN
