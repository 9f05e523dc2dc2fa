VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN angara_dsk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1460640 2993760 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 3023 BY 1 STEP 480 0 ;
ROW ROW_791 CoreSite 4800 2986200 FS DO 3023 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_adc0 dsk_adc + FIXED ( 19200 2271780 ) N ;
    - u_adc1 dsk_adc + FIXED ( 19200 1515780 ) N ;
    - u_adc2 dsk_adc + FIXED ( 19200 759780 ) N ;
    - u_adc3 dsk_adc + FIXED ( 19200 3780 ) N ;
    - u_coef_table.g_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1326800 2205500 ) E ;
    - u_coef_table.g_macro\[1\].u_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1326800 1401020 ) W ;
    - u_capture.g_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1326800 620260 ) E ;
    - u_capture.g_macro\[1\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1326800 3780 ) E ;
END COMPONENTS
END DESIGN
