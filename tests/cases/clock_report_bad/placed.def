VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fap_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
TRACKS X 0 DO 4166 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 4761 STEP 420 LAYER Metal1 ;
TRACKS X 0 DO 4166 STEP 480 LAYER Metal2 ;
TRACKS Y 0 DO 4761 STEP 420 LAYER Metal2 ;
TRACKS X 0 DO 4166 STEP 480 LAYER Metal3 ;
TRACKS Y 0 DO 4761 STEP 420 LAYER Metal3 ;
TRACKS X 0 DO 4166 STEP 480 LAYER Metal4 ;
TRACKS Y 0 DO 4761 STEP 420 LAYER Metal4 ;
TRACKS X 0 DO 4166 STEP 480 LAYER Metal5 ;
TRACKS Y 0 DO 4761 STEP 420 LAYER Metal5 ;
COMPONENTS 30 ;
    - u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + PLACED ( 1000000 1100000 ) N ;
    - u_root sg13g2_buf_1 + PLACED ( 1000000 20000 ) N ;
    - u_leaf sg13g2_buf_1 + PLACED ( 1000000 1000000 ) N ;
    - u_gate sg13g2_slgcp_1 + PLACED ( 1200000 1000000 ) N ;
    - u_axi_0 sg13g2_dfrbpq_1 + PLACED ( 1300000 1000000 ) N ;
    - u_axi_1 sg13g2_dfrbpq_1 + PLACED ( 1300000 1100000 ) N ;
    - u_flop_0 sg13g2_dfrbpq_1 + PLACED ( 100000 150000 ) N ;
    - u_flop_1 sg13g2_dfrbpq_1 + PLACED ( 250000 150000 ) N ;
    - u_flop_2 sg13g2_dfrbpq_1 + PLACED ( 400000 150000 ) N ;
    - u_flop_3 sg13g2_dfrbpq_1 + PLACED ( 550000 150000 ) N ;
    - u_flop_4 sg13g2_dfrbpq_1 + PLACED ( 700000 150000 ) N ;
    - u_flop_5 sg13g2_dfrbpq_1 + PLACED ( 850000 150000 ) N ;
    - u_flop_6 sg13g2_dfrbpq_1 + PLACED ( 1000000 150000 ) N ;
    - u_flop_7 sg13g2_dfrbpq_1 + PLACED ( 1150000 150000 ) N ;
    - u_flop_8 sg13g2_dfrbpq_1 + PLACED ( 1300000 150000 ) N ;
    - u_flop_9 sg13g2_dfrbpq_1 + PLACED ( 1450000 150000 ) N ;
    - u_flop_10 sg13g2_dfrbpq_1 + PLACED ( 1600000 150000 ) N ;
    - u_flop_11 sg13g2_dfrbpq_1 + PLACED ( 1750000 150000 ) N ;
    - u_flop_12 sg13g2_dfrbpq_1 + PLACED ( 100000 1850000 ) N ;
    - u_flop_13 sg13g2_dfrbpq_1 + PLACED ( 250000 1850000 ) N ;
    - u_flop_14 sg13g2_dfrbpq_1 + PLACED ( 400000 1850000 ) N ;
    - u_flop_15 sg13g2_dfrbpq_1 + PLACED ( 550000 1850000 ) N ;
    - u_flop_16 sg13g2_dfrbpq_1 + PLACED ( 700000 1850000 ) N ;
    - u_flop_17 sg13g2_dfrbpq_1 + PLACED ( 850000 1850000 ) N ;
    - u_flop_18 sg13g2_dfrbpq_1 + PLACED ( 1000000 1850000 ) N ;
    - u_flop_19 sg13g2_dfrbpq_1 + PLACED ( 1150000 1850000 ) N ;
    - u_flop_20 sg13g2_dfrbpq_1 + PLACED ( 1300000 1850000 ) N ;
    - u_flop_21 sg13g2_dfrbpq_1 + PLACED ( 1450000 1850000 ) N ;
    - u_flop_22 sg13g2_dfrbpq_1 + PLACED ( 1600000 1850000 ) N ;
    - u_flop_23 sg13g2_dfrbpq_1 + PLACED ( 1750000 1850000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 500 ) + FIXED ( 1000000 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_root A ) ;
    - clk_trunk ( u_root X ) ( u_leaf A ) ( u_gate CLK ) ;
    - clk_leaf ( u_leaf X ) ( u_macro A_CLK ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) ( u_flop_2 CLK ) ( u_flop_3 CLK ) ( u_flop_4 CLK ) ( u_flop_5 CLK ) ( u_flop_6 CLK ) ( u_flop_7 CLK ) ( u_flop_8 CLK ) ( u_flop_9 CLK ) ( u_flop_10 CLK ) ( u_flop_11 CLK ) ( u_flop_12 CLK ) ( u_flop_13 CLK ) ( u_flop_14 CLK ) ( u_flop_15 CLK ) ( u_flop_16 CLK ) ( u_flop_17 CLK ) ( u_flop_18 CLK ) ( u_flop_19 CLK ) ( u_flop_20 CLK ) ( u_flop_21 CLK ) ( u_flop_22 CLK ) ( u_flop_23 CLK ) ;
    - aclk ( u_gate GCLK ) ( u_axi_0 CLK ) ( u_axi_1 CLK ) ;
END NETS
END DESIGN
