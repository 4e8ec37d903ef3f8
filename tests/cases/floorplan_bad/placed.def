VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fap_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2850000 1970000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 5895 BY 1 STEP 480 0 ;
ROW ROW_513 CoreSite 10080 1950480 FS DO 5895 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_delay RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 199680 1890000 ) FS ;
    - u_delay_b RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 199680 1825640 ) N ;
    - u_near sg13g2_buf_2 + PLACED ( 600000 1880000 ) N ;
    - u_flop_a sg13g2_sdfrbpq_1 + PLACED ( 600000 1000000 ) N ;
    - u_flop_b sg13g2_sdfrbpq_1 + PLACED ( 620000 1000000 ) N ;
    - u_sync_a sg13g2_dfrbpq_1 + PLACED ( 640000 1000000 ) N ;
    - u_sync_b sg13g2_dfrbpq_1 + PLACED ( 660000 1000000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 500 ) + FIXED ( 1905000 0 ) N ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 500 ) + FIXED ( 500000 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 2850000 985000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 500 ) + FIXED ( 1800000 0 ) N ;
    - scan_out[0] + NET chain_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 500 ) + FIXED ( 1810000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 1000000 1000000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 0 1000000 ) ( 2850000 1000000 ) + USE POWER ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( u_flop_a CLK ) ( u_sync_a CLK ) ( u_sync_b CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_a SCD ) + USE SIGNAL ;
    - chain_end ( PIN scan_out[0] ) ( u_flop_a Q ) + USE SIGNAL ;
    - pix_valid ( PIN pix_valid ) ( u_near A ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( u_near X ) + USE SIGNAL ;
    - delay_data ( u_delay A_DOUT[0] ) ( u_near A ) + USE SIGNAL ;
END NETS
END DESIGN
