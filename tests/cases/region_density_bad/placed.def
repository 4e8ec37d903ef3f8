VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fap_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3030000 2090000 ) ;
ROW ROW_LANE_1 CoreSite 100320 500220 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_BACK_END CoreSite 2400000 1000080 N DO 104 BY 1 STEP 480 0 ;
ROW ROW_LANE_0 CoreSite 100320 1500660 N DO 104 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_lane_0_a sg13g2_sdfrbpq_1 + PLACED ( 100320 1500660 ) N ;
    - u_lane_0_b sg13g2_sdfrbpq_1 + PLACED ( 120000 1500660 ) N ;
    - u_lane_0_c sg13g2_sdfrbpq_1 + PLACED ( 130080 1500660 ) N ;
    - u_lane_1 sg13g2_nand2_1 + PLACED ( 100320 500220 ) N ;
    - u_back_end sg13g2_nand2_1 + PLACED ( 2400000 1000080 ) N ;
    - u_fill sg13g2_fill_8 + PLACED ( 2410000 1000080 ) N ;
END COMPONENTS
END DESIGN
