VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_reach_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1210000 20000 ) ;
ROW ROW_1 CoreSite 5000 5000 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5000 8780 FS DO 2500 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - spare_c0r0_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 600000 5000 ) N ;
    - spare_c0r0_nand2_1_0 sg13g2_nand2_1 + PLACED ( 10000 5000 ) N ;
    - spare_c0r0_tielo_0 sg13g2_tielo + PLACED ( 1100000 5000 ) N ;
    - spare_rf0_aclk_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 20000 8780 ) FS ;
    - reg_near sg13g2_sdfrbpq_1 + PLACED ( 40000 8780 ) FS ;
    - reg_far sg13g2_sdfrbpq_1 + PLACED ( 1150000 8780 ) FS ;
END COMPONENTS
NETS 1 ;
    - aclk ( spare_rf0_aclk_sdfrbpq_1_0 CLK ) ( reg_near CLK ) ( reg_far CLK ) + USE CLOCK ;
END NETS
END DESIGN
