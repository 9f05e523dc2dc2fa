VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsk_adc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 934560 623700 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1927 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 4800 616140 FS DO 1927 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - line_north RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 4880 482950 ) N ;
    - line_south RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 4880 3780 ) N ;
END COMPONENTS
PINS 2 ;
    - link_clk + NET link_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 311640 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 934460 311640 ) N ;
END PINS
NETS 2 ;
    - link_clk ( PIN link_clk ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
END NETS
END DESIGN
