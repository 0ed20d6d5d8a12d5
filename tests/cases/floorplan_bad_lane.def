VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tbims_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 911040 1016820 ) ;
ROW ROW_1 CoreSite 713280 11340 FS DO 396 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 7680 457380 FS DO 1866 BY 1 STEP 480 0 ;
ROW ROW_265 CoreSite 713280 1001700 N DO 396 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_bank0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 7680 789490 ) N ;
    - u_bank1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 7680 7560 ) N ;
    - ev_valid_q$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 731520 162540 ) FS ;
    - ro_valid$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 825600 956340 ) FS ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -501275 ) ( 1100 501275 )
        + FIXED ( 890680 508615 ) N ;
    - ev_valid + NET ev_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 740160 360 ) N ;
    - ro_valid + NET ro_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 840000 360 ) N ;
END PINS
END DESIGN
