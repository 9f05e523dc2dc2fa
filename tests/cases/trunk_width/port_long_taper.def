# Port wire that leaves the pin through a via and stays at default width for 18.48 um on Metal4
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
NONDEFAULTRULES 1 ;
    - CLOCK_DOUBLE_WIDTH
      + LAYER Metal1 WIDTH 320 SPACING 360
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 3280 SPACING 1640
      + LAYER TopMetal2 WIDTH 4000 SPACING 2000 ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - u_root sg13g2_buf_8 + PLACED ( 10080 18900 ) N ;
    - u_leaf sg13g2_buf_8 + PLACED ( 40320 18900 ) N ;
    - u_flop0 sg13g2_dfrbpq_1 + PLACED ( 55200 15120 ) N ;
    - u_flop1 sg13g2_dfrbpq_1 + PLACED ( 55200 22680 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 79640 39060 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( u_root A ) + USE CLOCK + NONDEFAULTRULE CLOCK_DOUBLE_WIDTH
      + ROUTED Metal3 TAPER ( 79640 39060 ) ( 79280 * ) Via3_XY
      NEW Metal4 TAPER ( 79280 39060 ) ( * 20580 ) Via4_YX
      NEW Metal5 TAPER ( 79280 20580 ) ( 79010 * )
      NEW Metal5 ( 79010 20580 ) ( 11040 * )
      NEW Metal4 ( 11040 20580 ) Via4_YX
      NEW Metal3 ( 11040 20580 ) Via3_XY
      NEW Metal2 TAPER ( 11040 20580 ) Via2_YX
      NEW Metal1 TAPER ( 11040 20580 ) Via1_XY ;
    - clk_trunk ( u_root X ) ( u_leaf A ) + USE CLOCK + NONDEFAULTRULE CLOCK_DOUBLE_WIDTH
      + ROUTED Metal2 TAPER ( 15480 21000 ) ( * 23100 ) Via2_YX
      NEW Metal3 ( 15480 23100 ) ( 41360 * )
      NEW Metal2 TAPER ( 41360 23100 ) ( * 20580 )
      NEW Metal1 TAPER ( 15480 21000 ) Via1_XY
      NEW Metal1 TAPER ( 41360 20580 ) Via1_XY ;
    - clk_leaf ( u_leaf X ) ( u_flop0 CLK ) ( u_flop1 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 45600 21000 ) ( * 24000 ) ;
END NETS
END DESIGN
