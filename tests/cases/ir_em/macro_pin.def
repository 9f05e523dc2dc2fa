# One delay-line macro whose VDD! pin takes a Metal5 strap's current along its length
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 200000 ) ;
VIAS 1 ;
    - via4_5_4420_6000_9_9_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 50 50 5  + ROWCOL 9 9  ;
END VIAS
COMPONENTS 1 ;
    - u_sram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 10000 10000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( u_sram VDD! ) ( u_sram VDDARRAY! ) + USE POWER
      + ROUTED Metal5 6000 + SHAPE STRIPE ( 12000 30000 ) ( 100000 30000 )
      NEW Metal5 0 + SHAPE STRIPE ( 18355 30000 ) via4_5_4420_6000_9_9_480_480 ;
END SPECIALNETS
END DESIGN
