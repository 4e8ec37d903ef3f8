VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fap_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 CoreSite 10080 15120 N DO 300 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_logic_0 sg13g2_nand2_1 + PLACED ( 10080 15120 ) N ;
    - u_logic_1 sg13g2_nand2_1 + PLACED ( 12000 15120 ) N ;
    - u_logic_2 sg13g2_nand2_1 + PLACED ( 13920 15120 ) N ;
    - u_logic_3 sg13g2_nand2_1 + PLACED ( 15840 15120 ) N ;
    - u_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 17760 15120 ) N ;
    - u_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 30000 15120 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 42000 15120 ) N ;
    - hold2 sg13g2_buf_1 + PLACED ( 46000 15120 ) N ;
    - hold3 sg13g2_nand2_1 + PLACED ( 50000 15120 ) N ;
    - fill_0 sg13g2_fill_8 + PLACED ( 60000 15120 ) N ;
    - fill_1 sg13g2_fill_8 + PLACED ( 64000 15120 ) N ;
    - decap_0 sg13g2_decap_8 + PLACED ( 68000 15120 ) N ;
END COMPONENTS
END DESIGN
