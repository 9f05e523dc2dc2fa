# The strap crossing with its two loads, and a second Metal5 strap that the analysis never reached
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_2200_2000_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 470 420  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 2 ;
    - u_load0 sg13g2_inv_1 + PLACED ( 19280 48110 ) N ;
    - u_load1 sg13g2_inv_1 + PLACED ( 79280 48110 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 50000 2000 ) ( 50000 98000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 2000 50000 ) ( 98000 50000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 50000 ) via5_6_2200_2000_1_2_840_840
      NEW Metal5 2000 + SHAPE STRIPE ( 2000 90000 ) ( 98000 90000 ) ;
END SPECIALNETS
END DESIGN
