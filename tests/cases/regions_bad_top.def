VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tbims ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5877600 1198260 ) ;
ROW ROW_0 CoreSite 7680 7560 FS DO 12213 BY 1 STEP 480 0 ;
ROW ROW_312 CoreSite 7680 1186920 N DO 12213 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_lane0 tbims_lane + FIXED ( 87680 90720 ) N ;
    - u_lane1 tbims_lane + FIXED ( 1076000 90720 ) N ;
    - u_lane2 tbims_lane + FIXED ( 3943280 90720 ) FN ;
    - u_lane3 tbims_lane + FIXED ( 4901600 90720 ) FN ;
    - u_sram0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2034320 90720 ) FS ;
    - u_sram1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 3098800 90720 ) FS ;
    - u_sram2 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2034320 897300 ) N ;
    - u_sram3 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 3098800 897300 ) N ;
END COMPONENTS
END DESIGN
